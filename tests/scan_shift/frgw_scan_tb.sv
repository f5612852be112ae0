// Shifts a pseudo-random sequence through every scan chain of the placed netlist.
`timescale 1ns/1ps
module frgw_scan_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;       // compared once a chain is full
  localparam int MAX_CYCLES = 16384;
  localparam realtime HALF_PERIOD = 20.0;  // scan_clk at 25 MHz

  logic             scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  frgw dut (
    .clk_core     (1'b0),
    .clk_cfg      (1'b0),
    .clk_pe       (1'b0),
    .scan_clk     (scan_clk),
    .rst_core_n   (1'b1),
    .rst_cfg_n    (1'b1),
    .rst_pe_n     (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fab_in_data  (32'h0),
    .fab_in_last  (1'b0),
    .fab_in_valid (1'b0),
    .fab_in_ready (),
    .fab_out_data (),
    .fab_out_last (),
    .fab_out_valid(),
    .fab_out_ready(1'b0),
    .s_axi_awaddr (16'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata  (32'h0),
    .s_axi_wstrb  (4'h0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_bresp  (),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_araddr (16'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .irq          (),
    .fr_a_rxd     (1'b1),
    .fr_b_rxd     (1'b1),
    .fr_a_txd     (),
    .fr_b_txd     (),
    .fr_a_txen_n  (),
    .fr_b_txen_n  ()
  );

  // CHAIN TABLE
  int           chain_length [CHAINS];
  logic [127:0] chain_clock [CHAINS];  // up to 16 characters
  int           listed;
  int           longest;

  task automatic read_chains();
    string path;
    int    file;
    int    fields;
    int    chain;
    int    flops;
    logic [127:0] clock;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot open %0s", path);
    listed = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      chain_length[i] = -1;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d\n", chain, clock, flops);
      if (fields == -1)
        break;
      if (fields != 3 || chain < 0 || chain >= CHAINS || flops < 1 || chain_length[chain] != -1)
        $fatal(1, "SCAN FAIL cannot read line %0d of %0s", listed + 1, path);
      chain_length[chain] = flops;
      chain_clock[chain] = clock;
      listed++;
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
    if (listed != CHAINS)
      $fatal(1, "SCAN FAIL %0s lists %0d chains, the design has %0d", path, listed, CHAINS);
    if (longest + CHECKED_BITS > MAX_CYCLES)
      $fatal(1, "SCAN FAIL chain of %0d flops is longer than the testbench allows", longest);
  endtask

  // SHIFT
  // Each cycle starts at a falling edge of scan_clk, where scan_out is
  // sampled and scan_in changes, so sample n shows the chains after n
  // rising edges and scan_out repeats scan_in after exactly the length.
  logic sent     [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];
  logic [30:0] prbs [CHAINS];
  int   cycles;

  task automatic shift();
    for (int i = 0; i < CHAINS; i++)
      prbs[i] = 31'h5A5A_0F01 ^ (31'h0123_4567 * (i + 1));
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) begin
        received[i][n] = scan_out[i];
        prbs[i] = {prbs[i][29:0], prbs[i][30] ^ prbs[i][27]};
        sent[i][n] = prbs[i][0];
        scan_in[i] = prbs[i][0];
      end
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
    end
  endtask

  // COMPARE
  function automatic int mismatches(int chain, int latency);
    int count = 0;
    for (int n = latency; n < latency + CHECKED_BITS; n++)
      if (received[chain][n] !== sent[chain][n - latency])
        count++;
    return count;
  endfunction

  function automatic int measured_latency(int chain);
    for (int latency = 0; latency + CHECKED_BITS <= cycles; latency++)
      if (mismatches(chain, latency) == 0)
        return latency;
    return -1;
  endfunction

  int   failed;
  int   errors;
  int   found;

  initial begin
    read_chains();
    cycles = longest + CHECKED_BITS;
    shift();

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      errors = mismatches(i, chain_length[i]);
      if (errors == 0) begin
        $display("chain %0d %0s %0d flops PASS", i, chain_clock[i], chain_length[i]);
      end else begin
        failed++;
        found = measured_latency(i);
        if (found < 0)
          $display("chain %0d %0s %0d flops FAIL %0d of %0d bits differ, no latency matches",
                   i, chain_clock[i], chain_length[i], errors, CHECKED_BITS);
        else
          $display("chain %0d %0s %0d flops FAIL %0d of %0d bits differ, sequence returns after %0d cycles",
                   i, chain_clock[i], chain_length[i], errors, CHECKED_BITS, found);
      end
    end
    $display("%0d cycles shifted at scan_clk 25 MHz", cycles);
    if (failed != 0)
      $fatal(1, "SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
