// Protocol operation control with a triplicated state and cycle counter.
module frgw_poc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_code,
  input  logic        cfg_load,
  input  logic        coldstarter,
  input  logic        sync_node,
  input  logic [15:0] listen_timeout,
  input  logic        macrotick_start,
  input  logic        cycle_end,
  input  logic        load_done,
  input  logic [5:0]  load_cycle,
  input  logic        sync_received,
  input  logic        startup_received,
  input  logic        key_sent,
  output logic [3:0]  state,
  output logic [5:0]  cycle,
  output logic [1:0]  timebase_mode,
  output logic        timebase_start,
  output logic        send_key,
  output logic        send_pdu,
  output logic        config_enable,
  output logic        tmr_mismatch,
  output logic [7:0]  tmr_count,
  output logic        coldstart_done,
  output logic        integrated,
  output logic        config_ignored
);

  localparam logic [1:0] PHASE_LISTEN = 2'd0;
  localparam logic [1:0] PHASE_INTEGRATE = 2'd1;
  localparam logic [1:0] PHASE_COLDSTART = 2'd2;
  localparam logic [1:0] MODE_STOP = 2'd0;
  localparam logic [1:0] MODE_LISTEN = 2'd1;
  localparam logic [1:0] MODE_RUN = 2'd2;

  // ================================================================ TRIPLICATED REGISTERS
  // The POC state and cycle counter were the registers most sensitive to single bit
  // flips in "Investigation and Reduction of Fault Sensitivity in the FlexRay
  // Communication Controller Registers" (section 5), and TMR masked every injected
  // fault there. Each copy is rewritten from the vote every cycle.
  logic [3:0] state_next;
  logic [5:0] cycle_next;
  logic [3:0] state_copy_0;
  logic [3:0] state_copy_1;
  logic [3:0] state_copy_2;
  logic [5:0] cycle_copy_0;
  logic [5:0] cycle_copy_1;
  logic [5:0] cycle_copy_2;
  logic       mismatch;

  frgw_tmr_reg #(
    .WIDTH       (4),
    .RESET_VALUE (frgw_pkg::POC_DEFAULT_CONFIG)
  ) u_tmr_state_0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (state_next),
    .q     (state_copy_0)
  );

  frgw_tmr_reg #(
    .WIDTH       (4),
    .RESET_VALUE (frgw_pkg::POC_DEFAULT_CONFIG)
  ) u_tmr_state_1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (state_next),
    .q     (state_copy_1)
  );

  frgw_tmr_reg #(
    .WIDTH       (4),
    .RESET_VALUE (frgw_pkg::POC_DEFAULT_CONFIG)
  ) u_tmr_state_2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (state_next),
    .q     (state_copy_2)
  );

  frgw_tmr_reg #(
    .WIDTH       (6),
    .RESET_VALUE (6'd0)
  ) u_tmr_cycle_0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cycle_next),
    .q     (cycle_copy_0)
  );

  frgw_tmr_reg #(
    .WIDTH       (6),
    .RESET_VALUE (6'd0)
  ) u_tmr_cycle_1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cycle_next),
    .q     (cycle_copy_1)
  );

  frgw_tmr_reg #(
    .WIDTH       (6),
    .RESET_VALUE (6'd0)
  ) u_tmr_cycle_2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cycle_next),
    .q     (cycle_copy_2)
  );

  // VOTERS
  assign state = (state_copy_0 & state_copy_1) | (state_copy_1 & state_copy_2) | (state_copy_0 & state_copy_2);
  assign cycle = (cycle_copy_0 & cycle_copy_1) | (cycle_copy_1 & cycle_copy_2) | (cycle_copy_0 & cycle_copy_2);
  assign mismatch = (state_copy_0 != state_copy_1) | (state_copy_1 != state_copy_2) |
                    (cycle_copy_0 != cycle_copy_1) | (cycle_copy_1 != cycle_copy_2);

  // MISMATCH FLAG AND COUNT
  logic clear_tmr;

  assign clear_tmr = cmd_valid & (cmd_code == frgw_pkg::CMD_CLEAR_TMR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmr_mismatch <= 1'b0;
      tmr_count <= 8'd0;
    end else if (clear_tmr) begin
      tmr_mismatch <= 1'b0;
      tmr_count <= 8'd0;
    end else if (mismatch) begin
      tmr_mismatch <= 1'b1;
      if (tmr_count != 8'hFF) begin
        tmr_count <= tmr_count + 8'd1;
      end
    end
  end

  // ================================================================ STATE MACHINE
  logic [1:0]  phase;
  logic [15:0] listen_left;
  logic [2:0]  startup_cycles;
  logic        startup_this_cycle;
  logic        waited;
  logic        confirmed;
  logic        sync_this_cycle;
  logic        sync_last_cycle;
  logic        in_startup;
  logic        scheduled;
  logic        run_command;
  logic        to_listen;
  logic        integrate_now;
  logic        coldstart_now;
  logic        integrate_abort;
  logic        startup_complete;
  logic        integration_complete;
  logic        sync_seen;

  assign in_startup = (state == frgw_pkg::POC_STARTUP);
  assign scheduled = (in_startup & (phase != PHASE_LISTEN)) | (state == frgw_pkg::POC_NORMAL_ACTIVE) |
                     (state == frgw_pkg::POC_NORMAL_PASSIVE);
  assign run_command = cmd_valid & (cmd_code == frgw_pkg::CMD_RUN) & (state == frgw_pkg::POC_READY);
  assign integrate_now = in_startup & (phase == PHASE_LISTEN) & load_done;
  assign coldstart_now = in_startup & (phase == PHASE_LISTEN) & !load_done & coldstarter & (listen_left == 16'd0);
  assign integrate_abort = in_startup & (phase == PHASE_INTEGRATE) & cycle_end & waited & !confirmed;
  assign to_listen = run_command | integrate_abort;
  assign integration_complete = in_startup & (phase == PHASE_INTEGRATE) & cycle_end & waited & confirmed;
  assign startup_complete = in_startup & (phase == PHASE_COLDSTART) & cycle_end &
                            (startup_this_cycle | key_sent | startup_received) & (startup_cycles == 3'd3);
  assign sync_seen = sync_this_cycle | sync_received;

  always_comb begin
    state_next = state;
    case (state)
      frgw_pkg::POC_DEFAULT_CONFIG, frgw_pkg::POC_CONFIG, frgw_pkg::POC_READY, frgw_pkg::POC_HALT: begin
      end
      frgw_pkg::POC_STARTUP: begin
        if (integration_complete | startup_complete) begin
          state_next = frgw_pkg::POC_NORMAL_ACTIVE;
        end
      end
      frgw_pkg::POC_NORMAL_ACTIVE: begin
        // a node that sends sync frames itself stays active when it hears nobody
        if (cycle_end & !sync_node & !sync_seen & !sync_last_cycle) begin
          state_next = frgw_pkg::POC_NORMAL_PASSIVE;
        end
      end
      frgw_pkg::POC_NORMAL_PASSIVE: begin
        if (cycle_end & sync_seen & sync_last_cycle) begin
          state_next = frgw_pkg::POC_NORMAL_ACTIVE;
        end
      end
      default: begin
        state_next = frgw_pkg::POC_HALT;
      end
    endcase

    if (cmd_valid) begin
      case (cmd_code)
        frgw_pkg::CMD_CONFIG: begin
          if ((state == frgw_pkg::POC_DEFAULT_CONFIG) | (state == frgw_pkg::POC_READY) | (state == frgw_pkg::POC_HALT)) begin
            state_next = frgw_pkg::POC_CONFIG;
          end
        end
        frgw_pkg::CMD_READY: begin
          if (state == frgw_pkg::POC_CONFIG) begin
            state_next = frgw_pkg::POC_READY;
          end
        end
        frgw_pkg::CMD_RUN: begin
          if (state == frgw_pkg::POC_READY) begin
            state_next = frgw_pkg::POC_STARTUP;
          end
        end
        frgw_pkg::CMD_HALT, frgw_pkg::CMD_FREEZE: begin
          state_next = frgw_pkg::POC_HALT;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    cycle_next = cycle;
    if (coldstart_now) begin
      cycle_next = 6'd0;
    end else if (integrate_now) begin
      cycle_next = load_cycle;
    end else if (scheduled & cycle_end) begin
      cycle_next = cycle + 6'd1;
    end
  end

  // STARTUP PHASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_LISTEN;
      listen_left <= 16'd0;
      startup_cycles <= 3'd0;
      startup_this_cycle <= 1'b0;
      waited <= 1'b0;
      confirmed <= 1'b0;
    end else begin
      if (to_listen) begin
        phase <= PHASE_LISTEN;
        listen_left <= listen_timeout;
      end else if (integrate_now) begin
        phase <= PHASE_INTEGRATE;
      end else if (coldstart_now) begin
        phase <= PHASE_COLDSTART;
      end else if (in_startup & (phase == PHASE_LISTEN) & macrotick_start & (listen_left != 16'd0)) begin
        listen_left <= listen_left - 16'd1;
      end

      if (integrate_now) begin
        waited <= 1'b0;
        confirmed <= 1'b0;
      end else if (cycle_end) begin
        waited <= 1'b1;
        confirmed <= 1'b0;
      end else if (startup_received & waited) begin
        confirmed <= 1'b1;
      end

      if (coldstart_now) begin
        startup_cycles <= 3'd0;
        startup_this_cycle <= 1'b0;
      end else if (cycle_end) begin
        if ((startup_this_cycle | key_sent | startup_received) & (startup_cycles != 3'd7)) begin
          startup_cycles <= startup_cycles + 3'd1;
        end
        startup_this_cycle <= 1'b0;
      end else if (key_sent | startup_received) begin
        startup_this_cycle <= 1'b1;
      end
    end
  end

  // SYNC FRAME HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_this_cycle <= 1'b0;
      sync_last_cycle <= 1'b0;
    end else if (state_next == frgw_pkg::POC_NORMAL_ACTIVE & state != frgw_pkg::POC_NORMAL_ACTIVE & state != frgw_pkg::POC_NORMAL_PASSIVE) begin
      sync_this_cycle <= 1'b1;
      sync_last_cycle <= 1'b1;
    end else if (cycle_end) begin
      sync_last_cycle <= sync_seen;
      sync_this_cycle <= 1'b0;
    end else if (sync_received) begin
      sync_this_cycle <= 1'b1;
    end
  end

  // STATUS FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coldstart_done <= 1'b0;
      integrated <= 1'b0;
      config_ignored <= 1'b0;
    end else begin
      if (run_command) begin
        coldstart_done <= 1'b0;
        integrated <= 1'b0;
      end else if (startup_complete) begin
        coldstart_done <= 1'b1;
      end else if (integration_complete) begin
        integrated <= 1'b1;
      end

      if (cfg_load) begin
        config_ignored <= (state != frgw_pkg::POC_CONFIG);
      end
    end
  end

  // OUTPUTS
  assign config_enable = (state == frgw_pkg::POC_CONFIG);
  assign timebase_start = coldstart_now;
  assign send_key = (in_startup & (phase == PHASE_COLDSTART)) | (state == frgw_pkg::POC_NORMAL_ACTIVE);
  assign send_pdu = (state == frgw_pkg::POC_NORMAL_ACTIVE);

  always_comb begin
    if (in_startup & (phase == PHASE_LISTEN)) begin
      timebase_mode = MODE_LISTEN;
    end else if (scheduled) begin
      timebase_mode = MODE_RUN;
    end else begin
      timebase_mode = MODE_STOP;
    end
  end

endmodule
