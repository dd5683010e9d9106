module tas_sram (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [103:0] write_data,
    output wire [103:0] read_data
);

wire [127:0] word_out;
wire [23:0]  unused_spare;
wire         macro_clk;

// the macro sees an edge only in a cycle that reads or writes it
tas_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
);

fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({24'd0, write_data}),
    .rd_out  (word_out)
);

assign read_data = word_out[103:0];
assign unused_spare = word_out[127:104];

endmodule
