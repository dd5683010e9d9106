module tas (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         est_valid,
    output wire         est_ready,
    input  wire [2:0]   est_slot,
    input  wire [7:0]   est_tone,
    input  wire [103:0] est_data,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [2:0]   req_slot,
    input  wire [7:0]   req_tag,
    output wire         dec_valid,
    output wire [5:0]   dec_hyp,
    output wire [7:0]   dec_snr,
    output wire [7:0]   dec_tag,
    input  wire         ahb_hsel,
    input  wire [7:0]   ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

// resets
wire ready_rst_n;
wire rst_n;
wire h_rst_n;
reg  tile_rst_n;

tas_reset_sync u_core_reset (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .pin_n       (core_rst_n),
    .ready_rst_n (ready_rst_n),
    .rst_n       (rst_n)
);

tas_reset_sync u_fabric_reset (
    .clk         (hclk),
    .test_mode   (test_mode),
    .pin_n       (hresetn),
    .ready_rst_n (),
    .rst_n       (h_rst_n)
);

// the tiles leave and enter reset one cycle after the top
always @(posedge core_clk) begin
    tile_rst_n <= rst_n;
end

// estimates
wire [7:0]   pending_next;
wire [7:0]   write_select;
wire [7:0]   write_tone;
wire [103:0] write_data;
wire         request_waiting_next;
wire [7:0]   read_select;
wire [7:0]   read_address;
wire         read_last;

tas_ingest u_ingest (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .ready_rst_n          (ready_rst_n),
    .est_valid            (est_valid),
    .est_ready            (est_ready),
    .est_slot             (est_slot),
    .est_tone             (est_tone),
    .est_data             (est_data),
    .read_select          (read_select),
    .read_last            (read_last),
    .request_waiting_next (request_waiting_next),
    .pending_next         (pending_next),
    .write_select         (write_select),
    .write_tone           (write_tone),
    .write_data           (write_data)
);

// requests and tone launch
wire         request_accept;
wire         pair_select;
wire [1:0]   group_select;
wire         pair_valid;
wire         group_valid;
wire         start_launching;
wire         launch_valid;
wire         launch_start;
wire         launch_first;
wire         launch_last;
wire         launch_pass;
wire [3:0]   launch_phase;
wire [103:0] launch_data;

tas_sequencer u_sequencer (
    .clk                  (core_clk),
    .scan_en              (scan_en),
    .rst_n                (rst_n),
    .ready_rst_n          (ready_rst_n),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_slot             (req_slot),
    .pending_next         (pending_next),
    .request_accept       (request_accept),
    .request_waiting_next (request_waiting_next),
    .read_select          (read_select),
    .read_address         (read_address),
    .read_last            (read_last),
    .pair_select          (pair_select),
    .group_select         (group_select),
    .pair_valid           (pair_valid),
    .group_valid          (group_valid),
    .start_launching      (start_launching),
    .launch_valid         (launch_valid),
    .launch_start         (launch_start),
    .launch_first         (launch_first),
    .launch_last          (launch_last),
    .launch_pass          (launch_pass),
    .launch_phase         (launch_phase)
);

// slot memories
// accesses stop as soon as the reset reaches the logic, which drops the
// writes still waiting in the ingest or hold register
wire [7:0]       sram_enable = {8{rst_n}} & (read_select | write_select);
wire [8*8-1:0]   sram_address;
wire [8*104-1:0] sram_data;

genvar s;
generate
    for (s = 0; s < 8; s = s + 1) begin : port
        assign sram_address[8*s +: 8] = read_select[s] ? read_address : write_tone;
    end
endgenerate

tas_sram u_sram0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[0]),
    .write      (write_select[0]),
    .address    (sram_address[7:0]),
    .write_data (write_data),
    .read_data  (sram_data[103:0])
);

tas_sram u_sram1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[1]),
    .write      (write_select[1]),
    .address    (sram_address[15:8]),
    .write_data (write_data),
    .read_data  (sram_data[207:104])
);

tas_sram u_sram2 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[2]),
    .write      (write_select[2]),
    .address    (sram_address[23:16]),
    .write_data (write_data),
    .read_data  (sram_data[311:208])
);

