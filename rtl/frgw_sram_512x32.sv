// Single-port 512 x 32 SRAM with a gated read capture register.
module frgw_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] bmask,
  output logic [31:0] rdata       // registered, valid in cycle N+2 for a read granted in N
);

  logic [31:0] macro_dout;
  logic        read_started;
  logic        capture_clk;

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (ce),
    .A_WEN      (we),
    .A_REN      (ce & ~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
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

  // READ CAPTURE
  // Neither flop has a reset. The data is random until written, and read_started
  // is known after the first edge because ce and we come from reset logic.
  always_ff @(posedge clk) begin
    read_started <= ce & ~we;
  end

  frgw_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_started),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

endmodule
