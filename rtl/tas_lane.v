module tas_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [5:0]   hyp_pass0,
    input  wire [5:0]   hyp_pass1,
    input  wire         tone_valid,
    input  wire         tone_start,
    input  wire         tone_pass,
    input  wire [3:0]   tone_phase,
    input  wire [103:0] tone_data,
    input  wire         upd_valid,
    input  wire [5:0]   upd_addr,
    input  wire [15:0]  upd_def,
    input  wire         entry_first,
    output reg  [27:0]  sum,
    output wire         sum_enable,
    output wire         busy
);

// definition copies
reg [15:0] staging_pass0;
reg [15:0] staging_pass1;
reg [15:0] active_pass0;
reg [15:0] active_pass1;

// definition gate
wire definition_enable = !rst_n || upd_valid || (tone_valid && tone_start);
wire definition_clk;

tas_clock_gate u_definition_gate (
    .clk(clk),
    .enable(definition_enable),
    .test_enable(scan_en),
    .gated_clk(definition_clk)
);

always @(posedge definition_clk) begin
    if (!rst_n) begin
        staging_pass0 <= 16'd0;
        staging_pass1 <= 16'd0;
        active_pass0 <= 16'd0;
        active_pass1 <= 16'd0;
    end else begin
        if (upd_valid && upd_addr == hyp_pass0) begin
            staging_pass0 <= upd_def;
        end
        if (upd_valid && upd_addr == hyp_pass1) begin
            staging_pass1 <= upd_def;
        end
        if (tone_valid && tone_start) begin
            active_pass0 <= staging_pass0;
            active_pass1 <= staging_pass1;
        end
    end
end

// the start tone already uses the copies it loads
wire [15:0] staged = tone_pass ? staging_pass1 : staging_pass0;
wire [15:0] current = tone_pass ? active_pass1 : active_pass0;
wire [15:0] definition = tone_start ? staged : current;

wire [5:0] hypothesis = tone_pass ? hyp_pass1 : hyp_pass0;
wire usable = hypothesis < 6'd48;

wire [3:0] mask = definition[3:0];
wire live = tone_valid && usable && mask != 4'd0;

// stage valid bits, ungated
reg [8:1] live_stage;

always @(posedge clk) begin
    if (!rst_n) begin
        live_stage <= 8'd0;
    end else begin
        live_stage <= {live_stage[7:1], live};
    end
end

// stage 7 feeds only the ungated accumulator, so it need not hold the gate open
wire gate_enable = live || |live_stage[6:1];
wire gated_clk;

tas_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
);

// rotate, stages 1 and 2
wire signed [12:0] rotated_i1;
wire signed [12:0] rotated_q1;
wire signed [12:0] rotated_i2;
wire signed [12:0] rotated_q2;
wire signed [12:0] rotated_i3;
wire signed [12:0] rotated_q3;

tas_rotator u_rotator1 (
    .clk(gated_clk),
    .phase(tone_phase),
    .delay(definition[7:4]),
    .chain_enable(mask[1]),
    .in_i(tone_data[35:24]),
    .in_q(tone_data[47:36]),
    .out_i(rotated_i1),
    .out_q(rotated_q1)
);

tas_rotator u_rotator2 (
    .clk(gated_clk),
    .phase(tone_phase),
    .delay(definition[11:8]),
    .chain_enable(mask[2]),
    .in_i(tone_data[59:48]),
    .in_q(tone_data[71:60]),
    .out_i(rotated_i2),
    .out_q(rotated_q2)
);

tas_rotator u_rotator3 (
    .clk(gated_clk),
    .phase(tone_phase),
    .delay(definition[15:12]),
    .chain_enable(mask[3]),
    .in_i(tone_data[83:72]),
    .in_q(tone_data[95:84]),
    .out_i(rotated_i3),
    .out_q(rotated_q3)
);

// subset offset less noise, quarter dB
reg signed [9:0] subset_offset;

wire [2:0] chain_count = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};

always @(*) begin
    case (chain_count)
    3'd2: subset_offset = -10'sd12;
    3'd3: subset_offset = -10'sd19;
    3'd4: subset_offset = -10'sd24;
    default: subset_offset = 10'sd0;
    endcase
end

