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
// The bypass is a kit cell so that synthesis cannot fold the pin into the reset logic of
// the flops. With test_mode held low, the pin then reaches nothing but the synchronizer.
wire functional = ~test_mode;

AO22x2_ASAP7_75t_R u_ready_bypass (
    .Y  (ready_rst_n),
    .A1 (test_mode),
    .A2 (pin_n),
    .B1 (functional),
    .B2 (pin_sync)
);

AO22x2_ASAP7_75t_R u_logic_bypass (
    .Y  (rst_n),
    .A1 (test_mode),
    .A2 (pin_n),
    .B1 (functional),
    .B2 (logic_stage)
);

endmodule
