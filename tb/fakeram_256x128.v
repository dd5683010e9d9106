// the kit's model ORs a write into the old word and prints on unknown inputs.
// this one replaces the word on a write and leaves the read data unknown
// after a write or an idle cycle, because the design must not use it there
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

reg [127:0] memory [0:255];

always @(posedge clk) begin
    if (ce_in && we_in) begin
        memory[addr_in] <= wd_in;
    end
end

always @(posedge clk) begin
    if (ce_in && !we_in) begin
        rd_out <= memory[addr_in];
    end
    else begin
        rd_out <= {128{1'bx}};
    end
end

endmodule
