module tas_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire pin_n,
    output wire ready_rst_n,
    output wire rst_n
);

wire pin_sync;
reg  logic_stage;

tas_sync u_sync (
    .clk (clk),
    .d   (pin_n),
    .q   (pin_sync)
);

always @(posedge clk) begin
    logic_stage <= pin_sync;
end

// scan takes both resets straight from the pin
assign ready_rst_n = test_mode ? pin_n : pin_sync;
assign rst_n = test_mode ? pin_n : logic_stage;

endmodule
