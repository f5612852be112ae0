// Single-port 256 x 64 SRAM with raw read data and a gated host capture register.
module frgw_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] bmask,
  input  logic        capture,     // host read data is in rdata_raw
  output logic [63:0] rdata_raw,   // macro A_DOUT, valid in cycle N+1
  output logic [63:0] rdata        // host copy, valid in cycle N+2
);

  logic capture_clk;

  // MACRO

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (ce),
    .A_WEN      (we),
    .A_REN      (ce & ~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata_raw),
    .A_BM       (bmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // HOST CAPTURE
  // The host bridge sits far from the ways, so its copy of a read is taken
  // here and given a whole cycle to travel. The flop has no reset because
  // the host bridge reads it only after a capture.
  frgw_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= rdata_raw;
  end

endmodule
