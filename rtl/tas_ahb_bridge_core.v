module tas_ahb_bridge_core (
    input  wire        core_clk,
    input  wire        c_rst_n,
    input  wire        h_rst_n,
    input  wire        test_mode,
    input  wire        request,
    input  wire        cfg_write,
    input  wire [15:0] cfg_rdata,
    input  wire [7:0]  offset_rdata,
    output reg         cfg_valid,
    output reg         acknowledge,
    output reg  [15:0] read_data
);

wire request_sync;
wire fabric_ready_sync;
wire fabric_ready;
wire handshake_rst_n;

reg read_wait;

// synchronizers
tas_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
);

tas_sync u_fabric_reset_sync (
    .clk (core_clk),
    .d   (h_rst_n),
    .q   (fabric_ready_sync)
);

// scan controls the fabric reset directly
assign fabric_ready = test_mode ? h_rst_n : fabric_ready_sync;
assign handshake_rst_n = c_rst_n & fabric_ready;

// handshake
always @(posedge core_clk) begin
    if (!handshake_rst_n) begin
        cfg_valid <= 1'b0;
        read_wait <= 1'b0;
        acknowledge <= 1'b0;
    end else begin
        cfg_valid <= request_sync & ~cfg_valid & ~read_wait & ~acknowledge;
        read_wait <= cfg_valid & ~cfg_write;
        acknowledge <= request_sync & (acknowledge | read_wait | (cfg_valid & cfg_write));
    end
end

// The sequencer register follows cfg_addr one cycle late, so it is read in
// the second cycle after cfg_valid.
always @(posedge core_clk) begin
    if (read_wait) begin
        read_data <= cfg_rdata | {8'd0, offset_rdata};
    end
end

endmodule
