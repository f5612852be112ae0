`timescale 1ns/1ps
module frgw_tb;
  import frgw_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk_core;
  logic clk_cfg;
  logic clk_pe;
  logic scan_clk;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_pe_n;

  // DESIGN PORTS
  logic [7:0]  scan_out;
  logic [31:0] fab_in_data;
  logic        fab_in_last;
  logic        fab_in_valid;
  logic        fab_in_ready;
  logic [31:0] fab_out_data;
  logic        fab_out_last;
  logic        fab_out_valid;
  logic        fab_out_ready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        fr_a_rxd;
  logic        fr_b_rxd;
  logic        fr_a_txd;
  logic        fr_b_txd;
  logic        fr_a_txen_n;
  logic        fr_b_txen_n;
  logic        scan_mode;
  logic        scan_en;

  frgw dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_pe        (clk_pe),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_pe_n      (rst_pe_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .fab_in_data   (fab_in_data),
    .fab_in_last   (fab_in_last),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_last  (fab_out_last),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .fr_a_rxd      (fr_a_rxd),
    .fr_b_rxd      (fr_b_rxd),
    .fr_a_txd      (fr_a_txd),
    .fr_b_txd      (fr_b_txd),
    .fr_a_txen_n   (fr_a_txen_n),
    .fr_b_txen_n   (fr_b_txen_n)
  );


  frgw_tb_fabric u_fabric (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_data   (fab_in_data),
    .in_last   (fab_in_last),
    .in_valid  (fab_in_valid),
    .in_ready  (fab_in_ready),
    .out_data  (fab_out_data),
    .out_last  (fab_out_last),
    .out_valid (fab_out_valid),
    .out_ready (fab_out_ready)
  );

  frgw_tb_cluster u_cluster (
    .fr_a_txd    (fr_a_txd),
    .fr_a_txen_n (fr_a_txen_n),
    .fr_b_txd    (fr_b_txd),
    .fr_b_txen_n (fr_b_txen_n),
    .fr_a_rxd    (fr_a_rxd),
    .fr_b_rxd    (fr_b_rxd)
  );

  // Both clocks rise in the same statement group, so a clk_cfg flop never
  // sees a clk_core flop's new value at a common edge.
  initial begin
    clk_core = 0;
    clk_cfg = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  initial begin
    clk_pe = 0;
    #3.1;
    forever #6.25 clk_pe = ~clk_pe;
  end

  // scan_clk only matters in scan mode; the host run toggles it at 25 MHz
  // and the other runs leave it low to save simulation time. For the scan
  // mode check it follows clk_cfg, so that the AXI master stays in step with
  // the design's cfg domain.
  logic scan_clk_free;
  bit   scan_clk_from_cfg;

  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_clk_from_cfg = 0;
    scan_clk_free = 0;
    if ($test$plusargs("test=host"))
      forever #20 scan_clk_free = ~scan_clk_free;
  end

  assign scan_clk = scan_clk_from_cfg ? clk_cfg : scan_clk_free;

  // BENCH STATE
  string   test_name;
  int      seed;
  int      errors;
  realtime watchdog_ns;
  int      core_cycles;

  bit keep_going;                   // report every failure instead of stopping at the first

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (t=%0t)", test_name, message, $realtime);
    errors++;
    if (!keep_going)
      $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  always @(posedge clk_core)
    core_cycles++;

  // PORTS IN RESET
  int core_reset_cycles;
  int cfg_reset_cycles;
  int pe_reset_cycles;

  always @(posedge clk_core) begin
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 12) begin
      if (fab_in_ready)
        fail("fab_in_ready high while clk_core is in reset");
      if (fab_out_valid)
        fail("fab_out_valid high while clk_core is in reset");
    end
  end

  always @(posedge clk_cfg) begin
    cfg_reset_cycles = rst_cfg_n ? 0 : cfg_reset_cycles + 1;
    if (cfg_reset_cycles > 6) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high while clk_cfg is in reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("AXI response valid while clk_cfg is in reset");
      if (irq)
        fail("irq high while clk_cfg is in reset");
    end
  end

  always @(posedge clk_pe) begin
    pe_reset_cycles = rst_pe_n ? 0 : pe_reset_cycles + 1;
    if (pe_reset_cycles > 8) begin
      if (!fr_a_txen_n || !fr_b_txen_n)
        fail("transmit enable active while clk_pe is in reset");
      if (!fr_a_txd || !fr_b_txd)
        fail("txd not idle while clk_pe is in reset");
    end
  end

  // AXI MASTER
  localparam int AXI_TIMEOUT = 4000;          // clk_cfg cycles for one channel handshake
  localparam real AXI_SKEW_NS = 1.0;          // inputs change this long after the edge

  int  axi_errors;
  int  axi_accesses;
  int  axi_aborted;                           // accesses ended by rst_cfg_n
  realtime axi_write_taken_at;                // edge that took the address and data of the latest write
  realtime axi_write_answered_at;             // edge that took its response
  bit  axi_write_busy;
  bit  axi_abort_enable;                      // off while an access waits in reset on purpose
  bit  axi_read_busy;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    axi_errors = 0;
    axi_accesses = 0;
    axi_aborted = 0;
    axi_write_busy = 0;
    axi_read_busy = 0;
    axi_abort_enable = 1;
  end

  function automatic void axi_hang(string what, logic [15:0] address);
    $display("BENCH FAIL axi %s at 0x%04h not answered within %0d cycles (t=%0t)", what, address, AXI_TIMEOUT, $realtime);
    axi_errors++;
    $finish;
  endfunction

  // Outputs are sampled at the rising edge and driven AXI_SKEW_NS later, clear of
  // the clock mux and clock tree delays inside the design.
  task automatic axi_step();
    @(posedge clk_cfg);
  endtask

  // A reset of clk_cfg ends the access on both sides, as the host's own
  // reset would. The response reads 3 and the access counts as aborted.
  function automatic bit axi_abort_write(logic [15:0] address, output logic [1:0] response);
    if (!axi_abort_enable)
      return 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    response = 2'b11;
    axi_aborted++;
    axi_write_busy = 0;
    return 1;
  endfunction

  function automatic bit axi_abort_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    if (!axi_abort_enable)
      return 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    data = '0;
    response = 2'b11;
    axi_aborted++;
    axi_read_busy = 0;
    return 1;
  endfunction

  // WRITE
  // order 0 sends address and data together, 1 address first, 2 data first.
  task automatic axi_execute_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                               input logic [3:0] strobe, input int order);
    int count;
    bit address_done;
    bit data_done;
    bit aw_now;
    bit w_now;
    axi_write_busy = 1;
    axi_step();
    #(AXI_SKEW_NS);
    address_done = 0;
    data_done = 0;
    if (order != 2) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1;
    end
    s_axi_bready = 1;
    count = 0;
    while (!(address_done && data_done)) begin
      axi_step();
      if (!rst_cfg_n && axi_abort_write(address, response))
        return;
      aw_now = s_axi_awvalid && s_axi_awready;
      w_now = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid)
        begin
          $display("BENCH FAIL axi write response before address and data at 0x%04h (t=%0t)", address, $realtime);
          axi_errors++;
        end
      #(AXI_SKEW_NS);
      if (aw_now) begin
        address_done = 1;
        s_axi_awvalid = 0;
      end
      if (w_now) begin
        data_done = 1;
        s_axi_wvalid = 0;
      end
      if (address_done && data_done)
        axi_write_taken_at = $realtime - AXI_SKEW_NS;
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1;
      end
      if (++count > AXI_TIMEOUT)
        axi_hang("write", address);
    end
    count = 0;
    do begin
      axi_step();
      if (!rst_cfg_n && axi_abort_write(address, response))
        return;
      if (++count > AXI_TIMEOUT)
        axi_hang("write response", address);
    end while (!s_axi_bvalid);
    response = s_axi_bresp;
    axi_write_answered_at = $realtime;
    #(AXI_SKEW_NS);
    s_axi_bready = 0;
    axi_accesses++;
    axi_write_busy = 0;
  endtask

  // READ
  task automatic axi_execute_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int count;
    axi_read_busy = 1;
    axi_step();
    #(AXI_SKEW_NS);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    count = 0;
    do begin
      axi_step();
      if (!rst_cfg_n && axi_abort_read(address, data, response))
        return;
      if (s_axi_rvalid)
        begin
          $display("BENCH FAIL axi read data before the address was taken at 0x%04h (t=%0t)", address, $realtime);
          axi_errors++;
        end
      if (++count > AXI_TIMEOUT)
        axi_hang("read", address);
    end while (!s_axi_arready);
    #(AXI_SKEW_NS);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    count = 0;
    do begin
      axi_step();
      if (!rst_cfg_n && axi_abort_read(address, data, response))
        return;
      if (++count > AXI_TIMEOUT)
        axi_hang("read data", address);
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    #(AXI_SKEW_NS);
    s_axi_rready = 0;
    axi_accesses++;
    axi_read_busy = 0;
  endtask

  // AXI SERVERS
  // Every access runs in one of two processes, so the long handshake code
  // exists once in the compiled bench rather than at every call site.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
  } axi_request_t;

  axi_request_t   axi_write_queue[$];
  axi_request_t   axi_read_queue[$];
  int         axi_write_posted;
  int         axi_write_finished;
  int         axi_read_posted;
  int         axi_read_finished;
  logic [1:0] axi_write_result;
  logic [31:0] axi_read_data_result;
  logic [1:0] axi_read_result;
  event       axi_write_event;
  event       axi_read_event;
  event       axi_write_done_event;
  event       axi_read_done_event;

  initial begin
    axi_write_posted = 0;
    axi_write_finished = 0;
    axi_read_posted = 0;
    axi_read_finished = 0;
  end

  always begin
    axi_request_t r;
    logic [1:0] response;
    @(axi_write_event);
    while (axi_write_queue.size() > 0) begin
      r = axi_write_queue.pop_front();
      axi_execute_write(r.address, r.data, response, r.strobe, r.order);
      axi_write_result = response;
      axi_write_finished++;
      -> axi_write_done_event;
      #0;
    end
  end

  always begin
    axi_request_t r;
    logic [31:0] data;
    logic [1:0] response;
    @(axi_read_event);
    while (axi_read_queue.size() > 0) begin
      r = axi_read_queue.pop_front();
      axi_execute_read(r.address, data, response);
      axi_read_data_result = data;
      axi_read_result = response;
      axi_read_finished++;
      -> axi_read_done_event;
      #0;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                       input logic [3:0] strobe = 4'hF, input int order = 0);
    axi_request_t r;
    int ticket;
    r.address = address;
    r.data = data;
    r.strobe = strobe;
    r.order = order;
    axi_write_queue.push_back(r);
    ticket = ++axi_write_posted;
    -> axi_write_event;
    while (axi_write_finished < ticket)
      @(axi_write_done_event);
    response = axi_write_result;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_request_t r;
    int ticket;
    r.address = address;
    r.data = 0;
    r.strobe = 0;
    r.order = 0;
    axi_read_queue.push_back(r);
    ticket = ++axi_read_posted;
    -> axi_read_event;
    while (axi_read_finished < ticket)
      @(axi_read_done_event);
    data = axi_read_data_result;
    response = axi_read_result;
  endtask


  // DEBUG
  bit debug_axi;

  always @(posedge clk_cfg)
    if (debug_axi)
      $display("%0t aw %b/%b w %b/%b b %b/%b %0d ar %b/%b r %b/%b %0d %08h", $realtime, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
               s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);

  bit debug_fabric;
  bit debug_log;

  always @(posedge clk_core)
    if (debug_fabric && ((fab_in_valid && fab_in_ready) || (fab_out_valid && fab_out_ready)))
      $display("%0t fabric in %b %08h last %b  out %b %08h last %b", $realtime, fab_in_valid && fab_in_ready,
               fab_in_data, fab_in_last, fab_out_valid && fab_out_ready, fab_out_data, fab_out_last);

  // HOST ACCESS
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = 0);
    logic [1:0] response;
    axi_write(address, data, response, strobe, order);
    if (response != 2'b00)
      fail($sformatf("write 0x%04h answered %0d", address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00)
      fail($sformatf("read 0x%04h answered %0d", address, response));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic read_counter(input int index, output int value);
    logic [31:0] data;
    reg_read(REG_COUNTERS + 16'(4 * index), data);
    value = data[15:0];
  endtask

  task automatic read_counters(output int values[24]);
    for (int k = 0; k < 24; k++)
      read_counter(k, values[k]);
  endtask

  task automatic poc_state(output int state);
    logic [31:0] data;
    reg_read(REG_POC_STATUS, data);
    state = data[3:0];
  endtask

  task automatic wait_poc(input int state, input realtime timeout_ns, input string what);
    int now_state;
    realtime limit;
    limit = $realtime + timeout_ns;
    do begin
      poc_state(now_state);
      if (now_state == state)
        return;
      #(500);
    end while ($realtime < limit);
    fail($sformatf("%s: POC state %0d, expected %0d", what, now_state, state));
  endtask

  task automatic poc_command(input int code);
    logic [31:0] data;
    int count;
    reg_write(REG_POC_CMD, 32'(code));
    count = 0;
    do begin
      reg_read(REG_XFER_STATUS, data);
      if (++count > 200)
        fail($sformatf("command %0d transfer stays busy", code));
    end while (data[1]);
  endtask

  // Once the transfer has read idle it stays idle until the next load.
  task automatic config_idle_check(input string what);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_XFER_STATUS, data);
      if (data[0])
        fail($sformatf("%s: XFER_STATUS[0] busy again after it read idle", what));
    end
  endtask

  // Config state, configuration words, load and ready.
  task automatic configure(input cluster_t c);
    logic [31:0] data;
    int count;
    poc_command(CMD_CONFIG);
    wait_poc(POC_CONFIG, 20_000, "CONFIG command");
    for (int i = 0; i < 8; i++)
      reg_write(REG_CFG0 + 16'(4 * i), config_word(c, i));
    reg_write(REG_CFG_LOAD, 32'h1);
    count = 0;
    do begin
      reg_read(REG_XFER_STATUS, data);
      if (++count > 200)
        fail("configuration transfer stays busy");
    end while (data[0]);
    if (data[2])
      fail("configuration ignored in POC config");
    config_idle_check("configuration load");
    poc_command(CMD_READY);
    wait_poc(POC_READY, 20_000, "READY command");
  endtask

  // ROUTING TABLE
  task automatic route_command(input int way, input int set, input bit write);
    logic [31:0] data;
    int count;
    reg_write(REG_ROUTE_CMD, {22'h0, write, 1'(way), 8'(set)});
    count = 0;
    do begin
      reg_read(REG_ROUTE_STATUS, data);
      if (++count > 100)
        fail("routing table access stays busy");
    end while (data[0]);
  endtask

  task automatic table_write(input int way, input int set, input logic [63:0] entry);
    reg_write(REG_ROUTE_LO, entry[31:0]);
    reg_write(REG_ROUTE_HI, entry[63:32]);
    route_command(way, set, 1'b1);
  endtask

  task automatic table_read(input int way, input int set, output logic [63:0] entry);
    route_command(way, set, 1'b0);
    reg_read(REG_ROUTE_RD_LO, entry[31:0]);
    reg_read(REG_ROUTE_RD_HI, entry[63:32]);
  endtask

  // Clears every set of both ways, since the SRAM starts with random contents.
  task automatic table_clear();
    reg_write(REG_ROUTE_LO, 32'h0);
    reg_write(REG_ROUTE_HI, 32'h0);
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 2; way++)
        route_command(way, set, 1'b1);
  endtask

  // Writes a route into every set that its cycles reach.
  task automatic add_route(input int way, input logic [63:0] entry);
    int repetition;
    int count;
    logic [5:0] base;
    logic [5:0] cycle_bits;
    repetition = entry[43:41];
    base = entry[49:44];
    count = (repetition >= 2) ? 1 : (1 << (2 - repetition));
    for (int k = 0; k < count; k++) begin
      cycle_bits = base;
      if (repetition < 2)
        cycle_bits[1:0] = 2'(base[1:0] + (k << repetition));
      table_write(way, route_set(entry[62], entry[61], entry[60:50], cycle_bits), entry);
    end
  endtask

  // TESTS
  int entries;                      // DEADLINE_ENTRIES as VERSION gives it

  // Register map, reset values, windows, staging and AXI ordering.
  task automatic test_host();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] entry;
    logic [63:0] other;
    logic [1:0]  response;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [15:0] unmapped[$];
    logic [15:0] window[4];
    logic [15:0] address;

    // reset values
    note("reset values");
    expect_reg(REG_ID, 32'h46524757, '1, "ID");
    reg_read(REG_VERSION, data);
    if (data[15:0] != 16'h0001 || data[23:16] < 16 || data[23:16] > 48 || data[31:24] != 0)
      fail($sformatf("VERSION reads 0x%08h", data));
    entries = data[23:16];
    expect_reg(REG_CFG0, 32'h00000550, '1, "CFG0 reset");
    for (int i = 1; i < 8; i++)
      expect_reg(REG_CFG0 + 16'(4 * i), 32'h0, '1, $sformatf("CFG%0d reset", i));
    expect_reg(REG_XFER_STATUS, 32'h0, '1, "XFER_STATUS reset");
    expect_reg(REG_POC_STATUS, 32'h0, '1, "POC_STATUS reset");
    expect_reg(REG_CORE_CTRL, 32'h0, '1, "CORE_CTRL reset");
    expect_reg(REG_FETCH_LEAD, 32'h4, '1, "FETCH_LEAD reset");
    expect_reg(REG_ROUTE_LO, 32'h0, '1, "ROUTE_LO reset");
    expect_reg(REG_ROUTE_HI, 32'h0, '1, "ROUTE_HI reset");
    expect_reg(REG_ROUTE_STATUS, 32'h0, '1, "ROUTE_STATUS reset");
    expect_reg(REG_ROUTE_RD_LO, 32'h0, '1, "ROUTE_RD_LO reset");
    expect_reg(REG_ROUTE_RD_HI, 32'h0, '1, "ROUTE_RD_HI reset");
    expect_reg(REG_LOG_WPTR, 32'h0, '1, "LOG_WPTR reset");
    expect_reg(REG_LOG_RPTR, 32'h0, '1, "LOG_RPTR reset");
    expect_reg(REG_DEADLINE_USED, 32'h0, '1, "DEADLINE_USED reset");
    expect_reg(REG_LATENCY, 32'h0, '1, "LATENCY reset");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS reset");
    expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE reset");
    for (int k = 0; k < 24; k++)
      expect_reg(REG_COUNTERS + 16'(4 * k), 32'h0, '1, $sformatf("counter %0d reset", k));
    if (irq)
      fail("irq high after reset");

    // read and write masks
    note("register fields");
    reg_write(REG_CFG0, 32'hFFFFFFFF);
    expect_reg(REG_CFG0, 32'hFFFF0FFF, '1, "CFG0 fields");
    reg_write(REG_CFG0 + 16'h4, 32'hFFFFFFFF);
    expect_reg(REG_CFG0 + 16'h4, 32'h007F07FF, '1, "CFG1 fields");
    reg_write(REG_CFG0 + 16'h8, 32'hFFFFFFFF);
    expect_reg(REG_CFG0 + 16'h8, 32'h07FF1FFF, '1, "CFG2 fields");
    reg_write(REG_CFG0 + 16'hC, 32'hFFFFFFFF);
    expect_reg(REG_CFG0 + 16'hC, 32'h03FF3FFF, '1, "CFG3 fields");
    reg_write(REG_CFG0 + 16'h10, 32'hFFFFFFFF);
    expect_reg(REG_CFG0 + 16'h10, 32'h000F07FF, '1, "CFG4 fields");
    reg_write(REG_CFG0 + 16'h14, 32'hFFFFFFFF);
    expect_reg(REG_CFG0 + 16'h14, 32'h001FFFFF, '1, "CFG5 fields");
    reg_write(REG_CFG0 + 16'h18, 32'hFFFFFFFF);
    expect_reg(REG_CFG0 + 16'h18, 32'h0000FFFF, '1, "CFG6 fields");
    reg_write(REG_CFG0 + 16'h1C, 32'hA5C3_0F96);
    expect_reg(REG_CFG0 + 16'h1C, 32'h0, '1, "CFG7 is reserved");
    reg_write(REG_CFG0 + 16'h18, 32'h0000_0000, 4'b0101);
    expect_reg(REG_CFG0 + 16'h18, 32'h0000_FF00, '1, "CFG6 byte strobes");
    reg_write(REG_CFG0 + 16'h18, 32'h1234_5678, 4'b1010);
    expect_reg(REG_CFG0 + 16'h18, 32'h0000_5600, '1, "CFG6 byte strobes");
    reg_write(REG_CORE_CTRL, 32'hFFFFFFF8);
    expect_reg(REG_CORE_CTRL, 32'h0, '1, "CORE_CTRL fields");
    reg_write(REG_FETCH_LEAD, 32'hFFFFFF09);
    expect_reg(REG_FETCH_LEAD, 32'h09, '1, "FETCH_LEAD fields");
    reg_write(REG_FETCH_LEAD, 32'h0);
    expect_reg(REG_FETCH_LEAD, 32'h0, 32'hFFFFFFFE, "FETCH_LEAD zero");
    reg_write(REG_FETCH_LEAD, 32'h4);
    reg_write(REG_ROUTE_LO, 32'hDEAD_BEEF);
    reg_write(REG_ROUTE_HI, 32'h0BAD_F00D);
    expect_reg(REG_ROUTE_LO, 32'hDEAD_BEEF, '1, "ROUTE_LO");
    expect_reg(REG_ROUTE_HI, 32'h0BAD_F00D, '1, "ROUTE_HI");
    reg_write(REG_LOG_RPTR, 32'hFFFF_FF5A);
    expect_reg(REG_LOG_RPTR, 32'h5A, '1, "LOG_RPTR fields");
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1, "log pending with LOG_RPTR != LOG_WPTR");
    reg_write(REG_LOG_RPTR, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h1, "log not pending");
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    expect_reg(REG_IRQ_ENABLE, 32'hF, '1, "IRQ_ENABLE fields");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // read-only and write-only registers
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'h46524757, '1, "ID after a write");
    reg_write(REG_VERSION, 32'h0);
    expect_reg(REG_VERSION, {8'h00, 8'(entries), 16'h0001}, '1, "VERSION after a write");
    reg_write(REG_LATENCY, 32'hFFFF);
    expect_reg(REG_LATENCY, 32'h0, '1, "LATENCY after a write");
    reg_write(REG_COUNTERS, 32'hFFFF);
    expect_reg(REG_COUNTERS, 32'h0, '1, "counter after a write");
    expect_reg(REG_COUNTER_CLEAR, 32'h0, '1, "COUNTER_CLEAR reads 0");
    expect_reg(REG_ROUTE_CMD, 32'h0, '1, "ROUTE_CMD reads 0");

    // unmapped
    note("unmapped addresses");
    unmapped = '{16'h0008, 16'h000C, 16'h003C, 16'h004C, 16'h005C, 16'h0078, 16'h007C, 16'h0098, 16'h0100,
                 16'h0400, 16'h0FFC, 16'h3400, 16'h3FFC, 16'h4000, 16'h8010, 16'hFFFC};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, response);
      if (response != 2'b00)
        fail($sformatf("unmapped write 0x%04h answered %0d", unmapped[i], response));
      expect_reg(unmapped[i], 32'h0, '1, "unmapped read");
    end
    expect_reg(REG_CFG0, 32'hFFFF0FFF, '1, "CFG0 after unmapped writes");
    expect_reg(REG_CORE_CTRL, 32'h0, '1, "CORE_CTRL after unmapped writes");

    // memory windows
    note("memory windows");
    window = '{WINDOW_RXBUF_A, WINDOW_RXBUF_B, WINDOW_TXBUF_A, WINDOW_TXBUF_B};
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 6; i++) begin
        address = window[w] + 16'(4 * (i == 5 ? 511 : i * 97));
        value = {8'(w), 8'(i), 16'hC0DE ^ address};
        reg_write(address, value);
      end
    end
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 6; i++) begin
        address = window[w] + 16'(4 * (i == 5 ? 511 : i * 97));
        expect_reg(address, {8'(w), 8'(i), 16'hC0DE ^ address}, '1, "window word");
      end
      address = window[w] + 16'h20;
      reg_write(address, 32'h1122_3344);
      reg_write(address, 32'hAABB_CCDD, 4'b0110);
      expect_reg(address, 32'h11BB_CC44, '1, "window byte strobes");
    end
    reg_read(WINDOW_TSTAMP + 16'h10, data);
    reg_write(WINDOW_TSTAMP + 16'h10, ~data);
    expect_reg(WINDOW_TSTAMP + 16'h10, data, '1, "TSTAMP window ignores writes");

    // AXI ordering
    note("AXI ordering");
    reg_write(REG_CFG0 + 16'h18, 32'h0000_0F01, 4'hF, 1);
    expect_reg(REG_CFG0 + 16'h18, 32'h0000_0F01, '1, "address before data");
    reg_write(REG_CFG0 + 16'h18, 32'h0000_0F02, 4'hF, 2);
    expect_reg(REG_CFG0 + 16'h18, 32'h0000_0F02, '1, "data before address");
    reg_write(WINDOW_TXBUF_B + 16'h44, 32'h5555_0001, 4'hF, 1);
    reg_write(WINDOW_TXBUF_B + 16'h48, 32'h5555_0002, 4'hF, 2);
    expect_reg(WINDOW_TXBUF_B + 16'h44, 32'h5555_0001, '1, "window address before data");
    expect_reg(WINDOW_TXBUF_B + 16'h48, 32'h5555_0002, '1, "window data before address");
    for (int round = 0; round < 2; round++) begin
      address = round ? (WINDOW_TXBUF_A + 16'h80) : (REG_CFG0 + 16'h18);
      value = round ? 32'h7777_AAAA : 32'h0000_CCCC;
      reg_write(address, 32'h0);
      @(posedge clk_cfg);
      fork
        axi_write(address, value, response);
        axi_read(address, read_data, read_response);
      join
      if (response != 2'b00 || read_response != 2'b00)
        fail("read and write to one address not both OKAY");
      if (read_data != value && read_data != 32'h0)
        fail($sformatf("read with a write to 0x%04h in the same cycle returned 0x%08h, neither old nor new",
                       address, read_data));
      expect_reg(address, value, '1, "read after the write response");
    end

    // routing table staging
    note("routing table");
    entry = route_entry(1'b0, 1'b1, 11'd37, 6'd5, 3'd2, 2'(DEST_TX_A), 11'd9, 9'd128, 7'd16);
    other = route_entry(1'b1, 1'b0, 11'd1000, 6'd63, 3'd6, 2'(DEST_FABRIC), 11'd2047, 9'd511, 7'd64);
    table_write(0, 8'hA7, entry);
    table_write(1, 8'hA7, other);
    table_write(0, 8'h00, ~entry & 64'hFFFF_FFFF_FFFF_F000);
    table_read(0, 8'hA7, entry);
    if (entry != route_entry(1'b0, 1'b1, 11'd37, 6'd5, 3'd2, 2'(DEST_TX_A), 11'd9, 9'd128, 7'd16))
      fail($sformatf("route way 0 set 0xA7 reads 0x%016h", entry));
    table_read(1, 8'hA7, entry);
    if (entry != other)
      fail($sformatf("route way 1 set 0xA7 reads 0x%016h", entry));
    table_read(0, 8'h00, entry);
    if (entry != (~route_entry(1'b0, 1'b1, 11'd37, 6'd5, 3'd2, 2'(DEST_TX_A), 11'd9, 9'd128, 7'd16) & 64'hFFFF_FFFF_FFFF_F000))
      fail($sformatf("route way 0 set 0x00 reads 0x%016h", entry));
    expect_reg(REG_ROUTE_LO, ~route_entry(1'b0, 1'b1, 11'd37, 6'd5, 3'd2, 2'(DEST_TX_A), 11'd9, 9'd128, 7'd16) & 32'hFFFF_F000,
               '1, "staging keeps its value after a table write");

    // POC commands, transfer status and the state-change interrupt
    note("commands and interrupts");
    reg_write(REG_CFG_LOAD, 32'h1);
    do reg_read(REG_XFER_STATUS, data); while (data[0]);
    if (!data[2])
      fail("CFG_LOAD outside POC config not flagged in XFER_STATUS[2]");
    expect_reg(REG_POC_STATUS, 32'h0, 32'hF, "CFG_LOAD outside config leaves default config");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    poc_command(CMD_RUN);
    #(2000);
    expect_reg(REG_POC_STATUS, 32'h0, 32'hF, "RUN in default config is ignored");
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "no state change");
    poc_command(CMD_CONFIG);
    wait_poc(POC_CONFIG, 20_000, "CONFIG");
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "state change flagged");
    repeat (2) @(posedge clk_cfg);
    if (!irq)
      fail("irq low with IRQ_STATUS[2] set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS[2] cleared by writing 1");
    repeat (2) @(posedge clk_cfg);
    if (irq)
      fail("irq high after IRQ_STATUS[2] was cleared");
    reg_write(REG_CFG_LOAD, 32'h1);
    do reg_read(REG_XFER_STATUS, data); while (data[0]);
    if (data[2])
      fail("CFG_LOAD in POC config flagged as ignored");
    config_idle_check("CFG_LOAD in POC config");

    // loads back to back: busy from the write until the handshake is done
    for (int round = 0; round < 6; round++) begin
      bit idle_seen;
      reg_write(REG_CFG_LOAD, 32'h1);
      repeat (round % 3) @(posedge clk_cfg);
      idle_seen = 0;
      for (int i = 0; i < 12; i++) begin
        reg_read(REG_XFER_STATUS, data);
        if (data[0] && idle_seen)
          fail($sformatf("load %0d: XFER_STATUS[0] busy again after it read idle", round));
        if (!data[0])
          idle_seen = 1;
      end
      if (!idle_seen)
        fail($sformatf("load %0d: configuration transfer stays busy", round));
    end
    reg_write(REG_CFG_LOAD, 32'h1);
    axi_write(REG_CFG_LOAD, 32'h1, response);
    if (response != 2'b10)
      fail($sformatf("CFG_LOAD while the transfer is busy answered %0d, expected SLVERR", response));
    do reg_read(REG_XFER_STATUS, data); while (data[0]);
    poc_command(CMD_FREEZE);
    wait_poc(POC_HALT, 20_000, "FREEZE");
    poc_command(CMD_CONFIG);
    wait_poc(POC_CONFIG, 20_000, "CONFIG from halt");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hF);

    // counter clear
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    for (int k = 0; k < 24; k++)
      expect_reg(REG_COUNTERS + 16'(4 * k), 32'h0, '1, $sformatf("counter %0d after clear", k));
    note("COUNTER_CLEAR against an ingress drop");
    clear_against_drop();
    note("POC state change against a clear of IRQ_STATUS[2]");
    change_against_clear();

    // scan mode without shift: every domain runs on scan_clk
    note("scan mode clocking");
    scan_mode_enter();
    expect_reg(REG_ID, 32'h46524757, '1, "ID on scan_clk");
    reg_write(REG_CFG0 + 16'h18, 32'h0000_3C5A);
    expect_reg(REG_CFG0 + 16'h18, 32'h0000_3C5A, '1, "CFG6 written on scan_clk");
    reg_write(REG_FETCH_LEAD, 32'h6);
    expect_reg(REG_FETCH_LEAD, 32'h6, '1, "FETCH_LEAD written on scan_clk");
    scan_mode_leave();
    expect_reg(REG_CFG0 + 16'h18, 32'h0000_3C5A, '1, "CFG6 after scan mode");
    reg_write(REG_FETCH_LEAD, 32'h4);
  endtask

  // Whole clk_core cycles from one bench sampling edge to another.
  function automatic int cycles_from(realtime from, realtime to);
    real cycles;
    cycles = (to - from) / period_ns;
    return (cycles < 0) ? -$rtoi(0.5 - cycles) : $rtoi(cycles + 0.5);
  endfunction

  // Delays in clk_core cycles for a host write and a fabric word that both
  // start just after a clk_cfg edge, so that the word moves offset cycles
  // after the edge that takes the write. With idle readies the write is
  // taken four clk_core edges after its start and the word two.
  function automatic void stagger(input int offset, output int write_delay, output int word_delay);
    write_delay = 0;
    word_delay = offset + 2;
    while (word_delay < 0) begin
      write_delay += 2;
      word_delay += 2;
    end
  endfunction

  // COUNTER_CLEAR AGAINST A COUNTED EVENT
  // A word 0 that carries fab_in_last is dropped without a lookup and counts
  // as an ingress drop. The drop is moved one clk_core cycle at a time across
  // a write of COUNTER_CLEAR, so that one of them meets the clear in its
  // cycle. Two drops ahead of each write make a lost clear read 2 or more.
  task automatic clear_against_drop();
    logic [31:0] single[$];
    logic [1:0]  response;
    int          value;
    int          offset[$];
    int          result[$];
    int          write_delay;
    int          word_delay;
    bit          cleared_seen;
    bit          counted_seen;
    realtime     taken;
    realtime     answered;
    single.push_back(fabric_header(0, 1, 0, 0));
    reg_write(REG_CORE_CTRL, 32'h2);
    for (int target = -6; target <= 10; target++) begin
      u_fabric.send(single);
      u_fabric.send(single);
      repeat (8) @(posedge clk_core);
      read_counter(CNT_INGRESS_DROP, value);
      if (value < 2)
        fail($sformatf("ingress drop counter reads %0d after two single-word PDUs", value));

      stagger(target, write_delay, word_delay);
      @(posedge clk_cfg);
      #(2);
      fork
        begin
          repeat (write_delay) @(posedge clk_core);
          axi_write(REG_COUNTER_CLEAR, 32'h1, response);
        end
        begin
          repeat (word_delay) @(posedge clk_core);
          u_fabric.send(single);
        end
      join
      taken = axi_write_taken_at;
      answered = axi_write_answered_at;
      if (response != 2'b00)
        fail($sformatf("COUNTER_CLEAR answered %0d", response));

      repeat (8) @(posedge clk_core);
      read_counter(CNT_INGRESS_DROP, value);
      offset.push_back(cycles_from(taken, u_fabric.last_taken));
      result.push_back(value);
      if (value > 1)
        fail($sformatf("COUNTER_CLEAR met an ingress drop %0d clk_core cycles after the write was taken: the counter reads %0d, expected 0 or 1",
                       offset[offset.size() - 1], value));
      if (u_fabric.last_taken > answered && value != 1)
        fail($sformatf("ingress drop %0d clk_core cycles after the COUNTER_CLEAR write, after its response, reads %0d, expected 1",
                       offset[offset.size() - 1], value));
    end

    // one cycle of the clear: drops before it are lost, drops after it count
    cleared_seen = 0;
    counted_seen = 0;
    foreach (offset[i]) begin
      if (result[i] == 0)
        cleared_seen = 1;
      if (result[i] == 1)
        counted_seen = 1;
      foreach (offset[j])
        if (i != j && offset[i] <= offset[j] && result[i] == 1 && result[j] == 0)
          fail($sformatf("COUNTER_CLEAR keeps an ingress drop %0d clk_core cycles after the write and clears one %0d cycles after it",
                         offset[i], offset[j]));
    end
    if (!cleared_seen || !counted_seen)
      fail("no ingress drop met the cycle of a COUNTER_CLEAR write, the sweep is too short");
    note($sformatf("ingress drops at %s clk_core cycles from the COUNTER_CLEAR write read %s", list_text(offset),
                   list_text(result)));
    reg_write(REG_CORE_CTRL, 32'h0);
  endtask

  // POC STATE CHANGE AGAINST A CLEAR OF IRQ_STATUS[2]
  // With only bit 2 enabled, irq shows the bit one clk_cfg cycle late, and
  // the fall of irq after a clearing write shows the edge at which such a
  // write acts. The POC then steps between config and ready under a train
  // of writes of 1 to the cleared bit. The clk_pe crossings move each step
  // by several cycles, so the train starts one cycle later each try until a
  // write lands in the cycle of a step.
  realtime irq_rise_at;
  realtime irq_fall_at;
  bit      irq_watch;

  task automatic watch_irq();
    irq_rise_at = 0;
    irq_fall_at = 0;
    while (irq_watch) begin
      @(posedge clk_cfg);
      if (irq && irq_rise_at == 0)
        irq_rise_at = $realtime;
      if (!irq && irq_rise_at != 0 && irq_fall_at == 0)
        irq_fall_at = $realtime;
    end
  endtask

  function automatic string list_text(input int values[$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, (i > 0) ? " " : "", $sformatf("%0d", values[i])};
    return text;
  endfunction

  localparam int TRAIN_WRITES = 8;

  task automatic change_against_clear();
    logic [31:0] data;
    logic [1:0]  response;
    int          state;
    int          expected;
    int          delay;
    int          start;
    int          gap;
    int          acting;
    int          tries;
    int          steps[$];
    bit          met;
    realtime     answered[TRAIN_WRITES];
    reg_write(REG_IRQ_ENABLE, 32'h4);
    poc_state(state);
    if (state != POC_CONFIG)
      fail($sformatf("POC state %0d before the IRQ_STATUS[2] sweep, expected config", state));

    // edge of a clearing write, against the edge that takes its response
    reg_write(REG_IRQ_STATUS, 32'h4);
    poc_command(CMD_READY);
    wait_poc(POC_READY, 20_000, "READY before the IRQ_STATUS[2] sweep");
    repeat (3) @(posedge clk_cfg);
    if (!irq)
      fail("irq low after a POC state change with IRQ_STATUS[2] enabled");
    irq_watch = 1;
    fork
      watch_irq();
    join_none
    axi_write(REG_IRQ_STATUS, 32'h4, response);
    answered[0] = axi_write_answered_at;
    repeat (6) @(posedge clk_cfg);
    irq_watch = 0;
    if (irq_fall_at == 0)
      fail("irq stays high after a write of 1 to IRQ_STATUS[2]");
    acting = cycles_from(answered[0], irq_fall_at) / 2;
    state = POC_READY;

    start = 0;
    met = 0;
    for (tries = 0; tries < 40 && !met; tries++) begin
      expected = (state == POC_CONFIG) ? POC_READY : POC_CONFIG;
      reg_write(REG_IRQ_STATUS, 32'h4);
      repeat (3) @(posedge clk_cfg);
      if (irq)
        fail("irq high with IRQ_STATUS[2] cleared and the POC at rest");

      irq_watch = 1;
      fork
        watch_irq();
      join_none
      axi_write(REG_POC_CMD, (expected == POC_READY) ? CMD_READY : CMD_CONFIG, response);
      if (response != 2'b00)
        fail($sformatf("POC_CMD answered %0d", response));
      delay = (tries == 0) ? 0 : start + tries % 6;
      repeat (delay) @(posedge clk_cfg);
      for (int k = 0; k < TRAIN_WRITES; k++) begin
        axi_write(REG_IRQ_STATUS, 32'h4, response);
        answered[k] = axi_write_answered_at;
      end
      repeat (30) @(posedge clk_cfg);
      irq_watch = 0;

      poc_state(state);
      reg_read(REG_IRQ_STATUS, data);
      if (state != expected)
        fail($sformatf("POC state %0d after a command to %0d", state, expected));
      if (irq_rise_at == 0) begin
        fail($sformatf("POC state change to %0d left IRQ_STATUS[2] clear, with writes of 1 to it from %0d clk_cfg cycles after POC_CMD",
                       expected, delay));
      end else begin
        // A write acts in the cycle of the step when irq rises as many edges
        // after its response as it falls for a write of a set bit.
        for (int k = 0; k < TRAIN_WRITES; k++) begin
          gap = cycles_from(answered[k], irq_rise_at) / 2;
          if (gap == acting) begin
            met = 1;
            steps.push_back(k);
          end
        end
        gap = cycles_from(answered[TRAIN_WRITES - 1], irq_rise_at) / 2;
        if (data[2] != (gap >= acting))
          fail($sformatf("POC state change %0d clk_cfg cycles from the last write of 1 to IRQ_STATUS[2] (0 is its cycle): the bit reads %b",
                         gap - acting, data[2]));
        // the first try centres the later trains on the step
        if (tries == 0) begin
          gap = cycles_from(answered[0], irq_rise_at) / 2 - acting;
          start = gap - TRAIN_WRITES * 2;
          if (start < 0)
            start = 0;
        end
      end
      reg_read(REG_XFER_STATUS, data);
      if (data[1])
        fail("command transfer busy long after POC_CMD");
    end
    note($sformatf("%0d tries, write %s of a train met a POC state change in its cycle", tries, list_text(steps)));
    if (!met)
      fail("no write of 1 to IRQ_STATUS[2] met a POC state change in its cycle within 40 tries");
    if (state != POC_CONFIG) begin
      poc_command(CMD_CONFIG);
      wait_poc(POC_CONFIG, 20_000, "CONFIG after the IRQ_STATUS[2] sweep");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hF);
  endtask

  // The mode changes with clk_core, clk_cfg and scan_clk low, so no clock
  // mux passes a short pulse.
  task automatic scan_mode_enter();
    @(negedge clk_cfg);
    @(negedge clk_core);
    scan_clk_from_cfg = 1;
    scan_mode = 1;
  endtask

  task automatic scan_mode_leave();
    @(negedge clk_cfg);
    @(negedge clk_core);
    scan_mode = 0;
    scan_clk_from_cfg = 0;
  endtask

  // CLUSTERS
  // Short cluster: bench sync nodes in slots 1 and 2, the design's key slot 3,
  // 20 us slots for PDUs of up to 8 bytes.
  function automatic cluster_t small_cluster(int static_slots = 8);
    cluster_t c;
    c.microticks = 40;
    c.tss = 5;
    c.slot_length = 40;
    c.action_point = 2;
    c.static_slots = static_slots;
    c.static_payload = 2;
    c.minislots = 0;
    c.minislot_length = 4;
    c.minislot_action_point = 1;
    c.cycle_length = static_slots * 40 + 10;
    c.symbol_window = 0;
    c.key_slot = 3;
    c.key_sync = 1;
    c.key_startup = 0;
    c.channel_a = 1;
    c.channel_b = 1;
    c.listen_timeout = 2 * c.cycle_length;
    c.coldstart_attempts = 8;
    c.max_offset = 20;
    c.decoding_correction = 6;
    return c;
  endfunction

  // BRING-UP
  int       fetch_lead;
  cluster_t active;                 // the cluster of this run

  // Configures the design and starts it behind the bench's two coldstart
  // nodes. The routing table is cleared while the design integrates, and
  // routing stays off until the test has written its routes.
  task automatic prepare(input cluster_t c, input bit sync_a = 1);
    active = c;
    u_cluster.cluster = c;
    u_cluster.sync_slots = '{1, 2};
    u_cluster.sync_startup = 1;
    u_cluster.sync_channel_a = sync_a;
    configure(c);
    u_cluster.u_channel_a.monitor_enable = 1;
    u_cluster.u_channel_b.monitor_enable = 1;
    reg_read(REG_FETCH_LEAD, scratch_word);
    fetch_lead = scratch_word[7:0];
    poc_command(CMD_RUN);
    fork
      u_cluster.run_from(2, 0);
    join_none
    table_clear();
  endtask

  // Turns routing on and returns in the first cycle of normal active, with
  // frame checking on.
  task automatic bring_up(input cluster_t c, input logic [2:0] enables = 3'b111);
    reg_write(REG_CORE_CTRL, 32'(enables));
    wait_poc(POC_NORMAL_ACTIVE, 4 * c.cycle_length * macrotick_ns(c), "integration");
    u_cluster.wait_cycle(2);
    u_cluster.checking = 1;
    note($sformatf("normal active in bench cycle %0d", u_cluster.cycle));
  endtask

  logic [31:0] scratch_word;

  // SCOREBOARD
  typedef struct {
    string   name;
    logic [31:0] header;
    frame_t  frame;
    logic [19:0] stamp;        // frame end
    bit      seen;
  } egress_t;

  egress_t egress_expected[$];
  int      egress_seen;

  function automatic real mt_ns();
    return macrotick_ns(active);
  endfunction

  // Cycle in which a PDU that is pending from offset ready into cycle n goes
  // out in static slot dest. The least gap to the fetch point is one
  // macrotick, so a PDU closer than that is not judged.
  task automatic target_cycles(input int n, input realtime ready, input int dest,
                               output int first, output int last);
    realtime fetch;
    int point;
    point = static_action_point(active, dest) - fetch_lead;
    fetch = (point < 0 ? 0 : point) * mt_ns();
    if (fetch - ready >= mt_ns()) begin
      first = n;
      last = n;
    end else if (fetch < ready) begin
      first = n + 1;
      last = n + 1;
    end else begin
      fail($sformatf("destination slot %0d fetch point %0.0f ns after the PDU is ready: too close to judge",
                     dest, fetch - ready));
    end
  endtask

  // {cycle, macrotick} at offset t into cycle n.
  function automatic logic [19:0] stamp_of(int n, realtime t);
    return {6'(n), 14'($rtoi(t / mt_ns()))};
  endfunction

  function automatic frame_t pdu(int slot, int n, int length);
    return fill_frame(make_frame(11'(slot), 6'(n), length), $urandom());
  endfunction

  // Bench frame in static slot of cycle n, and what the design must make of it.
  task automatic bus_pdu(input string name, input bit channel, input int n, input frame_t f,
                         input int kind, input int dest = 0, input int way = -1);
    realtime stop;
    logic [19:0] stamp;
    int first;
    int last;
    int set;
    f.cycle = 6'(n);
    u_cluster.send_static(channel, n, f);
    stop = static_action_point(u_cluster.cluster, f.id) * mt_ns() + frame_bits(u_cluster.cluster, f.length) * BIT_NS;
    stamp = stamp_of(n, stop);
    set = route_set(0, channel, f.id, f.cycle);
    case (kind)
      DEST_TX_A, DEST_TX_B: begin
        target_cycles(n, stop, dest, first, last);
        u_cluster.expect_frame(name, kind == DEST_TX_B, dest, first, last, f);
        expect_log_stamp(name, LOG_ROUTED_TX, way, set, stamp);
        expect_log_sent(name, way, set, first, dest);
      end
      DEST_FABRIC: begin
        expect_egress(name, channel, f, stamp);
        expect_log_stamp(name, LOG_ROUTED_FABRIC, way, set, stamp);
      end
      default: ;
    endcase
  endtask

  function automatic void expect_egress(string name, bit channel, frame_t f, logic [19:0] stamp);
    egress_t e;
    e.name = name;
    e.header = fabric_header(channel, f.id, f.cycle, f.length);
    e.frame = f;
    e.stamp = stamp;
    e.seen = 0;
    egress_expected.push_back(e);
  endfunction

  // Fabric PDU into the design. Word 1 carries junk that ingress must ignore.
  task automatic fabric_pdu(input string name, input bit channel, input frame_t f, input int kind = -1,
                            input int dest = 0, input int last_index = -1, input int way = -1);
    logic [31:0] words[$];
    int n;
    int first;
    int last;
    realtime start;
    words.push_back(fabric_header(channel, f.id, f.cycle, f.length));
    words.push_back($urandom());
    for (int i = 0; i < payload_words(f.length); i++)
      words.push_back(payload_word(f, i));
    n = u_cluster.cycle;
    start = $realtime - u_cluster.start_of(n);
    if (kind == DEST_TX_A || kind == DEST_TX_B) begin
      target_cycles(n, start + 2 * mt_ns(), dest, first, last);
      u_cluster.expect_frame(name, kind == DEST_TX_B, dest, first, last, f);
      expect_log_sent(name, way, route_set(1, channel, f.id, f.cycle), first, dest);
    end
    u_fabric.send(words, last_index);
  endtask

  task automatic egress_check();
    fabric_pdu_t p;
    int index;
    logic [19:0] stamp;
    int expected_mt;
    int seen_mt;
    forever begin
      @(u_fabric.pdu_done);
      while (u_fabric.received.size() > 0) begin
        p = u_fabric.received.pop_front();
        egress_seen++;
        index = -1;
        foreach (egress_expected[i])
          if (index < 0 && !egress_expected[i].seen && egress_expected[i].header == p.words[0])
            index = i;
        if (index < 0) begin
          fail($sformatf("unexpected egress PDU, header 0x%08h", p.words[0]));
          continue;
        end
        egress_expected[index].seen = 1;
        if (p.count != 2 + payload_words(egress_expected[index].frame.length))
          fail($sformatf("%s: egress PDU of %0d words, expected %0d", egress_expected[index].name, p.count,
                         2 + payload_words(egress_expected[index].frame.length)));
        if (p.words[1][31:20] != 0)
          fail($sformatf("%s: egress word 1 = 0x%08h has bits 31:20 set", egress_expected[index].name, p.words[1]));
        stamp = egress_expected[index].stamp;
        if (p.words[1][19:14] != stamp[19:14])
          fail($sformatf("%s: egress timestamp cycle %0d, frame ended in cycle %0d", egress_expected[index].name,
                         p.words[1][19:14], stamp[19:14]));
        expected_mt = stamp[13:0];
        seen_mt = p.words[1][13:0];
        if (seen_mt < expected_mt - 1 || seen_mt > expected_mt + 1)
          fail($sformatf("%s: egress timestamp macrotick %0d, frame ended in macrotick %0d", egress_expected[index].name,
                         seen_mt, expected_mt));
        for (int i = 0; i < payload_words(egress_expected[index].frame.length) && i + 2 < p.count; i++)
          if (p.words[i + 2] != payload_word(egress_expected[index].frame, i))
            fail($sformatf("%s: egress payload word %0d = 0x%08h, expected 0x%08h", egress_expected[index].name, i,
                           p.words[i + 2], payload_word(egress_expected[index].frame, i)));
      end
    end
  endtask

  function automatic int egress_missing();
    int count;
    count = 0;
    foreach (egress_expected[i])
      if (!egress_expected[i].seen)
        count++;
    return count;
  endfunction

  // Waits until every expected frame and egress PDU has been seen.
  task automatic drain(input int cycles, input string what);
    int limit;
    limit = u_cluster.cycle + cycles;
    while (u_cluster.pending_expectations() > 0 || egress_missing() > 0) begin
      if (u_cluster.cycle > limit) begin
        foreach (egress_expected[i])
          if (!egress_expected[i].seen)
            $display("  missing egress %s", egress_expected[i].name);
        fail($sformatf("%s: %0d bus frames and %0d egress PDUs still missing", what,
                       u_cluster.pending_expectations(), egress_missing()));
        return;
      end
      #(5000);
    end
  endtask

  // LOG
  typedef struct {
    string name;
    int    kind;
    int    index;
    int    cycle;
    int    mt_low;
    int    mt_high;
    bit    seen;
    bit    optional;
    int    matched;                 // kind of the word that met it
  } log_t;

  log_t log_expected[$];
  int   routed_open[int];          // routed log words not yet followed by a retire, by index
  bit   copied_index[int];         // route indexes of copied PDUs
  bit   log_checking;
  bit [7:0] log_kinds;             // kinds judged by log_check
  int   log_next;                  // next log index the bench reads

  function automatic void expect_log(string name, int kind, int way, int set, int n, int mt_low, int mt_high);
    log_t l;
    if (!log_checking || way < 0)
      return;
    l.name = name;
    l.kind = kind;
    l.index = (way << 8) | set;
    l.cycle = n;
    l.mt_low = mt_low;
    l.mt_high = mt_high;
    l.seen = 0;
    l.optional = 0;
    log_expected.push_back(l);
    if (kind == LOG_ROUTED_TX)
      copied_index[l.index] = 1;
  endfunction

  function automatic int log_matched(string name);
    foreach (log_expected[i])
      if (log_expected[i].name == name && log_expected[i].seen)
        return log_expected[i].matched;
    return -1;
  endfunction

  // The last expectation may go unmet.
  function automatic void last_log_optional();
    if (log_expected.size() > 0)
      log_expected[log_expected.size() - 1].optional = 1;
  endfunction

  // Frame-end stamp of a received frame, give or take a macrotick.
  function automatic void expect_log_stamp(string name, int kind, int way, int set, logic [19:0] stamp);
    expect_log(name, kind, way, set, stamp[19:14], int'(stamp[13:0]) - 1, int'(stamp[13:0]) + 1);
  endfunction

  // Retire after transmission, between the fetch point and the slot end.
  function automatic void expect_log_sent(string name, int way, int set, int n, int dest);
    int fetch;
    fetch = static_action_point(active, dest) - fetch_lead;
    expect_log(name, LOG_SENT, way, set, n, fetch - 2, dest * active.slot_length + 2);
  endfunction

  // The window runs from mt_low to mt_high of the expected cycle; mt_high may
  // reach into the next cycle.
  function automatic bit log_time_matches(log_t l, logic [19:0] stamp);
    int length;
    int position;
    length = active.cycle_length;
    if (l.mt_low < 0)
      return 1;
    if (stamp[19:14] == 6'(l.cycle))
      position = stamp[13:0];
    else if (stamp[19:14] == 6'(l.cycle + 1))
      position = length + stamp[13:0];
    else
      return 0;
    return position >= l.mt_low && position <= l.mt_high;
  endfunction

  task automatic log_check(input bit final_check);
    logic [31:0] data;
    logic [31:0] word;
    int write_index;
    int found;
    reg_read(REG_LOG_WPTR, data);
    write_index = data[7:0];
    while (log_next != write_index) begin
      reg_read(WINDOW_TSTAMP + 16'(4 * log_next), word);
      if (debug_log)
        $display("log word %0d = 0x%08h kind %0d index 0x%03h cycle %0d macrotick %0d", log_next, word, word[31:29],
                 word[28:20], word[19:14], word[13:0]);
      found = -1;
      for (int pass = 0; pass < 2; pass++)
        foreach (log_expected[i])
          if (found < 0 && !log_expected[i].seen && log_expected[i].optional == pass && log_expected[i].index == word[28:20] &&
              (log_expected[i].kind == word[31:29] || (log_expected[i].kind < 0 && word[31:29] inside {3'd2, 3'd3})) &&
              log_time_matches(log_expected[i], word[19:0]))
            found = i;
      // a copied PDU is logged as routed before it is retired
      if (word[31:29] == LOG_ROUTED_TX)
        routed_open[word[28:20]]++;
      else if (word[31:29] >= LOG_SENT && copied_index.exists(word[28:20])) begin
        if (!routed_open.exists(word[28:20]) || routed_open[word[28:20]] == 0)
          fail($sformatf("log word %0d = 0x%08h retires a copied PDU before its routed log word", log_next, word));
        else
          routed_open[word[28:20]]--;
      end
      if (found < 0 && log_kinds[word[31:29]])
        fail($sformatf("log word %0d = 0x%08h (kind %0d, index 0x%03h, cycle %0d, macrotick %0d) matches no event",
                       log_next, word, word[31:29], word[28:20], word[19:14], word[13:0]));
      else begin
        log_expected[found].seen = 1;
        log_expected[found].matched = word[31:29];
      end
      log_next = (log_next + 1) % 256;
    end
    reg_write(REG_LOG_RPTR, 32'(log_next));
    if (final_check)
      foreach (log_expected[i])
        if (!log_expected[i].seen && !log_expected[i].optional)
          fail($sformatf("%s: no log word of kind %0d, index 0x%03h, cycle %0d", log_expected[i].name,
                         log_expected[i].kind, log_expected[i].index, log_expected[i].cycle % 64));
  endtask

  // COUNTERS
  int counter_base[24];

  task automatic counters_mark();
    read_counters(counter_base);
  endtask

  task automatic expect_counter(input int index, input int delta, input string what);
    int value;
    read_counter(index, value);
    if (value - counter_base[index] != delta)
      fail($sformatf("%s: counter %0d moved by %0d, expected %0d", what, index, value - counter_base[index], delta));
  endtask

  task automatic at_slot(input int n, input int slot, input real after_ns);
    u_cluster.wait_cycle(n);
    #(delay_to(u_cluster.action_time(n, slot) + after_ns));
  endtask

  // Cluster for the routing run: 11 slots of 56 macroticks carry 16-byte PDUs
  // and leave 2.4 macroticks from the end of such a frame in slot S to the
  // fetch point of slot S+1.
  function automatic cluster_t routing_cluster();
    cluster_t c;
    c = small_cluster(11);
    c.slot_length = 56;
    c.cycle_length = 11 * 56 + 10;
    return c;
  endfunction

  // Routes of the lookup checks, slots 4 to 8.
  task automatic lookup_routes();
    add_route(0, route_entry(0, 0, 4, 0, 2, DEST_TX_B, 6, 0, 4));
    add_route(1, route_entry(0, 0, 4, 1, 2, DEST_TX_B, 7, 16, 4));
    add_route(0, route_entry(0, 0, 4, 2, 2, DEST_FABRIC, 0, 0, 0));
    add_route(1, route_entry(0, 0, 4, 3, 2, DEST_TX_A, 6, 0, 4));
    add_route(0, route_entry(0, 1, 4, 0, 0, DEST_TX_A, 7, 16, 4));
    add_route(1, route_entry(0, 1, 5, 0, 0, DEST_TX_A, 8, 32, 4));
    add_route(0, route_entry(1, 1, 5, 0, 0, DEST_TX_B, 8, 32, 4));
    add_route(0, route_entry(0, 0, 5, 0, 0, DEST_TX_B, 8, 48, 4));
    add_route(1, route_entry(1, 0, 37, 0, 0, DEST_TX_A, 8, 48, 4));
    add_route(0, route_entry(1, 1, 50, 0, 0, DEST_TX_A, 8, 64, 4));
    add_route(1, route_entry(1, 1, 50, 0, 0, DEST_TX_B, 8, 64, 4));
  endtask

  // Four PDUs on one slot over four cycles (repetition 4), a bus and a
  // fabric route on one key, both ways of one set, way 0 winning, misses.
  task automatic lookup_traffic(input int n);
    logic [63:0] empty;
    empty = '0;
    for (int k = 0; k < 4; k++) begin
      case ((n + k) % 4)
        0: bus_pdu($sformatf("multiplex %0d", n + k), 0, n + k, pdu(4, n + k, 4), DEST_TX_B, 6);
        1: bus_pdu($sformatf("multiplex %0d", n + k), 0, n + k, pdu(4, n + k, 3), DEST_TX_B, 7);
        2: bus_pdu($sformatf("multiplex %0d", n + k), 0, n + k, pdu(4, n + k, 4), DEST_FABRIC);
        3: bus_pdu($sformatf("multiplex %0d", n + k), 0, n + k, pdu(4, n + k, 2), DEST_TX_A, 6);
      endcase
      bus_pdu($sformatf("every cycle %0d", n + k), 1, n + k, pdu(4, n + k, 4), DEST_TX_A, 7);
    end
    bus_pdu("origin bus", 1, n, pdu(5, n, 4), DEST_TX_A, 8);
    bus_pdu("both ways bus", 0, n + 1, pdu(5, n + 1, 3), DEST_TX_B, 8);
    bus_pdu("miss bus", 0, n + 3, pdu(5, n + 3, 4), -1);

    at_slot(n, 4, 5000);
    fabric_pdu("origin fabric", 1, pdu(5, n, 4), DEST_TX_B, 8);
    at_slot(n + 1, 4, 5000);
    fabric_pdu("both ways fabric", 0, pdu(37, n + 1, 4), DEST_TX_A, 8);
    at_slot(n + 1, 9, 0);
    for (int k = 0; k < 4; k++)
      table_write(0, route_set(0, 0, 5, 6'(k)), empty);
    at_slot(n + 2, 4, 5000);
    fabric_pdu("way 0 wins", 1, pdu(50, n + 2, 4), DEST_TX_A, 8);
    at_slot(n + 3, 4, 5000);
    fabric_pdu("miss fabric", 0, pdu(99, n + 3, 4));
  endtask

  // Routes of the bus-to-bus checks, slots 9 to 11. The repetition-2 routes
  // send A10 and B10 to the other channel in one cycle and to their own in
  // the next.
  task automatic routing_routes(input int n);
    add_route(0, route_entry(0, 0, 10, 6'(n % 2), 1, DEST_TX_B, 11, 100, 8));
    add_route(1, route_entry(0, 0, 10, 6'((n + 1) % 2), 1, DEST_TX_A, 11, 100, 8));
    add_route(1, route_entry(0, 1, 10, 6'(n % 2), 1, DEST_TX_A, 11, 120, 8));
    add_route(0, route_entry(0, 1, 10, 6'((n + 1) % 2), 1, DEST_TX_B, 11, 120, 8));
    add_route(0, route_entry(0, 0, 9, 0, 0, DEST_TX_B, 9, 140, 1));
    add_route(0, route_entry(1, 0, 40, 0, 0, DEST_TX_A, 9, 200, 4));
  endtask

  // An ingress PDU for A9 that arrives after its fetch point waits for the
  // next cycle. Three cycles running put the wait on most values of the low
  // cycle bits.
  task automatic ingress_next_cycle(input int n);
    for (int k = 0; k < 3; k++) begin
      at_slot(n + k, 9, 5000);
      fabric_pdu($sformatf("ingress A9 next cycle %0d", n + k), 0, pdu(40, n + k, 2), DEST_TX_A, 9);
    end
  endtask

  task automatic routing_traffic(input int n);
    bus_pdu("A10 to B11", 0, n, pdu(10, n, 8), DEST_TX_B, 11);
    bus_pdu("B10 to A11", 1, n, pdu(10, n, 7), DEST_TX_A, 11);
    bus_pdu("A9 to B9 next cycle", 0, n, pdu(9, n, 1), DEST_TX_B, 9);
    bus_pdu("A10 to A11", 0, n + 1, pdu(10, n + 1, 8), DEST_TX_A, 11);
    bus_pdu("B10 to B11", 1, n + 1, pdu(10, n + 1, 6), DEST_TX_B, 11);
  endtask

  // Unrouted frames from the action point of slot 3 in cycle n to that of
  // cycle n+1. Null frames count once each, at their end.
  task automatic unrouted_window(input int n, input int expected_a, input int expected_b);
    int first_a;
    int first_b;
    int last_a;
    int last_b;
    at_slot(n, 3, 0);
    read_counter(CNT_UNROUTED_A, first_a);
    read_counter(CNT_UNROUTED_B, first_b);
    at_slot(n + 1, 3, 0);
    read_counter(CNT_UNROUTED_A, last_a);
    read_counter(CNT_UNROUTED_B, last_b);
    if (last_a - first_a != expected_a || last_b - first_b != expected_b)
      fail($sformatf("unrouted A moved by %0d and B by %0d over cycle %0d, expected %0d and %0d", last_a - first_a,
                     last_b - first_b, n, expected_a, expected_b));
  endtask

  task automatic test_routing();
    cluster_t c;
    int n;
    c = routing_cluster();
    prepare(c);
    n = 2;
    lookup_routes();
    routing_routes(n);
    bring_up(c);
    counters_mark();
    n = u_cluster.cycle;
    fork
      lookup_traffic(n);
      routing_traffic(n);
      ingress_next_cycle(n);
      unrouted_window(n + 1, 2, 2);
    join
    drain(2, "routing");
    expect_counter(CNT_ROUTE_MISS, 1, "route miss");
    expect_counter(CNT_INGRESS_MISS, 1, "ingress miss");
    expect_counter(CNT_COPIED, 14, "PDUs copied");
    expect_counter(CNT_FABRIC_OUT, 1, "PDUs to the fabric");
    expect_counter(CNT_FABRIC_IN, 6, "PDUs written by ingress");
    expect_counter(CNT_TX_A, 13, "fetched for A");
    expect_counter(CNT_TX_B, 7, "fetched for B");
    expect_counter(CNT_SENT, 20, "retired after transmission");
    expect_counter(CNT_MISSED, 0, "retired missed");
    expect_counter(CNT_INGRESS_DROP, 0, "ingress drops");
    expect_counter(CNT_COPY_BUSY, 0, "copy drops busy");
    table_write_against_lookup();
  endtask

  // HOST TABLE WRITE AGAINST A LOOKUP
  // Ingress PDUs on one key meet a host write that replaces its entry. The
  // old entry sends them to A60 and the new one to B60, a slot that does not
  // exist, so each accepted PDU holds an entry until the cycle ends. The
  // halves of the entries differ in channel and in base, so an entry read
  // half old and half new would write the PDU to one of the two crossed
  // buffers. The first try offers word 0 eight clk_core cycles ahead of the
  // edge that takes ROUTE_CMD and the second after its response, and the
  // offsets between them are bisected down to adjacent cycles.
  localparam int LOOKUP_OLD = 0;
  localparam int LOOKUP_NEW = 1;
  int lookup_tries;

  task automatic lookup_try(input int target, input bit after_answer, output int outcome, output int offset);
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [31:0] words[$];
    logic [31:0] marker;
    logic [31:0] first_word;
    logic [31:0] seen[4];
    logic [15:0] place[4];
    logic [1:0]  response;
    logic [7:0]  set;
    int          old_base;
    int          new_base;
    int          write_delay;
    int          word_delay;
    int          found;
    realtime     taken;
    realtime     answered;
    frame_t      f;
    old_base = 256 + 4 * lookup_tries;
    new_base = 320 + 4 * lookup_tries;
    lookup_tries++;
    set = route_set(1, 0, 120, 0);
    old_entry = route_entry(1, 0, 120, 0, 2, DEST_TX_A, 60, 9'(old_base), 4);
    new_entry = route_entry(1, 0, 120, 0, 2, DEST_TX_B, 60, 9'(new_base), 4);
    f = pdu(120, 0, 4);
    words.push_back(fabric_header(0, 120, 0, 4));
    words.push_back(32'h0);
    words.push_back(payload_word(f, 0));
    words.push_back(payload_word(f, 1));
    first_word = payload_word(f, 0);

    // old in the table, new in the staging register, markers in the buffers
    place = '{WINDOW_TXBUF_A + 16'(4 * old_base), WINDOW_TXBUF_B + 16'(4 * new_base),
              WINDOW_TXBUF_A + 16'(4 * new_base), WINDOW_TXBUF_B + 16'(4 * old_base)};
    marker = ~first_word;
    foreach (place[i])
      reg_write(place[i], marker);
    table_write(0, set, old_entry);
    reg_write(REG_ROUTE_LO, new_entry[31:0]);
    reg_write(REG_ROUTE_HI, new_entry[63:32]);

    if (after_answer) begin
      axi_write(REG_ROUTE_CMD, {22'h0, 1'b1, 1'b0, set}, response);
      taken = axi_write_taken_at;
      answered = axi_write_answered_at;
      u_fabric.send(words);
    end else begin
      stagger(target, write_delay, word_delay);
      @(posedge clk_cfg);
      #(2);
      fork
        begin
          repeat (write_delay) @(posedge clk_core);
          axi_write(REG_ROUTE_CMD, {22'h0, 1'b1, 1'b0, set}, response);
        end
        begin
          repeat (word_delay) @(posedge clk_core);
          u_fabric.send(words);
        end
      join
      taken = axi_write_taken_at;
      answered = axi_write_answered_at;
    end
    if (response != 2'b00)
      fail($sformatf("ROUTE_CMD write against a lookup answered %0d", response));
    offset = cycles_from(taken, u_fabric.header_taken);

    // the PDU lands in the buffer of the old entry or of the new one
    repeat (30) @(posedge clk_core);
    found = -1;
    foreach (place[i]) begin
      reg_read(place[i], seen[i]);
      if (seen[i] == first_word)
        found = (found < 0) ? i : 4;
      else if (seen[i] != marker)
        found = 4;
    end
    if (found == 0 || found == 1) begin
      outcome = found;
    end else begin
      outcome = -1;
      fail($sformatf("ingress lookup %0d clk_core cycles after the edge that took ROUTE_CMD: A%0d 0x%08h, B%0d 0x%08h, A%0d 0x%08h, B%0d 0x%08h, PDU word 0x%08h, expected it in A%0d (old entry) or B%0d (new entry) alone",
                     offset, old_base, seen[0], new_base, seen[1], new_base, seen[2], old_base, seen[3], first_word,
                     old_base, new_base));
    end
    if (u_fabric.header_taken > answered && outcome != LOOKUP_NEW)
      fail($sformatf("ingress lookup after the ROUTE_CMD response (%0d clk_core cycles after the write) read the old entry",
                     offset));
  endtask

  task automatic table_write_against_lookup();
    int early;
    int late;
    int middle;
    int outcome;
    int offset;
    int offsets[$];
    int outcomes[$];
    logic [31:0] data;
    reg_read(REG_DEADLINE_USED, data);
    reg_read(REG_VERSION, scratch_word);
    if (data + 10 > scratch_word[23:16])
      fail($sformatf("%0d entries in use, too many for the lookup tries", data));
    lookup_tries = 0;

    early = -8;
    lookup_try(early, 0, outcome, offset);
    offsets.push_back(offset);
    outcomes.push_back(outcome);
    if (outcome != LOOKUP_OLD)
      fail($sformatf("ingress lookup %0d clk_core cycles ahead of ROUTE_CMD already reads the new entry, the tries do not reach the write",
                     -offset));
    lookup_try(0, 1, outcome, offset);
    offsets.push_back(offset);
    outcomes.push_back(outcome);
    late = offset;
    while (late - early > 1 && lookup_tries < 10) begin
      middle = early + (late - early) / 2;
      lookup_try(middle, 0, outcome, offset);
      offsets.push_back(offset);
      outcomes.push_back(outcome);
      if (outcome == LOOKUP_OLD)
        early = middle;
      else
        late = middle;
    end
    if (late - early > 1)
      fail($sformatf("lookup tries did not close in on the host write: old at %0d, new at %0d", early, late));
    foreach (offsets[i])
      foreach (offsets[j])
        if (i != j && offsets[i] <= offsets[j] && outcomes[i] == LOOKUP_NEW && outcomes[j] == LOOKUP_OLD)
          fail($sformatf("ingress lookup %0d clk_core cycles after ROUTE_CMD reads the new entry and one %0d cycles after reads the old",
                         offsets[i], offsets[j]));
    note($sformatf("lookup %0d and %0d clk_core cycles after the edge that took ROUTE_CMD read the old and the new entry",
                   early, late));
  endtask

  // The fabric run keeps channel A for eight back-to-back 254-byte frames, so
  // the design sends no key slot there and the bench's sync nodes are on B.
  // Its slots of 48 macroticks carry 12-byte frames: an egress PDU of five
  // words or more keeps its receive slot when fab_out_ready is low, since the
  // output buffer holds four words.
  function automatic cluster_t fabric_cluster();
    cluster_t c;
    c = small_cluster(10);
    c.slot_length = 48;
    c.cycle_length = 10 * 48 + 10;
    c.key_slot = 0;
    c.key_sync = 0;
    return c;
  endfunction

  // Starts as soon as routing is on, while the design integrates, since
  // egress needs no deadline entry.
  task automatic max_frames();
    frame_t f;
    realtime t;
    logic [19:0] stamp;
    u_cluster.wait_cycle(0);
    at_slot(0, 3, 0);
    t = $realtime;
    for (int k = 0; k < 8; k++) begin
      f = fill_frame(make_frame(11'(100 + k), 6'(u_cluster.cycle), 127), $urandom());
      stamp = u_cluster.predict_stamp(t + frame_bits(u_cluster.cluster, 127) * BIT_NS);
      expect_egress($sformatf("max frame %0d", k), 0, f, stamp);
      expect_log_stamp($sformatf("max frame %0d", k), LOG_ROUTED_FABRIC, k % 2, route_set(0, 0, f.id, f.cycle), stamp);
      u_cluster.u_channel_a.send_frame(f, u_cluster.cluster.tss);
      #(12 * BIT_NS);
      t = $realtime;
    end
  endtask

  // Fabric-bound frames on B, one B-to-B route and one ingress route.
  task automatic fabric_cycle(input int n, input bit more);
    bus_pdu($sformatf("B4 fabric %0d", n), 1, n, pdu(4, n, more ? 6 : 4), DEST_FABRIC, 0, 0);
    bus_pdu($sformatf("B5 fabric %0d", n), 1, n, pdu(5, n, more ? 5 : 1), DEST_FABRIC, 0, 1);
    bus_pdu($sformatf("B6 to B9 %0d", n), 1, n, pdu(6, n, 3), DEST_TX_B, 9, 0);
    if (more) begin
      bus_pdu($sformatf("B7 fabric %0d", n), 1, n, pdu(7, n, 6), DEST_FABRIC, 0, 1);
      bus_pdu($sformatf("B8 fabric %0d", n), 1, n, pdu(8, n, 5), DEST_FABRIC, 0, 0);
    end
  endtask

  task automatic test_fabric();
    cluster_t c;
    int n;
    frame_t f;
    c = fabric_cluster();
    prepare(c, 0);
    log_checking = 1;
    for (int k = 0; k < 8; k++)
      add_route(k % 2, route_entry(0, 0, 11'(100 + k), 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(0, route_entry(0, 1, 4, 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(1, route_entry(0, 1, 5, 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(1, route_entry(0, 1, 7, 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(0, route_entry(0, 1, 8, 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(0, route_entry(0, 1, 6, 0, 0, DEST_TX_B, 9, 0, 4));
    add_route(1, route_entry(1, 1, 60, 0, 0, DEST_TX_B, 10, 16, 8));
    reg_read(REG_LOG_WPTR, scratch_word);
    log_next = scratch_word[7:0];
    counters_mark();
    reg_write(REG_CORE_CTRL, 32'h7);
    fork
      max_frames();
    join_none
    bring_up(c);
    n = u_cluster.cycle;

    // toggling ready
    u_fabric.ready_mode = 2;
    u_fabric.ready_percent = 50;
    fabric_cycle(n, 0);
    at_slot(n, 5, 5000);
    fabric_pdu("ingress B10", 1, pdu(60, n, 4), DEST_TX_B, 10, -1, 1);

    // stalled for two whole cycles: six fabric-bound B frames held, two dropped
    fabric_cycle(n + 1, 1);
    bus_pdu($sformatf("B4 fabric held %0d", n + 2), 1, n + 2, pdu(4, n + 2, 6), DEST_FABRIC, 0, 0);
    bus_pdu($sformatf("B5 fabric held %0d", n + 2), 1, n + 2, pdu(5, n + 2, 5), DEST_FABRIC, 0, 1);
    bus_pdu($sformatf("B7 fabric over the limit %0d", n + 2), 1, n + 2, pdu(7, n + 2, 2), -1);
    bus_pdu($sformatf("B8 fabric over the limit %0d", n + 2), 1, n + 2, pdu(8, n + 2, 4), -1);
    bus_pdu($sformatf("B6 to B9 %0d", n + 2), 1, n + 2, pdu(6, n + 2, 3), DEST_TX_B, 9, 0);
    u_cluster.wait_cycle(n + 1);
    u_fabric.ready_mode = 1;
    at_slot(n + 1, 5, 5000);
    fabric_pdu("ingress B10 in a stall", 1, pdu(60, n + 1, 3), DEST_TX_B, 10, -1, 1);
    u_cluster.wait_cycle(n + 3);
    u_fabric.ready_mode = 2;
    u_fabric.ready_percent = 30;

    // drain while the long frames go on
    for (int k = 3; k < 7; k++)
      bus_pdu($sformatf("B4 fabric %0d", n + k), 1, n + k, pdu(4, n + k, 4), DEST_FABRIC, 0, 0);
    drain(14, "fabric");
    log_check(1);
    expect_counter(CNT_FABRIC_LIMIT_A, 0, "fabric limit drops A");
    expect_counter(CNT_OVERFLOW_B, 0, "receive slot overflow B");
    expect_counter(CNT_FABRIC_LIMIT_B, 2, "fabric limit drops B");
    expect_counter(CNT_FABRIC_OUT, 8 + 2 + 6 + 4, "PDUs sent to the fabric");
    expect_counter(CNT_RX_FRAMES_A, 8, "frames received on A");
    expect_counter(CNT_RX_ERRORS_A, 0, "receive errors on A");
    expect_counter(CNT_RX_ERRORS_B, 0, "receive errors on B");
    expect_counter(CNT_OVERFLOW_A, 0, "receive slot overflow A");
    expect_counter(CNT_FABRIC_IN, 2, "PDUs written by ingress");
  endtask

  // Workload cluster: 8 static slots and a dynamic segment that holds one
  // 254-byte frame per channel (133 minislots of 4 macroticks).
  function automatic cluster_t workload_cluster();
    cluster_t c;
    c = small_cluster(8);
    c.minislots = 134;
    c.cycle_length = 8 * 40 + 134 * 4 + 10;
    return c;
  endfunction

  // Offset of the end of a frame of length words sent in the first dynamic slot.
  function automatic realtime dynamic_stop(int length);
    return (dynamic_start(u_cluster.cluster) + u_cluster.cluster.minislot_action_point) * mt_ns() +
           frame_bits(u_cluster.cluster, length) * BIT_NS;
  endfunction

  real space_ns;

  task automatic workload_cycle(input int n);
    bit odd;
    odd = n % 2;
    bus_pdu($sformatf("A4 to B5 %0d", n), 0, n, pdu(4, n, 4), DEST_TX_B, 5);
    bus_pdu($sformatf("B4 to A%0d %0d", odd ? 7 : 5, n), 1, n, pdu(4, n, 3 + odd), DEST_TX_A, odd ? 7 : 5);
    bus_pdu($sformatf("A6 to fabric %0d", n), 0, n, pdu(6, n, 3), DEST_FABRIC);
    bus_pdu($sformatf("B6 to fabric %0d", n), 1, n, pdu(6, n, 4), DEST_FABRIC);
    at_slot(n, 4, 3000);
    fabric_pdu($sformatf("ingress A%0d %0d", odd ? 5 : 7, n), 0, pdu(30, n, 2 + odd), DEST_TX_A, odd ? 5 : 7);
    #(space_ns);
    fabric_pdu($sformatf("ingress B8 %0d", n), 1, pdu(31, n, 4), DEST_TX_B, 8);
    #(space_ns);
    fabric_pdu($sformatf("ingress A8 %0d", n), 1, pdu(32, n, 1), DEST_TX_A, 8);
  endtask

  task automatic test_workload();
    cluster_t c;
    int n;
    frame_t long_copy;
    frame_t long_ingress;
    logic [31:0] data;
    logic [31:0] words[$];
    int rx_to_tx;
    int copy;
    int dynamic_ids[5] = '{33, 47, 63, 90, 104};
    int dynamic_lengths[5] = '{1, 2, 3, 1, 1};
    c = workload_cluster();
    prepare(c);
    add_route(0, route_entry(0, 0, 4, 0, 0, DEST_TX_B, 5, 0, 4));
    add_route(1, route_entry(0, 1, 4, 0, 1, DEST_TX_A, 5, 0, 4));
    add_route(0, route_entry(0, 1, 4, 1, 1, DEST_TX_A, 7, 16, 4));
    add_route(1, route_entry(0, 0, 6, 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(0, route_entry(0, 1, 6, 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(1, route_entry(1, 0, 30, 0, 1, DEST_TX_A, 7, 32, 4));
    add_route(0, route_entry(1, 0, 30, 1, 1, DEST_TX_A, 5, 48, 4));
    add_route(1, route_entry(1, 1, 31, 0, 0, DEST_TX_B, 8, 16, 4));
    add_route(0, route_entry(1, 1, 32, 0, 0, DEST_TX_A, 8, 64, 4));
    add_route(0, route_entry(0, 0, 9, 0, 0, DEST_TX_B, 9, 256, 64));
    add_route(1, route_entry(1, 0, 40, 0, 0, DEST_TX_A, 9, 256, 64));
    bring_up(c);
    counters_mark();
    n = u_cluster.cycle;
    u_fabric.ready_mode = 2;
    u_fabric.ready_percent = 70;
    if (!$value$plusargs("gap=%d", u_fabric.gap_percent))
      u_fabric.gap_percent = 20;

    // long PDU from A to B through the dynamic segment, measured on its own
    long_copy = pdu(9, n, 127);
    long_copy.cycle = 6'(n);
    u_cluster.send_static(0, n, long_copy);
    u_cluster.expect_frame("64-word PDU A to B", 1, 9, n + 1, n + 1, long_copy);
    // dynamic frames on B whose IDs and lengths vary the header CRC; no route
    foreach (dynamic_ids[i])
      u_cluster.send_static(1, n, pdu(dynamic_ids[i], n, dynamic_lengths[i]));
    fork
      workload_cycle(n);
    join
    #(delay_to(u_cluster.start_of(n) + dynamic_stop(127) + 5000));
    reg_read(REG_LATENCY, data);
    rx_to_tx = data[7:0];
    copy = data[15:8];
    $display("FIGURE rx_to_tx_cycles %0d", rx_to_tx);
    $display("FIGURE copy_cycles %0d", copy);
    if (rx_to_tx > 70)
      fail($sformatf("receive-to-transmit latency %0d cycles, limit 70", rx_to_tx));
    if (copy > 66)
      fail($sformatf("copy of 64 words took %0d cycles, limit 66", copy));
    if (copy < 64 || rx_to_tx < copy)
      fail($sformatf("LATENCY reads rx_to_tx %0d and copy %0d for a 64-word copy", rx_to_tx, copy));

    // second cycle: a 64-word ingress PDU into transmit bank A while a copy
    // and the A scheduler use that bank
    fork
      workload_cycle(n + 1);
    join
    segment_done = 0;
    fork
      segment_check(c, n + 1, "workload");
    join_none
    long_ingress = pdu(40, n + 1, 127);
    words.push_back(fabric_header(0, 40, 6'(n + 1), 127));
    words.push_back(32'h0);
    for (int i = 0; i < 64; i++)
      words.push_back(payload_word(long_ingress, i));
    u_cluster.expect_frame("64-word ingress PDU", 0, 9, n + 1, n + 1, long_ingress);
    #(delay_to(u_cluster.action_time(n + 1, 4) + frame_bits(c, 4) * BIT_NS));
    u_fabric.gap_percent = 50;
    u_fabric.send(words);
    u_fabric.gap_percent = 20;
    drain(2, "workload");
    wait (segment_done);
    for (int i = 0; i < 64; i++)
      expect_reg(WINDOW_TXBUF_A + 16'(4 * (256 + i)), payload_word(long_ingress, i), '1, "ingress buffer word");
    expect_counter(CNT_INGRESS_DROP, 0, "ingress drops");
    expect_counter(CNT_INGRESS_MISS, 0, "ingress misses");
    expect_counter(CNT_COPIED, 5, "PDUs copied");
    expect_counter(CNT_FABRIC_OUT, 4, "PDUs to the fabric");
    expect_counter(CNT_FABRIC_IN, 7, "PDUs written by ingress");
    expect_counter(CNT_RX_ERRORS_A, 0, "receive errors A");
    expect_counter(CNT_RX_ERRORS_B, 0, "receive errors B");
    expect_counter(CNT_MISSED, 0, "retired missed");
    expect_counter(CNT_ROUTE_MISS, 5, "unrouted dynamic frames on B");
  endtask

  bit segment_done;

  // SLOTS segment field in the static and dynamic segments and in the NIT.
  // The cycle has no symbol window, so the NIT follows the dynamic segment.

  task automatic segment_check(input cluster_t c, input int n, input string what);
    int static_end;
    int dynamic_end;
    logic [31:0] data;
    static_end = c.static_slots * c.slot_length;
    dynamic_end = static_end + c.minislots * c.minislot_length;
    u_cluster.wait_cycle(n);
    #(delay_to(u_cluster.start_of(n) + (static_end - 3) * mt_ns()));
    reg_read(REG_SLOTS, data);
    if (data[29:28] != 2'd0)
      fail($sformatf("%s: SLOTS 0x%08h late in the static segment, expected segment 0", what, data));
    if (c.minislots != 0) begin
      #(delay_to(u_cluster.start_of(n) + (static_end + 3) * mt_ns()));
      reg_read(REG_SLOTS, data);
      if (data[29:28] != 2'd1)
        fail($sformatf("%s: SLOTS 0x%08h early in the dynamic segment, expected segment 1", what, data));
    end
    for (int k = 2; k < c.cycle_length - dynamic_end - 1; k += 2) begin
      #(delay_to(u_cluster.start_of(n) + (dynamic_end + k) * mt_ns()));
      reg_read(REG_SLOTS, data);
      if (data[29:28] != 2'd3)
        fail($sformatf("%s: SLOTS 0x%08h in the NIT of cycle %0d, expected segment 3", what, data, n));
    end
    segment_done = 1;
  endtask

  // Deadline cluster: as the short one, but the design sends no sync frames,
  // so it goes to normal passive when the bench's sync nodes fall silent.
  function automatic cluster_t deadline_cluster();
    cluster_t c;
    c = small_cluster(8);
    c.key_sync = 0;
    return c;
  endfunction

  task automatic fill_words(input logic [15:0] window, input int base, input int count, input logic [31:0] seed);
    for (int i = 0; i < count; i++)
      reg_write(window + 16'(4 * (base + i)), seed ^ 32'(i * 32'h01010101));
  endtask

  task automatic check_words(input logic [15:0] window, input int base, input int count, input logic [31:0] seed,
                             input string what);
    for (int i = 0; i < count; i++)
      expect_reg(window + 16'(4 * (base + i)), seed ^ 32'(i * 32'h01010101), '1, what);
  endtask

  // Ingress PDU with fab_in_last one word early or one word late.
  task automatic malformed_pdu(input bit channel, input frame_t f, input bit late);
    logic [31:0] words[$];
    words.push_back(fabric_header(channel, f.id, f.cycle, f.length));
    words.push_back(32'h0);
    for (int i = 0; i < payload_words(f.length); i++)
      words.push_back(payload_word(f, i));
    if (late)
      words.push_back(32'hDEAD_0001);
    else
      void'(words.pop_back());
    u_fabric.send(words);
  endtask

  task automatic expect_state(input int state, input string what);
    int now_state;
    poc_state(now_state);
    if (now_state != state)
      fail($sformatf("%s: POC state %0d, expected %0d", what, now_state, state));
  endtask

  // A 64-word ingress PDU, paused after word pause_after for pause_ns.
  task automatic long_ingress(input bit channel, input int slot, input int n, input int pause_after, input real pause_ns);
    frame_t f;
    logic [31:0] words[$];
    f = pdu(slot, n, 127);
    words.push_back(fabric_header(channel, 11'(slot), 6'(n), 127));
    words.push_back(32'h0);
    for (int i = 0; i < 64; i++)
      words.push_back(payload_word(f, i));
    u_fabric.pause_index = pause_after;
    u_fabric.pause_ns = pause_ns;
    u_fabric.send(words);
  endtask

  // An ingress PDU for A7 whose last word, and so its commit, lands offset
  // ns after the bench's fetch point of A7. Sent with log kind 2, or retired
  // missed, but never both.
  task automatic commit_at_query(input string name, input int n, input int slot, input real offset);
    frame_t f;
    logic [31:0] words[$];
    realtime last_word;
    f = pdu(slot, n, 4);
    words.push_back(fabric_header(0, 11'(slot), 6'(n), 4));
    words.push_back(32'h0);
    words.push_back(payload_word(f, 0));
    words.push_back(payload_word(f, 1));
    last_word = u_cluster.start_of(n) + (static_action_point(active, 7) - fetch_lead) * mt_ns() + offset;
    u_cluster.expect_frame(name, 0, 7, n, n, f, 1);
    expect_log(name, -1, 1, route_set(1, 0, 11'(slot), 6'(n)), n, 0, 2 * active.cycle_length);
    #(delay_to(last_word - 2000));
    u_fabric.pause_index = 3;
    u_fabric.pause_ns = last_word - $realtime - 200;
    u_fabric.send(words);
  endtask

  task automatic commit_check(input string name);
    int kind;
    kind = log_matched(name);
    if (u_cluster.was_seen(name) != (kind == LOG_SENT))
      fail($sformatf("%s: frame %s, retired with log kind %0d", name, u_cluster.was_seen(name) ? "sent" : "not sent", kind));
  endtask

  // FULL TABLE
  // In cycle 2, which carries no other routed traffic, ingress PDUs for A6
  // claim every entry with buffers of their own. A further ingress claim and
  // the copy of A4 are then refused full. All entries are pending for one
  // slot, so the first claim, which took the lowest index, is sent and the
  // others are retired missed.
  task automatic full_table(input cluster_t c);
    int      marked[24];
    int      now[24];
    string   name;
    frame_t  f;
    logic [31:0] data;
    reg_read(REG_VERSION, data);
    entries = data[23:16];
    if (entries > 16)
      fail($sformatf("the full-table routes are laid out for 16 entries, VERSION gives %0d", entries));
    for (int k = 0; k <= entries; k++)
      add_route(0, route_entry(1, 0, 11'(49 + k), 2, 2, DEST_TX_A, 6, 9'(100 + 4 * k), 4));
    expect_reg(REG_DEADLINE_USED, 32'h0, '1, "entries in use before the full table");
    read_counters(marked);
    bus_pdu("copy into a full table", 0, 2, pdu(4, 2, 4), -1);

    for (int k = 0; k < entries; k++) begin
      f = pdu(49 + k, 2, 4);
      name = $sformatf("full table claim %0d", k);
      if (k == 0) begin
        fabric_pdu(name, 0, f, DEST_TX_A, 6, -1, 0);
      end else begin
        expect_log(name, LOG_MISSED, 0, route_set(1, 0, 11'(49 + k), 2), 2, 0, 2 * c.cycle_length);
        fabric_pdu(name, 0, f);
      end
    end
    repeat (4) @(posedge clk_core);
    expect_reg(REG_DEADLINE_USED, 32'(entries), '1, "entries in use with every entry claimed");
    fabric_pdu("claim beyond a full table", 0, pdu(49 + entries, 2, 4));

    // the copy of A4 ends before the fetch point of A6
    at_slot(2, 5, 0);
    expect_reg(REG_DEADLINE_USED, 32'(entries), '1, "entries in use after the refused claims");
    read_counters(now);
    if (now[CNT_FABRIC_IN] - marked[CNT_FABRIC_IN] != entries)
      fail($sformatf("%0d ingress PDUs written into a table of %0d entries", now[CNT_FABRIC_IN] - marked[CNT_FABRIC_IN],
                     entries));
    if (now[CNT_INGRESS_DROP] - marked[CNT_INGRESS_DROP] != 1)
      fail($sformatf("ingress claim with every entry in use: ingress drop counter moved by %0d, expected 1",
                     now[CNT_INGRESS_DROP] - marked[CNT_INGRESS_DROP]));
    if (now[CNT_COPY_FULL] - marked[CNT_COPY_FULL] != 1 || now[CNT_COPY_BUSY] != marked[CNT_COPY_BUSY] ||
        now[CNT_COPIED] != marked[CNT_COPIED])
      fail($sformatf("copy claim with every entry in use: deadline full moved by %0d, busy by %0d, copied by %0d, expected 1, 0, 0",
                     now[CNT_COPY_FULL] - marked[CNT_COPY_FULL], now[CNT_COPY_BUSY] - marked[CNT_COPY_BUSY],
                     now[CNT_COPIED] - marked[CNT_COPIED]));

    // A6 sent from the lowest index, the rest missed
    at_slot(2, 7, 0);
    read_counters(now);
    if (now[CNT_SENT] - marked[CNT_SENT] != 1 || now[CNT_MISSED] - marked[CNT_MISSED] != entries - 1)
      fail($sformatf("%0d entries pending for A6: %0d retired after transmission and %0d missed, expected 1 and %0d",
                     entries, now[CNT_SENT] - marked[CNT_SENT], now[CNT_MISSED] - marked[CNT_MISSED], entries - 1));
    expect_reg(REG_DEADLINE_USED, 32'h0, '1, "entries in use after the full table");
  endtask

  task automatic test_deadline();
    cluster_t c;
    int n;
    int used;
    int busy;
    int drops;
    frame_t f;
    frame_t g;
    logic [31:0] data;
    c = deadline_cluster();
    prepare(c);
    log_checking = 1;
    add_route(0, route_entry(0, 0, 4, 0, 0, DEST_TX_B, 7, 0, 4));
    add_route(1, route_entry(0, 0, 5, 1, 1, DEST_TX_B, 8, 0, 4));
    add_route(0, route_entry(0, 0, 5, 0, 1, DEST_TX_B, 4, 8, 4));
    add_route(1, route_entry(1, 0, 71, 0, 0, DEST_TX_B, 8, 0, 4));
    add_route(0, route_entry(1, 0, 70, 0, 0, DEST_TX_A, 7, 16, 4));
    add_route(1, route_entry(0, 0, 6, 1, 1, DEST_TX_A, 8, 32, 1));
    add_route(0, route_entry(0, 0, 6, 0, 1, DEST_TX_B, 5, 24, 4));
    add_route(0, route_entry(1, 1, 73, 0, 0, DEST_TX_B, 6, 40, 16));
    add_route(1, route_entry(1, 1, 74, 0, 0, DEST_TX_B, 6, 64, 4));
    add_route(1, route_entry(1, 0, 89, 0, 0, DEST_TX_A, 8, 48, 4));
    add_route(0, route_entry(1, 1, 88, 0, 0, DEST_TX_B, 8, 400, 64));
    add_route(1, route_entry(1, 0, 85, 0, 0, DEST_TX_A, 60, 300, 64));
    add_route(0, route_entry(1, 0, 86, 0, 0, DEST_TX_A, 8, 300, 4));
    add_route(1, route_entry(1, 0, 87, 0, 0, DEST_TX_B, 7, 200, 4));
    add_route(1, route_entry(1, 0, 91, 0, 0, DEST_TX_A, 7, 240, 4));
    add_route(1, route_entry(1, 0, 92, 0, 0, DEST_TX_A, 7, 248, 4));
    add_route(0, route_entry(1, 1, 93, 0, 0, DEST_TX_B, 6, 400, 4));
    bring_up(c);
    n = u_cluster.cycle + 1;
    if (n != 3)
      fail($sformatf("normal active in cycle %0d, the plan needs 2", n - 1));
    reg_read(REG_LOG_WPTR, data);
    log_next = data[7:0];
    full_table(c);
    fill_words(WINDOW_TXBUF_A, 33, 4, 32'h3300_AA55);
    fill_words(WINDOW_TXBUF_B, 56, 4, 32'h5600_55AA);
    counters_mark();

    // cycle 3: A4 (copy) and A71 (ingress) claim buffer B0 in adjacent
    // cycles; exactly one is taken. A5 names the buffer while it is pending.
    f = pdu(4, 3, 4);
    g = pdu(71, 3, 4);
    bus_pdu("copy against ingress", 0, 3, f, -1);
    u_cluster.expect_frame("copy won buffer B0", 1, 7, 3, 3, f, 1);
    u_cluster.expect_frame("ingress won buffer B0", 1, 8, 3, 3, g, 1);
    bus_pdu("second while pending", 0, 3, pdu(5, 3, 4), -1);
    bus_pdu("copy oversize", 0, 3, pdu(6, 3, 4), -1);
    at_slot(3, 4, frame_bits(c, 4) * BIT_NS - 60);
    expect_log("copy against ingress", LOG_ROUTED_TX, 0, route_set(0, 0, 4, 3), 3, 0, c.cycle_length);
    last_log_optional();
    expect_log("copy against ingress", LOG_SENT, 0, route_set(0, 0, 4, 3), 3, 0, c.cycle_length);
    last_log_optional();
    expect_log("ingress against copy", LOG_SENT, 1, route_set(1, 0, 71, 3), 3, 0, c.cycle_length);
    last_log_optional();
    fabric_pdu("ingress against copy", 0, g);
    // ingress that commits after its fetch point is retired as missed
    at_slot(3, 7, -6 * mt_ns());
    expect_log("missed", LOG_MISSED, 0, route_set(1, 0, 70, 3), 3, 0, 2 * c.cycle_length);
    u_fabric.pause_index = 2;
    u_fabric.pause_ns = 6 * mt_ns();
    fabric_pdu("missed", 0, pdu(70, 3, 4));
    fabric_pdu("ingress oversize", 1, pdu(73, 3, 40));
    malformed_pdu(1, pdu(74, 3, 4), 0);
    malformed_pdu(1, pdu(74, 3, 4), 1);

    // cycle 4: the bench's sync nodes fall silent in cycles 5 and 6. A6 ends
    // 0.4 macrotick before the fetch point of B5, so its copy may commit
    // after the query, and its routed log must still come first.
    u_cluster.wait_cycle(4);
    u_cluster.sync_on = 0;
    if (u_cluster.was_seen("copy won buffer B0") == u_cluster.was_seen("ingress won buffer B0"))
      fail("claims for one buffer in adjacent cycles: both or neither taken");
    check_words(WINDOW_TXBUF_A, 33, 4, 32'h3300_AA55, "neighbour of the oversize copy buffer");
    check_words(WINDOW_TXBUF_B, 56, 4, 32'h5600_55AA, "neighbour of the oversize ingress buffer");
    read_counter(CNT_COPY_BUSY, busy);
    read_counter(CNT_INGRESS_DROP, drops);
    if (busy - counter_base[CNT_COPY_BUSY] + drops - counter_base[CNT_INGRESS_DROP] != 5)
      fail($sformatf("copy busy drops %0d and ingress drops %0d, expected 5 in all", busy - counter_base[CNT_COPY_BUSY],
                     drops - counter_base[CNT_INGRESS_DROP]));
    expect_counter(CNT_COPY_OVERSIZE, 1, "copy drops, oversize");
    expect_counter(CNT_MISSED, 1, "retired missed");
    reg_write(REG_FETCH_LEAD, 32'h6);
    f = pdu(6, 4, 4);
    bus_pdu("routed log first", 0, 4, f, -1);
    u_cluster.expect_frame("routed log first", 1, 5, 4, 5, f, 1);
    expect_log_stamp("routed log first", LOG_ROUTED_TX, 0, route_set(0, 0, 6, 4),
                     stamp_of(4, static_action_point(c, 6) * mt_ns() + frame_bits(c, 4) * BIT_NS));
    expect_log("routed log first", -1, 0, route_set(0, 0, 6, 4), 0, -1, -1);
    fetch_lead = 6;
    commit_at_query("commit before the query", 4, 91, -40);
    fetch_lead = 4;
    at_slot(4, 8, 0);
    reg_write(REG_FETCH_LEAD, 32'h4);

    // cycle 5: buffer B0 is free again, a copy and an ingress claim back to
    // back, and DEADLINE_USED counts both while they wait
    f = pdu(5, 5, 4);
    bus_pdu("buffer free again", 0, 5, f, DEST_TX_B, 8, 1);
    at_slot(5, 5, frame_bits(c, 4) * BIT_NS - 60);
    fabric_pdu("claims back to back", 0, pdu(89, 5, 4), DEST_TX_A, 8, -1, 1);
    #(1000);
    expect_reg(REG_DEADLINE_USED, 32'h2, '1, "entries in use with two PDUs waiting");
    commit_at_query("commit at the query", 5, 92, 40);

    // cycle 6: an entry for B4 in cycle 7 is pending when the design goes passive
    bus_pdu("pending at normal passive", 0, 6, pdu(5, 6, 4), -1);
    expect_log_stamp("pending at normal passive", LOG_ROUTED_TX, 0, route_set(0, 0, 5, 6),
                     stamp_of(6, static_action_point(c, 5) * mt_ns() + frame_bits(c, 4) * BIT_NS));
    u_cluster.wait_cycle(6);
    u_cluster.sync_on = 1;
    counters_mark();
    expect_log("flushed at normal passive", LOG_FLUSHED, 0, route_set(0, 0, 5, 6), 6,
               c.cycle_length - 20, c.cycle_length + 20);
    u_cluster.wait_cycle(7);
    #(10_000);
    expect_state(POC_NORMAL_PASSIVE, "two cycles without sync frames");
    expect_counter(CNT_FLUSHED, 1, "retired flushed at normal passive");
    u_cluster.wait_cycle(9);
    #(10_000);
    expect_state(POC_NORMAL_ACTIVE, "two cycles with sync frames");
    log_check(0);
    commit_check("commit before the query");
    commit_check("commit at the query");

    // cycle 10: halt while a 64-word PDU streams into B8, while a 64-word
    // ingress PDU has written 10 words, and with an entry pending for B4 in
    // cycle 11. Restart with channel B off so the design is back in normal
    // active in cycle 11.
    counters_mark();
    bus_pdu("pending at halt", 0, 10, pdu(5, 10, 4), -1);
    expect_log_stamp("pending at halt", LOG_ROUTED_TX, 0, route_set(0, 0, 5, 10),
                     stamp_of(10, static_action_point(c, 5) * mt_ns() + frame_bits(c, 4) * BIT_NS));
    expect_log("flushed at halt", LOG_FLUSHED, 0, route_set(0, 0, 5, 10), 10, -1, -1);
    expect_log("streaming at halt", LOG_FLUSHED, 0, route_set(1, 1, 88, 10), 10, -1, -1);
    expect_log("claimed at halt", LOG_FLUSHED, 1, route_set(1, 0, 85, 10), 10, -1, -1);
    at_slot(10, 4, 0);
    long_ingress(1, 88, 10, -1, 0);
    // a second PDU for that buffer while the first is on the bus of B
    at_slot(10, 8, 200);
    if (fr_b_txen_n)
      fail("the 64-word PDU is not on the bus of B");
    fabric_pdu("second while on the bus", 1, pdu(93, 10, 4));
    at_slot(10, 8, 1000);
    fork
      long_ingress(0, 85, 10, 12, 3000);
    join_none
    #(300);
    u_cluster.invalid_allowed_until = $realtime + 1000;
    poc_command(CMD_HALT);
    #(5000);
    expect_state(POC_HALT, "HALT");
    expect_counter(CNT_FLUSHED, 3, "retired flushed at halt");
    expect_counter(CNT_INGRESS_DROP, 1, "ingress drops at halt (buffer on the bus)");
    expect_counter(CNT_SENT, 0, "retired after transmission at halt");
    u_cluster.wait_cycle(11);
    u_cluster.stop();
    c.channel_b = 0;
    active = c;
    u_cluster.cluster = c;
    configure(c);
    for (int k = 0; k < 4; k++)
      table_write(0, route_set(0, 0, 4, 6'(k)), route_entry(0, 0, 4, 0, 0, DEST_TX_A, 7, 0, 4));
    poc_command(CMD_RUN);
    fork
      u_cluster.run_from(2, 9);
    join_none
    u_cluster.wait_cycle(10);
    f = pdu(4, 11, 4);
    bus_pdu("after restart", 0, 11, f, DEST_TX_A, 7, 0);
    u_cluster.wait_cycle(11);
    #(3000);
    expect_state(POC_NORMAL_ACTIVE, "restart after halt");
    // the buffer held at the halt takes a new PDU, a disabled channel none
    fabric_pdu("buffer of the halted PDU", 0, pdu(86, 11, 4), DEST_TX_A, 8, -1, 0);
    for (int k = 0; k < 40; k++)
      fabric_pdu($sformatf("to disabled B %0d", k), 0, pdu(87, 11, 2));
    expect_reg(REG_DEADLINE_USED, 32'h1, 32'hFE, "entries in use with channel B off");
    drain(2, "deadline");
    expect_reg(REG_DEADLINE_USED, 32'h0, '1, "entries in use after the run");
    log_check(1);
    dynamic_discard();
  endtask

  // DYNAMIC DISCARD
  // Dynamic cluster: 17 microticks per macrotick, three static slots for the
  // 4-byte sync and key slot frames, and 24 minislots of 4 macroticks with
  // the action point 1 macrotick in. A minislot action point therefore comes
  // an odd number of clk_pe cycles after its minislot starts.
  function automatic cluster_t dynamic_cluster();
    cluster_t c;
    c = small_cluster(3);
    c.microticks = 17;
    c.slot_length = 66;
    c.minislots = 24;
    c.cycle_length = 3 * 66 + 24 * 4 + 20;
    c.listen_timeout = 2 * c.cycle_length;
    return c;
  endfunction

  // Restarts in the dynamic cluster. In each of three cycles a PDU for A5
  // that does not fit waits at the head of transmit FIFO A and is discarded
  // from the start of slot 6, one word every two clk_pe cycles. Behind it the
  // header for A6 does not fit either, and must not be sent. The last
  // discarded word has zeros in [15:0], so read as a header it would fit.
  // Discards of 7, 8 and 9 words move the A6 header past the action point in
  // steps of two cycles. A short PDU for A8 fits and must go out every cycle.
  task automatic dynamic_discard();
    cluster_t c;
    int restart;
    int m;
    int words;
    frame_t f;
    restart = u_cluster.cycle + 2;
    u_cluster.checking = 0;
    poc_command(CMD_HALT);
    wait_poc(POC_HALT, 20_000, "HALT before the dynamic cluster");
    u_cluster.stop();
    c = dynamic_cluster();
    active = c;
    u_cluster.cluster = c;
    configure(c);
    add_route(0, route_entry(1, 0, 110, 0, 0, DEST_TX_A, 5, 0, 8));
    add_route(1, route_entry(1, 0, 111, 0, 0, DEST_TX_A, 6, 8, 4));
    add_route(0, route_entry(1, 0, 112, 0, 0, DEST_TX_A, 8, 12, 4));
    poc_command(CMD_RUN);
    fork
      u_cluster.run_from(2, restart);
    join_none
    wait_poc(POC_NORMAL_ACTIVE, 4 * c.cycle_length * mt_ns(), "integration in the dynamic cluster");
    u_cluster.wait_cycles(2);
    u_cluster.checking = 1;
    m = u_cluster.cycle;
    note($sformatf("dynamic cluster in normal active, bench cycle %0d", m));
    counters_mark();

    for (int k = 0; k < 3; k++) begin
      words = 7 + k;
      at_slot(m + k, 1, 2000);
      fabric_pdu($sformatf("A5 of %0d words", words), 0, pdu(110, m + k, 2 * words - 3));
      fabric_pdu($sformatf("A6 behind %0d words", words), 0, pdu(111, m + k, 6));
      f = pdu(112, m + k, 2);
      u_cluster.expect_frame($sformatf("A8 after %0d words", words), 0, 8, m + k, m + k, f);
      fabric_pdu($sformatf("A8 after %0d words", words), 0, f);
    end
    drain(2, "dynamic discard");
    expect_counter(CNT_TX_A, 9, "PDUs fetched for transmit A");
    expect_counter(CNT_INGRESS_DROP, 0, "ingress drops");
  endtask


  // RESETS
  // Routes of the reset runs: A4 to B5 is on the bus of B while A5, routed
  // to B7, is being received. A 64-word ingress PDU for a slot that does not
  // exist keeps transmit bank B busy, so a host read of it waits.
  task automatic reset_routes();
    add_route(0, route_entry(0, 0, 4, 0, 0, DEST_TX_B, 5, 0, 4));
    add_route(1, route_entry(0, 0, 5, 0, 0, DEST_TX_B, 7, 16, 4));
    add_route(0, route_entry(1, 1, 80, 0, 0, DEST_TX_B, 60, 64, 64));
    add_route(1, route_entry(0, 1, 4, 0, 0, DEST_TX_A, 7, 0, 4));
    add_route(0, route_entry(1, 0, 81, 0, 0, DEST_TX_A, 8, 16, 4));
    add_route(1, route_entry(0, 1, 6, 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(0, route_entry(0, 0, 6, 0, 0, DEST_FABRIC, 0, 0, 0));
  endtask

  // Ordinary traffic of one cycle on every path.
  task automatic reset_cycle_traffic(input int n);
    bus_pdu($sformatf("A4 to B5 %0d", n), 0, n, pdu(4, n, 4), DEST_TX_B, 5);
    bus_pdu($sformatf("A5 to B7 %0d", n), 0, n, pdu(5, n, 3), DEST_TX_B, 7);
    bus_pdu($sformatf("B4 to A7 %0d", n), 1, n, pdu(4, n, 2), DEST_TX_A, 7);
    bus_pdu($sformatf("B6 to fabric %0d", n), 1, n, pdu(6, n, 4), DEST_FABRIC, 0, 1);
  endtask

  // Cycle n carries A4 to B5 and A5, but those are judged by the caller.
  // Returns at the reset moment, with a host read of transmit bank B waiting
  // behind the 64-word ingress PDU.
  logic [31:0] moment_data;         // host read outstanding at a reset
  logic [1:0]  moment_response;
  bit          moment_done;

  task automatic reset_moment(input int n, input frame_t f4, input frame_t f5);
    logic [31:0] words[$];
    frame_t f;
    f4.cycle = 6'(n);
    f5.cycle = 6'(n);
    u_cluster.send_static(0, n, f4);
    u_cluster.send_static(0, n, f5);
    at_slot(n, 5, 6000);
    f = pdu(80, n, 127);
    words.push_back(fabric_header(1, 80, 6'(n), 127));
    words.push_back(32'h0);
    for (int i = 0; i < 64; i++)
      words.push_back(payload_word(f, i));
    fork
      u_fabric.send(words);
    join_none
    #(150);
    moment_done = 0;
    fork
      begin
        logic [31:0] data;
        logic [1:0] response;
        axi_read(WINDOW_TXBUF_B + 16'h4, data, response);
        moment_data = data;
        moment_response = response;
        moment_done = 1;
      end
    join_none
    #(200);
  endtask

  // A bench frame for slot 6, which the reset routes send to the fabric,
  // sent at once outside the schedule. With expect_out 0 it must leave no
  // egress PDU.
  task automatic first_cycle_frame(input string name, input bit channel, input int n, input bit expect_out);
    frame_t f;
    f = pdu(6, n, 1);
    f.cycle = 6'(n);
    if (expect_out)
      expect_egress(name, channel, f, u_cluster.predict_stamp($realtime + frame_bits(active, 1) * BIT_NS));
    fork
      if (channel)
        u_cluster.u_channel_b.send_frame(f, active.tss);
      else
        u_cluster.u_channel_a.send_frame(f, active.tss);
    join_none
  endtask

  bit idle_watch;

  task automatic watch_bus_idle(input string what);
    while (idle_watch) begin
      @(posedge clk_pe);
      if (idle_watch && (!fr_a_txen_n || !fr_b_txen_n || !fr_a_txd || !fr_b_txd)) begin
        fail($sformatf("%s: bus pins not idle, txen_n %b %b, txd %b %b", what, fr_a_txen_n, fr_b_txen_n, fr_a_txd,
                       fr_b_txd));
        idle_watch = 0;
      end
    end
  endtask

  task automatic check_ports_idle(input string what);
    if (!fr_a_txen_n || !fr_b_txen_n)
      fail($sformatf("%s: transmit enable active", what));
  endtask

  // rst_core_n alone in mid-traffic.
  task automatic test_reset_core();
    cluster_t c;
    int n;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [31:0] words[$];
    frame_t f;
    int values[24];
    c = small_cluster(8);
    prepare(c);
    reset_routes();
    bring_up(c);
    n = u_cluster.cycle;
    reset_cycle_traffic(n);
    fill_words(WINDOW_TXBUF_A, 200, 4, 32'hC0DE_0000);
    u_cluster.wait_cycle(n + 1);
    read_counters(values);
    if (values[CNT_COPIED] == 0 || values[CNT_FABRIC_OUT] == 0)
      fail("no traffic counted before the reset");
    reg_write(REG_FETCH_LEAD, 32'h5);
    fetch_lead = 5;
    f = pdu(4, n + 1, 4);
    u_cluster.expect_frame("B5 cut by the reset", 1, 5, n + 1, n + 1, f, 1);
    reset_moment(n + 1, f, pdu(5, n + 1, 3));

    // the reset, 400 ns
    u_cluster.invalid_allowed_until = $realtime + 1000;
    rst_core_n = 0;
    f = pdu(81, n + 1, 4);
    words.push_back(fabric_header(0, 81, 6'(n + 1), 4));
    words.push_back(32'h0);
    words.push_back(payload_word(f, 0));
    words.push_back(payload_word(f, 1));
    #(200);
    wait (moment_done);
    if (moment_response != 2'b10)
      fail($sformatf("host read outstanding at the core reset answered %0d, expected SLVERR", moment_response));
    begin
      logic [1:0] response;
      axi_read(WINDOW_TXBUF_A + 16'h320, data, response);
      if (response != 2'b10)
        fail($sformatf("window read in core reset answered %0d, expected SLVERR", response));
      axi_write(REG_ROUTE_CMD, 32'h0, response);
      if (response != 2'b10)
        fail($sformatf("ROUTE_CMD in core reset answered %0d, expected SLVERR", response));
    end
    expect_reg(REG_CORE_CTRL, 32'h7, '1, "CORE_CTRL in core reset");
    expect_reg(REG_FETCH_LEAD, 32'h5, '1, "FETCH_LEAD in core reset");
    expect_reg(REG_CFG0, config_word(c, 0), '1, "CFG0 in core reset");
    expect_reg(REG_CFG0 + 16'h10, config_word(c, 4), '1, "CFG4 in core reset");
    // The release waits until the cut B5 has left channel B, so that a bench
    // frame on B can start in the first clk_pe cycle after it. A fabric PDU
    // offered in reset is taken after the release.
    wait (fr_b_txen_n === 1'b1);
    #(500);
    u_fabric.abort_enable = 0;
    fork
      u_fabric.offer_early(words);
    join_none
    rst_core_n = 1;
    u_cluster.expect_frame("fabric word 0 at the first ready", 0, 8, n + 1, n + 2, f);
    first_cycle_frame("B6 from the first cycle after the core reset", 1, n + 1, 1);
    wait (!u_fabric.source_busy);
    u_fabric.abort_enable = 1;

    // after the reset: counters, log and deadline restart, nothing else moved
    expect_reg(REG_POC_STATUS, POC_NORMAL_ACTIVE, 32'hF, "POC state after a core reset");
    expect_reg(REG_CORE_CTRL, 32'h7, '1, "CORE_CTRL after a core reset");
    expect_reg(REG_FETCH_LEAD, 32'h5, '1, "FETCH_LEAD after a core reset");
    expect_reg(REG_LOG_WPTR, 32'h0, '1, "LOG_WPTR after a core reset");
    expect_reg(REG_LATENCY, 32'h0, '1, "LATENCY after a core reset");
    reg_write(REG_LOG_RPTR, 32'h0);
    check_words(WINDOW_TXBUF_A, 200, 4, 32'hC0DE_0000, "transmit buffer kept through a core reset");
    for (int k = 0; k < 24; k++)
      if (k != CNT_UNROUTED_A && k != CNT_UNROUTED_B && k != CNT_FABRIC_IN)
        expect_reg(REG_COUNTERS + 16'(4 * k), 32'h0, '1, $sformatf("counter %0d after a core reset", k));
    reg_read(REG_TIME, data);
    if (!data[20])
      fail("TIME not valid after a core reset");
    counters_mark();
    // a bench frame right after the reset, and a cycle of ordinary traffic
    bus_pdu("A6 to fabric after the reset", 0, n + 1, pdu(6, n + 1, 4), DEST_FABRIC);
    reset_cycle_traffic(n + 2);
    drain(2, "after the core reset");
    expect_counter(CNT_COPIED, 3, "copies after a core reset");
    expect_counter(CNT_FABRIC_OUT, 3, "PDUs to the fabric after a core reset");
    expect_counter(CNT_FLUSHED, 0, "entries flushed by a core reset");
    coding_error_b();
  endtask

  // A frame on B with a coding error, then good frames on B, the last one
  // with short glitches. The inverted bit is the high bit of the byte start
  // sequence ahead of payload byte 2.
  task automatic coding_error_b();
    int m;
    m = u_cluster.cycle + 1;
    counters_mark();
    u_cluster.send_static(1, m, pdu(4, m, 4));
    bus_pdu($sformatf("B6 to fabric after a coding error %0d", m), 1, m, pdu(6, m, 4), DEST_FABRIC);
    bus_pdu($sformatf("B4 to A7 after a coding error %0d", m + 1), 1, m + 1, pdu(4, m + 1, 2), DEST_TX_A, 7);
    at_slot(m, 3, 0);
    u_cluster.u_channel_b.corrupt_bit = active.tss + 1 + 10 * 7;
    at_slot(m + 1, 3, 0);
    u_cluster.u_channel_b.glitch_next = 1;
    drain(3, "after a coding error on B");
    expect_counter(CNT_RX_ERRORS_B, 1, "receive errors B after a coding error");
    expect_counter(CNT_RX_ERRORS_A, 0, "receive errors A");
    expect_counter(CNT_COPIED, 1, "copies after a coding error on B");
    expect_counter(CNT_FABRIC_OUT, 1, "PDUs to the fabric after a coding error on B");
  endtask

  task automatic rewrite_registers(input cluster_t c);
    for (int i = 0; i < 8; i++)
      reg_write(REG_CFG0 + 16'(4 * i), config_word(c, i));
    reg_write(REG_FETCH_LEAD, 32'(fetch_lead));
  endtask

  // rst_cfg_n alone in mid-traffic and normal active.
  task automatic test_reset_cfg();
    cluster_t c;
    int n;
    frame_t f;
    frame_t f5;
    int values[24];
    int after[24];
    int b_frames;
    int b_errors;
    int b_unrouted;
    int count;
    logic [31:0] data;
    logic [1:0] response;
    c = small_cluster(8);
    prepare(c);
    reset_routes();
    bring_up(c);
    n = u_cluster.cycle;
    reset_cycle_traffic(n);
    u_cluster.wait_cycle(n + 1);
    read_counters(values);
    f = pdu(4, n + 1, 4);
    f5 = pdu(5, n + 1, 3);
    u_cluster.expect_frame("A4 to B5 across the cfg reset", 1, 5, n + 1, n + 1, f);
    u_cluster.expect_frame("A5 to B7 across the cfg reset", 1, 7, n + 1, n + 1, f5, 1);
    bus_pdu("B6 while routing is off", 1, n + 1, pdu(6, n + 1, 4), -1);
    reset_moment(n + 1, f, f5);

    // the reset, until just ahead of B6
    rst_cfg_n = 0;
    #(400);
    if (!moment_done)
      fail("host read outstanding at the cfg reset was not ended by the reset");
    // an access offered before the reset ends is taken after it
    axi_abort_enable = 0;
    moment_done = 0;
    fork
      begin
        logic [31:0] id;
        logic [1:0] id_response;
        axi_read(REG_ID, id, id_response);
        if (id != 32'h46524757 || id_response != 2'b00)
          fail($sformatf("read offered in cfg reset returned 0x%08h, response %0d", id, id_response));
        moment_done = 1;
      end
    join_none
    // released just ahead of B6, so its TSS starts in the first clk_pe cycle
    #(delay_to(u_cluster.action_time(n + 1, 6) - 5.0));
    rst_cfg_n = 1;
    wait (moment_done);
    axi_abort_enable = 1;
    read_counter(CNT_RX_FRAMES_B, b_frames);
    read_counter(CNT_RX_ERRORS_B, b_errors);
    read_counter(CNT_UNROUTED_B, b_unrouted);

    // the registers are back at their reset values; the protocol core runs on
    expect_reg(REG_CORE_CTRL, 32'h0, '1, "CORE_CTRL after a cfg reset");
    expect_reg(REG_CFG0, 32'h0000_0550, '1, "CFG0 after a cfg reset");
    expect_reg(REG_CFG0 + 16'h10, 32'h0, '1, "CFG4 after a cfg reset");
    expect_reg(REG_FETCH_LEAD, 32'h4, '1, "FETCH_LEAD after a cfg reset");
    expect_reg(REG_XFER_STATUS, 32'h0, '1, "XFER_STATUS after a cfg reset");
    wait_poc(POC_NORMAL_ACTIVE, 5000, "POC state after a cfg reset");
    read_counters(after);
    for (int k = 0; k < 24; k++)
      if (after[k] < values[k])
        fail($sformatf("counter %0d fell from %0d to %0d across a cfg reset", k, values[k], after[k]));
    if (fab_in_ready)
      fail("fab_in_ready high with CORE_CTRL cleared by the cfg reset");

    // B6 goes by unrouted, then the host writes the registers back
    at_slot(n + 1, 7, 0);
    read_counter(CNT_RX_FRAMES_B, count);
    b_frames = count - b_frames;
    read_counter(CNT_RX_ERRORS_B, count);
    b_errors = count - b_errors;
    read_counter(CNT_UNROUTED_B, count);
    b_unrouted = count - b_unrouted;
    if (b_frames != 1 || b_errors != 0 || b_unrouted != 1)
      fail($sformatf("B6 from the first cycle after the cfg reset: rx frames B moved by %0d, rx errors B by %0d, unrouted B by %0d, expected 1, 0, 1",
                     b_frames, b_errors, b_unrouted));
    at_slot(n + 1, 8, 0);
    counters_mark();
    rewrite_registers(c);
    reg_write(REG_CORE_CTRL, 32'h7);
    wait (!u_fabric.source_busy);
    reset_cycle_traffic(n + 2);
    drain(2, "after the cfg reset");
    read_counters(after);
    if (after[CNT_UNROUTED_B] - values[CNT_UNROUTED_B] < 1)
      fail("B6 with routing off was not counted unrouted");
  endtask

  // rst_pe_n alone in mid-traffic, after a command, with entries pending.
  task automatic test_reset_pe();
    cluster_t c;
    int n;
    int state;
    int seen_at_release;
    logic [31:0] data;
    logic [1:0] command_response;
    logic [1:0] read_response;
    frame_t f;
    string held_a;
    string held_b;
    c = small_cluster(8);
    prepare(c);
    log_checking = 1;
    reset_routes();
    add_route(0, route_entry(0, 0, 6, 0, 0, DEST_TX_B, 8, 32, 4));
    add_route(1, route_entry(0, 0, 7, 0, 0, DEST_FABRIC, 0, 0, 0));
    for (int k = 0; k < 10; k++)
      add_route(k % 2, route_entry(1, 0, 11'(90 + k), 0, 0, DEST_TX_B, 4, 9'(200 + 4 * k), 4));
    add_route(0, route_entry(0, 0, 8, 0, 0, DEST_FABRIC, 0, 0, 0));
    add_route(1, route_entry(0, 1, 8, 0, 0, DEST_FABRIC, 0, 0, 0));
    bring_up(c);
    log_kinds = 8'b0001_0010;
    n = u_cluster.cycle;
    reg_read(REG_LOG_WPTR, data);
    log_next = data[7:0];
    reset_cycle_traffic(n);

    // egress held until the flush: B6 fills the output buffer, A8 and B8 wait
    u_fabric.ready_mode = 1;
    held_a = $sformatf("A8 to fabric held %0d", n);
    held_b = $sformatf("B8 to fabric held %0d", n);
    bus_pdu(held_a, 0, n, pdu(8, n, 2), DEST_FABRIC, 0, 0);
    bus_pdu(held_b, 1, n, pdu(8, n, 2), DEST_FABRIC, 0, 1);
    // a command that normal active ignores must not come back after the reset
    poc_command(CMD_CONFIG);

    // ten entries pending for B4 in the next cycle
    at_slot(n + 1, 4, 0);
    for (int k = 0; k < 10; k++) begin
      f = pdu(90 + k, n + 1, 4);
      expect_log($sformatf("flushed %0d", k), LOG_FLUSHED, k % 2, route_set(1, 0, 11'(90 + k), 6'(n + 1)), 0, -1, -1);
      fabric_pdu($sformatf("pending %0d", k), 0, f);
    end
    f = pdu(4, n + 1, 4);
    u_cluster.expect_frame("B5 cut by the pe reset", 1, 5, n + 1, n + 1, f, 1);
    expect_log("64-word PDU flushed", LOG_FLUSHED, 0, route_set(1, 1, 80, 6'(n + 1)), 0, -1, -1);
    reset_moment(n + 1, f, pdu(5, n + 1, 3));
    counters_mark();
    if (u_fabric.source_busy)
      fail("the 64-word ingress PDU still streams at the pe reset, so no PDU can be offered at its end");

    // the reset, 120 ns
    // Egress resumes while the flush fills the log, so A8 and B8 both finish
    // with their log words waiting behind the retires.
    u_cluster.invalid_allowed_until = $realtime + 1000;
    rst_pe_n = 0;
    repeat (2) @(posedge clk_core);
    u_fabric.ready_mode = 0;
    #(105);
    rst_pe_n = 1;

    // From the first cycle after the release: an ingress PDU, which is
    // refused as full, a bench frame on B, which the unconfigured core does
    // not receive, and idle bus pins until the restart.
    fork
      fabric_pdu("ingress at the end of the pe reset", 0, pdu(90, n + 1, 4));
    join_none
    first_cycle_frame("B6 from the first cycle after the pe reset", 1, n + 1, 0);
    seen_at_release = u_cluster.u_channel_a.seen_total + u_cluster.u_channel_b.seen_total;
    idle_watch = 1;
    fork
      watch_bus_idle("after the pe reset");
    join_none
    #(300);
    check_ports_idle("right after the pe reset");
    wait (moment_done);
    if (moment_response != 2'b00)
      fail($sformatf("host read outstanding at the pe reset answered %0d", moment_response));
    for (int k = 0; k < 10; k++) begin
      poc_state(state);
      if (state != POC_DEFAULT_CONFIG)
        fail($sformatf("POC state %0d after a pe reset that followed a CONFIG command", state));
      #(500);
    end
    expect_reg(REG_XFER_STATUS, 32'h0, 32'h3, "XFER_STATUS after a pe reset");
    read_counter(CNT_FLUSHED, state);
    if (state - counter_base[CNT_FLUSHED] < 10)
      fail($sformatf("%0d entries flushed by the pe reset, expected at least 10", state - counter_base[CNT_FLUSHED]));
    wait (!u_cluster.u_channel_b.sending);
    #(1000);
    expect_counter(CNT_RX_FRAMES_B, 0, "B6 from the first cycle after the pe reset");
    expect_counter(CNT_RX_ERRORS_B, 0, "B6 from the first cycle after the pe reset");
    expect_counter(CNT_UNROUTED_B, 0, "B6 from the first cycle after the pe reset");
    // a routed PDU before the restart is refused
    fabric_pdu("before the restart", 0, pdu(90, n + 1, 4));
    expect_reg(REG_DEADLINE_USED, 32'h0, '1, "DEADLINE_USED before the restart");
    expect_counter(CNT_INGRESS_DROP, 2, "ingress PDUs refused after the pe reset");
    expect_counter(CNT_INGRESS_MISS, 0, "ingress misses after the pe reset");

    // restart, then eight further frames on A route
    poc_command(CMD_CONFIG);
    wait_poc(POC_CONFIG, 20_000, "CONFIG after a pe reset");
    for (int i = 0; i < 8; i++)
      reg_write(REG_CFG0 + 16'(4 * i), config_word(c, i));
    reg_write(REG_CFG_LOAD, 32'h1);
    do reg_read(REG_XFER_STATUS, data); while (data[0]);
    poc_command(CMD_READY);
    wait_poc(POC_READY, 20_000, "READY after a pe reset");
    n = u_cluster.cycle;
    idle_watch = 0;
    if (u_cluster.u_channel_a.seen_total + u_cluster.u_channel_b.seen_total != seen_at_release)
      fail("the design transmitted between the pe reset and the restart");
    poc_command(CMD_RUN);
    wait_poc(POC_NORMAL_ACTIVE, 4 * c.cycle_length * mt_ns(), "restart after a pe reset");
    n = u_cluster.cycle + 1;
    for (int k = 0; k < 2; k++) begin
      bus_pdu($sformatf("after the pe reset A4 %0d", n + k), 0, n + k, pdu(4, n + k, 4), DEST_TX_B, 5);
      bus_pdu($sformatf("after the pe reset A5 %0d", n + k), 0, n + k, pdu(5, n + k, 3), DEST_TX_B, 7);
      bus_pdu($sformatf("after the pe reset A6 %0d", n + k), 0, n + k, pdu(6, n + k, 2), DEST_TX_B, 8);
      bus_pdu($sformatf("after the pe reset A7 %0d", n + k), 0, n + k, pdu(7, n + k, 4), DEST_FABRIC, 0, 1);
    end

    // A second pe reset, once B8 of the last cycle has been sent, with A7 of
    // that cycle held at the egress port. Ready returns and a command and a
    // register read are offered in the first cycle after the release. The
    // command is either taken and acted on or refused with SLVERR.
    at_slot(n + 1, 7, 0);
    u_fabric.ready_mode = 1;
    at_slot(n + 1, 8, frame_bits(c, 2) * BIT_NS + 1000);
    if (!fab_out_valid)
      fail("A7 is not waiting at the egress port before the second pe reset");
    rst_pe_n = 0;
    #(120);
    rst_pe_n = 1;
    u_fabric.ready_mode = 0;
    fork
      axi_write(REG_POC_CMD, CMD_CONFIG, command_response);
      axi_read(REG_XFER_STATUS, data, read_response);
    join
    if (read_response != 2'b00)
      fail($sformatf("XFER_STATUS read in the first cycle after a pe reset answered %0d", read_response));
    #(2000);
    poc_state(state);
    if (!(command_response == 2'b00 && state == POC_CONFIG) && !(command_response == 2'b10 && state == POC_DEFAULT_CONFIG))
      fail($sformatf("CONFIG offered in the first cycle after a pe reset answered %0d, POC state %0d", command_response, state));
    expect_reg(REG_XFER_STATUS, 32'h0, 32'h3, "XFER_STATUS after a command at the end of a pe reset");
    drain(3, "after the pe reset");
    log_check(0);
    if (log_matched(held_a) != LOG_ROUTED_FABRIC || log_matched(held_b) != LOG_ROUTED_FABRIC)
      fail("A8 and B8 held behind the flush do not each have their own kind 1 log word");
  endtask

  // STARTUP
  // SLOTS in the cycle of integration, while the design is still in startup.
  task automatic integration_slots(input int slot);
    logic [31:0] data;
    at_slot(0, slot, 10_000);
    reg_read(REG_SLOTS, data);
    if (data[10:0] != 11'(slot) || data[26:16] != 11'(slot) || data[29:28] != 2'd0 || data[31])
      fail($sformatf("SLOTS 0x%08h in static slot %0d of the integration cycle", data, slot));
  endtask

  // PRESCALER AFTER A PE RESET
  int pe_edges;

  always @(posedge clk_pe)
    pe_edges++;

  // Loads a macrotick of old_microticks, resets clk_pe alone and restarts as
  // coldstarter on a silent bus with the bench's 40 microticks. The prescaler
  // restarts at 80 microticks whatever was loaded before, so the first frame's
  // clk_pe edge counted from the release is the same modulo 40 for any
  // old_microticks.
  task automatic coldstart_phase(input int old_microticks, output int residue);
    cluster_t c;
    logic [31:0] data;
    logic [31:0] first_word;
    int released;
    realtime limit;
    bit sent;
    c = small_cluster(6);
    c.key_slot = 1;
    c.key_startup = 1;
    c.listen_timeout = 3;
    poc_command(CMD_CONFIG);
    wait_poc(POC_CONFIG, 20_000, "CONFIG before the pe reset");
    for (int i = 0; i < 8; i++)
      reg_write(REG_CFG0 + 16'(4 * i), config_word(c, i));
    first_word = config_word(c, 0);
    first_word[7:0] = 8'(old_microticks);
    reg_write(REG_CFG0, first_word);
    reg_write(REG_CFG_LOAD, 32'h1);
    do reg_read(REG_XFER_STATUS, data); while (data[0]);
    reg_write(REG_CFG0, config_word(c, 0));

    @(negedge clk_pe);
    rst_pe_n = 0;
    repeat (12) @(negedge clk_pe);
    rst_pe_n = 1;
    released = pe_edges;

    // the load lands after the first macrotick and before 80 + 255 microticks
    #(1500);
    poc_command(CMD_CONFIG);
    reg_write(REG_CFG_LOAD, 32'h1);
    do reg_read(REG_XFER_STATUS, data); while (data[0]);
    if (data[2])
      fail("configuration after a pe reset ignored in POC config");
    poc_command(CMD_READY);
    poc_command(CMD_RUN);
    limit = $realtime + 60_000;
    do @(negedge clk_pe); while (fr_a_txen_n && $realtime < limit);
    sent = !fr_a_txen_n;
    residue = (pe_edges - released) % c.microticks;
    if (!sent)
      fail($sformatf("no coldstart frame after a pe reset that followed a %0d-microtick load", old_microticks));
    note($sformatf("coldstart frame %0d clk_pe edges after the pe reset, %0d into a macrotick, after a %0d-microtick load",
                   pe_edges - released, residue, old_microticks));
    poc_command(CMD_HALT);
    wait_poc(POC_HALT, 20_000, "HALT after the coldstart phase check");
  endtask

  // The design integrates behind the bench and follows a step of the bench's
  // time base; then it starts the cluster itself as coldstarter.
  task automatic test_startup();
    cluster_t c;
    logic [31:0] data;
    realtime run_at;
    realtime zero;
    int n;
    int reference;
    int residue;

    // configuration after a pe reset, on a silent bus
    coldstart_phase(80, reference);
    coldstart_phase(255, residue);
    if (residue != reference)
      fail($sformatf("coldstart phase after a pe reset follows the load before it: %0d against %0d clk_pe cycles",
                     residue, reference));

    c = small_cluster(6);
    c.key_sync = 0;
    c.tss = 6;                      // even, the other runs use 5
    fork
      integration_slots(5);
    join_none
    prepare(c);
    bring_up(c);
    reg_read(REG_POC_STATUS, data);
    if (data[20:19] != 2'b10)
      fail($sformatf("POC_STATUS 0x%08h after integration, expected bit 20 and not bit 19", data));

    // bench cycle 3 starts 100 ns late: the design is early by that much in
    // cycle 3, measures it on the sync frames and is back in line in cycle 4
    n = u_cluster.cycle;
    u_cluster.shift_next = 100.0;
    u_cluster.wait_cycle(n + 1);
    u_cluster.tolerance_ns = 120.0;
    u_cluster.wait_cycle(n + 2);
    u_cluster.tolerance_ns = 20.0;
    u_cluster.wait_cycle(n + 3);

    // coldstart: the bench falls silent and integrates on the design's frames
    poc_command(CMD_HALT);
    wait_poc(POC_HALT, 20_000, "HALT");
    u_cluster.stop();
    u_cluster.checking = 0;
    c.key_sync = 1;
    c.key_startup = 1;
    c.listen_timeout = 100;
    active = c;
    u_cluster.cluster = c;
    configure(c);
    u_cluster.startup_seen_at = 0;
    run_at = $realtime;
    poc_command(CMD_RUN);
    wait_poc(POC_STARTUP, 5000, "RUN as coldstarter");
    wait (u_cluster.startup_seen_at > run_at);
    zero = u_cluster.startup_seen_at - u_cluster.start_offset_ns - static_action_point(c, c.key_slot) * mt_ns();
    n = u_cluster.startup_seen_cycle;
    note($sformatf("coldstart frame in cycle %0d", n));
    fork
      u_cluster.run(zero + c.cycle_length * mt_ns(), n + 1);
    join_none
    u_cluster.wait_cycle(n + 1);
    u_cluster.checking = 1;
    expect_state(POC_STARTUP, "coldstart under way");
    u_cluster.wait_cycle(4);
    #(5000);
    reg_read(REG_POC_STATUS, data);
    if (data[3:0] != POC_NORMAL_ACTIVE || data[20:19] != 2'b01)
      fail($sformatf("POC_STATUS 0x%08h after coldstart, expected normal active and bit 19", data));
    u_cluster.wait_cycle(5);
  endtask

  // TESTS
  // Each test runs in a process of its own, started by the main process
  // below, so that the compiled bench holds one moderate coroutine per test
  // rather than one that inlines every test.
  bit test_go;
  bit test_done;

  initial begin wait (test_go); if (test_name == "host") begin test_host(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "workload") begin test_workload(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "routing") begin test_routing(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "fabric") begin test_fabric(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "deadline") begin test_deadline(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "reset_core") begin test_reset_core(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "reset_cfg") begin test_reset_cfg(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "reset_pe") begin test_reset_pe(); test_done = 1; end end
  initial begin wait (test_go); if (test_name == "startup") begin test_startup(); test_done = 1; end end

  initial begin
    logic [31:0] data;
    wait (test_go);
    if (test_name == "peek") begin
      for (int a = 0; a < 16'h100; a += 4) begin
        reg_read(16'(a), data);
        $display("0x%04h = 0x%08h", a, data);
      end
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (!(test_name inside {"host", "workload", "routing", "fabric", "deadline", "reset_core", "reset_cfg",
                            "reset_pe", "startup", "peek"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  // MAIN
  initial begin
    errors = 0;
    log_kinds = 8'hFF;
    core_cycles = 0;
    core_reset_cycles = 0;
    cfg_reset_cycles = 0;
    pe_reset_cycles = 0;
    pe_edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    debug_axi = $test$plusargs("debug_axi");
    debug_fabric = $test$plusargs("debug_fabric");
    debug_log = $test$plusargs("debug_log");
    if (!$value$plusargs("space=%f", space_ns))
      space_ns = 0;
    keep_going = $test$plusargs("keep_going");
    u_cluster.keep_going = keep_going;
    u_cluster.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    watchdog_ns = 4_000_000;

    // The synchronized resets start at zero in simulation, and a gated flop
    // only sees its asynchronous reset on a falling edge, so the pins are
    // released first until every synchronizer chain holds ones.
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_pe_n = 1;
    #(150);
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_pe_n = 0;
    #(200);
    rst_cfg_n = 1;
    #(37);
    rst_core_n = 1;
    #(51);
    rst_pe_n = 1;
    #(300);
    u_fabric.check_enable = 1;
    fork
      egress_check();
    join_none
    test_go = 1;
    wait (test_done);
    if (errors == 0 && axi_errors == 0 && u_cluster.errors == 0 && u_fabric.protocol_errors == 0) begin
      $display("simulated %0t, %0d core cycles, %0d host accesses", $realtime, core_cycles, axi_accesses);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + axi_errors + u_cluster.errors + u_fabric.protocol_errors);
    end
    $finish;
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(10_000);
    $display("BENCH FAIL %s: watchdog at %0t", test_name, $realtime);
    $finish;
  end

endmodule
