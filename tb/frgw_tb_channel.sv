`timescale 1ns/1ps
module frgw_tb_channel #(
  parameter bit CHANNEL = 1'b0
) (
  input  logic txd,
  input  logic txen_n,
  output logic drive
);
  import frgw_tb_pkg::*;

  typedef struct {
    realtime  start;
    realtime  stop;
    decoded_t decoded;
  } seen_t;

  seen_t   seen[$];                 // transmissions of the design, oldest first
  int      seen_total;
  bit      sending;
  realtime send_start;
  realtime send_stop;
  int      overlap_count;           // design transmitted while the bench drove the bus
  int      corrupt_bit;             // bit of the next frame to invert, -1 for none
  bit      glitch_next;             // next frame gets a high pulse in every low bit
  bit      monitor_enable;
  event    frame_seen;

  // CAPTURE
  bit      capture;
  bit      captured[$];
  realtime run_start;
  realtime capture_start;
  logic    run_level;

  initial begin
    drive = 1'b1;
    sending = 0;
    capture = 0;
    seen_total = 0;
    overlap_count = 0;
    corrupt_bit = -1;
    glitch_next = 0;
    monitor_enable = 0;
  end

  function automatic void close_run();
    int count;
    count = $rtoi(($realtime - run_start) / BIT_NS + 0.5);
    if (captured.size() + count > 4000)
      count = 4000 - captured.size();
    for (int i = 0; i < count; i++)
      captured.push_back(run_level);
    run_start = $realtime;
  endfunction

  always @(negedge txen_n) begin
    if (monitor_enable && !capture) begin
      capture = 1;
      captured.delete();
      capture_start = $realtime;
      run_start = $realtime;
      run_level = txd;
      if (sending)
        overlap_count++;
    end
  end

  always @(txd) begin
    if (capture) begin
      close_run();
      run_level = txd;
    end
  end

  always @(posedge txen_n) begin
    if (capture) begin
      seen_t record;
      close_run();
      capture = 0;
      record.start = capture_start;
      record.stop = $realtime;
      record.decoded = decode(captured, CHANNEL);
      seen.push_back(record);
      seen_total++;
      -> frame_seen;
    end
  end

  // SEND
  // The pulse lasts just under two clk_pe samples, which the receiver must
  // filter. It starts 38 to 50 ns into the bit, so that a BSS falling edge
  // has already passed the filter.
  localparam real GLITCH_NS = 24.0;

  task automatic send(ref bit bits[$]);
    int position;
    int run;
    bit glitch;
    real offset;
    glitch = glitch_next;
    glitch_next = 0;
    sending = 1;
    send_start = $realtime;
    position = 0;
    while (position < bits.size()) begin
      run = 1;
      while (position + run < bits.size() && bits[position + run] == bits[position])
        run++;
      drive = bits[position];
      if (glitch && !bits[position]) begin
        for (int b = 0; b < run; b++) begin
          offset = 38.0 + ((position + b) * 5) % 13;
          #(offset);
          drive = 1'b1;
          #(GLITCH_NS);
          drive = 1'b0;
          #(BIT_NS - offset - GLITCH_NS);
        end
      end else begin
        #(run * BIT_NS);
      end
      position += run;
    end
    drive = 1'b1;
    send_stop = $realtime;
    sending = 0;
  endtask

  task automatic send_frame(frame_t f, int tss);
    bit bits[$];
    encode(f, CHANNEL, tss, bits);
    if (corrupt_bit >= 0 && corrupt_bit < bits.size()) begin
      bits[corrupt_bit] = !bits[corrupt_bit];
      corrupt_bit = -1;
    end
    send(bits);
  endtask

  // Dynamic frame: the trailing sequence stays low until the given time, then one high bit.
  task automatic send_dynamic(frame_t f, int tss, realtime trailing_end);
    bit bits[$];
    encode(f, CHANNEL, tss, bits);
    send(bits);
    if ($realtime < trailing_end) begin
      drive = 1'b0;
      #(delay_to(trailing_end));
      drive = 1'b1;
    end
  endtask

  task automatic send_symbol(int low_bits);
    sending = 1;
    send_start = $realtime;
    drive = 1'b0;
    #(low_bits * BIT_NS);
    drive = 1'b1;
    send_stop = $realtime;
    sending = 0;
  endtask

endmodule
