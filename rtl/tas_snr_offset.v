module tas_snr_offset (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       rst_n,
    input  wire       offset_write,
    input  wire [7:0] offset_data,
    input  wire       in_valid,
    input  wire [5:0] in_hyp,
    input  wire [7:0] in_snr,
    input  wire [7:0] in_tag,
    output reg        out_valid,
    output reg  [5:0] out_hyp,
    output reg  [7:0] out_snr,
    output reg  [7:0] out_tag
);

// SNR_OFFSET is kept here too, beside the add, so that only its write crosses the die. Every
// write loads this copy and the one that the bus reads back at the same edge, and the core
// reset clears both.
reg [7:0] offset;

always @(posedge clk) begin
    if (!rst_n) begin
        offset <= 8'd0;
    end
    else if (offset_write) begin
        offset <= offset_data;
    end
end

// The offset is added in a register stage of its own after the search, and the
// decision leaves from this register. The sum of the unsigned SNR and the signed
// offset lies in -128 to 382 and is limited to 0 and 254, because the MAC reads
// code 255 as no estimate. With the reserved index (no hypothesis enabled) the
// SNR stays 0 and the offset is not applied.
wire [9:0] sum = {2'b00, in_snr} + {{2{offset[7]}}, offset};
wire       found = in_hyp != 6'd63;

reg [7:0] limited;

always @(*) begin
    if (!found || sum[9]) begin
        limited = 8'd0;
    end
    else if (sum[8] || sum[7:0] == 8'd255) begin
        limited = 8'd254;
    end
    else begin
        limited = sum[7:0];
    end
end

// decision clock gate
// The offset copy stays on the free clock. Its write is decoded from the fabric's holding
// register, and a gate opened by the core's bus request alone would take one more net across
// the block for eight flops.
wire decision_enable = ~rst_n | in_valid | out_valid;
wire decision_clk;

tas_clock_gate u_gate (
    .clk         (clk),
    .enable      (decision_enable),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
);

always @(posedge decision_clk) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
        out_hyp <= 6'd0;
        out_snr <= 8'd0;
        out_tag <= 8'd0;
    end
    else begin
        out_valid <= in_valid;
        if (in_valid) begin
            out_hyp <= in_hyp;
            out_snr <= limited;
            out_tag <= in_tag;
        end
    end
end

endmodule
