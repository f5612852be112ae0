// FlexRay header CRC over sync, startup, frame ID and payload length.
module frgw_crc11 (
  input  logic [19:0] data,              // first bit on the wire at [19]
  output logic [10:0] crc
);

  localparam logic [10:0] POLYNOMIAL = 11'h385;
  localparam logic [10:0] INIT = 11'h01A;

  logic [10:0] remainder [21];

  assign remainder[0] = INIT;

  for (genvar i = 0; i < 20; i++) begin : g_bit
    logic feedback;
    assign feedback = remainder[i][10] ^ data[19-i];
    assign remainder[i+1] = {remainder[i][9:0], 1'b0} ^ (feedback ? POLYNOMIAL : 11'h000);
  end

  assign crc = remainder[20];

endmodule
