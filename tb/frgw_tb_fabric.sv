`timescale 1ns/1ps
module frgw_tb_fabric (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] in_data,
  output logic        in_last,
  output logic        in_valid,
  input  logic        in_ready,
  input  logic [31:0] out_data,
  input  logic        out_last,
  input  logic        out_valid,
  output logic        out_ready
);

  import frgw_tb_pkg::*;

  localparam int MAX_WORDS = 80;
  localparam real SKEW_NS = 1.0;

  // SOURCE
  int      gap_percent;           // chance of an idle cycle between words
  int      pause_index;           // word before which the source stops once
  real     pause_ns;
  int      sent_pdus;
  int      sent_words;
  realtime first_ready;           // first word taken after a reset
  bit      source_busy;
  bit      abort_enable;          // a clk_core reset ends the PDU in flight
  int      aborted;
  realtime header_taken;          // edge at which word 0 of the latest PDU moved
  realtime last_taken;            // edge at which its latest word moved

  // SINK
  int      ready_mode;            // 0 always ready, 1 never, 2 random
  int      ready_percent;
  fabric_pdu_t received[$];
  fabric_pdu_t assembling;
  int      received_words;
  int      protocol_errors;
  bit      held_valid;
  logic [31:0] held_data;
  logic    held_last;
  bit      check_enable;          // judge outputs only after reset has acted
  event    pdu_done;

  initial begin
    in_data = '0;
    in_last = 0;
    in_valid = 0;
    out_ready = 1;
    gap_percent = 0;
    pause_index = -1;
    pause_ns = 0;
    sent_pdus = 0;
    sent_words = 0;
    source_busy = 0;
    abort_enable = 1;
    aborted = 0;
    first_ready = 0;
    header_taken = 0;
    last_taken = 0;
    ready_mode = 0;
    ready_percent = 50;
    assembling.count = 0;
    received_words = 0;
    protocol_errors = 0;
    held_valid = 0;
    held_data = '0;
    held_last = 0;
    check_enable = 0;
  end

  // One PDU, word by word. Inputs change SKEW_NS after the rising edge.
  task automatic send(input logic [31:0] words[$], input int last_index = -1, input int timeout = 20000);
    int index;
    int stop;
    int waited;
    wait (!source_busy);
    source_busy = 1;
    stop = (last_index < 0) ? words.size() - 1 : last_index;
    if (!in_valid) begin
      @(posedge clk);
      #(SKEW_NS);
    end
    for (index = 0; index <= stop; index++) begin
      if (index > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        in_valid = 0;
        repeat ($urandom_range(1, 4)) @(posedge clk);
        #(SKEW_NS);
      end
      if (index == pause_index) begin
        in_valid = 0;
        #(pause_ns);
        @(posedge clk);
        #(SKEW_NS);
        pause_index = -1;
      end
      in_data = words[index];
      in_last = (index == stop);
      in_valid = 1;
      waited = 0;
      do begin
        @(posedge clk);
        if (!rst_n && abort_enable) begin
          #(SKEW_NS);
          in_valid = 0;
          in_last = 0;
          aborted++;
          source_busy = 0;
          return;
        end
        if (++waited > timeout) begin
          $display("BENCH FAIL fabric ingress word %0d not taken within %0d cycles (t=%0t)", index, timeout, $realtime);
          $finish;
        end
      end while (!in_ready);
      last_taken = $realtime;
      if (index == 0)
        header_taken = $realtime;
      if (first_ready == 0)
        first_ready = $realtime;
      sent_words++;
      #(SKEW_NS);
    end
    in_valid = 0;
    in_last = 0;
    sent_pdus++;
    source_busy = 0;
  endtask

  // Offers word 0 of a PDU at once, also while the design is in reset.
  task automatic offer_early(input logic [31:0] words[$]);
    in_data = words[0];
    in_last = (words.size() == 1);
    in_valid = 1;
    send(words);
  endtask

  // READY
  // Only the random mode needs a process that wakes every cycle.
  always begin
    @(posedge clk);
    #(SKEW_NS);
    if (ready_mode == 2)
      out_ready = ($urandom_range(99) < ready_percent);
    else begin
      out_ready = (ready_mode == 0);
      @(ready_mode);
    end
  end

  // SINK
  always @(posedge clk) begin
    if (check_enable) begin
      if (held_valid && !(out_valid && out_data == held_data && out_last == held_last)) begin
        $display("BENCH FAIL fabric egress word 0x%08h changed or withdrawn before it was taken (t=%0t)", held_data, $realtime);
        protocol_errors++;
      end
      held_valid = out_valid && !out_ready;
      held_data = out_data;
      held_last = out_last;
      if (out_valid && out_ready) begin
        if (assembling.count < MAX_WORDS)
          assembling.words[assembling.count] = out_data;
        assembling.count++;
        received_words++;
        if (out_last) begin
          assembling.stop = $realtime;
          received.push_back(assembling);
          assembling.count = 0;
          -> pdu_done;
        end
      end
    end else begin
      held_valid = 0;
      assembling.count = 0;
    end
  end

endmodule
