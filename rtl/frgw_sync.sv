// Multi-flop level synchronizer.
module frgw_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,     // each bit is an independent level (use Gray/handshake for buses)
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]              sync_stage1;  // metastable stage, feeds only the chain
  logic [STAGES-2:0][WIDTH-1:0]  sync_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_chain <= {(STAGES-1){RESET_VALUE}};
    end else begin
      sync_stage1 <= d;
      sync_chain[0] <= sync_stage1;
      for (int i = 1; i < STAGES - 1; i++) begin
        sync_chain[i] <= sync_chain[i-1];
      end
    end
  end

  assign q = sync_chain[STAGES-2];

endmodule
