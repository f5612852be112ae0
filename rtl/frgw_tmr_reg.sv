// One copy of a triplicated protocol register, kept apart so synthesis cannot merge the copies.
(* keep_hierarchy *)
module frgw_tmr_reg #(
  parameter int WIDTH = 4,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep *) logic [WIDTH-1:0] value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= d;
    end
  end

  assign q = value;

endmodule
