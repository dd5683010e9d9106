module tas_snr_convert (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire        in_found,
    input  wire [27:0] in_sum,
    input  wire [5:0]  in_hyp,
    input  wire [1:0]  in_prefix,
    input  wire [7:0]  in_tag,
    output reg         out_valid,
    output reg  [5:0]  out_hyp,
    output reg  [7:0]  out_snr,
    output reg  [7:0]  out_tag
);

// the result is the largest table index whose entry, times 256, still
// reaches the sum, found two bits per stage from the top
reg        valid_b;
reg        found_b;
reg [19:0] needed_b;
reg [5:0]  hyp_b;
reg [7:0]  tag_b;
reg [3:0]  prefix_b;
reg [59:0] entries_c;

reg        valid_c;
reg        found_c;
reg [19:0] needed_c;
reg [5:0]  hyp_c;
reg [7:0]  tag_c;
reg [5:0]  prefix_c;
reg [59:0] entries_d;

wire [59:0]    entries_b;
wire [19:0]    needed;
wire [4*60-1:0] candidates_c;
wire [4*60-1:0] candidates_d;
wire [1:0]     bits_b;
wire [1:0]     bits_c;
wire [1:0]     bits_d;

// the later stages compare against the smallest entry that still fits,
// which keeps the low sum bits out of their compare paths. the increment
// cannot overflow because sums stay below 256 times the largest entry
assign needed = in_sum[27:8] + {19'd0, |in_sum[7:0]};

// levels 5 and 4
tas_search_entries #(.LEVEL(5)) u_entries_b (
    .prefix            ({in_prefix, 6'd0}),
    .upper_entry       (entries_b[59:40]),
    .lower_clear_entry (entries_b[39:20]),
    .lower_set_entry   (entries_b[19:0])
);

tas_search_step u_step_b (
    .upper_entry       (entries_b[59:40]),
    .lower_clear_entry (entries_b[39:20]),
    .lower_set_entry   (entries_b[19:0]),
    .sum               (in_sum),
    .bits              (bits_b)
);

// each stage looks up the next stage's entries for all four outcomes of its
// own two bits, which keeps the table lookups out of the compare paths
genvar x;
generate
    for (x = 0; x < 4; x = x + 1) begin : outcome
        localparam [1:0] BITS = x;

        tas_search_entries #(.LEVEL(3)) u_entries_c (
            .prefix            ({in_prefix, BITS, 4'd0}),
            .upper_entry       (candidates_c[60*x+40 +: 20]),
            .lower_clear_entry (candidates_c[60*x+20 +: 20]),
            .lower_set_entry   (candidates_c[60*x +: 20])
        );

        tas_search_entries #(.LEVEL(1)) u_entries_d (
            .prefix            ({prefix_b, BITS, 2'd0}),
            .upper_entry       (candidates_d[60*x+40 +: 20]),
            .lower_clear_entry (candidates_d[60*x+20 +: 20]),
            .lower_set_entry   (candidates_d[60*x +: 20])
        );
    end
endgenerate

// levels 3 and 2
tas_search_step u_step_c (
    .upper_entry       (entries_c[59:40]),
    .lower_clear_entry (entries_c[39:20]),
    .lower_set_entry   (entries_c[19:0]),
    .sum               ({needed_b, 8'd0}),
    .bits              (bits_c)
);

// levels 1 and 0
tas_search_step u_step_d (
    .upper_entry       (entries_d[59:40]),
    .lower_clear_entry (entries_d[39:20]),
    .lower_set_entry   (entries_d[19:0]),
    .sum               ({needed_c, 8'd0}),
    .bits              (bits_d)
);

always @(posedge clk) begin
    if (!rst_n) begin
        valid_b <= 1'b0;
        valid_c <= 1'b0;
    end
    else begin
        valid_b <= in_valid;
        valid_c <= valid_b;
    end
end

always @(posedge clk) begin
    found_b <= in_found;
    needed_b <= needed;
    hyp_b <= in_hyp;
    tag_b <= in_tag;
    prefix_b <= {in_prefix, bits_b};
    entries_c <= candidates_c[60*bits_b +: 60];
end

always @(posedge clk) begin
    found_c <= found_b;
    needed_c <= needed_b;
    hyp_c <= hyp_b;
    tag_c <= tag_b;
    prefix_c <= {prefix_b, bits_c};
    entries_d <= candidates_d[60*bits_c +: 60];
end

// decision register, with the reserved index when nothing was enabled
always @(posedge clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
        out_hyp <= 6'd0;
        out_snr <= 8'd0;
        out_tag <= 8'd0;
    end
    else begin
        out_valid <= valid_c;
        if (valid_c) begin
            out_hyp <= found_c ? hyp_c : 6'd63;
            out_snr <= found_c ? {prefix_c, bits_d} : 8'd0;
            out_tag <= tag_c;
        end
    end
end

endmodule
