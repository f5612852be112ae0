// Fixed-priority access arbiter for one single-port SRAM.
module frgw_bank_arb #(
  parameter int CLIENTS = 4,
  parameter int AW = 9,
  parameter int DW = 32,
  parameter int RVALID_DELAY = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CLIENTS-1:0]    req,
  input  logic [CLIENTS-1:0]    we,
  input  logic [CLIENTS*AW-1:0] addr,
  input  logic [CLIENTS*DW-1:0] wdata,
  input  logic [CLIENTS*DW-1:0] bmask,
  output logic [CLIENTS-1:0]    gnt,        // combinational, same cycle; client 0 highest
  output logic [CLIENTS-1:0]    rvalid,     // read data of that client is in the wrapper's rdata (N+2; N+1 for raw)
  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [AW-1:0]         mem_addr,
  output logic [DW-1:0]         mem_wdata,
  output logic [DW-1:0]         mem_bmask
);

  // GRANT
  always_comb begin
    logic blocked;
    blocked = 1'b0;
    for (int i = 0; i < CLIENTS; i++) begin
      gnt[i] = req[i] & ~blocked;
      blocked = blocked | req[i];
    end
  end

  // MEMORY PINS
  always_comb begin
    mem_ce = |req;
    mem_we = |(gnt & we);
    mem_addr = '0;
    mem_wdata = '0;
    mem_bmask = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      mem_addr = mem_addr | ({AW{gnt[i]}} & addr[i*AW +: AW]);
      mem_wdata = mem_wdata | ({DW{gnt[i]}} & wdata[i*DW +: DW]);
      mem_bmask = mem_bmask | ({DW{gnt[i]}} & bmask[i*DW +: DW]);
    end
  end

  // READ DATA OWNER
  logic [CLIENTS-1:0] read_stage [RVALID_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < RVALID_DELAY; s++) begin
        read_stage[s] <= '0;
      end
    end else begin
      read_stage[0] <= gnt & ~we;
      for (int s = 1; s < RVALID_DELAY; s++) begin
        read_stage[s] <= read_stage[s-1];
      end
    end
  end

  assign rvalid = read_stage[RVALID_DELAY-1];

endmodule