tas_sram u_sram3 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[3]),
    .write      (write_select[3]),
    .address    (sram_address[31:24]),
    .write_data (write_data),
    .read_data  (sram_data[415:312])
);

tas_sram u_sram4 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[4]),
    .write      (write_select[4]),
    .address    (sram_address[39:32]),
    .write_data (write_data),
    .read_data  (sram_data[519:416])
);

tas_sram u_sram5 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[5]),
    .write      (write_select[5]),
    .address    (sram_address[47:40]),
    .write_data (write_data),
    .read_data  (sram_data[623:520])
);

tas_sram u_sram6 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[6]),
    .write      (write_select[6]),
    .address    (sram_address[55:48]),
    .write_data (write_data),
    .read_data  (sram_data[727:624])
);

tas_sram u_sram7 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[7]),
    .write      (write_select[7]),
    .address    (sram_address[63:56]),
    .write_data (write_data),
    .read_data  (sram_data[831:728])
);

tas_read_mux u_read_mux (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .sram_data    (sram_data),
    .pair_select  (pair_select),
    .group_select (group_select),
    .pair_valid   (pair_valid),
    .group_valid  (group_valid),
    .launch_data  (launch_data)
);

// definitions and the fabric port
wire        cfg_valid;
wire        cfg_write;
wire [5:0]  cfg_addr;
wire [15:0] cfg_wdata;
wire [15:0] cfg_rdata;
wire        update_valid;
wire [5:0]  update_addr;
wire [15:0] update_def;
wire        offset_write;
wire [7:0]  offset_rdata;

