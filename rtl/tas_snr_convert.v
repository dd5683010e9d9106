module tas_snr_convert (
    input  wire        clk,
    input  wire        scan_en,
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
reg [20:0] coarse_b;
reg [5:0]  hyp_b;
reg [7:0]  tag_b;
reg [3:0]  prefix_b;

reg        valid_c;
reg        found_c;
reg [20:0] coarse_c;
reg [5:0]  hyp_c;
reg [7:0]  tag_c;
reg [5:0]  prefix_c;

wire [20:0] coarse;
wire [59:0] entries_b;
wire [59:0] entries_c;
wire [59:0] entries_d;
wire [1:0]  bits_b;
wire [1:0]  bits_c;
wire [1:0]  bits_d;

// An entry times 256 is compared with the sum, so the low byte of the sum matters only
// through whether it is zero. The later stages carry that one bit in its place.
assign coarse = {in_sum[27:8], |in_sum[7:0]};

// Each stage looks its entries up from the registered prefix and then compares, so no select
// of table entries follows a compare in the same cycle.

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

// levels 3 and 2
tas_search_entries #(.LEVEL(3)) u_entries_c (
    .prefix            ({prefix_b, 4'd0}),
    .upper_entry       (entries_c[59:40]),
    .lower_clear_entry (entries_c[39:20]),
    .lower_set_entry   (entries_c[19:0])
);

tas_search_step u_step_c (
    .upper_entry       (entries_c[59:40]),
    .lower_clear_entry (entries_c[39:20]),
    .lower_set_entry   (entries_c[19:0]),
    .sum               ({coarse_b[20:1], 7'd0, coarse_b[0]}),
    .bits              (bits_c)
);

// levels 1 and 0
tas_search_entries #(.LEVEL(1)) u_entries_d (
    .prefix            ({prefix_c, 2'd0}),
    .upper_entry       (entries_d[59:40]),
    .lower_clear_entry (entries_d[39:20]),
    .lower_set_entry   (entries_d[19:0])
);

tas_search_step u_step_d (
    .upper_entry       (entries_d[59:40]),
    .lower_clear_entry (entries_d[39:20]),
    .lower_set_entry   (entries_d[19:0]),
    .sum               ({coarse_c[20:1], 7'd0, coarse_c[0]}),
    .bits              (bits_d)
);

// stage clock gates
// A stage loads only when its input is valid, which the valid bit one stage back tells a
// cycle ahead. The valid bits stay on the free clock.
wire stage_b_clk;
wire stage_c_clk;
wire result_clk;
wire result_enable = ~rst_n | valid_c | out_valid;

tas_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
);

tas_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (valid_b),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
);

tas_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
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

always @(posedge stage_b_clk) begin
    found_b <= in_found;
    coarse_b <= coarse;
    hyp_b <= in_hyp;
    tag_b <= in_tag;
    prefix_b <= {in_prefix, bits_b};
end

always @(posedge stage_c_clk) begin
    found_c <= found_b;
    coarse_c <= coarse_b;
    hyp_c <= hyp_b;
    tag_c <= tag_b;
    prefix_c <= {prefix_b, bits_c};
end

// decision register, with the reserved index when nothing was enabled
always @(posedge result_clk) begin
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
