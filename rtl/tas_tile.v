module tas_tile #(
    parameter LANES = 4
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire [2:0]   tile_id,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire         west_tone_valid,
    input  wire         west_tone_start,
    input  wire         west_tone_first,
    input  wire         west_tone_last,
    input  wire         west_tone_pass,
    input  wire [3:0]   west_tone_phase,
    input  wire [103:0] west_tone_data,
    input  wire         west_upd_valid,
    input  wire [5:0]   west_upd_addr,
    input  wire [15:0]  west_upd_def,
    input  wire         west_best_valid,
    input  wire         west_best_found,
    input  wire [27:0]  west_best_sum,
    input  wire [5:0]   west_best_hyp,
    output wire         east_tone_valid,
    output wire         east_tone_start,
    output wire         east_tone_first,
    output wire         east_tone_last,
    output wire         east_tone_pass,
    output wire [3:0]   east_tone_phase,
    output wire [103:0] east_tone_data,
    output wire         east_upd_valid,
    output wire [5:0]   east_upd_addr,
    output wire [15:0]  east_upd_def,
    output reg          east_best_valid,
    output reg          east_best_found,
    output reg  [27:0]  east_best_sum,
    output reg  [5:0]   east_best_hyp
);

// scan chains are stitched in layout
assign scan_out = 4'd0;

// west input register
reg tone_valid;
reg tone_start;
reg tone_first;
reg tone_last;
reg tone_pass;
reg [3:0] tone_phase;
reg [103:0] tone_data;
reg upd_valid;
reg [5:0] upd_addr;
reg [15:0] upd_def;

// pass flags down to the accumulators
reg [7:1] first_stage;
reg [8:1] last_stage;
reg [8:1] pass_stage;

reg best_ready;
wire [LANES-1:0] lane_busy;

// root clock gate
// Every valid and stage bit that moves without an input is a term of the enable, so that
// each register behind the gate holds its value whenever the gate is shut.
wire tile_enable = !rst_n || west_tone_valid || west_upd_valid || west_best_valid
    || tone_valid || upd_valid || (|first_stage) || (|last_stage) || (|lane_busy)
    || best_ready || east_best_valid;
wire tile_clk;

tas_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(tile_enable),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
);

// field gates
// The fields load only with their valid bits, so that the east outputs hold between words.
wire tone_enable = west_tone_valid || !rst_n;
wire tone_clk;
wire update_clk;

tas_clock_gate u_tone_gate (
    .clk(tile_clk),
    .enable(tone_enable),
    .test_enable(scan_en),
    .gated_clk(tone_clk)
);

tas_clock_gate u_update_gate (
    .clk(tile_clk),
    .enable(west_upd_valid),
    .test_enable(scan_en),
    .gated_clk(update_clk)
);

always @(posedge tile_clk) begin
    if (!rst_n) begin
        tone_valid <= 1'b0;
        upd_valid <= 1'b0;
    end else begin
        tone_valid <= west_tone_valid;
        upd_valid <= west_upd_valid;
    end
end

always @(posedge tone_clk) begin
    if (!rst_n) begin
        tone_start <= 1'b0;
        tone_first <= 1'b0;
        tone_last <= 1'b0;
        tone_pass <= 1'b0;
    end else begin
        tone_start <= west_tone_start;
        tone_first <= west_tone_first;
        tone_last <= west_tone_last;
        tone_pass <= west_tone_pass;
    end
end

always @(posedge tone_clk) begin
    tone_phase <= west_tone_phase;
    tone_data <= west_tone_data;
end

always @(posedge update_clk) begin
    upd_addr <= west_upd_addr;
    upd_def <= west_upd_def;
end

assign east_tone_valid = tone_valid;
assign east_tone_start = tone_start;
assign east_tone_first = tone_first;
assign east_tone_last = tone_last;
assign east_tone_pass = tone_pass;
assign east_tone_phase = tone_phase;
assign east_tone_data = tone_data;
assign east_upd_valid = upd_valid;
assign east_upd_addr = upd_addr;
assign east_upd_def = upd_def;

// stage flags
always @(posedge tile_clk) begin
    if (!rst_n) begin
        first_stage <= 7'd0;
        last_stage <= 8'd0;
    end else begin
        first_stage <= {first_stage[6:1], tone_valid && tone_first};
        last_stage <= {last_stage[7:1], tone_valid && tone_last};
    end
end

// the pass bit is read only beside the last tone, so past stage 1 it moves with that tone alone
always @(posedge tile_clk) begin
    if (!rst_n) begin
        pass_stage[1] <= 1'b0;
    end else begin
        if (tone_valid) begin
            pass_stage[1] <= tone_pass;
        end
    end
end

genvar k;
generate
    for (k = 2; k <= 8; k = k + 1) begin : pass_shift
        always @(posedge tile_clk) begin
            if (!rst_n) begin
                pass_stage[k] <= 1'b0;
            end else if (last_stage[k-1]) begin
                pass_stage[k] <= pass_stage[k-1];
            end
        end
    end
endgenerate

// lanes
localparam [5:0] LANE_COUNT = LANES[5:0];
localparam [5:0] PASS_STRIDE = LANE_COUNT * 6'd8;
localparam CANDIDATES = LANES + 1;

// tile_id is tied at the top, so its register is static after the first cycle. It stays on
// the free clock, because behind the root gate it would lag a changed pin while the gate is shut.
reg [2:0] tile_index;

