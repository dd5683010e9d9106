module tas_read_mux (
    input  wire           clk,
    input  wire           scan_en,
    input  wire [8*104-1:0] sram_data,
    input  wire           pair_select,
    input  wire [1:0]     group_select,
    input  wire           pair_valid,
    input  wire           group_valid,
    output reg  [103:0]   launch_data
);

reg [4*104-1:0] pair_data;

// stage clock gates
// Each stage loads only in the cycle in which the read data reaches it. The data carries no
// valid bit of its own, and the next stage reads it under the sequencer's valid bits.
wire pair_clk;
wire launch_clk;

tas_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
);

tas_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
);

// first stage, one per pair of facing macros
genvar p;
generate
    for (p = 0; p < 4; p = p + 1) begin : pair
        always @(posedge pair_clk) begin
            if (pair_select) begin
                pair_data[104*p +: 104] <= sram_data[104*(2*p+1) +: 104];
            end
            else begin
                pair_data[104*p +: 104] <= sram_data[104*(2*p) +: 104];
            end
        end
    end
endgenerate

// second stage into the launch register
always @(posedge launch_clk) begin
    launch_data <= pair_data[104*group_select +: 104];
end

endmodule
