// Deadline table of routed PDUs and writer of the timestamp log.
module frgw_deadline #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pe_clr_n,
  input  logic        snap_valid,
  input  logic [63:0] snap,
  input  logic [1:0]  cl_req,            // 0 copy, 1 ingress
  input  logic [1:0]  cl_channel,
  input  logic [21:0] cl_slot,           // 2 x 11
  input  logic [11:0] cl_cycle,          // 2 x 6
  input  logic [17:0] cl_base,           // 2 x 9
  input  logic [13:0] cl_words,          // 2 x 7
  input  logic [13:0] cl_length,         // 2 x 7
  input  logic [17:0] cl_index,          // 2 x 9
  output logic [1:0]  cl_done,
  output logic        cl_ok,             // response of either port, valid with cl_done
  output logic        cl_full,
  output logic        cl_busy,
  output logic [5:0]  cl_entry,
  input  logic [1:0]  cm_valid,
  input  logic [11:0] cm_entry,          // 2 x 6
  input  logic        ab_valid,          // ingress abort
  input  logic [5:0]  ab_entry,
  input  logic [1:0]  q_req,             // 0 scheduler A, 1 scheduler B
  input  logic [21:0] q_slot,
  input  logic [11:0] q_cycle,
  output logic [1:0]  q_resp,
  output logic [1:0]  q_hit,
  output logic [11:0] q_entry,
  output logic [17:0] q_base,
  output logic [13:0] q_words,
  output logic [13:0] q_length,
  input  logic [1:0]  d_valid,
  input  logic [11:0] d_entry,
  input  logic [1:0]  fetch_active,
  input  logic [11:0] fetch_cycle,
  input  logic [21:0] fetch_slot,
  input  logic [1:0]  lg_req,            // 0 copy, 1 fabric egress
  output logic [1:0]  lg_gnt,
  input  logic [5:0]  lg_kind,           // 2 x 3
  input  logic [17:0] lg_index,          // 2 x 9
  input  logic [39:0] lg_time,           // 2 x 20
  output logic        ts_req,
  input  logic        ts_gnt,
  output logic [7:0]  ts_addr,
  output logic [31:0] ts_wdata,
  output logic [7:0]  log_wptr,
  output logic        log_wrapped,
  output logic [7:0]  used,
  input  logic        counter_clear,
  output logic [15:0] cnt_sent,
  output logic [15:0] cnt_missed,
  output logic [15:0] cnt_flushed
);

  import frgw_pkg::ENTRY_W;
  import frgw_pkg::SNAP_ACTIVE;
  import frgw_pkg::LOG_SENT;
  import frgw_pkg::LOG_MISSED;
  import frgw_pkg::LOG_FLUSHED;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] CLAIMED = 3'd1;
  localparam logic [2:0] PENDING = 3'd2;
  localparam logic [2:0] TRANSMITTING = 3'd3;
  localparam logic [2:0] SENT = 3'd4;       // done seen, waiting for its log write

  // Lowest set bit through a log-depth prefix OR, so 48 entries stay within a few gate levels.
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_one = vector & ~below;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      encode = encode | ({ENTRY_W{onehot[i]}} & ENTRY_W'(i));
    end
  endfunction

  // ENTRY TABLE
  logic [ENTRIES-1:0]       is_free;
  logic [ENTRIES-1:0]       is_claimed;
  logic [ENTRIES-1:0]       is_pending;
  logic [ENTRIES-1:0]       is_transmitting;
  logic [ENTRIES-1:0]       is_sent;
  logic [ENTRIES-1:0]       in_use;
  logic [ENTRIES-1:0]       entry_channel;
  logic [ENTRIES-1:0][10:0] entry_slot;
  logic [ENTRIES-1:0][5:0]  entry_cycle;
  logic [ENTRIES-1:0][8:0]  entry_base;
  logic [ENTRIES-1:0][6:0]  entry_words;
  logic [ENTRIES-1:0][6:0]  entry_length;
  logic [ENTRIES-1:0][8:0]  entry_index;

  logic [ENTRIES-1:0]       alloc_onehot;
  logic [ENTRIES-1:0]       commit_hit;
  logic [ENTRIES-1:0]       abort_hit;
  logic [ENTRIES-1:0]       done_hit;
  logic [ENTRIES-1:0]       query_take;
  logic [ENTRIES-1:0]       retire_onehot;

  // FLUSH
  // The flush outlasts its cause until every entry is free, so a short pe clear cannot leave old
  // entries pending. A claimed entry is left to its owner, which is still writing the buffer, and
  // is flushed once committed.
  logic flush_cause;
  logic flush_q;
  logic flushing;

  assign flush_cause = ~pe_clr_n | (snap_valid & ~snap[SNAP_ACTIVE]);
  assign flushing = flush_q | flush_cause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush_cause | (flush_q & (|in_use));
    end
  end

  // CLAIM
  logic             take_ingress;
  logic             take_copy;
  logic             claim_take;
  logic             claim_port;
  logic             claim_channel;
  logic [10:0]      claim_slot;
  logic [5:0]       claim_cycle;
  logic [8:0]       claim_base;
  logic [6:0]       claim_words;
  logic [6:0]       claim_length;
  logic [8:0]       claim_index;
  logic [ENTRIES-1:0] busy_copy;
  logic [ENTRIES-1:0] busy_ingress;
  logic [ENTRIES-1:0] first_free;
  logic             claim_busy;
  logic             claim_full;
  logic             claim_ok;

  // A port whose cl_done is high this cycle still holds its request, so it is skipped once.
  assign take_ingress = cl_req[1] & ~cl_done[1];
  assign take_copy = cl_req[0] & ~cl_done[0] & ~take_ingress;
  assign claim_take = take_ingress | take_copy;
  assign claim_port = take_ingress;

  assign claim_channel = cl_channel[claim_port];
  assign claim_slot = cl_slot[11*claim_port +: 11];
  assign claim_cycle = cl_cycle[6*claim_port +: 6];
  assign claim_base = cl_base[9*claim_port +: 9];
  assign claim_words = cl_words[7*claim_port +: 7];
  assign claim_length = cl_length[7*claim_port +: 7];
  assign claim_index = cl_index[9*claim_port +: 9];

  // Both ports are compared in parallel so that the port choice stays off the compare path.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      busy_copy[i] = in_use[i] & (entry_channel[i] == cl_channel[0]) & (entry_base[i] == cl_base[8:0]);
      busy_ingress[i] = in_use[i] & (entry_channel[i] == cl_channel[1]) & (entry_base[i] == cl_base[17:9]);
    end
  end

  assign first_free = lowest_one(is_free);
  assign claim_busy = take_ingress ? (|busy_ingress) : (|busy_copy);
  // A destination that is not fetching would hold its entry for ever, so the claim is refused
  // and counted as full.
  assign claim_full = ~(|is_free) | flushing | ~fetch_active[claim_channel];
  assign claim_ok = claim_take & ~claim_full & ~claim_busy;
  assign alloc_onehot = first_free & {ENTRIES{claim_ok}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_done <= '0;
      cl_ok <= 1'b0;
      cl_full <= 1'b0;
      cl_busy <= 1'b0;
      cl_entry <= '0;
    end else begin
      cl_done <= {take_ingress, take_copy};
      cl_ok <= claim_ok;
      cl_full <= claim_take & claim_full;
      cl_busy <= claim_take & ~claim_full & claim_busy;
      cl_entry <= encode(first_free);
    end
  end

  // COMMIT, ABORT AND DONE DECODE
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      commit_hit[i] = (cm_valid[0] & (cm_entry[5:0] == ENTRY_W'(i))) | (cm_valid[1] & (cm_entry[11:6] == ENTRY_W'(i)));
      abort_hit[i] = ab_valid & (ab_entry == ENTRY_W'(i));
      done_hit[i] = (d_valid[0] & (d_entry[5:0] == ENTRY_W'(i))) | (d_valid[1] & (d_entry[11:6] == ENTRY_W'(i)));
    end
  end

  // QUERY
  // The match and its lowest-index choice are registered in the request cycle. The response
  // cycle only checks that the chosen entry is still pending and not about to be retired.
  logic [ENTRIES-1:0] retire_mask;
  logic [ENTRIES-1:0] query_valid [2];

  for (genvar p = 0; p < 2; p++) begin : g_query
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] choice;
    logic [ENTRIES-1:0] valid;
    logic [10:0]        slot;
    logic [5:0]         cycle;
    logic [8:0]         base;
    logic [6:0]         words;
    logic [6:0]         length;

    assign slot = q_slot[11*p +: 11];
    assign cycle = q_cycle[6*p +: 6];

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        match[i] = q_req[p] & is_pending[i] & (entry_channel[i] == 1'(p)) & (entry_slot[i] == slot) & (entry_cycle[i] == cycle);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        choice <= '0;
      end else begin
        choice <= lowest_one(match);
      end
    end

    assign valid = choice & is_pending & ~retire_mask & {ENTRIES{~flush_q}};

    always_comb begin
      base = '0;
      words = '0;
      length = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        base = base | ({9{valid[i]}} & entry_base[i]);
        words = words | ({7{valid[i]}} & entry_words[i]);
        length = length | ({7{valid[i]}} & entry_length[i]);
      end
    end

    assign query_valid[p] = valid;
    assign q_hit[p] = |valid;
    assign q_entry[6*p +: 6] = encode(valid);
    assign q_base[9*p +: 9] = base;
    assign q_words[7*p +: 7] = words;
    assign q_length[7*p +: 7] = length;
  end

  assign query_take = query_valid[0] | query_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_resp <= '0;
    end else begin
      q_resp <= q_req;
    end
  end

  // LATE ENTRIES
  logic [ENTRIES-1:0] late;
  logic [ENTRIES-1:0] late_q;
  logic [1:0][5:0]    previous_cycle;

  assign previous_cycle[0] = fetch_cycle[5:0] - 6'd1;
  assign previous_cycle[1] = fetch_cycle[11:6] - 6'd1;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_late
    logic channel;
    logic this_cycle;
    logic slot_passed;
    logic last_cycle;

    assign channel = entry_channel[i];
    assign this_cycle = entry_cycle[i] == fetch_cycle[6*channel +: 6];
    assign slot_passed = entry_slot[i] < fetch_slot[11*channel +: 11];
    assign last_cycle = entry_cycle[i] == previous_cycle[channel];
    assign late[i] = fetch_active[channel] & ((this_cycle & slot_passed) | last_cycle);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q <= '0;
    end else begin
      late_q <= late;
    end
  end

  // RETIRE SELECTION
  // The entry chosen last cycle is left out of this choice whether or not its log was granted.
  // This keeps ts_gnt out of the loop, and a choice held up by the log comes round again.
  logic [ENTRIES-1:0] retire_candidates;
  logic [ENTRIES-1:0] sel_onehot;
  logic               sel_valid;
  logic               sel_flush;
  logic               sel_is_sent;
  logic               sel_is_pending;
  logic               sel_is_transmitting;
  logic               retire_ok;
  logic               retire;
  logic [2:0]         retire_kind;
  logic [8:0]         retire_index;
  logic               log_ready;

  always_comb begin
    retire_candidates = is_sent | (late_q & is_pending & {ENTRIES{~flush_q}});
    retire_candidates = retire_candidates | ({ENTRIES{flush_q}} & (is_pending | is_transmitting));
    retire_candidates = retire_candidates & ~(sel_onehot & {ENTRIES{retire_ok}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_onehot <= '0;
      sel_valid <= 1'b0;
      sel_flush <= 1'b0;
    end else begin
      sel_onehot <= lowest_one(retire_candidates);
      sel_valid <= |retire_candidates;
      sel_flush <= flush_q;
    end
  end

  assign retire_mask = sel_onehot;

  // RETIRE ACTION
  assign sel_is_sent = |(sel_onehot & is_sent);
  assign sel_is_pending = |(sel_onehot & is_pending);
  assign sel_is_transmitting = |(sel_onehot & is_transmitting);
  assign retire_ok = sel_valid & (sel_is_sent | sel_is_pending | (sel_flush & sel_is_transmitting));
  assign retire = retire_ok & log_ready & ~lg_req[0];
  assign retire_onehot = sel_onehot & {ENTRIES{retire}};

  always_comb begin
    if (sel_is_sent) begin
      retire_kind = LOG_SENT;
    end else if (sel_flush) begin
      retire_kind = LOG_FLUSHED;
    end else begin
      retire_kind = LOG_MISSED;
    end
    retire_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      retire_index = retire_index | ({9{sel_onehot[i]}} & entry_index[i]);
    end
  end

  // ENTRY REGISTERS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [2:0]  state;
    logic        field_clk;
    logic        channel_q;
    logic [10:0] slot_q;
    logic [5:0]  cycle_q;
    logic [8:0]  base_q;
    logic [6:0]  words_q;
    logic [6:0]  length_q;
    logic [8:0]  index_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= FREE;
      end else begin
        case (state)
          FREE: begin
            if (alloc_onehot[i]) begin
              state <= CLAIMED;
            end
          end
          CLAIMED: begin
            if (abort_hit[i]) begin
              state <= FREE;
            end else if (commit_hit[i]) begin
              state <= PENDING;
            end
          end
          PENDING: begin
            if (retire_onehot[i]) begin
              state <= FREE;
            end else if (query_take[i]) begin
              state <= TRANSMITTING;
            end
          end
          TRANSMITTING: begin
            if (retire_onehot[i]) begin
              state <= FREE;
            end else if (done_hit[i]) begin
              state <= SENT;
            end
          end
          SENT: begin
            if (retire_onehot[i]) begin
              state <= FREE;
            end
          end
          default: begin
            state <= FREE;
          end
        endcase
      end
    end

    frgw_clock_gate u_field_gate (
      .clk        (clk),
      .enable     (alloc_onehot[i]),
      .test_enable(scan_en),
      .gated_clk  (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_q <= 1'b0;
        slot_q <= '0;
        cycle_q <= '0;
        base_q <= '0;
        words_q <= '0;
        length_q <= '0;
        index_q <= '0;
      end else begin
        channel_q <= claim_channel;
        slot_q <= claim_slot;
        cycle_q <= claim_cycle;
        base_q <= claim_base;
        words_q <= claim_words;
        length_q <= claim_length;
        index_q <= claim_index;
      end
    end

    assign is_free[i] = state == FREE;
    assign is_claimed[i] = state == CLAIMED;
    assign is_pending[i] = state == PENDING;
    assign is_transmitting[i] = state == TRANSMITTING;
    assign is_sent[i] = state == SENT;
    assign in_use[i] = state != FREE;
    assign entry_channel[i] = channel_q;
    assign entry_slot[i] = slot_q;
    assign entry_cycle[i] = cycle_q;
    assign entry_base[i] = base_q;
    assign entry_words[i] = words_q;
    assign entry_length[i] = length_q;
    assign entry_index[i] = index_q;
  end

  // LOG WRITER
  logic        log_valid;
  logic [31:0] log_word;
  logic        log_load;
  logic [31:0] log_next;
  logic        log_clk;
  logic        pointer_clk;
  logic        log_advance;

  assign log_ready = ~log_valid | ts_gnt;
  // The copy's routed log goes ahead of retire logs. A PDU committed with its slot already
  // passed then still logs kind 0 before its kind 3 or 4.
  assign lg_gnt[0] = log_ready & lg_req[0];
  assign lg_gnt[1] = log_ready & ~retire & ~lg_req[0] & lg_req[1];
  assign log_load = retire | lg_gnt[0] | lg_gnt[1];
  assign log_advance = log_valid & ts_gnt;

  always_comb begin
    if (lg_req[0]) begin
      log_next = {lg_kind[2:0], lg_index[8:0], lg_time[19:0]};
    end else if (retire) begin
      log_next = {retire_kind, retire_index, snap[5:0], snap[19:6]};
    end else begin
      log_next = {lg_kind[5:3], lg_index[17:9], lg_time[39:20]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else if (log_load) begin
      log_valid <= 1'b1;
    end else if (ts_gnt) begin
      log_valid <= 1'b0;
    end
  end

  frgw_clock_gate u_log_gate (
    .clk        (clk),
    .enable     (log_load),
    .test_enable(scan_en),
    .gated_clk  (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_word <= '0;
    end else begin
      log_word <= log_next;
    end
  end

  frgw_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (log_advance),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_wptr <= '0;
      log_wrapped <= 1'b0;
    end else begin
      log_wptr <= log_wptr + 8'd1;
      log_wrapped <= log_wrapped | (&log_wptr);
    end
  end

  assign ts_req = log_valid;
  assign ts_addr = log_wptr;
  assign ts_wdata = log_word;

  // ENTRIES IN USE
  // Updated one cycle after the events to keep the count off the claim and retire paths.
  logic alloc_event;
  logic retire_event;
  logic abort_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_event <= 1'b0;
      retire_event <= 1'b0;
      abort_event <= 1'b0;
      used <= '0;
    end else begin
      alloc_event <= claim_ok;
      retire_event <= retire;
      abort_event <= |(abort_hit & is_claimed);
      used <= used + {7'd0, alloc_event} - {7'd0, retire_event} - {7'd0, abort_event};
    end
  end

  // COUNTERS
  logic [2:0]       count_event;
  logic [2:0][15:0] count_value;

  assign count_event[0] = retire & (retire_kind == LOG_SENT);
  assign count_event[1] = retire & (retire_kind == LOG_MISSED);
  assign count_event[2] = retire & (retire_kind == LOG_FLUSHED);

  for (genvar k = 0; k < 3; k++) begin : g_counter
    logic        counter_clk;
    logic [15:0] value;

    frgw_clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (counter_clear | count_event[k]),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counter_clear) begin
        value <= '0;
      end else if (~&value) begin
        value <= value + 16'd1;
      end
    end

    assign count_value[k] = value;
  end

  assign cnt_sent = count_value[0];
  assign cnt_missed = count_value[1];
  assign cnt_flushed = count_value[2];

endmodule