always @(posedge core_clk) begin
    tile_index <= tile_id;
end

wire [5:0] tile_base = tile_index * LANE_COUNT;
wire [CANDIDATES-1:0] candidate_found;
wire [28*CANDIDATES-1:0] candidate_sum;
wire [6*CANDIDATES-1:0] candidate_hyp;

genvar l;
generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
        localparam [5:0] LANE_INDEX = l;
        wire [5:0] hyp_pass0 = tile_base + LANE_INDEX;
        wire [5:0] hyp_pass1 = tile_base + LANE_INDEX + PASS_STRIDE;
        wire [27:0] sum;
        wire sum_enable;

        tas_lane u_lane (
            .clk(tile_clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .hyp_pass0(hyp_pass0),
            .hyp_pass1(hyp_pass1),
            .tone_valid(tone_valid),
            .tone_start(tone_start),
            .tone_pass(tone_pass),
            .tone_phase(tone_phase),
            .tone_data(tone_data),
            .upd_valid(upd_valid),
            .upd_addr(upd_addr),
            .upd_def(upd_def),
            .entry_first(first_stage[7]),
            .sum(sum),
            .sum_enable(sum_enable),
            .busy(lane_busy[l])
        );

        // index of the sum that is ready next cycle, kept off the compare path
        reg [5:0] sum_hyp;

        always @(posedge tile_clk) begin
            if (last_stage[7]) begin
                sum_hyp <= pass_stage[7] ? hyp_pass1 : hyp_pass0;
            end
        end

        assign candidate_found[l] = sum_enable;
        assign candidate_sum[28*l +: 28] = sum;
        assign candidate_hyp[6*l +: 6] = sum_hyp;
    end
endgenerate

// candidates are the lanes and the best so far
reg best_found;
reg [27:0] best_sum;
reg [5:0] best_hyp;

assign candidate_found[LANES] = best_found && pass_stage[8];
assign candidate_sum[28*LANES +: 28] = best_sum;
assign candidate_hyp[6*LANES +: 6] = best_hyp;

// a found key beats one not found, then the smaller {sum, hyp} wins
wire [CANDIDATES*CANDIDATES-1:0] beats;

genvar a;
genvar b;
generate
    for (a = 0; a < CANDIDATES; a = a + 1) begin : row
        for (b = 0; b < CANDIDATES; b = b + 1) begin : column
            wire found_a = candidate_found[a];
            wire found_b = candidate_found[b];
            wire [33:0] key_a = {candidate_sum[28*a +: 28], candidate_hyp[6*a +: 6]};
            wire [33:0] key_b = {candidate_sum[28*b +: 28], candidate_hyp[6*b +: 6]};
            assign beats[CANDIDATES*a + b] = (found_a && !found_b) || (found_a == found_b && key_a < key_b);
        end
    end
endgenerate

// keys are equal only between candidates not found, and the lower one takes them
reg [CANDIDATES-1:0] winner;
reg [27:0] winner_sum;
reg [5:0] winner_hyp;
integer c;
integer d;

always @(*) begin
    winner = {CANDIDATES{1'b1}};
    winner_sum = 28'd0;
    winner_hyp = 6'd0;
    for (c = 0; c < CANDIDATES; c = c + 1) begin
        for (d = 0; d < CANDIDATES; d = d + 1) begin
            if (d < c) begin
                winner[c] = winner[c] && beats[CANDIDATES*c + d];
            end else if (d > c) begin
                winner[c] = winner[c] && !beats[CANDIDATES*d + c];
            end
        end
        winner_sum = winner_sum | ({28{winner[c]}} & candidate_sum[28*c +: 28]);
        winner_hyp = winner_hyp | ({6{winner[c]}} & candidate_hyp[6*c +: 6]);
    end
end

// tile best
// One register holds the best of the lanes after pass 0, when the running best is masked
// off, and the best of both passes after pass 1. The next request's pass 0 ends 256 cycles
// later, long after the chain stage has read it.
wire pass_done = last_stage[8];
wire request_done = pass_done && pass_stage[8];

always @(posedge tile_clk) begin
    if (!rst_n) begin
        best_ready <= 1'b0;
        best_found <= 1'b0;
    end else begin
        best_ready <= request_done;
        if (pass_done) begin
            best_found <= |candidate_found;
        end
    end
end

always @(posedge tile_clk) begin
    if (pass_done) begin
        best_sum <= winner_sum;
        best_hyp <= winner_hyp;
    end
end

// best chain stage
// The tile best of tile t is ready in the cycle that the key of tile t-1 arrives, because
// tile t sees every tone one cycle later. The pins then meet one compare and a 2:1 select.
wire row_first = tile_index[1:0] == 2'd0;
wire west_found = !row_first && west_best_valid && west_best_found;
wire west_lower = {west_best_sum, west_best_hyp} < {best_sum, best_hyp};
wire west_wins = west_found && (!best_found || west_lower);
wire east_load = row_first ? best_ready : west_best_valid;

always @(posedge tile_clk) begin
    if (!rst_n) begin
        east_best_valid <= 1'b0;
        east_best_found <= 1'b0;
    end else begin
        east_best_valid <= east_load;
        if (east_load) begin
            east_best_found <= best_found || west_found;
        end
    end
end

always @(posedge tile_clk) begin
    if (east_load) begin
        east_best_sum <= west_wins ? west_best_sum : best_sum;
        east_best_hyp <= west_wins ? west_best_hyp : best_hyp;
    end
end

endmodule
