module tas_tag_queue (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       rst_n,
    input  wire       push,
    input  wire [7:0] push_tag,
    input  wire       pop,
    output wire [7:0] head_tag
);

// The push is written at the west edge and the queue sits in the east strip, so it crosses
// the die in three register hops. A pop comes more than 500 cycles after its push.
reg [2:0] push_stage;
reg [7:0] tag_stage0;
reg [7:0] tag_stage1;
reg [7:0] tag_stage2;

always @(posedge clk) begin
    if (!rst_n) begin
        push_stage <= 3'd0;
    end
    else begin
        push_stage <= {push_stage[1:0], push};
    end
end

always @(posedge clk) begin
    tag_stage0 <= push_tag;
end

// queue clock gate
// The first stage loads in the cycle of the request handshake, which no register foretells,
// so it stays on the free clock with the push bits. Every register behind it holds unless a
// push bit, a pop or the reset moves it.
wire queue_enable = ~rst_n | (|push_stage) | pop;
wire queue_clk;

tas_clock_gate u_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
);

always @(posedge queue_clk) begin
    if (push_stage[0]) begin
        tag_stage1 <= tag_stage0;
    end
end

always @(posedge queue_clk) begin
    if (push_stage[1]) begin
        tag_stage2 <= tag_stage1;
    end
end

// Two entries suffice. The ready rule accepts a request only in the last seven reads of the
// one before, so the request after next is accepted at least 1,017 cycles after a request's
// first read, and by then its decision, about 530 cycles after that read, has left.
wire       delayed_push = push_stage[2];
reg  [1:0] count;
reg  [7:0] entry0;
reg  [7:0] entry1;

wire push_to_head = pop ? count == 2'd1 : count == 2'd0;

always @(posedge queue_clk) begin
    if (!rst_n) begin
        count <= 2'd0;
    end
    else begin
        count <= count + {1'b0, delayed_push} - {1'b0, pop};
    end
end

always @(posedge queue_clk) begin
    if (delayed_push && push_to_head) begin
        entry0 <= tag_stage2;
    end
    else if (pop) begin
        entry0 <= entry1;
    end
end

always @(posedge queue_clk) begin
    if (delayed_push) begin
        entry1 <= tag_stage2;
    end
end

assign head_tag = entry0;

endmodule