wire signed [9:0] noise = {2'b00, tone_data[103:96]};

// chain 0 and offset alongside the rotators
reg signed [11:0] chain0_i1;
reg signed [11:0] chain0_q1;
reg signed [11:0] chain0_i2;
reg signed [11:0] chain0_q2;
reg signed [9:0] offset_stage1;
reg signed [9:0] offset_stage2;
reg signed [9:0] offset_stage3;
reg signed [9:0] offset_stage4;
reg signed [9:0] offset_stage5;

always @(posedge gated_clk) begin
    chain0_i1 <= mask[0] ? tone_data[11:0] : 12'd0;
    chain0_q1 <= mask[0] ? tone_data[23:12] : 12'd0;
    chain0_i2 <= chain0_i1;
    chain0_q2 <= chain0_q1;
    offset_stage1 <= subset_offset - noise;
    offset_stage2 <= offset_stage1;
    offset_stage3 <= offset_stage2;
    offset_stage4 <= offset_stage3;
    offset_stage5 <= offset_stage4;
end

// combine, stage 3
wire signed [14:0] term_i0 = {{3{chain0_i2[11]}}, chain0_i2};
wire signed [14:0] term_q0 = {{3{chain0_q2[11]}}, chain0_q2};
wire signed [14:0] term_i1 = {{2{rotated_i1[12]}}, rotated_i1};
wire signed [14:0] term_q1 = {{2{rotated_q1[12]}}, rotated_q1};
wire signed [14:0] term_i2 = {{2{rotated_i2[12]}}, rotated_i2};
wire signed [14:0] term_q2 = {{2{rotated_q2[12]}}, rotated_q2};
wire signed [14:0] term_i3 = {{2{rotated_i3[12]}}, rotated_i3};
wire signed [14:0] term_q3 = {{2{rotated_q3[12]}}, rotated_q3};
reg signed [14:0] combined_i;
reg signed [14:0] combined_q;

always @(posedge gated_clk) begin
    combined_i <= term_i0 + term_i1 + term_i2 + term_i3;
    combined_q <= term_q0 + term_q1 + term_q2 + term_q3;
end

// power, stage 4
wire [27:0] power_sum = combined_i * combined_i + combined_q * combined_q;
reg [27:0] power;

always @(posedge gated_clk) begin
    power <= power_sum;
end

// leading one and the six bits below it, stage 5
// the exponent leaves already scaled by 3083, 256 log10(2) in quarter dB, to keep the multiply out of stage 6
wire [33:0] power_padded = {power, 6'd0};
reg [27:0] leading;
reg [16:0] log_exponent;
reg [5:0] fraction;
integer i;

always @(*) begin
    log_exponent = 17'd0;
    fraction = 6'd0;
    for (i = 0; i < 28; i = i + 1) begin
        leading[i] = power[i] && !(|(power >> (i + 1)));
        log_exponent = log_exponent | ({17{leading[i]}} & (i[16:0] * 17'd3083));
        fraction = fraction | ({6{leading[i]}} & power_padded[i +: 6]);
    end
end

reg [16:0] log_exponent_stage5;
reg [5:0] fraction_stage5;

always @(posedge gated_clk) begin
    log_exponent_stage5 <= log_exponent;
    fraction_stage5 <= fraction;
end

// log snr and clip, stage 6
wire [11:0] log_fraction;

tas_log_rom u_log_rom (
    .fraction(fraction_stage5),
    .value(log_fraction)
);

wire signed [18:0] rounded_offset = {offset_stage5[9], offset_stage5, 8'd128};
wire signed [18:0] snr_scaled = $signed({2'b00, log_exponent_stage5}) + $signed({7'd0, log_fraction}) + rounded_offset;
wire [10:0] snr = snr_scaled[18:8];
reg [7:0] index;

always @(posedge gated_clk) begin
    if (snr[10]) begin
        index <= 8'd0;
    end else if (snr[9:8] != 2'd0) begin
        index <= 8'd255;
    end else begin
        index <= snr[7:0];
    end
end

// table entry, stage 7
wire [19:0] entry_value;
reg [19:0] entry;

tas_map_rom u_map_rom (
    .index(index),
    .entry(entry_value)
);

always @(posedge gated_clk) begin
    entry <= entry_value;
end

// accumulator loop
// no reset here, so that no gate joins the adder and its mux in the loop
always @(posedge clk) begin
    if (live_stage[7]) begin
        sum <= entry_first ? {8'd0, entry} : sum + {8'd0, entry};
    end
end

assign sum_enable = live_stage[8];

// a valid bit anywhere in the stages keeps the tile's clock running
assign busy = gate_enable || live_stage[7] || live_stage[8];

endmodule
