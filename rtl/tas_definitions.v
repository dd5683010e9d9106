module tas_definitions (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [5:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    output reg  [15:0] cfg_rdata,
    input  wire        start_launching,
    output reg         update_valid,
    output reg  [5:0]  update_addr,
    output reg  [15:0] update_def,
    output wire        offset_write,
    output wire [7:0]  offset_rdata
);

wire [16*64-1:0] definitions;

reg        written_valid;
reg [5:0]  written_addr;
reg [15:0] written_def;
reg        delayed_valid;
reg [5:0]  delayed_addr;
reg [15:0] delayed_def;

// register clock gate
// Every register here loads only on a bus access or while its update word moves, and the
// core reset clears them. The read data register stays on the free clock.
wire registers_enable = ~rst_n | cfg_valid | written_valid | delayed_valid | update_valid;
wire registers_clk;

tas_clock_gate u_gate (
    .clk         (clk),
    .enable      (registers_enable),
    .test_enable (scan_en),
    .gated_clk   (registers_clk)
);

// definition registers
genvar n;
generate
    for (n = 0; n < 48; n = n + 1) begin : entry
        reg [15:0] value;

        always @(posedge registers_clk) begin
            if (!rst_n) begin
                value <= 16'd0;
            end
            else if (cfg_valid && cfg_write && (cfg_addr == n)) begin
                value <= cfg_wdata;
            end
        end

        assign definitions[16*n +: 16] = value;
    end
endgenerate

assign definitions[16*64-1:16*48] = {16*16{1'b0}};

// Word 48 is SNR_OFFSET, a two's-complement offset on the effective SNR in quarter dB. It is
// never sent down the tiles' definition chain. This copy serves the read-back, and the offset
// stage keeps its own, loaded by the same write.
wire offset_select = cfg_addr == 6'd48;
reg [7:0] snr_offset;

assign offset_write = cfg_valid & cfg_write & offset_select;

always @(posedge registers_clk) begin
    if (!rst_n) begin
        snr_offset <= 8'd0;
    end
    else if (offset_write) begin
        snr_offset <= cfg_wdata[7:0];
    end
end

always @(posedge clk) begin
    cfg_rdata <= definitions[{cfg_addr, 4'd0} +: 16];
end

// Word 48 reads as zero from the definitions. The offset is put on the read data beside
// them, from the held address, which stays stable until the acknowledge returns.
assign offset_rdata = offset_select ? snr_offset : 8'd0;

// update word
// a write in the cycle of a request's first read would reach the launch
// register together with that request's start tone. it is held back one
// cycle, which makes the lanes take it from the next request on whatever
// order they apply the two in. the hold never meets the next write because
// writes come many cycles apart
wire delayed_moves = ~start_launching;

always @(posedge registers_clk) begin
    if (!rst_n) begin
        written_valid <= 1'b0;
        delayed_valid <= 1'b0;
        update_valid <= 1'b0;
    end
    else begin
        written_valid <= cfg_valid & cfg_write & ~offset_select;
        if (delayed_moves || !delayed_valid) begin
            delayed_valid <= written_valid;
        end
        update_valid <= delayed_valid & delayed_moves;
    end
end

always @(posedge registers_clk) begin
    if (cfg_valid && cfg_write) begin
        written_addr <= cfg_addr;
        written_def <= cfg_wdata;
    end
end

// the held word loads only with a written word, so that it holds while the gate is shut
always @(posedge registers_clk) begin
    if (written_valid && (delayed_moves || !delayed_valid)) begin
        delayed_addr <= written_addr;
        delayed_def <= written_def;
    end
end

always @(posedge registers_clk) begin
    if (delayed_valid && delayed_moves) begin
        update_addr <= delayed_addr;
        update_def <= delayed_def;
    end
end

endmodule
