module tas_tag_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       push,
    input  wire [7:0] push_tag,
    input  wire       pop,
    output wire [7:0] head_tag
);

reg [1:0] count;
reg [7:0] entry0;
reg [7:0] entry1;
reg [7:0] entry2;

wire [1:0] free_entry = pop ? count - 2'd1 : count;

always @(posedge clk) begin
    if (!rst_n) begin
        count <= 2'd0;
    end
    else begin
        count <= count + {1'b0, push} - {1'b0, pop};
    end
end

always @(posedge clk) begin
    if (push && (free_entry == 2'd0)) begin
        entry0 <= push_tag;
    end
    else if (pop) begin
        entry0 <= entry1;
    end
end

always @(posedge clk) begin
    if (push && (free_entry == 2'd1)) begin
        entry1 <= push_tag;
    end
    else if (pop) begin
        entry1 <= entry2;
    end
end

always @(posedge clk) begin
    if (push && (free_entry == 2'd2)) begin
        entry2 <= push_tag;
    end
end

assign head_tag = entry0;

endmodule
