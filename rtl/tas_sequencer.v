module tas_sequencer (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       rst_n,
    input  wire       ready_rst_n,
    input  wire       req_valid,
    output reg        req_ready,
    input  wire [2:0] req_slot,
    input  wire [7:0] pending_next,
    output wire       request_accept,
    output wire       request_waiting_next,
    output reg  [7:0] read_select,
    output wire [7:0] read_address,
    output wire       read_last,
    output wire       pair_select,
    output reg  [1:0] group_select,
    output reg        pair_valid,
    output reg        group_valid,
    output wire       start_launching,
    output reg        launch_valid,
    output reg        launch_start,
    output reg        launch_first,
    output reg        launch_last,
    output reg        launch_pass,
    output reg  [3:0] launch_phase
);

reg       waiting;
reg [2:0] waiting_slot;
reg [2:0] read_slot;
reg [8:0] read_count;

reg [2:0] pair_slot;
reg [8:0] pair_count;
reg [8:0] group_count;

// request source and start
// a request starts only once its slot has no write left in the ingest or
// hold register. every estimate accepted up to the handshake is then read
assign request_accept = req_valid & req_ready;

wire       source_valid = waiting | request_accept;
wire [2:0] source_slot = waiting ? waiting_slot : req_slot;
wire       read_active = |read_select;
wire       engine_free = ~read_active | read_last;
wire       start = source_valid & engine_free & ~pending_next[source_slot];

assign request_waiting_next = source_valid & ~start;
assign read_last = read_active & (read_count == 9'd511);
assign read_address = read_count[7:0];

// pipeline clock gate
// The handshake registers above stay on the free clock, because they load in the cycle of
// the handshake itself. The counter and the stages behind it hold while the gate is shut.
wire stages_enable = ~rst_n | read_active | pair_valid | group_valid | launch_valid | launch_start
    | launch_first | launch_last;
wire stages_clk;

tas_clock_gate u_gate (
    .clk         (clk),
    .enable      (stages_enable),
    .test_enable (scan_en),
    .gated_clk   (stages_clk)
);

always @(posedge clk) begin
    if (!rst_n) begin
        waiting <= 1'b0;
    end
    else begin
        waiting <= request_waiting_next;
    end
end

always @(posedge clk) begin
    waiting_slot <= source_slot;
end

// pass and tone counter
always @(posedge clk) begin
    if (!rst_n) begin
        read_select <= 8'd0;
    end
    else if (start) begin
        read_select <= 8'd1 << source_slot;
    end
    else if (read_last) begin
        read_select <= 8'd0;
    end
end

// The slot loads without the start condition, which holds the late estimate handshake, and
// is only used under the read valid bits. The count wraps from 511 to 0 at the end of a
// request and holds between requests.
always @(posedge clk) begin
    if (engine_free) begin
        read_slot <= source_slot;
    end
end

always @(posedge stages_clk) begin
    if (!rst_n) begin
        read_count <= 9'd0;
    end
    else if (read_active) begin
        read_count <= read_count + 9'd1;
    end
end

// ready for the next request in the last seven reads
// the register is loaded a cycle ahead, which is why count 504 opens the
// window on read 505
always @(posedge clk) begin
    if (!ready_rst_n) begin
        req_ready <= 1'b0;
    end
    else begin
        req_ready <= ~source_valid & (~read_active | (read_count >= 9'd504));
    end
end

// control fields beside the read data
always @(posedge stages_clk) begin
    if (!rst_n) begin
        pair_valid <= 1'b0;
        group_valid <= 1'b0;
    end
    else begin
        pair_valid <= read_active;
        group_valid <= pair_valid;
    end
end

always @(posedge stages_clk) begin
    if (read_active) begin
        pair_slot <= read_slot;
        pair_count <= read_count;
    end
end

always @(posedge stages_clk) begin
    if (pair_valid) begin
        group_select <= pair_slot[2:1];
        group_count <= pair_count;
    end
end

assign pair_select = pair_slot[0];

assign start_launching = group_valid & (group_count == 9'd0);

// tone launch
always @(posedge stages_clk) begin
    if (!rst_n) begin
        launch_valid <= 1'b0;
        launch_start <= 1'b0;
        launch_first <= 1'b0;
        launch_last <= 1'b0;
    end
    else begin
        launch_valid <= group_valid;
        launch_start <= start_launching;
        launch_first <= group_valid & (group_count[7:0] == 8'd0);
        launch_last <= group_valid & (group_count[7:0] == 8'd255);
    end
end

always @(posedge stages_clk) begin
    if (group_valid) begin
        launch_pass <= group_count[8];
        launch_phase <= group_count[3:0];
    end
end

endmodule
