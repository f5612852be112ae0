// Receive line synchronizer, majority filter and bit strobe of one channel.
module frgw_bit_strobe (
  input  logic clk,
  input  logic rst_n,
  input  logic rxd,
  input  logic resync,                   // a falling edge restarts the bit
  output logic level,                    // filtered line
  output logic fall,                     // first low cycle of level
  output logic strobe                    // fifth sample of the bit
);

  logic       rxd_sync;
  logic [4:0] window;
  logic [2:0] ones;
  logic       vote;
  logic [2:0] phase;
  logic       restart;

  frgw_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rxd),
    .q     (rxd_sync)
  );

  // MAJORITY OF FIVE
  assign ones = {2'b00, window[0]} + {2'b00, window[1]} + {2'b00, window[2]} + {2'b00, window[3]} + {2'b00, window[4]};
  assign vote = (ones >= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 5'b11111;
      level <= 1'b1;
      fall <= 1'b0;
    end else begin
      window <= {window[3:0], rxd_sync};
      level <= vote;
      fall <= level & !vote;
    end
  end

  // SAMPLE COUNTER
  // The edge cycle is sample one, so the strobe falls four cycles after it.
  assign restart = resync & fall;
  assign strobe = (phase == 3'd4) & !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (restart) begin
      phase <= 3'd1;
    end else begin
      phase <= phase + 3'd1;
    end
  end

endmodule
