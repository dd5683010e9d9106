module tas_row_merge (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire        north_valid,
    input  wire        north_found,
    input  wire [27:0] north_sum,
    input  wire [5:0]  north_hyp,
    input  wire        south_valid,
    input  wire        south_found,
    input  wire [27:0] south_sum,
    input  wire [5:0]  south_hyp,
    output reg         merged_valid,
    output reg         merged_found,
    output wire [27:0] merged_sum,
    output wire [5:0]  merged_hyp,
    output wire [1:0]  merged_prefix
);

// the index below the sum breaks ties towards the lower hypothesis
wire south_lower = {south_sum, south_hyp} < {north_sum, north_hyp};
wire south_wins = south_found & (~north_found | south_lower);

// the top two search levels run on both rows beside the compare and cost
// no stage of their own
wire [1:0]  north_prefix;
wire [1:0]  south_prefix;
wire [19:0] upper_entry;
wire [19:0] lower_clear_entry;
wire [19:0] lower_set_entry;

tas_search_entries #(.LEVEL(7)) u_entries (
    .prefix            (8'd0),
    .upper_entry       (upper_entry),
    .lower_clear_entry (lower_clear_entry),
    .lower_set_entry   (lower_set_entry)
);

tas_search_step u_north_step (
    .upper_entry       (upper_entry),
    .lower_clear_entry (lower_clear_entry),
    .lower_set_entry   (lower_set_entry),
    .sum               (north_sum),
    .bits              (north_prefix)
);

tas_search_step u_south_step (
    .upper_entry       (upper_entry),
    .lower_clear_entry (lower_clear_entry),
    .lower_set_entry   (lower_set_entry),
    .sum               (south_sum),
    .bits              (south_prefix)
);

always @(posedge clk) begin
    if (!rst_n) begin
        merged_valid <= 1'b0;
    end
    else begin
        merged_valid <= north_valid & south_valid;
    end
end

// Both rows are registered beside the compare result, and the select follows the register.
// The compare then ends in one flop instead of the select of 36 bits, and the mux lands in the
// first conversion stage, which has the room for it.
// The registers load only with the north row's key. Both rows' keys arrive in the same cycle,
// and a load enable on the compare flop would cost the top's tightest path a mux.
wire held_clk;

tas_clock_gate u_gate (
    .clk         (clk),
    .enable      (north_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
);

reg        south_selected;
reg [27:0] north_sum_held;
reg [5:0]  north_hyp_held;
reg [1:0]  north_prefix_held;
reg [27:0] south_sum_held;
reg [5:0]  south_hyp_held;
reg [1:0]  south_prefix_held;

always @(posedge held_clk) begin
    merged_found <= north_found | south_found;
    south_selected <= south_wins;
    north_sum_held <= north_sum;
    north_hyp_held <= north_hyp;
    north_prefix_held <= north_prefix;
    south_sum_held <= south_sum;
    south_hyp_held <= south_hyp;
    south_prefix_held <= south_prefix;
end

assign merged_sum = south_selected ? south_sum_held : north_sum_held;
assign merged_hyp = south_selected ? south_hyp_held : north_hyp_held;
assign merged_prefix = south_selected ? south_prefix_held : north_prefix_held;

endmodule
