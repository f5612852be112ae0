// Reset synchronizer with synchronous assertion and release.
module frgw_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // The chain has no reset pin, so assertion is also taken at a clock edge.
  // It only works while the clock runs, which the chip guarantees during reset.
  logic                sync_stage1;
  logic [STAGES-2:0]   sync_chain;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_chain[0] <= sync_stage1;
    for (int i = 1; i < STAGES - 1; i++) begin
      sync_chain[i] <= sync_chain[i-1];
    end
  end

  // SCAN BYPASS
  assign rst_out_n = scan_mode ? 1'b1 : sync_chain[STAGES-2];

endmodule
