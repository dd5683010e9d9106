module tas_search_step (
    input  wire [19:0] upper_entry,
    input  wire [19:0] lower_clear_entry,
    input  wire [19:0] lower_set_entry,
    input  wire [27:0] sum,
    output wire [1:0]  bits
);

wire upper_fits = {upper_entry, 8'd0} >= sum;
wire lower_clear_fits = {lower_clear_entry, 8'd0} >= sum;
wire lower_set_fits = {lower_set_entry, 8'd0} >= sum;

assign bits = {upper_fits, upper_fits ? lower_set_fits : lower_clear_fits};

endmodule
