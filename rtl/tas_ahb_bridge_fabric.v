module tas_ahb_bridge_fabric (
    input  wire        hclk,
    input  wire        h_rst_n,
    input  wire        c_rst_n,
    input  wire        test_mode,
    input  wire        ahb_hsel,
    input  wire [7:0]  ahb_haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]  ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [15:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg         request,
    input  wire        acknowledge,
    input  wire [15:0] core_read_data,
    output reg  [5:0]  hold_addr,
    output reg         hold_write,
    output reg  [15:0] hold_data
);

wire acknowledge_sync;
wire core_ready_sync;
wire core_ready;

reg        address_valid;
reg        address_write;
reg        address_error;
reg [5:0]  address_word;
reg [2:0]  reset_capture;
reg [3:0]  write_settle;
reg [15:0] read_data;

// synchronizers
tas_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
);

tas_sync u_core_reset_sync (
    .clk (hclk),
    .d   (c_rst_n),
    .q   (core_ready_sync)
);

// scan controls the core reset directly
assign core_ready = test_mode ? c_rst_n : core_ready_sync;

// address phase decode
wire capture = ahb_hsel & ahb_hready & ahb_htrans[1];
// 0xC0 is SNR_OFFSET; 0xC4 to 0xFC are unmapped
wire unmapped = (&ahb_haddr[7:6]) & (|ahb_haddr[5:2]);
wire unaligned = |ahb_haddr[1:0];
wire not_word = ahb_hsize != 3'b010;
wire decode_error = unmapped | unaligned | not_word;

// transfer control
wire pending = address_valid | (|reset_capture);
wire refuse = pending & (address_error | ~core_ready);
wire launch = pending & ~refuse & ~request & ~acknowledge_sync;
wire settled = write_settle[3];
wire settled_refuse = settled & ~core_ready;
wire start = (launch & ~address_write) | (settled & core_ready);
wire complete = request & acknowledge_sync;
wire abort = request & ~acknowledge_sync & ~core_ready;
wire error_start = (capture & (decode_error | ~core_ready)) | refuse | settled_refuse | abort;

// address phase register
always @(posedge hclk) begin
    if (capture) begin
        address_word <= ahb_haddr[7:2];
        address_write <= ahb_hwrite;
        address_error <= decode_error;
    end
end

// A transfer sampled while the slave is still held in reset (the master may
// start in the first cycle after hresetn rises) is kept for three cycles, which
// reaches the first cycle out of reset. The bits are cleared by the idle cycles
// at the start of every reset, so they need no reset of their own.
always @(posedge hclk) begin
    if (!h_rst_n) begin
        reset_capture <= {reset_capture[1:0], capture};
    end else begin
        reset_capture <= 3'b000;
    end
end

always @(posedge hclk) begin
    if (!h_rst_n) begin
        address_valid <= 1'b0;
    end else if (capture) begin
        address_valid <= ~decode_error & core_ready;
    end else begin
        address_valid <= pending & ~launch & ~refuse;
    end
end

// The master stops driving the write data as soon as hresetn falls, while this
// side runs on for three cycles behind its reset synchronizer. A write therefore
// waits four cycles after its data is sampled, so that a reset which may have
// cut the data phase stops the write before the request rises.
always @(posedge hclk) begin
    if (!h_rst_n) begin
        write_settle <= 4'b0000;
    end else begin
        write_settle <= {write_settle[2:0], launch & address_write};
    end
end

always @(posedge hclk) begin
    if (!h_rst_n) begin
        request <= 1'b0;
    end else begin
        request <= start | (request & ~acknowledge_sync & core_ready);
    end
end

// response
always @(posedge hclk) begin
    if (!h_rst_n) begin
        ahb_hreadyout <= ~(capture | reset_capture[0] | reset_capture[1]);
        ahb_hresp <= 1'b0;
    end else begin
        ahb_hreadyout <= ~(capture | error_start) & (ahb_hreadyout | ahb_hresp | complete);
        ahb_hresp <= error_start | (ahb_hresp & ~ahb_hreadyout);
    end
end

// holding register, loaded only while request and acknowledge are low
always @(posedge hclk) begin
    if (launch) begin
        hold_addr <= address_word;
        hold_write <= address_write;
        hold_data <= ahb_hwdata;
    end
end

always @(posedge hclk) begin
    if (!h_rst_n) begin
        read_data <= 16'h0000;
    end else if (complete & ~hold_write) begin
        read_data <= core_read_data;
    end
end

assign ahb_hrdata = {16'h0000, read_data};

endmodule
