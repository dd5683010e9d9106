module tas_ahb_bridge (
    input  wire        hclk,
    input  wire        h_rst_n,
    input  wire        ahb_hsel,
    input  wire [7:0]  ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] ahb_hwdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    input  wire        core_clk,
    input  wire        c_rst_n,
    input  wire        test_mode,
    output wire        cfg_valid,
    output wire        cfg_write,
    output wire [5:0]  cfg_addr,
    output wire [15:0] cfg_wdata,
    input  wire [15:0] cfg_rdata,
    input  wire [7:0]  offset_rdata
);

wire        request;
wire        acknowledge;
wire [15:0] core_read_data;

tas_ahb_bridge_fabric u_fabric (
    .hclk           (hclk),
    .h_rst_n        (h_rst_n),
    .c_rst_n        (c_rst_n),
    .test_mode      (test_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata[15:0]),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request        (request),
    .acknowledge    (acknowledge),
    .core_read_data (core_read_data),
    .hold_addr      (cfg_addr),
    .hold_write     (cfg_write),
    .hold_data      (cfg_wdata)
);

tas_ahb_bridge_core u_core (
    .core_clk    (core_clk),
    .c_rst_n     (c_rst_n),
    .h_rst_n     (h_rst_n),
    .test_mode   (test_mode),
    .request     (request),
    .cfg_write   (cfg_write),
    .cfg_rdata   (cfg_rdata),
    .offset_rdata (offset_rdata),
    .cfg_valid   (cfg_valid),
    .acknowledge (acknowledge),
    .read_data   (core_read_data)
);

endmodule
