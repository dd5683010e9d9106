module tas_read_mux (
    input  wire           clk,
    input  wire [8*104-1:0] sram_data,
    input  wire           pair_select,
    input  wire [1:0]     group_select,
    output reg  [103:0]   launch_data
);

reg [4*104-1:0] pair_data;

// first stage, one per pair of facing macros
genvar p;
generate
    for (p = 0; p < 4; p = p + 1) begin : pair
        always @(posedge clk) begin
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
always @(posedge clk) begin
    launch_data <= pair_data[104*group_select +: 104];
end

endmodule
