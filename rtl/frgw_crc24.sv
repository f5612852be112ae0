// Bit-serial FlexRay frame CRC with the start value of its channel.
module frgw_crc24 #(
  parameter logic [23:0] INIT = 24'hFEDCBA
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        shift,
  input  logic        data,
  output logic [23:0] crc
);

  localparam logic [23:0] POLYNOMIAL = 24'h5D6DCB;

  logic gated_clk;
  logic feedback;

  frgw_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign feedback = crc[23] ^ data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= INIT;
    end else if (clear) begin
      crc <= INIT;
    end else begin
      crc <= {crc[22:0], 1'b0} ^ (feedback ? POLYNOMIAL : 24'h000000);
    end
  end

endmodule
