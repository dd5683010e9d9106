module tas_rotator (
    input  wire               clk,
    input  wire [3:0]         phase,
    input  wire [3:0]         delay,
    input  wire               chain_enable,
    input  wire [11:0]        in_i,
    input  wire [11:0]        in_q,
    output reg  signed [12:0] out_i,
    output reg  signed [12:0] out_q
);

// rotation step, k * d mod 16
wire [3:0] step = phase * delay;

wire signed [12:0] plus_i = {in_i[11], in_i};
wire signed [12:0] plus_q = {in_q[11], in_q};
wire signed [12:0] minus_i = -plus_i;
wire signed [12:0] minus_q = -plus_q;

// coarse rotation by a power of -j
reg signed [12:0] coarse_i;
reg signed [12:0] coarse_q;

always @(*) begin
    case (step[3:2])
    2'd0: begin
        coarse_i = plus_i;
        coarse_q = plus_q;
    end
    2'd1: begin
        coarse_i = plus_q;
        coarse_q = minus_i;
    end
    2'd2: begin
        coarse_i = minus_i;
        coarse_q = minus_q;
    end
    default: begin
        coarse_i = minus_q;
        coarse_q = plus_i;
    end
    endcase
end

// a masked chain enters the fine step as zero, which it returns as zero
reg signed [12:0] stage1_i;
reg signed [12:0] stage1_q;
reg [1:0] stage1_fine;

always @(posedge clk) begin
    stage1_i <= chain_enable ? coarse_i : 13'sd0;
    stage1_q <= chain_enable ? coarse_q : 13'sd0;
    stage1_fine <= step[1:0];
end

// fine rotation by 0, pi/8, pi/4 or 3pi/8
reg signed [11:0] cosine;
reg signed [11:0] sine;

always @(*) begin
    case (stage1_fine)
    2'd0: begin
        cosine = 12'sd1024;
        sine = 12'sd0;
    end
    2'd1: begin
        cosine = 12'sd946;
        sine = 12'sd392;
    end
    2'd2: begin
        cosine = 12'sd724;
        sine = 12'sd724;
    end
    default: begin
        cosine = 12'sd392;
        sine = 12'sd946;
    end
    endcase
end

wire signed [23:0] fine_i = stage1_i * cosine + stage1_q * sine + 24'sd512;
wire signed [23:0] fine_q = stage1_q * cosine - stage1_i * sine + 24'sd512;

// round half up, the result fits 13 bits
always @(posedge clk) begin
    out_i <= fine_i[22:10];
    out_q <= fine_q[22:10];
end

endmodule
