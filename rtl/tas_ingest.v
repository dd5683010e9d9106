module tas_ingest (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ready_rst_n,
    input  wire         est_valid,
    output reg          est_ready,
    input  wire [2:0]   est_slot,
    input  wire [7:0]   est_tone,
    input  wire [103:0] est_data,
    input  wire [7:0]   read_select,
    input  wire         read_last,
    input  wire         request_waiting_next,
    output wire [7:0]   pending_next,
    output wire [7:0]   write_select,
    output wire [7:0]   write_tone,
    output wire [103:0] write_data
);

reg         ingest_valid;
reg [2:0]   ingest_slot;
reg [7:0]   ingest_tone;
reg [103:0] ingest_data;

reg         hold_valid;
reg [2:0]   hold_slot;
reg [7:0]   hold_tone;
reg [103:0] hold_data;

// port use this cycle
wire ingest_blocked = read_select[ingest_slot];
wire hold_blocked = read_select[hold_slot];
wire hold_write = hold_valid & ~hold_blocked;
wire ingest_write = ingest_valid & ~ingest_blocked & ~hold_write;

// a write that cannot reach its SRAM this cycle moves into the hold register.
// the ingest register then stalls only with two writes waiting for the slot
// being read
wire ingest_to_hold = ingest_valid & ~ingest_write & (~hold_valid | hold_write);
wire ingest_stays = ingest_valid & ~ingest_write & ~ingest_to_hold;
wire accept = est_valid & est_ready;

// next state
wire       hold_keeps = hold_valid & ~hold_write;
wire       hold_valid_next = hold_keeps | ingest_to_hold;
wire [2:0] hold_slot_next = hold_keeps ? hold_slot : ingest_slot;
wire       ingest_valid_next = ingest_stays | accept;
wire [2:0] ingest_slot_next = ingest_stays ? ingest_slot : est_slot;

// only a read that carries on can block both registers next cycle, because
// a new request never starts on a slot with a pending write
wire [7:0] read_continues = read_select & {8{~read_last}};
wire       stuck_next = ingest_valid_next & hold_valid_next & (ingest_slot_next == hold_slot_next) & read_continues[hold_slot_next];

// slot fields have no reset and are decoded only under their valid bits
wire [7:0] hold_pending = hold_valid_next ? (8'd1 << hold_slot_next) : 8'd0;
wire [7:0] ingest_pending = ingest_valid_next ? (8'd1 << ingest_slot_next) : 8'd0;

assign pending_next = hold_pending | ingest_pending;

// write port
wire       write_valid = hold_write | ingest_write;
wire [2:0] write_slot = hold_write ? hold_slot : ingest_slot;

assign write_select = write_valid ? (8'd1 << write_slot) : 8'd0;
assign write_tone = hold_write ? hold_tone : ingest_tone;
assign write_data = hold_write ? hold_data : ingest_data;

always @(posedge clk) begin
    if (!rst_n) begin
        ingest_valid <= 1'b0;
        hold_valid <= 1'b0;
    end
    else begin
        ingest_valid <= ingest_valid_next;
        hold_valid <= hold_valid_next;
    end
end

always @(posedge clk) begin
    if (accept) begin
        ingest_slot <= est_slot;
        ingest_tone <= est_tone;
        ingest_data <= est_data;
    end
end

always @(posedge clk) begin
    if (ingest_to_hold) begin
        hold_slot <= ingest_slot;
        hold_tone <= ingest_tone;
        hold_data <= ingest_data;
    end
end

// nothing is accepted between a request handshake and its first read. a
// stream of estimates for that slot can then never hold the request off
always @(posedge clk) begin
    if (!ready_rst_n) begin
        est_ready <= 1'b0;
    end
    else begin
        est_ready <= ~request_waiting_next & ~stuck_next;
    end
end

endmodule
