// Dual-channel FlexRay gateway with autonomous PDU routing.
module frgw #(
  parameter int DEADLINE_ENTRIES = 16
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_pe,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_pe_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [31:0] fab_in_data,
  input  logic        fab_in_last,
  input  logic        fab_in_valid,
  output logic        fab_in_ready,
  output logic [31:0] fab_out_data,
  output logic        fab_out_last,
  output logic        fab_out_valid,
  input  logic        fab_out_ready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  input  logic        fr_a_rxd,
  input  logic        fr_b_rxd,
  output logic        fr_a_txd,
  output logic        fr_b_txd,
  output logic        fr_a_txen_n,
  output logic        fr_b_txen_n
);

  import frgw_pkg::*;

  // Scan chains are stitched by the flow; the ports exist from the start
  // so that RTL, netlist and layout agree.
  assign scan_out = '0;

  // CLOCK MUXES
  logic clk_core_m;
  logic clk_cfg_m;
  logic clk_pe_m;

  frgw_clock_mux u_clkmux_core (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_core_m)
  );

  frgw_clock_mux u_clkmux_cfg (
    .clk_func (clk_cfg),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_cfg_m)
  );

  frgw_clock_mux u_clkmux_pe (
    .clk_func (clk_pe),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_pe_m)
  );

  // DOMAIN RESETS
  // Each domain asserts its own reset later than its neighbours see it, so
  // that the running side of every crossing is cleared before the other
  // side changes.
  logic core_rst_n;
  logic cfg_rst_n;
  logic pe_rst_n;

  frgw_reset_sync #(.STAGES(8)) u_rst_core (
    .clk      (clk_core_m),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  frgw_reset_sync #(.STAGES(4)) u_rst_cfg (
    .clk      (clk_cfg_m),
    .rst_in_n (rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_rst_n)
  );

  frgw_reset_sync #(.STAGES(6)) u_rst_pe (
    .clk      (clk_pe_m),
    .rst_in_n (rst_pe_n),
    .scan_mode(scan_mode),
    .rst_out_n(pe_rst_n)
  );

  // CROSSING CLEARS
  logic pe_clr_core_n;
  logic cfg_clr_core_n;
  logic core_clr_pe_n;
  logic cfg_clr_pe_n;
  logic pe_clr_cfg_n;
  logic core_clr_cfg_n;

  frgw_reset_sync #(.STAGES(2)) u_clr_pe_core (
    .clk      (clk_core_m),
    .rst_in_n (rst_pe_n),
    .scan_mode(scan_mode),
    .rst_out_n(pe_clr_core_n)
  );

  frgw_reset_sync #(.STAGES(2)) u_clr_cfg_core (
    .clk      (clk_core_m),
    .rst_in_n (rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_clr_core_n)
  );

  frgw_reset_sync #(.STAGES(2)) u_clr_core_pe (
    .clk      (clk_pe_m),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_clr_pe_n)
  );

  frgw_reset_sync #(.STAGES(2)) u_clr_cfg_pe (
    .clk      (clk_pe_m),
    .rst_in_n (rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_clr_pe_n)
  );

  frgw_reset_sync #(.STAGES(2)) u_clr_pe_cfg (
    .clk      (clk_cfg_m),
    .rst_in_n (rst_pe_n),
    .scan_mode(scan_mode),
    .rst_out_n(pe_clr_cfg_n)
  );

  frgw_reset_sync #(.STAGES(2)) u_clr_core_cfg (
    .clk      (clk_cfg_m),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_clr_cfg_n)
  );

  // Combined resets of the crossing sides, each synchronous to its clock
  logic core_xing_rst_n;
  logic pe_fifo_rst_n;
  logic pe_cfg_rst_n;
  logic cfg_xing_rst_n;

  assign core_xing_rst_n = core_rst_n & pe_clr_core_n;
  assign pe_fifo_rst_n = pe_rst_n & core_clr_pe_n;
  assign pe_cfg_rst_n = pe_rst_n & cfg_clr_pe_n;
  assign cfg_xing_rst_n = cfg_rst_n & pe_clr_cfg_n;

  // PROTOCOL CORE
  logic [255:0] pe_cfg_data;
  logic         pe_cfg_load;
  logic         pe_cmd_valid;
  logic [3:0]   pe_cmd_code;
  logic         pe_rxa_valid;
  logic         pe_rxa_ready;
  logic [35:0]  pe_rxa_data;
  logic         pe_rxb_valid;
  logic         pe_rxb_ready;
  logic [35:0]  pe_rxb_data;
  logic         pe_txa_valid;
  logic         pe_txa_ready;
  logic [35:0]  pe_txa_data;
  logic         pe_txb_valid;
  logic         pe_txb_ready;
  logic [35:0]  pe_txb_data;
  logic [63:0]  pe_snap;
  logic         pe_snap_strobe;
  logic [31:0]  pe_status;

  frgw_pe u_pe (
    .clk        (clk_pe_m),
    .rst_n      (pe_rst_n),
    .fifo_rst_n (pe_fifo_rst_n),
    .scan_en    (scan_en),
    .fr_a_rxd   (fr_a_rxd),
    .fr_b_rxd   (fr_b_rxd),
    .fr_a_txd   (fr_a_txd),
    .fr_b_txd   (fr_b_txd),
    .fr_a_txen_n(fr_a_txen_n),
    .fr_b_txen_n(fr_b_txen_n),
    .cfg_data   (pe_cfg_data),
    .cfg_load   (pe_cfg_load),
    .cmd_valid  (pe_cmd_valid),
    .cmd_code   (pe_cmd_code),
    .rxa_valid  (pe_rxa_valid),
    .rxa_ready  (pe_rxa_ready),
    .rxa_data   (pe_rxa_data),
    .rxb_valid  (pe_rxb_valid),
    .rxb_ready  (pe_rxb_ready),
    .rxb_data   (pe_rxb_data),
    .txa_valid  (pe_txa_valid),
    .txa_ready  (pe_txa_ready),
    .txa_data   (pe_txa_data),
    .txb_valid  (pe_txb_valid),
    .txb_ready  (pe_txb_ready),
    .txb_data   (pe_txb_data),
    .snap       (pe_snap),
    .snap_strobe(pe_snap_strobe),
    .status     (pe_status)
  );

  // FIFOS, PROTOCOL CORE AND CORE CLOCK
  logic        rxa_valid;
  logic        rxa_ready;
  logic [35:0] rxa_data;
  logic        rxb_valid;
  logic        rxb_ready;
  logic [35:0] rxb_data;
  logic        txa_valid;
  logic        txa_ready;
  logic [35:0] txa_data;
  logic        txb_valid;
  logic        txb_ready;
  logic [35:0] txb_data;

  frgw_async_fifo u_fifo_rx_a (
    .scan_en (scan_en),
    .wr_clk  (clk_pe_m),
    .wr_rst_n(pe_fifo_rst_n),
    .wr_valid(pe_rxa_valid),
    .wr_ready(pe_rxa_ready),
    .wr_data (pe_rxa_data),
    .rd_clk  (clk_core_m),
    .rd_rst_n(core_xing_rst_n),
    .rd_valid(rxa_valid),
    .rd_ready(rxa_ready),
    .rd_data (rxa_data)
  );

  frgw_async_fifo u_fifo_rx_b (
    .scan_en (scan_en),
    .wr_clk  (clk_pe_m),
    .wr_rst_n(pe_fifo_rst_n),
    .wr_valid(pe_rxb_valid),
    .wr_ready(pe_rxb_ready),
    .wr_data (pe_rxb_data),
    .rd_clk  (clk_core_m),
    .rd_rst_n(core_xing_rst_n),
    .rd_valid(rxb_valid),
    .rd_ready(rxb_ready),
    .rd_data (rxb_data)
  );

  frgw_async_fifo u_fifo_tx_a (
    .scan_en (scan_en),
    .wr_clk  (clk_core_m),
    .wr_rst_n(core_xing_rst_n),
    .wr_valid(txa_valid),
    .wr_ready(txa_ready),
    .wr_data (txa_data),
    .rd_clk  (clk_pe_m),
    .rd_rst_n(pe_fifo_rst_n),
    .rd_valid(pe_txa_valid),
    .rd_ready(pe_txa_ready),
    .rd_data (pe_txa_data)
  );

  frgw_async_fifo u_fifo_tx_b (
    .scan_en (scan_en),
    .wr_clk  (clk_core_m),
    .wr_rst_n(core_xing_rst_n),
    .wr_valid(txb_valid),
    .wr_ready(txb_ready),
    .wr_data (txb_data),
    .rd_clk  (clk_pe_m),
    .rd_rst_n(pe_fifo_rst_n),
    .rd_valid(pe_txb_valid),
    .rd_ready(pe_txb_ready),
    .rd_data (pe_txb_data)
  );

  // CONFIGURATION, TIME AND STATUS CROSSINGS
  logic [255:0] cfg_words;
  logic         cfg_load;
  logic         cmd_valid;
  logic [3:0]   cmd_code;
  logic         cfg_busy;
  logic         cmd_busy;
  logic [63:0]  snap;
  logic         snap_valid;
  logic         snap_new;
  logic [31:0]  status;

  frgw_cfg_xfer u_cfg_xfer (
    .cfg_clk     (clk_cfg_m),
    .cfg_rst_n   (cfg_xing_rst_n),
    .cfg_words   (cfg_words),
    .cfg_load    (cfg_load),
    .cmd_valid   (cmd_valid),
    .cmd_code    (cmd_code),
    .cfg_busy    (cfg_busy),
    .cmd_busy    (cmd_busy),
    .pe_clk      (clk_pe_m),
    .pe_rst_n    (pe_cfg_rst_n),
    .pe_cfg_data (pe_cfg_data),
    .pe_cfg_load (pe_cfg_load),
    .pe_cmd_valid(pe_cmd_valid),
    .pe_cmd_code (pe_cmd_code)
  );

  frgw_time_xfer u_time_xfer (
    .pe_clk         (clk_pe_m),
    .pe_snap_rst_n  (pe_fifo_rst_n),
    .pe_status_rst_n(pe_cfg_rst_n),
    .pe_snap        (pe_snap),
    .pe_snap_strobe (pe_snap_strobe),
    .pe_status      (pe_status),
    .core_clk       (clk_core_m),
    .core_rst_n     (core_xing_rst_n),
    .snap           (snap),
    .snap_valid     (snap_valid),
    .snap_new       (snap_new),
    .cfg_clk        (clk_cfg_m),
    .cfg_rst_n      (cfg_xing_rst_n),
    .status         (status)
  );

  // HOST INTERFACE
  logic [2:0]          core_ctrl;
  logic [7:0]          fetch_lead;
  logic                counter_clear;
  logic [24*16-1:0]    counters;
  logic [7:0]          log_wptr;
  logic                log_wrapped;
  logic [7:0]          deadline_used;
  logic [7:0]          lat_rx_to_tx;
  logic [7:0]          lat_copy;
  logic                hb_req;
  logic                hb_we;
  logic [2:0]          hb_target;
  logic [8:0]          hb_addr;
  logic [63:0]         hb_wdata;
  logic [7:0]          hb_wstrb;
  logic                hb_ack;
  logic [63:0]         hb_rdata;

  frgw_axi #(.DEADLINE_ENTRIES(DEADLINE_ENTRIES)) u_axi (
    .clk          (clk_cfg_m),
    .rst_n        (cfg_rst_n),
    .core_clr_n   (core_clr_cfg_n),
    .scan_en      (scan_en),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .irq          (irq),
    .cfg_words    (cfg_words),
    .cfg_load     (cfg_load),
    .cmd_valid    (cmd_valid),
    .cmd_code     (cmd_code),
    .cfg_busy     (cfg_busy),
    .cmd_busy     (cmd_busy),
    .status       (status),
    .snap         (snap),
    .snap_valid   (snap_valid),
    .core_ctrl    (core_ctrl),
    .fetch_lead   (fetch_lead),
    .counter_clear(counter_clear),
    .counters     (counters),
    .log_wptr     (log_wptr),
    .log_wrapped  (log_wrapped),
    .deadline_used(deadline_used),
    .latency      ({lat_copy, lat_rx_to_tx}),
    .hb_req       (hb_req),
    .hb_we        (hb_we),
    .hb_target    (hb_target),
    .hb_addr      (hb_addr),
    .hb_wdata     (hb_wdata),
    .hb_wstrb     (hb_wstrb),
    .hb_ack       (hb_ack),
    .hb_rdata     (hb_rdata)
  );

  // BANK CLIENT SIGNALS
  // Receive buffers: 0 rx writer, 1 copy, 2 egress, 3 host
  logic [3:0]    rxa_req;
  logic [3:0]    rxa_gnt;
  logic [3:0]    rxa_we;
  logic [4*9-1:0]  rxa_addr;
  logic [4*32-1:0] rxa_wdata;
  logic [4*32-1:0] rxa_bmask;
  logic [3:0]    rxa_rvalid;
  logic [31:0]   rxa_rdata;
  logic [3:0]    rxb_req;
  logic [3:0]    rxb_gnt;
  logic [3:0]    rxb_we;
  logic [4*9-1:0]  rxb_addr;
  logic [4*32-1:0] rxb_wdata;
  logic [4*32-1:0] rxb_bmask;
  logic [3:0]    rxb_rvalid;
  logic [31:0]   rxb_rdata;

  // Transmit buffers: 0 scheduler, 1 ingress, 2 copy, 3 host
  logic [3:0]    txa_req;
  logic [3:0]    txa_gnt;
  logic [3:0]    txa_we;
  logic [4*9-1:0]  txa_addr;
  logic [4*32-1:0] txa_wdata;
  logic [4*32-1:0] txa_bmask;
  logic [3:0]    txa_rvalid;
  logic [31:0]   txa_rdata;
  logic [3:0]    txb_req;
  logic [3:0]    txb_gnt;
  logic [3:0]    txb_we;
  logic [4*9-1:0]  txb_addr;
  logic [4*32-1:0] txb_wdata;
  logic [4*32-1:0] txb_bmask;
  logic [3:0]    txb_rvalid;
  logic [31:0]   txb_rdata;

  // Routing ways: 0 lookup, 1 host
  logic [1:0]    w0_req;
  logic [1:0]    w0_gnt;
  logic [1:0]    w0_we;
  logic [2*8-1:0]  w0_addr;
  logic [2*64-1:0] w0_wdata;
  logic [1:0]    w0_rvalid;
  logic [63:0]   w0_rdata;
  logic [1:0]    w1_req;
  logic [1:0]    w1_gnt;
  logic [1:0]    w1_we;
  logic [2*8-1:0]  w1_addr;
  logic [2*64-1:0] w1_wdata;
  logic [1:0]    w1_rvalid;
  logic [63:0]   w1_rdata;
  logic [63:0]   w0_host_rdata;
  logic [63:0]   w1_host_rdata;

  // Timestamp log: 0 deadline unit, 1 host
  logic [1:0]    ts_req;
  logic [1:0]    ts_gnt;
  logic [1:0]    ts_we;
  logic [2*8-1:0]  ts_addr;
  logic [2*32-1:0] ts_wdata;
  logic [1:0]    ts_rvalid;
  logic [31:0]   ts_rdata;

  // Fixed write enables and masks of single-purpose clients
  assign rxa_we[2:0] = 3'b001;
  assign rxb_we[2:0] = 3'b001;
  assign txa_we[2:0] = 3'b110;
  assign txb_we[2:0] = 3'b110;
  assign w0_we[0] = 1'b0;
  assign w1_we[0] = 1'b0;
  assign ts_we[0] = 1'b1;
  assign ts_we[1] = 1'b0;
  assign rxa_bmask[3*32-1:0] = '1;
  assign rxb_bmask[3*32-1:0] = '1;
  assign txa_bmask[3*32-1:0] = '1;
  assign txb_bmask[3*32-1:0] = '1;

  // Read-only and write-only clients carry no data on the unused side
  assign rxa_wdata[3*32-1:32] = '0;
  assign rxb_wdata[3*32-1:32] = '0;
  assign txa_wdata[0 +: 32] = '0;
  assign txb_wdata[0 +: 32] = '0;
  assign w0_wdata[0 +: 64] = '0;
  assign w1_wdata[0 +: 64] = '0;
  assign ts_wdata[32 +: 32] = '0;

  // CORE CONFIGURATION
  logic route_enable;
  logic ingress_enable;
  logic egress_enable;

  assign route_enable = core_ctrl[0];
  assign ingress_enable = core_ctrl[1];
  assign egress_enable = core_ctrl[2];

  // RECEIVE WRITERS
  logic        lka_req;
  logic [18:0] lka_key;
  logic        lkb_req;
  logic [18:0] lkb_key;
  logic        lki_req;
  logic [18:0] lki_key;
  logic [2:0]  lk_gnt;
  logic [2:0]  lk_resp;
  logic        lk_hit;
  logic [1:0]  lk_dest_kind;
  logic [10:0] lk_dest_slot;
  logic [8:0]  lk_buf_base;
  logic [6:0]  lk_buf_size;
  logic [8:0]  lk_index;

  logic        cja_valid;
  logic        cja_ready;
  logic        eja_valid;
  logic        eja_ready;
  logic [2:0]  joba_slot;
  logic [6:0]  joba_words;
  logic [6:0]  joba_length;
  logic [1:0]  joba_dest_kind;
  logic [10:0] joba_dest_slot;
  logic [8:0]  joba_buf_base;
  logic [6:0]  joba_buf_size;
  logic [8:0]  joba_index;
  logic [19:0] joba_time;
  logic [5:0]  joba_cycle;
  logic [10:0] joba_src_slot;
  logic        cjb_valid;
  logic        cjb_ready;
  logic        ejb_valid;
  logic        ejb_ready;
  logic [2:0]  jobb_slot;
  logic [6:0]  jobb_words;
  logic [6:0]  jobb_length;
  logic [1:0]  jobb_dest_kind;
  logic [10:0] jobb_dest_slot;
  logic [8:0]  jobb_buf_base;
  logic [6:0]  jobb_buf_size;
  logic [8:0]  jobb_index;
  logic [19:0] jobb_time;
  logic [5:0]  jobb_cycle;
  logic [10:0] jobb_src_slot;

  logic        cp_rel_a_valid;
  logic [2:0]  cp_rel_a_slot;
  logic        cp_rel_b_valid;
  logic [2:0]  cp_rel_b_slot;
  logic        eg_rel_a_valid;
  logic [2:0]  eg_rel_a_slot;
  logic        eg_rel_b_valid;
  logic [2:0]  eg_rel_b_slot;

  logic [15:0] cnt_rx_frames_a;
  logic [15:0] cnt_rx_errors_a;
  logic [15:0] cnt_fab_limit_a;
  logic [15:0] cnt_overflow_a;
  logic [15:0] cnt_unrouted_a;
  logic [15:0] cnt_rx_frames_b;
  logic [15:0] cnt_rx_errors_b;
  logic [15:0] cnt_fab_limit_b;
  logic [15:0] cnt_overflow_b;
  logic [15:0] cnt_unrouted_b;

  frgw_rx_writer #(.CHANNEL(1'b0)) u_rx_writer_a (
    .clk              (clk_core_m),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pe_clr_n         (pe_clr_core_n),
    .route_enable     (route_enable),
    .fab_enable       (egress_enable),
    .rx_valid         (rxa_valid),
    .rx_ready         (rxa_ready),
    .rx_data          (rxa_data),
    .buf_req          (rxa_req[0]),
    .buf_gnt          (rxa_gnt[0]),
    .buf_addr         (rxa_addr[0 +: 9]),
    .buf_wdata        (rxa_wdata[0 +: 32]),
    .lk_req           (lka_req),
    .lk_key           (lka_key),
    .lk_gnt           (lk_gnt[0]),
    .lk_resp          (lk_resp[0]),
    .lk_hit           (lk_hit),
    .lk_dest_kind     (lk_dest_kind),
    .lk_dest_slot     (lk_dest_slot),
    .lk_buf_base      (lk_buf_base),
    .lk_buf_size      (lk_buf_size),
    .lk_index         (lk_index),
    .cj_valid         (cja_valid),
    .cj_ready         (cja_ready),
    .ej_valid         (eja_valid),
    .ej_ready         (eja_ready),
    .job_slot         (joba_slot),
    .job_words        (joba_words),
    .job_length       (joba_length),
    .job_dest_kind    (joba_dest_kind),
    .job_dest_slot    (joba_dest_slot),
    .job_buf_base     (joba_buf_base),
    .job_buf_size     (joba_buf_size),
    .job_index        (joba_index),
    .job_time         (joba_time),
    .job_cycle        (joba_cycle),
    .job_src_slot     (joba_src_slot),
    .cp_rel_valid     (cp_rel_a_valid),
    .cp_rel_slot      (cp_rel_a_slot),
    .eg_rel_valid     (eg_rel_a_valid),
    .eg_rel_slot      (eg_rel_a_slot),
    .counter_clear    (counter_clear),
    .cnt_rx_frames    (cnt_rx_frames_a),
    .cnt_rx_errors    (cnt_rx_errors_a),
    .cnt_fab_limit    (cnt_fab_limit_a),
    .cnt_slot_overflow(cnt_overflow_a),
    .cnt_unrouted     (cnt_unrouted_a)
  );

  frgw_rx_writer #(.CHANNEL(1'b1)) u_rx_writer_b (
    .clk              (clk_core_m),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pe_clr_n         (pe_clr_core_n),
    .route_enable     (route_enable),
    .fab_enable       (egress_enable),
    .rx_valid         (rxb_valid),
    .rx_ready         (rxb_ready),
    .rx_data          (rxb_data),
    .buf_req          (rxb_req[0]),
    .buf_gnt          (rxb_gnt[0]),
    .buf_addr         (rxb_addr[0 +: 9]),
    .buf_wdata        (rxb_wdata[0 +: 32]),
    .lk_req           (lkb_req),
    .lk_key           (lkb_key),
    .lk_gnt           (lk_gnt[1]),
    .lk_resp          (lk_resp[1]),
    .lk_hit           (lk_hit),
    .lk_dest_kind     (lk_dest_kind),
    .lk_dest_slot     (lk_dest_slot),
    .lk_buf_base      (lk_buf_base),
    .lk_buf_size      (lk_buf_size),
    .lk_index         (lk_index),
    .cj_valid         (cjb_valid),
    .cj_ready         (cjb_ready),
    .ej_valid         (ejb_valid),
    .ej_ready         (ejb_ready),
    .job_slot         (jobb_slot),
    .job_words        (jobb_words),
    .job_length       (jobb_length),
    .job_dest_kind    (jobb_dest_kind),
    .job_dest_slot    (jobb_dest_slot),
    .job_buf_base     (jobb_buf_base),
    .job_buf_size     (jobb_buf_size),
    .job_index        (jobb_index),
    .job_time         (jobb_time),
    .job_cycle        (jobb_cycle),
    .job_src_slot     (jobb_src_slot),
    .cp_rel_valid     (cp_rel_b_valid),
    .cp_rel_slot      (cp_rel_b_slot),
    .eg_rel_valid     (eg_rel_b_valid),
    .eg_rel_slot      (eg_rel_b_slot),
    .counter_clear    (counter_clear),
    .cnt_rx_frames    (cnt_rx_frames_b),
    .cnt_rx_errors    (cnt_rx_errors_b),
    .cnt_fab_limit    (cnt_fab_limit_b),
    .cnt_slot_overflow(cnt_overflow_b),
    .cnt_unrouted     (cnt_unrouted_b)
  );

  // LOOKUP
  logic [15:0] cnt_route_miss;
  logic [15:0] cnt_ingress_miss;

  frgw_route u_route (
    .clk             (clk_core_m),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lk_req          ({lki_req, lkb_req, lka_req}),
    .lk_key          ({lki_key, lkb_key, lka_key}),
    .lk_gnt          (lk_gnt),
    .lk_resp         (lk_resp),
    .lk_hit          (lk_hit),
    .lk_dest_kind    (lk_dest_kind),
    .lk_dest_slot    (lk_dest_slot),
    .lk_buf_base     (lk_buf_base),
    .lk_buf_size     (lk_buf_size),
    .lk_index        (lk_index),
    .w0_req          (w0_req[0]),
    .w0_gnt          (w0_gnt[0]),
    .w0_addr         (w0_addr[0 +: 8]),
    .w0_rdata        (w0_rdata),
    .w1_req          (w1_req[0]),
    .w1_gnt          (w1_gnt[0]),
    .w1_addr         (w1_addr[0 +: 8]),
    .w1_rdata        (w1_rdata),
    .counter_clear   (counter_clear),
    .cnt_route_miss  (cnt_route_miss),
    .cnt_ingress_miss(cnt_ingress_miss)
  );

  // TRANSMIT SCHEDULERS
  // A channel that CFG4 leaves disabled never fetches, so its claims are refused.
  logic        channel_a_enable;
  logic        channel_b_enable;

  assign channel_a_enable = cfg_words[4*32 + 18];
  assign channel_b_enable = cfg_words[4*32 + 19];

  logic        qa_req;
  logic [10:0] qa_slot;
  logic [5:0]  qa_cycle;
  logic        qb_req;
  logic [10:0] qb_slot;
  logic [5:0]  qb_cycle;
  logic [1:0]  q_resp;
  logic [1:0]  q_hit;
  logic [11:0] q_entry;
  logic [17:0] q_base;
  logic [13:0] q_words;
  logic [13:0] q_length;
  logic        da_valid;
  logic [5:0]  da_entry;
  logic        db_valid;
  logic [5:0]  db_entry;
  logic        fa_active;
  logic [5:0]  fa_cycle;
  logic [10:0] fa_slot;
  logic        fb_active;
  logic [5:0]  fb_cycle;
  logic [10:0] fb_slot;
  logic [15:0] cnt_tx_a;
  logic [15:0] cnt_tx_b;

  frgw_tx_sched #(.CHANNEL(1'b0)) u_tx_sched_a (
    .clk          (clk_core_m),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pe_clr_n     (pe_clr_core_n),
    .snap         (snap),
    .snap_valid   (snap_valid & channel_a_enable),
    .snap_new     (snap_new),
    .cfg_words    (cfg_words[127:0]),
    .fetch_lead   (fetch_lead),
    .q_req        (qa_req),
    .q_slot       (qa_slot),
    .q_cycle      (qa_cycle),
    .q_resp       (q_resp[0]),
    .q_hit        (q_hit[0]),
    .q_entry      (q_entry[0 +: 6]),
    .q_base       (q_base[0 +: 9]),
    .q_words      (q_words[0 +: 7]),
    .q_length     (q_length[0 +: 7]),
    .d_valid      (da_valid),
    .d_entry      (da_entry),
    .buf_req      (txa_req[0]),
    .buf_gnt      (txa_gnt[0]),
    .buf_addr     (txa_addr[0 +: 9]),
    .buf_rvalid   (txa_rvalid[0]),
    .buf_rdata    (txa_rdata),
    .tx_valid     (txa_valid),
    .tx_ready     (txa_ready),
    .tx_data      (txa_data),
    .fetch_active (fa_active),
    .fetch_cycle  (fa_cycle),
    .fetch_slot   (fa_slot),
    .counter_clear(counter_clear),
    .cnt_tx_pdus  (cnt_tx_a)
  );

  frgw_tx_sched #(.CHANNEL(1'b1)) u_tx_sched_b (
    .clk          (clk_core_m),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pe_clr_n     (pe_clr_core_n),
    .snap         (snap),
    .snap_valid   (snap_valid & channel_b_enable),
    .snap_new     (snap_new),
    .cfg_words    (cfg_words[127:0]),
    .fetch_lead   (fetch_lead),
    .q_req        (qb_req),
    .q_slot       (qb_slot),
    .q_cycle      (qb_cycle),
    .q_resp       (q_resp[1]),
    .q_hit        (q_hit[1]),
    .q_entry      (q_entry[6 +: 6]),
    .q_base       (q_base[9 +: 9]),
    .q_words      (q_words[7 +: 7]),
    .q_length     (q_length[7 +: 7]),
    .d_valid      (db_valid),
    .d_entry      (db_entry),
    .buf_req      (txb_req[0]),
    .buf_gnt      (txb_gnt[0]),
    .buf_addr     (txb_addr[0 +: 9]),
    .buf_rvalid   (txb_rvalid[0]),
    .buf_rdata    (txb_rdata),
    .tx_valid     (txb_valid),
    .tx_ready     (txb_ready),
    .tx_data      (txb_data),
    .fetch_active (fb_active),
    .fetch_cycle  (fb_cycle),
    .fetch_slot   (fb_slot),
    .counter_clear(counter_clear),
    .cnt_tx_pdus  (cnt_tx_b)
  );

  // COPY ENGINE
  logic        ccl_req;
  logic        ccl_channel;
  logic [10:0] ccl_slot;
  logic [5:0]  ccl_cycle;
  logic [8:0]  ccl_base;
  logic [6:0]  ccl_words;
  logic [6:0]  ccl_length;
  logic [8:0]  ccl_index;
  logic        icl_req;
  logic        icl_channel;
  logic [10:0] icl_slot;
  logic [5:0]  icl_cycle;
  logic [8:0]  icl_base;
  logic [6:0]  icl_words;
  logic [6:0]  icl_length;
  logic [8:0]  icl_index;
  logic [1:0]  cl_done;
  logic        cl_ok;
  logic        cl_full;
  logic        cl_busy;
  logic [5:0]  cl_entry;
  logic        ccm_valid;
  logic [5:0]  ccm_entry;
  logic        icm_valid;
  logic [5:0]  icm_entry;
  logic        iab_valid;
  logic [5:0]  iab_entry;
  logic        clg_req;
  logic [2:0]  clg_kind;
  logic [8:0]  clg_index;
  logic [19:0] clg_time;
  logic        elg_req;
  logic [2:0]  elg_kind;
  logic [8:0]  elg_index;
  logic [19:0] elg_time;
  logic [1:0]  lg_gnt;
  logic [15:0] cnt_oversize;
  logic [15:0] cnt_busy;
  logic [15:0] cnt_full;
  logic [15:0] cnt_copied;

  frgw_copy u_copy (
    .clk          (clk_core_m),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cja_valid    (cja_valid),
    .cja_ready    (cja_ready),
    .cja_slot     (joba_slot),
    .cja_words    (joba_words),
    .cja_length   (joba_length),
    .cja_dest_kind(joba_dest_kind),
    .cja_dest_slot(joba_dest_slot),
    .cja_buf_base (joba_buf_base),
    .cja_buf_size (joba_buf_size),
    .cja_index    (joba_index),
    .cja_time     (joba_time),
    .cjb_valid    (cjb_valid),
    .cjb_ready    (cjb_ready),
    .cjb_slot     (jobb_slot),
    .cjb_words    (jobb_words),
    .cjb_length   (jobb_length),
    .cjb_dest_kind(jobb_dest_kind),
    .cjb_dest_slot(jobb_dest_slot),
    .cjb_buf_base (jobb_buf_base),
    .cjb_buf_size (jobb_buf_size),
    .cjb_index    (jobb_index),
    .cjb_time     (jobb_time),
    .ra_req       (rxa_req[1]),
    .ra_gnt       (rxa_gnt[1]),
    .ra_addr      (rxa_addr[9 +: 9]),
    .ra_rvalid    (rxa_rvalid[1]),
    .ra_rdata     (rxa_rdata),
    .rb_req       (rxb_req[1]),
    .rb_gnt       (rxb_gnt[1]),
    .rb_addr      (rxb_addr[9 +: 9]),
    .rb_rvalid    (rxb_rvalid[1]),
    .rb_rdata     (rxb_rdata),
    .ta_req       (txa_req[2]),
    .ta_gnt       (txa_gnt[2]),
    .ta_addr      (txa_addr[18 +: 9]),
    .ta_wdata     (txa_wdata[64 +: 32]),
    .tb_req       (txb_req[2]),
    .tb_gnt       (txb_gnt[2]),
    .tb_addr      (txb_addr[18 +: 9]),
    .tb_wdata     (txb_wdata[64 +: 32]),
    .fa_cycle     (fa_cycle),
    .fa_slot      (fa_slot),
    .fb_cycle     (fb_cycle),
    .fb_slot      (fb_slot),
    .cl_req       (ccl_req),
    .cl_channel   (ccl_channel),
    .cl_slot      (ccl_slot),
    .cl_cycle     (ccl_cycle),
    .cl_base      (ccl_base),
    .cl_words     (ccl_words),
    .cl_length    (ccl_length),
    .cl_index     (ccl_index),
    .cl_done      (cl_done[0]),
    .cl_ok        (cl_ok),
    .cl_full      (cl_full),
    .cl_busy      (cl_busy),
    .cl_entry     (cl_entry),
    .cm_valid     (ccm_valid),
    .cm_entry     (ccm_entry),
    .lg_req       (clg_req),
    .lg_gnt       (lg_gnt[0]),
    .lg_kind      (clg_kind),
    .lg_index     (clg_index),
    .lg_time      (clg_time),
    .rel_a_valid  (cp_rel_a_valid),
    .rel_a_slot   (cp_rel_a_slot),
    .rel_b_valid  (cp_rel_b_valid),
    .rel_b_slot   (cp_rel_b_slot),
    .counter_clear(counter_clear),
    .cnt_oversize (cnt_oversize),
    .cnt_busy     (cnt_busy),
    .cnt_full     (cnt_full),
    .cnt_copied   (cnt_copied),
    .lat_rx_to_tx (lat_rx_to_tx),
    .lat_copy     (lat_copy)
  );

  // DEADLINE UNIT
  logic [15:0] cnt_sent;
  logic [15:0] cnt_missed;
  logic [15:0] cnt_flushed;

  frgw_deadline #(.ENTRIES(DEADLINE_ENTRIES)) u_deadline (
    .clk          (clk_core_m),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pe_clr_n     (pe_clr_core_n),
    .snap_valid   (snap_valid),
    .snap         (snap),
    .cl_req       ({icl_req, ccl_req}),
    .cl_channel   ({icl_channel, ccl_channel}),
    .cl_slot      ({icl_slot, ccl_slot}),
    .cl_cycle     ({icl_cycle, ccl_cycle}),
    .cl_base      ({icl_base, ccl_base}),
    .cl_words     ({icl_words, ccl_words}),
    .cl_length    ({icl_length, ccl_length}),
    .cl_index     ({icl_index, ccl_index}),
    .cl_done      (cl_done),
    .cl_ok        (cl_ok),
    .cl_full      (cl_full),
    .cl_busy      (cl_busy),
    .cl_entry     (cl_entry),
    .cm_valid     ({icm_valid, ccm_valid}),
    .cm_entry     ({icm_entry, ccm_entry}),
    .ab_valid     (iab_valid),
    .ab_entry     (iab_entry),
    .q_req        ({qb_req, qa_req}),
    .q_slot       ({qb_slot, qa_slot}),
    .q_cycle      ({qb_cycle, qa_cycle}),
    .q_resp       (q_resp),
    .q_hit        (q_hit),
    .q_entry      (q_entry),
    .q_base       (q_base),
    .q_words      (q_words),
    .q_length     (q_length),
    .d_valid      ({db_valid, da_valid}),
    .d_entry      ({db_entry, da_entry}),
    .fetch_active ({fb_active, fa_active}),
    .fetch_cycle  ({fb_cycle, fa_cycle}),
    .fetch_slot   ({fb_slot, fa_slot}),
    .lg_req       ({elg_req, clg_req}),
    .lg_gnt       (lg_gnt),
    .lg_kind      ({elg_kind, clg_kind}),
    .lg_index     ({elg_index, clg_index}),
    .lg_time      ({elg_time, clg_time}),
    .ts_req       (ts_req[0]),
    .ts_gnt       (ts_gnt[0]),
    .ts_addr      (ts_addr[0 +: 8]),
    .ts_wdata     (ts_wdata[0 +: 32]),
    .log_wptr     (log_wptr),
    .log_wrapped  (log_wrapped),
    .used         (deadline_used),
    .counter_clear(counter_clear),
    .cnt_sent     (cnt_sent),
    .cnt_missed   (cnt_missed),
    .cnt_flushed  (cnt_flushed)
  );

  // FABRIC INGRESS
  logic [15:0] cnt_ingress_drop;
  logic [15:0] cnt_fabric_in;

  frgw_fab_in u_fab_in (
    .clk          (clk_core_m),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (ingress_enable),
    .fab_in_data  (fab_in_data),
    .fab_in_last  (fab_in_last),
    .fab_in_valid (fab_in_valid),
    .fab_in_ready (fab_in_ready),
    .lk_req       (lki_req),
    .lk_key       (lki_key),
    .lk_gnt       (lk_gnt[2]),
    .lk_resp      (lk_resp[2]),
    .lk_hit       (lk_hit),
    .lk_dest_kind (lk_dest_kind),
    .lk_dest_slot (lk_dest_slot),
    .lk_buf_base  (lk_buf_base),
    .lk_buf_size  (lk_buf_size),
    .lk_index     (lk_index),
    .fa_cycle     (fa_cycle),
    .fa_slot      (fa_slot),
    .fb_cycle     (fb_cycle),
    .fb_slot      (fb_slot),
    .cl_req       (icl_req),
    .cl_channel   (icl_channel),
    .cl_slot      (icl_slot),
    .cl_cycle     (icl_cycle),
    .cl_base      (icl_base),
    .cl_words     (icl_words),
    .cl_length    (icl_length),
    .cl_index     (icl_index),
    .cl_done      (cl_done[1]),
    .cl_ok        (cl_ok),
    .cl_full      (cl_full),
    .cl_busy      (cl_busy),
    .cl_entry     (cl_entry),
    .cm_valid     (icm_valid),
    .cm_entry     (icm_entry),
    .ab_valid     (iab_valid),
    .ab_entry     (iab_entry),
    .ta_req       (txa_req[1]),
    .ta_gnt       (txa_gnt[1]),
    .ta_addr      (txa_addr[9 +: 9]),
    .ta_wdata     (txa_wdata[32 +: 32]),
    .tb_req       (txb_req[1]),
    .tb_gnt       (txb_gnt[1]),
    .tb_addr      (txb_addr[9 +: 9]),
    .tb_wdata     (txb_wdata[32 +: 32]),
    .counter_clear(counter_clear),
    .cnt_drop     (cnt_ingress_drop),
    .cnt_fabric_in(cnt_fabric_in)
  );

  // FABRIC EGRESS
  logic [15:0] cnt_fabric_out;

  frgw_fab_out u_fab_out (
    .clk           (clk_core_m),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (egress_enable),
    .eja_valid     (eja_valid),
    .eja_ready     (eja_ready),
    .eja_slot      (joba_slot),
    .eja_words     (joba_words),
    .eja_length    (joba_length),
    .eja_index     (joba_index),
    .eja_time      (joba_time),
    .eja_cycle     (joba_cycle),
    .eja_src_slot  (joba_src_slot),
    .ejb_valid     (ejb_valid),
    .ejb_ready     (ejb_ready),
    .ejb_slot      (jobb_slot),
    .ejb_words     (jobb_words),
    .ejb_length    (jobb_length),
    .ejb_index     (jobb_index),
    .ejb_time      (jobb_time),
    .ejb_cycle     (jobb_cycle),
    .ejb_src_slot  (jobb_src_slot),
    .ra_req        (rxa_req[2]),
    .ra_gnt        (rxa_gnt[2]),
    .ra_addr       (rxa_addr[18 +: 9]),
    .ra_rvalid     (rxa_rvalid[2]),
    .ra_rdata      (rxa_rdata),
    .rb_req        (rxb_req[2]),
    .rb_gnt        (rxb_gnt[2]),
    .rb_addr       (rxb_addr[18 +: 9]),
    .rb_rvalid     (rxb_rvalid[2]),
    .rb_rdata      (rxb_rdata),
    .rel_a_valid   (eg_rel_a_valid),
    .rel_a_slot    (eg_rel_a_slot),
    .rel_b_valid   (eg_rel_b_valid),
    .rel_b_slot    (eg_rel_b_slot),
    .lg_req        (elg_req),
    .lg_gnt        (lg_gnt[1]),
    .lg_kind       (elg_kind),
    .lg_index      (elg_index),
    .lg_time       (elg_time),
    .fab_out_data  (fab_out_data),
    .fab_out_last  (fab_out_last),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .counter_clear (counter_clear),
    .cnt_fabric_out(cnt_fabric_out)
  );

  // HOST BRIDGE
  frgw_host_bridge u_host_bridge (
    .clk       (clk_core_m),
    .rst_n     (core_rst_n),
    .cfg_clr_n (cfg_clr_core_n),
    .scan_en   (scan_en),
    .hb_req    (hb_req),
    .hb_we     (hb_we),
    .hb_target (hb_target),
    .hb_addr   (hb_addr),
    .hb_wdata  (hb_wdata),
    .hb_wstrb  (hb_wstrb),
    .hb_ack    (hb_ack),
    .hb_rdata  (hb_rdata),
    .rxa_req   (rxa_req[3]),
    .rxa_gnt   (rxa_gnt[3]),
    .rxa_we    (rxa_we[3]),
    .rxa_addr  (rxa_addr[27 +: 9]),
    .rxa_wdata (rxa_wdata[96 +: 32]),
    .rxa_bmask (rxa_bmask[96 +: 32]),
    .rxa_rvalid(rxa_rvalid[3]),
    .rxa_rdata (rxa_rdata),
    .rxb_req   (rxb_req[3]),
    .rxb_gnt   (rxb_gnt[3]),
    .rxb_we    (rxb_we[3]),
    .rxb_addr  (rxb_addr[27 +: 9]),
    .rxb_wdata (rxb_wdata[96 +: 32]),
    .rxb_bmask (rxb_bmask[96 +: 32]),
    .rxb_rvalid(rxb_rvalid[3]),
    .rxb_rdata (rxb_rdata),
    .txa_req   (txa_req[3]),
    .txa_gnt   (txa_gnt[3]),
    .txa_we    (txa_we[3]),
    .txa_addr  (txa_addr[27 +: 9]),
    .txa_wdata (txa_wdata[96 +: 32]),
    .txa_bmask (txa_bmask[96 +: 32]),
    .txa_rvalid(txa_rvalid[3]),
    .txa_rdata (txa_rdata),
    .txb_req   (txb_req[3]),
    .txb_gnt   (txb_gnt[3]),
    .txb_we    (txb_we[3]),
    .txb_addr  (txb_addr[27 +: 9]),
    .txb_wdata (txb_wdata[96 +: 32]),
    .txb_bmask (txb_bmask[96 +: 32]),
    .txb_rvalid(txb_rvalid[3]),
    .txb_rdata (txb_rdata),
    .ts_req    (ts_req[1]),
    .ts_gnt    (ts_gnt[1]),
    .ts_addr   (ts_addr[8 +: 8]),
    .ts_rvalid (ts_rvalid[1]),
    .ts_rdata  (ts_rdata),
    .w0_req    (w0_req[1]),
    .w0_gnt    (w0_gnt[1]),
    .w0_we     (w0_we[1]),
    .w0_addr   (w0_addr[8 +: 8]),
    .w0_wdata  (w0_wdata[64 +: 64]),
    .w0_rvalid (w0_rvalid[1]),
    .w0_rdata  (w0_host_rdata),
    .w1_req    (w1_req[1]),
    .w1_gnt    (w1_gnt[1]),
    .w1_we     (w1_we[1]),
    .w1_addr   (w1_addr[8 +: 8]),
    .w1_wdata  (w1_wdata[64 +: 64]),
    .w1_rvalid (w1_rvalid[1]),
    .w1_rdata  (w1_host_rdata)
  );

  // BANK ARBITERS AND MEMORIES
  logic        rxbuf_a_ce;
  logic        rxbuf_a_we;
  logic [8:0]  rxbuf_a_addr;
  logic [31:0] rxbuf_a_wdata;
  logic [31:0] rxbuf_a_bmask;

  frgw_bank_arb #(.CLIENTS(4), .AW(9), .DW(32), .RVALID_DELAY(2)) u_arb_rxbuf_a (
    .clk      (clk_core_m),
    .rst_n    (core_rst_n),
    .req      (rxa_req),
    .we       (rxa_we),
    .addr     (rxa_addr),
    .wdata    (rxa_wdata),
    .bmask    (rxa_bmask),
    .gnt      (rxa_gnt),
    .rvalid   (rxa_rvalid),
    .mem_ce   (rxbuf_a_ce),
    .mem_we   (rxbuf_a_we),
    .mem_addr (rxbuf_a_addr),
    .mem_wdata(rxbuf_a_wdata),
    .mem_bmask(rxbuf_a_bmask)
  );

  frgw_sram_512x32 u_rxbuf_a (
    .clk    (clk_core_m),
    .scan_en(scan_en),
    .ce     (rxbuf_a_ce),
    .we     (rxbuf_a_we),
    .addr   (rxbuf_a_addr),
    .wdata  (rxbuf_a_wdata),
    .bmask  (rxbuf_a_bmask),
    .rdata  (rxa_rdata)
  );

  logic        rxbuf_b_ce;
  logic        rxbuf_b_we;
  logic [8:0]  rxbuf_b_addr;
  logic [31:0] rxbuf_b_wdata;
  logic [31:0] rxbuf_b_bmask;

  frgw_bank_arb #(.CLIENTS(4), .AW(9), .DW(32), .RVALID_DELAY(2)) u_arb_rxbuf_b (
    .clk      (clk_core_m),
    .rst_n    (core_rst_n),
    .req      (rxb_req),
    .we       (rxb_we),
    .addr     (rxb_addr),
    .wdata    (rxb_wdata),
    .bmask    (rxb_bmask),
    .gnt      (rxb_gnt),
    .rvalid   (rxb_rvalid),
    .mem_ce   (rxbuf_b_ce),
    .mem_we   (rxbuf_b_we),
    .mem_addr (rxbuf_b_addr),
    .mem_wdata(rxbuf_b_wdata),
    .mem_bmask(rxbuf_b_bmask)
  );

  frgw_sram_512x32 u_rxbuf_b (
    .clk    (clk_core_m),
    .scan_en(scan_en),
    .ce     (rxbuf_b_ce),
    .we     (rxbuf_b_we),
    .addr   (rxbuf_b_addr),
    .wdata  (rxbuf_b_wdata),
    .bmask  (rxbuf_b_bmask),
    .rdata  (rxb_rdata)
  );

  logic        txbuf_a_ce;
  logic        txbuf_a_we;
  logic [8:0]  txbuf_a_addr;
  logic [31:0] txbuf_a_wdata;
  logic [31:0] txbuf_a_bmask;

  frgw_bank_arb #(.CLIENTS(4), .AW(9), .DW(32), .RVALID_DELAY(2)) u_arb_txbuf_a (
    .clk      (clk_core_m),
    .rst_n    (core_rst_n),
    .req      (txa_req),
    .we       (txa_we),
    .addr     (txa_addr),
    .wdata    (txa_wdata),
    .bmask    (txa_bmask),
    .gnt      (txa_gnt),
    .rvalid   (txa_rvalid),
    .mem_ce   (txbuf_a_ce),
    .mem_we   (txbuf_a_we),
    .mem_addr (txbuf_a_addr),
    .mem_wdata(txbuf_a_wdata),
    .mem_bmask(txbuf_a_bmask)
  );

  frgw_sram_512x32 u_txbuf_a (
    .clk    (clk_core_m),
    .scan_en(scan_en),
    .ce     (txbuf_a_ce),
    .we     (txbuf_a_we),
    .addr   (txbuf_a_addr),
    .wdata  (txbuf_a_wdata),
    .bmask  (txbuf_a_bmask),
    .rdata  (txa_rdata)
  );

  logic        txbuf_b_ce;
  logic        txbuf_b_we;
  logic [8:0]  txbuf_b_addr;
  logic [31:0] txbuf_b_wdata;
  logic [31:0] txbuf_b_bmask;

  frgw_bank_arb #(.CLIENTS(4), .AW(9), .DW(32), .RVALID_DELAY(2)) u_arb_txbuf_b (
    .clk      (clk_core_m),
    .rst_n    (core_rst_n),
    .req      (txb_req),
    .we       (txb_we),
    .addr     (txb_addr),
    .wdata    (txb_wdata),
    .bmask    (txb_bmask),
    .gnt      (txb_gnt),
    .rvalid   (txb_rvalid),
    .mem_ce   (txbuf_b_ce),
    .mem_we   (txbuf_b_we),
    .mem_addr (txbuf_b_addr),
    .mem_wdata(txbuf_b_wdata),
    .mem_bmask(txbuf_b_bmask)
  );

  frgw_sram_512x32 u_txbuf_b (
    .clk    (clk_core_m),
    .scan_en(scan_en),
    .ce     (txbuf_b_ce),
    .we     (txbuf_b_we),
    .addr   (txbuf_b_addr),
    .wdata  (txbuf_b_wdata),
    .bmask  (txbuf_b_bmask),
    .rdata  (txb_rdata)
  );

  logic        way0_ce;
  logic        way0_we;
  logic [7:0]  way0_addr;
  logic [63:0] way0_wdata;
  logic [63:0] way0_bmask;

  frgw_bank_arb #(.CLIENTS(2), .AW(8), .DW(64), .RVALID_DELAY(1)) u_arb_route_way0 (
    .clk      (clk_core_m),
    .rst_n    (core_rst_n),
    .req      (w0_req),
    .we       (w0_we),
    .addr     (w0_addr),
    .wdata    (w0_wdata),
    .bmask    ('1),
    .gnt      (w0_gnt),
    .rvalid   (w0_rvalid),
    .mem_ce   (way0_ce),
    .mem_we   (way0_we),
    .mem_addr (way0_addr),
    .mem_wdata(way0_wdata),
    .mem_bmask(way0_bmask)
  );

  frgw_sram_256x64 u_route_way0 (
    .clk      (clk_core_m),
    .scan_en  (scan_en),
    .ce       (way0_ce),
    .we       (way0_we),
    .addr     (way0_addr),
    .wdata    (way0_wdata),
    .bmask    (way0_bmask),
    .capture  (w0_rvalid[1]),
    .rdata_raw(w0_rdata),
    .rdata    (w0_host_rdata)
  );

  logic        way1_ce;
  logic        way1_we;
  logic [7:0]  way1_addr;
  logic [63:0] way1_wdata;
  logic [63:0] way1_bmask;

  frgw_bank_arb #(.CLIENTS(2), .AW(8), .DW(64), .RVALID_DELAY(1)) u_arb_route_way1 (
    .clk      (clk_core_m),
    .rst_n    (core_rst_n),
    .req      (w1_req),
    .we       (w1_we),
    .addr     (w1_addr),
    .wdata    (w1_wdata),
    .bmask    ('1),
    .gnt      (w1_gnt),
    .rvalid   (w1_rvalid),
    .mem_ce   (way1_ce),
    .mem_we   (way1_we),
    .mem_addr (way1_addr),
    .mem_wdata(way1_wdata),
    .mem_bmask(way1_bmask)
  );

  frgw_sram_256x64 u_route_way1 (
    .clk      (clk_core_m),
    .scan_en  (scan_en),
    .ce       (way1_ce),
    .we       (way1_we),
    .addr     (way1_addr),
    .wdata    (way1_wdata),
    .bmask    (way1_bmask),
    .capture  (w1_rvalid[1]),
    .rdata_raw(w1_rdata),
    .rdata    (w1_host_rdata)
  );

  logic        tstamp_ce;
  logic        tstamp_we;
  logic [7:0]  tstamp_addr;
  logic [31:0] tstamp_wdata;
  logic [31:0] tstamp_bmask;

  frgw_bank_arb #(.CLIENTS(2), .AW(8), .DW(32), .RVALID_DELAY(2)) u_arb_tstamp (
    .clk      (clk_core_m),
    .rst_n    (core_rst_n),
    .req      (ts_req),
    .we       (ts_we),
    .addr     (ts_addr),
    .wdata    (ts_wdata),
    .bmask    ('1),
    .gnt      (ts_gnt),
    .rvalid   (ts_rvalid),
    .mem_ce   (tstamp_ce),
    .mem_we   (tstamp_we),
    .mem_addr (tstamp_addr),
    .mem_wdata(tstamp_wdata),
    .mem_bmask(tstamp_bmask)
  );

  frgw_sram_256x32 u_tstamp (
    .clk    (clk_core_m),
    .scan_en(scan_en),
    .ce     (tstamp_ce),
    .we     (tstamp_we),
    .addr   (tstamp_addr),
    .wdata  (tstamp_wdata),
    .bmask  (tstamp_bmask),
    .rdata  (ts_rdata)
  );

  // COUNTERS
  assign counters[CNT_RX_FRAMES_A*16 +: 16] = cnt_rx_frames_a;
  assign counters[CNT_RX_FRAMES_B*16 +: 16] = cnt_rx_frames_b;
  assign counters[CNT_RX_ERRORS_A*16 +: 16] = cnt_rx_errors_a;
  assign counters[CNT_RX_ERRORS_B*16 +: 16] = cnt_rx_errors_b;
  assign counters[CNT_ROUTE_MISS*16 +: 16] = cnt_route_miss;
  assign counters[CNT_INGRESS_MISS*16 +: 16] = cnt_ingress_miss;
  assign counters[CNT_COPY_OVERSIZE*16 +: 16] = cnt_oversize;
  assign counters[CNT_COPY_BUSY*16 +: 16] = cnt_busy;
  assign counters[CNT_COPY_FULL*16 +: 16] = cnt_full;
  assign counters[CNT_FAB_LIMIT_A*16 +: 16] = cnt_fab_limit_a;
  assign counters[CNT_FAB_LIMIT_B*16 +: 16] = cnt_fab_limit_b;
  assign counters[CNT_INGRESS_DROP*16 +: 16] = cnt_ingress_drop;
  assign counters[CNT_SENT*16 +: 16] = cnt_sent;
  assign counters[CNT_MISSED*16 +: 16] = cnt_missed;
  assign counters[CNT_FLUSHED*16 +: 16] = cnt_flushed;
  assign counters[CNT_FABRIC_OUT*16 +: 16] = cnt_fabric_out;
  assign counters[CNT_COPIED*16 +: 16] = cnt_copied;
  assign counters[CNT_TX_A*16 +: 16] = cnt_tx_a;
  assign counters[CNT_TX_B*16 +: 16] = cnt_tx_b;
  assign counters[CNT_OVERFLOW_A*16 +: 16] = cnt_overflow_a;
  assign counters[CNT_OVERFLOW_B*16 +: 16] = cnt_overflow_b;
  assign counters[CNT_UNROUTED_A*16 +: 16] = cnt_unrouted_a;
  assign counters[CNT_UNROUTED_B*16 +: 16] = cnt_unrouted_b;
  assign counters[CNT_FABRIC_IN*16 +: 16] = cnt_fabric_in;

endmodule
