module tas_search_entries #(
    parameter LEVEL = 7
) (
    input  wire [7:0]  prefix,
    output wire [19:0] upper_entry,
    output wire [19:0] lower_clear_entry,
    output wire [19:0] lower_set_entry
);

localparam [7:0] UPPER = 8'd1 << LEVEL;
localparam [7:0] LOWER = 8'd1 << (LEVEL - 1);

// both candidates of the lower level are looked up beside the upper one
tas_map_rom u_upper (
    .index (prefix | UPPER),
    .entry (upper_entry)
);

tas_map_rom u_lower_clear (
    .index (prefix | LOWER),
    .entry (lower_clear_entry)
);

tas_map_rom u_lower_set (
    .index (prefix | UPPER | LOWER),
    .entry (lower_set_entry)
);

endmodule
