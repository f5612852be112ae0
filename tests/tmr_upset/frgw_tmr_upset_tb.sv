// Upsets in one copy of the POC state and cycle counter are repaired and flagged.
`timescale 1ns/1ps
module frgw_tmr_upset_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       cmd_valid = 1'b0;
  logic [3:0] cmd_code = 4'd0;
  logic       cfg_load = 1'b0;
  logic [3:0] state;
  logic [5:0] cycle;
  logic       tmr_mismatch;
  logic [7:0] tmr_count;
  logic [1:0] timebase_mode;
  logic       timebase_start;
  logic       send_key;
  logic       send_pdu;
  logic       config_enable;
  logic       coldstart_done;
  logic       integrated;
  logic       config_ignored;
  int         upsets;
  int         errors = 0;

  always #6.25 clk = ~clk;

  frgw_poc u_poc (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_code        (cmd_code),
    .cfg_load        (cfg_load),
    .coldstarter     (1'b0),
    .sync_node       (1'b0),
    .listen_timeout  (16'd100),
    .macrotick_start (1'b0),
    .cycle_end       (1'b0),
    .load_done       (1'b0),
    .load_cycle      (6'd0),
    .sync_received   (1'b0),
    .startup_received(1'b0),
    .key_sent        (1'b0),
    .state           (state),
    .cycle           (cycle),
    .timebase_mode   (timebase_mode),
    .timebase_start  (timebase_start),
    .send_key        (send_key),
    .send_pdu        (send_pdu),
    .config_enable   (config_enable),
    .tmr_mismatch    (tmr_mismatch),
    .tmr_count       (tmr_count),
    .coldstart_done  (coldstart_done),
    .integrated      (integrated),
    .config_ignored  (config_ignored)
  );

  task automatic command(input logic [3:0] code);
    @(negedge clk);
    cmd_code = code;
    cmd_valid = 1'b1;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic expect_true(input logic condition, input string what);
    if (!condition) begin
      $display("TMR_UPSET MISS %s (state %0d, cycle %0d, flag %b, count %0d)", what, state, cycle, tmr_mismatch, tmr_count);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("upsets=%d", upsets))
      upsets = 1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    command(frgw_pkg::CMD_CONFIG);
    repeat (2) @(negedge clk);
    expect_true(state == frgw_pkg::POC_CONFIG, "config state after CONFIG");
    expect_true(!tmr_mismatch && tmr_count == 0, "no mismatch before any upset");

    // STATE UPSET
    // One copy is the single upset that TMR corrects; with +upsets=2 a second
    // copy flips too, which the vote cannot mask and this test must report.
    // A flip is deposited between clock edges, as a particle strike would leave it.
    @(negedge clk);
    u_poc.u_tmr_state_1.value = 4'hA;
    if (upsets > 1)
      u_poc.u_tmr_state_2.value = 4'hA;
    #1;
    expect_true(state == frgw_pkg::POC_CONFIG, "voted state kept during the upset");
    repeat (2) @(negedge clk);
    expect_true(u_poc.u_tmr_state_1.value == frgw_pkg::POC_CONFIG, "state copy 1 repaired");
    expect_true(state == frgw_pkg::POC_CONFIG, "voted state after the upset");
    expect_true(tmr_mismatch, "mismatch flag set by the state upset");
    expect_true(tmr_count == 1, "count 1 after the state upset");

    // CYCLE UPSET
    @(negedge clk);
    u_poc.u_tmr_cycle_0.value = 6'h2A;
    #1;
    expect_true(cycle == 6'd0, "voted cycle kept during the upset");
    repeat (2) @(negedge clk);
    expect_true(u_poc.u_tmr_cycle_0.value == 6'd0, "cycle copy 0 repaired");
    expect_true(tmr_count == 2, "count 2 after the cycle upset");

    // CLEAR
    command(frgw_pkg::CMD_CLEAR_TMR);
    repeat (2) @(negedge clk);
    expect_true(!tmr_mismatch && tmr_count == 0, "flag and count cleared");
    expect_true(state == frgw_pkg::POC_CONFIG, "state unchanged by CLEAR_TMR");

    if (errors == 0)
      $display("TMR_UPSET PASS");
    else
      $display("TMR_UPSET FAIL %0d misses", errors);
    $finish;
  end

endmodule