tas_ahb_bridge u_bridge (
    .hclk          (hclk),
    .h_rst_n       (h_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .c_rst_n       (rst_n),
    .test_mode     (test_mode),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .offset_rdata  (offset_rdata)
);

tas_definitions u_definitions (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .start_launching (start_launching),
    .update_valid    (update_valid),
    .update_addr     (update_addr),
    .update_def      (update_def),
    .offset_write    (offset_write),
    .offset_rdata    (offset_rdata)
);

// tile rows, chained west to east
wire         east_tone_valid [0:7];
wire         east_tone_start [0:7];
wire         east_tone_first [0:7];
wire         east_tone_last [0:7];
wire         east_tone_pass [0:7];
wire [3:0]   east_tone_phase [0:7];
wire [103:0] east_tone_data [0:7];
wire         east_upd_valid [0:7];
wire [5:0]   east_upd_addr [0:7];
wire [15:0]  east_upd_def [0:7];
wire         east_best_valid [0:7];
wire         east_best_found [0:7];
wire [27:0]  east_best_sum [0:7];
wire [5:0]   east_best_hyp [0:7];
wire [3:0]   east_scan [0:7];

tas_tile u_tile0 (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (east_scan[0]),
    .west_tone_valid (launch_valid),
    .west_tone_start (launch_start),
    .west_tone_first (launch_first),
    .west_tone_last  (launch_last),
    .west_tone_pass  (launch_pass),
    .west_tone_phase (launch_phase),
    .west_tone_data  (launch_data),
    .west_upd_valid  (update_valid),
    .west_upd_addr   (update_addr),
    .west_upd_def    (update_def),
    .west_best_valid (1'b0),
    .west_best_found (1'b0),
    .west_best_sum   (28'd0),
    .west_best_hyp   (6'd0),
    .east_tone_valid (east_tone_valid[0]),
    .east_tone_start (east_tone_start[0]),
    .east_tone_first (east_tone_first[0]),
    .east_tone_last  (east_tone_last[0]),
    .east_tone_pass  (east_tone_pass[0]),
    .east_tone_phase (east_tone_phase[0]),
    .east_tone_data  (east_tone_data[0]),
    .east_upd_valid  (east_upd_valid[0]),
    .east_upd_addr   (east_upd_addr[0]),
    .east_upd_def    (east_upd_def[0]),
    .east_best_valid (east_best_valid[0]),
    .east_best_found (east_best_found[0]),
    .east_best_sum   (east_best_sum[0]),
    .east_best_hyp   (east_best_hyp[0])
);

tas_tile u_tile1 (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd1),
    .scan_en         (scan_en),
    .scan_in         (east_scan[0]),
    .scan_out        (east_scan[1]),
    .west_tone_valid (east_tone_valid[0]),
    .west_tone_start (east_tone_start[0]),
    .west_tone_first (east_tone_first[0]),
    .west_tone_last  (east_tone_last[0]),
    .west_tone_pass  (east_tone_pass[0]),
    .west_tone_phase (east_tone_phase[0]),
    .west_tone_data  (east_tone_data[0]),
    .west_upd_valid  (east_upd_valid[0]),
    .west_upd_addr   (east_upd_addr[0]),
    .west_upd_def    (east_upd_def[0]),
    .west_best_valid (east_best_valid[0]),
    .west_best_found (east_best_found[0]),
    .west_best_sum   (east_best_sum[0]),
    .west_best_hyp   (east_best_hyp[0]),
    .east_tone_valid (east_tone_valid[1]),
    .east_tone_start (east_tone_start[1]),
    .east_tone_first (east_tone_first[1]),
    .east_tone_last  (east_tone_last[1]),
    .east_tone_pass  (east_tone_pass[1]),
    .east_tone_phase (east_tone_phase[1]),
    .east_tone_data  (east_tone_data[1]),
    .east_upd_valid  (east_upd_valid[1]),
    .east_upd_addr   (east_upd_addr[1]),
    .east_upd_def    (east_upd_def[1]),
    .east_best_valid (east_best_valid[1]),
    .east_best_found (east_best_found[1]),
    .east_best_sum   (east_best_sum[1]),
    .east_best_hyp   (east_best_hyp[1])
);

tas_tile u_tile2 (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd2),
    .scan_en         (scan_en),
    .scan_in         (east_scan[1]),
    .scan_out        (east_scan[2]),
    .west_tone_valid (east_tone_valid[1]),
    .west_tone_start (east_tone_start[1]),
    .west_tone_first (east_tone_first[1]),
    .west_tone_last  (east_tone_last[1]),
    .west_tone_pass  (east_tone_pass[1]),
    .west_tone_phase (east_tone_phase[1]),
    .west_tone_data  (east_tone_data[1]),
    .west_upd_valid  (east_upd_valid[1]),
    .west_upd_addr   (east_upd_addr[1]),
    .west_upd_def    (east_upd_def[1]),
    .west_best_valid (east_best_valid[1]),
    .west_best_found (east_best_found[1]),
    .west_best_sum   (east_best_sum[1]),
    .west_best_hyp   (east_best_hyp[1]),
    .east_tone_valid (east_tone_valid[2]),
    .east_tone_start (east_tone_start[2]),
    .east_tone_first (east_tone_first[2]),
    .east_tone_last  (east_tone_last[2]),
    .east_tone_pass  (east_tone_pass[2]),
    .east_tone_phase (east_tone_phase[2]),
    .east_tone_data  (east_tone_data[2]),
    .east_upd_valid  (east_upd_valid[2]),
    .east_upd_addr   (east_upd_addr[2]),
    .east_upd_def    (east_upd_def[2]),
    .east_best_valid (east_best_valid[2]),
    .east_best_found (east_best_found[2]),
    .east_best_sum   (east_best_sum[2]),
    .east_best_hyp   (east_best_hyp[2])
);

tas_tile u_tile3 (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd3),
    .scan_en         (scan_en),
    .scan_in         (east_scan[2]),
    .scan_out        (),
    .west_tone_valid (east_tone_valid[2]),
    .west_tone_start (east_tone_start[2]),
    .west_tone_first (east_tone_first[2]),
    .west_tone_last  (east_tone_last[2]),
    .west_tone_pass  (east_tone_pass[2]),
    .west_tone_phase (east_tone_phase[2]),
    .west_tone_data  (east_tone_data[2]),
    .west_upd_valid  (east_upd_valid[2]),
    .west_upd_addr   (east_upd_addr[2]),
    .west_upd_def    (east_upd_def[2]),
    .west_best_valid (east_best_valid[2]),
    .west_best_found (east_best_found[2]),
    .west_best_sum   (east_best_sum[2]),
    .west_best_hyp   (east_best_hyp[2]),
    .east_tone_valid (),
    .east_tone_start (),
    .east_tone_first (),
    .east_tone_last  (),
    .east_tone_pass  (),
    .east_tone_phase (),
    .east_tone_data  (),
    .east_upd_valid  (),
    .east_upd_addr   (),
    .east_upd_def    (),
    .east_best_valid (east_best_valid[3]),
    .east_best_found (east_best_found[3]),
    .east_best_sum   (east_best_sum[3]),
    .east_best_hyp   (east_best_hyp[3])
);

tas_tile u_tile4 (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd4),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (east_scan[4]),
    .west_tone_valid (launch_valid),
    .west_tone_start (launch_start),
    .west_tone_first (launch_first),
    .west_tone_last  (launch_last),
    .west_tone_pass  (launch_pass),
    .west_tone_phase (launch_phase),
    .west_tone_data  (launch_data),
    .west_upd_valid  (update_valid),
    .west_upd_addr   (update_addr),
    .west_upd_def    (update_def),
    .west_best_valid (1'b0),
    .west_best_found (1'b0),
    .west_best_sum   (28'd0),
    .west_best_hyp   (6'd0),
    .east_tone_valid (east_tone_valid[4]),
    .east_tone_start (east_tone_start[4]),
    .east_tone_first (east_tone_first[4]),
    .east_tone_last  (east_tone_last[4]),
    .east_tone_pass  (east_tone_pass[4]),
    .east_tone_phase (east_tone_phase[4]),
    .east_tone_data  (east_tone_data[4]),
    .east_upd_valid  (east_upd_valid[4]),
    .east_upd_addr   (east_upd_addr[4]),
    .east_upd_def    (east_upd_def[4]),
    .east_best_valid (east_best_valid[4]),
    .east_best_found (east_best_found[4]),
    .east_best_sum   (east_best_sum[4]),
    .east_best_hyp   (east_best_hyp[4])
);

tas_tile u_tile5 (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd5),
    .scan_en         (scan_en),
    .scan_in         (east_scan[4]),
    .scan_out        (east_scan[5]),
    .west_tone_valid (east_tone_valid[4]),
    .west_tone_start (east_tone_start[4]),
    .west_tone_first (east_tone_first[4]),
    .west_tone_last  (east_tone_last[4]),
    .west_tone_pass  (east_tone_pass[4]),
    .west_tone_phase (east_tone_phase[4]),
    .west_tone_data  (east_tone_data[4]),
    .west_upd_valid  (east_upd_valid[4]),
    .west_upd_addr   (east_upd_addr[4]),
    .west_upd_def    (east_upd_def[4]),
    .west_best_valid (east_best_valid[4]),
    .west_best_found (east_best_found[4]),
    .west_best_sum   (east_best_sum[4]),
    .west_best_hyp   (east_best_hyp[4]),
    .east_tone_valid (east_tone_valid[5]),
    .east_tone_start (east_tone_start[5]),
    .east_tone_first (east_tone_first[5]),
    .east_tone_last  (east_tone_last[5]),
    .east_tone_pass  (east_tone_pass[5]),
    .east_tone_phase (east_tone_phase[5]),
    .east_tone_data  (east_tone_data[5]),
    .east_upd_valid  (east_upd_valid[5]),
    .east_upd_addr   (east_upd_addr[5]),
    .east_upd_def    (east_upd_def[5]),
    .east_best_valid (east_best_valid[5]),
    .east_best_found (east_best_found[5]),
    .east_best_sum   (east_best_sum[5]),
    .east_best_hyp   (east_best_hyp[5])
);

tas_tile u_tile6 (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd6),
    .scan_en         (scan_en),
    .scan_in         (east_scan[5]),
    .scan_out        (east_scan[6]),
    .west_tone_valid (east_tone_valid[5]),
    .west_tone_start (east_tone_start[5]),
    .west_tone_first (east_tone_first[5]),
    .west_tone_last  (east_tone_last[5]),
    .west_tone_pass  (east_tone_pass[5]),
    .west_tone_phase (east_tone_phase[5]),
    .west_tone_data  (east_tone_data[5]),
    .west_upd_valid  (east_upd_valid[5]),
    .west_upd_addr   (east_upd_addr[5]),
    .west_upd_def    (east_upd_def[5]),
    .west_best_valid (east_best_valid[5]),
    .west_best_found (east_best_found[5]),
    .west_best_sum   (east_best_sum[5]),
    .west_best_hyp   (east_best_hyp[5]),
    .east_tone_valid (east_tone_valid[6]),
    .east_tone_start (east_tone_start[6]),
    .east_tone_first (east_tone_first[6]),
    .east_tone_last  (east_tone_last[6]),
    .east_tone_pass  (east_tone_pass[6]),
    .east_tone_phase (east_tone_phase[6]),
    .east_tone_data  (east_tone_data[6]),
    .east_upd_valid  (east_upd_valid[6]),
    .east_upd_addr   (east_upd_addr[6]),
    .east_upd_def    (east_upd_def[6]),
    .east_best_valid (east_best_valid[6]),
    .east_best_found (east_best_found[6]),
    .east_best_sum   (east_best_sum[6]),
    .east_best_hyp   (east_best_hyp[6])
);

tas_tile u_tile7 (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd7),
    .scan_en         (scan_en),
    .scan_in         (east_scan[6]),
    .scan_out        (),
    .west_tone_valid (east_tone_valid[6]),
    .west_tone_start (east_tone_start[6]),
    .west_tone_first (east_tone_first[6]),
    .west_tone_last  (east_tone_last[6]),
    .west_tone_pass  (east_tone_pass[6]),
    .west_tone_phase (east_tone_phase[6]),
    .west_tone_data  (east_tone_data[6]),
    .west_upd_valid  (east_upd_valid[6]),
    .west_upd_addr   (east_upd_addr[6]),
    .west_upd_def    (east_upd_def[6]),
    .west_best_valid (east_best_valid[6]),
    .west_best_found (east_best_found[6]),
    .west_best_sum   (east_best_sum[6]),
    .west_best_hyp   (east_best_hyp[6]),
    .east_tone_valid (),
    .east_tone_start (),
    .east_tone_first (),
    .east_tone_last  (),
    .east_tone_pass  (),
    .east_tone_phase (),
    .east_tone_data  (),
    .east_upd_valid  (),
    .east_upd_addr   (),
    .east_upd_def    (),
    .east_best_valid (east_best_valid[7]),
    .east_best_found (east_best_found[7]),
    .east_best_sum   (east_best_sum[7]),
    .east_best_hyp   (east_best_hyp[7])
);

// row merge, conversion, offset and decision
wire        merged_valid;
wire        merged_found;
wire [27:0] merged_sum;
wire [5:0]  merged_hyp;
wire [1:0]  merged_prefix;
wire [7:0]  head_tag;

tas_row_merge u_row_merge (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .north_valid   (east_best_valid[3]),
    .north_found   (east_best_found[3]),
    .north_sum     (east_best_sum[3]),
    .north_hyp     (east_best_hyp[3]),
    .south_valid   (east_best_valid[7]),
    .south_found   (east_best_found[7]),
    .south_sum     (east_best_sum[7]),
    .south_hyp     (east_best_hyp[7]),
    .merged_valid  (merged_valid),
    .merged_found  (merged_found),
    .merged_sum    (merged_sum),
    .merged_hyp    (merged_hyp),
    .merged_prefix (merged_prefix)
);

tas_tag_queue u_tag_queue (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .push     (request_accept),
    .push_tag (req_tag),
    .pop      (merged_valid),
    .head_tag (head_tag)
);

wire        search_valid;
wire [5:0]  search_hyp;
wire [7:0]  search_snr;
wire [7:0]  search_tag;

tas_snr_convert u_snr_convert (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .in_valid  (merged_valid),
    .in_found  (merged_found),
    .in_sum    (merged_sum),
    .in_hyp    (merged_hyp),
    .in_prefix (merged_prefix),
    .in_tag    (head_tag),
    .out_valid (search_valid),
    .out_hyp   (search_hyp),
    .out_snr   (search_snr),
    .out_tag   (search_tag)
);

// the SNR offset, in a register stage of its own that loads the decision
tas_snr_offset u_snr_offset (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .offset_write (offset_write),
    .offset_data  (cfg_wdata[7:0]),
    .in_valid  (search_valid),
    .in_hyp    (search_hyp),
    .in_snr    (search_snr),
    .in_tag    (search_tag),
    .out_valid (dec_valid),
    .out_hyp   (dec_hyp),
    .out_snr   (dec_snr),
    .out_tag   (dec_tag)
);

// scan chains are stitched in the layout
assign scan_out = 9'd0;

endmodule
