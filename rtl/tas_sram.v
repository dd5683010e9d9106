module tas_sram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [103:0] write_data,
    output wire [103:0] read_data
);

wire [127:0] word_out;
wire [23:0]  unused_spare;

fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({24'd0, write_data}),
    .rd_out  (word_out)
);

assign read_data = word_out[103:0];
assign unused_spare = word_out[127:104];

endmodule
