// Receive writer of one channel: payload into receive slots, lookup and job hand-off.
module frgw_rx_writer #(
  parameter logic CHANNEL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,             // core_rst_n
  input  logic        scan_en,
  input  logic        pe_clr_n,          // pe_clr_core_n: abort the open frame, then wait for first=1
  input  logic        route_enable,
  input  logic        fab_enable,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [35:0] rx_data,
  output logic        buf_req,
  input  logic        buf_gnt,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_wdata,
  output logic        lk_req,
  output logic [18:0] lk_key,            // {origin, channel, slot[10:0], cycle[5:0]}
  input  logic        lk_gnt,
  input  logic        lk_resp,
  input  logic        lk_hit,
  input  logic [1:0]  lk_dest_kind,
  input  logic [10:0] lk_dest_slot,
  input  logic [8:0]  lk_buf_base,
  input  logic [6:0]  lk_buf_size,
  input  logic [8:0]  lk_index,
  output logic        cj_valid,
  input  logic        cj_ready,
  output logic        ej_valid,
  input  logic        ej_ready,
  output logic [2:0]  job_slot,          // job fields common to the copy and the egress job
  output logic [6:0]  job_words,
  output logic [6:0]  job_length,
  output logic [1:0]  job_dest_kind,
  output logic [10:0] job_dest_slot,
  output logic [8:0]  job_buf_base,
  output logic [6:0]  job_buf_size,
  output logic [8:0]  job_index,
  output logic [19:0] job_time,
  output logic [5:0]  job_cycle,         // source cycle count
  output logic [10:0] job_src_slot,      // source frame ID (for the egress header)
  input  logic        cp_rel_valid,
  input  logic [2:0]  cp_rel_slot,
  input  logic        eg_rel_valid,
  input  logic [2:0]  eg_rel_slot,
  input  logic        counter_clear,
  output logic [15:0] cnt_rx_frames,
  output logic [15:0] cnt_rx_errors,
  output logic [15:0] cnt_fab_limit,
  output logic [15:0] cnt_slot_overflow,
  output logic [15:0] cnt_unrouted
);

  import frgw_pkg::*;

  localparam int SLOTS = 8;
  localparam int FABRIC_SLOTS = 6;       // receive slots that fabric-bound frames may hold

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_WRITE,
    FRAME_SKIP
  } frame_t;

  // WORD DECODE
  logic        word_first;
  logic        word_last;
  logic        word_payload;
  logic        word_status;
  logic        word_ok;
  logic        header_routable;
  logic [6:0]  header_length;
  logic [6:0]  header_words;

  assign word_first = rx_data[TAG_FIRST];
  assign word_last = rx_data[TAG_LAST];
  assign word_payload = ~word_first & (rx_data[33:32] == KIND_PAYLOAD);
  assign word_status = ~word_first & (rx_data[33:32] == KIND_STATUS);
  assign word_ok = rx_data[31];
  assign header_length = rx_data[15:9];
  assign header_words = {1'b0, header_length[6:1]} + {6'd0, header_length[0]};

  // Null frames (indicator bit 29 low) and empty frames are never looked up.
  assign header_routable = route_enable & rx_data[29] & (header_length != 7'd0);

  // POP CONTROL
  frame_t     frame;
  logic       result_valid;
  logic [2:0] frame_slot;
  logic [6:0] word_index;
  logic       status_ok;
  logic       skip_unrouted;
  logic       lookup_busy;
  logic       late_wait;
  logic       late_due;
  logic       write_valid;
  logic       pop;
  logic       pop_header;
  logic       pop_payload;
  logic       pop_status;

  // A header waits while the previous lookup is outstanding, so one lookup is in flight.
  assign rx_ready = pe_clr_n & ~late_due & (~write_valid | buf_gnt) & ~(word_first & lookup_busy);
  assign pop = rx_valid & rx_ready;
  assign pop_header = pop & word_first;
  assign pop_payload = pop & word_payload & (frame != FRAME_IDLE);
  assign pop_status = pop & word_status & (frame != FRAME_IDLE);

  // SLOT ALLOCATION
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] held_set;
  logic [SLOTS-1:0] held_clear;
  logic             slot_free;
  logic [2:0]       free_slot;
  logic             allocate;
  logic             overflow;

  always_comb begin
    slot_free = 1'b0;
    free_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!held[s]) begin
        slot_free = 1'b1;
        free_slot = 3'(s);
      end
    end
  end

  assign allocate = pop_header & header_routable & slot_free;
  assign overflow = pop_header & header_routable & ~slot_free;

  // FRAME END
  logic frame_write;
  logic abort_frame;
  logic status_error;
  logic status_end;
  logic payload_end;
  logic decide_now;
  logic late_start;
  logic malformed_end;
  logic skip_end_unrouted;

  assign frame_write = frame == FRAME_WRITE;
  assign abort_frame = frame_write & (~pe_clr_n | pop_header);
  assign status_error = pop_status & ~word_ok;
  assign status_end = pop_status & (~word_ok | word_last);
  assign payload_end = pop_payload & word_last;
  assign decide_now = frame_write & payload_end & status_ok & result_valid;
  assign late_start = frame_write & payload_end & status_ok & ~result_valid;
  assign malformed_end = frame_write & ((payload_end & ~status_ok) | (pop_status & word_ok & word_last));
  assign skip_end_unrouted = (frame == FRAME_SKIP) & skip_unrouted
                           & ((pop_status & word_ok & word_last) | (payload_end & status_ok));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= FRAME_IDLE;
      frame_slot <= '0;
      word_index <= '0;
      status_ok <= 1'b0;
      skip_unrouted <= 1'b0;
    end else begin
      if (~pe_clr_n) begin
        frame <= FRAME_IDLE;
      end else if (pop_header & allocate) begin
        frame <= FRAME_WRITE;
        skip_unrouted <= 1'b0;
        word_index <= '0;
        status_ok <= 1'b0;
      end else if (pop_header) begin
        frame <= FRAME_SKIP;
        skip_unrouted <= ~header_routable;
        word_index <= '0;
        status_ok <= 1'b0;
      end else if (status_end | payload_end) begin
        frame <= FRAME_IDLE;
      end else begin
        if (pop_status) begin
          status_ok <= word_ok;
        end
        if (pop_payload & frame_write & ~word_index[6]) begin
          word_index <= word_index + 7'd1;
        end
      end
      if (allocate) begin
        frame_slot <= free_slot;
      end
    end
  end

  // PAYLOAD WRITE
  // The popped word is written from a register in the next cycle. The writer is the top
  // client of its bank, so the write is granted then and the pop rate is one word a cycle.
  logic write_load;
  logic write_clk;

  assign write_load = pop_payload & frame_write & ~word_index[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (write_load) begin
      write_valid <= 1'b1;
    end else if (buf_gnt) begin
      write_valid <= 1'b0;
    end
  end

  frgw_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_addr <= '0;
      buf_wdata <= '0;
    end else begin
      buf_addr <= {frame_slot, word_index[5:0]};
      buf_wdata <= rx_data[31:0];
    end
  end

  assign buf_req = write_valid;

  // LOOKUP
  logic       result_hit;
  logic [1:0] result_kind;
  logic [2:0] lookup_slot;
  logic       key_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_req <= 1'b0;
      lookup_busy <= 1'b0;
      lookup_slot <= '0;
    end else begin
      if (allocate) begin
        lk_req <= 1'b1;
        lookup_slot <= free_slot;
      end else if (lk_gnt) begin
        lk_req <= 1'b0;
      end
      if (allocate) begin
        lookup_busy <= 1'b1;
      end else if (lk_resp) begin
        lookup_busy <= 1'b0;
      end
    end
  end

  frgw_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (allocate),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_key <= '0;
    end else begin
      lk_key <= {1'b0, CHANNEL, rx_data[26:16], rx_data[5:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_kind <= '0;
    end else if (allocate) begin
      result_valid <= 1'b0;
    end else if (lk_resp & lookup_busy) begin
      result_valid <= 1'b1;
      result_hit <= lk_hit;
      result_kind <= lk_dest_kind;
    end
  end

  // A frame whose last word comes before its lookup result is decided in the cycle after
  // the result. The receive FIFO is held for that cycle so only one decision is made at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_wait <= 1'b0;
      late_due <= 1'b0;
    end else begin
      late_due <= lk_resp & lookup_busy & (late_wait | late_start);
      if (late_due) begin
        late_wait <= 1'b0;
      end else if (late_start) begin
        late_wait <= 1'b1;
      end
    end
  end

  // ROUTE DECISION
  logic       decide;
  logic [2:0] decide_slot;
  logic       route_copy;
  logic       route_fabric;
  logic [3:0] fabric_held;
  logic       push_copy;
  logic       push_egress;
  logic       decide_free;
  logic       count_unrouted;
  logic       count_limit;

  assign decide = decide_now | late_due;
  assign decide_slot = late_due ? lookup_slot : frame_slot;
  assign route_copy = result_hit & ~result_kind[1];
  assign route_fabric = result_hit & (result_kind == DEST_FABRIC) & fab_enable;
  assign push_copy = decide & route_copy;
  assign push_egress = decide & route_fabric & (fabric_held < 4'(FABRIC_SLOTS));
  assign count_limit = decide & route_fabric & (fabric_held >= 4'(FABRIC_SLOTS));
  assign decide_free = decide & ~push_copy & ~push_egress;
  assign count_unrouted = (decide & result_hit & result_kind[1] & ~route_fabric)
                        | (malformed_end & pop_status)
                        | skip_end_unrouted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_held <= '0;
    end else begin
      fabric_held <= fabric_held + {3'd0, push_egress} - {3'd0, eg_rel_valid};
    end
  end

  // SLOT STATE
  always_comb begin
    held_set = '0;
    held_clear = '0;
    if (allocate) begin
      held_set[free_slot] = 1'b1;
    end
    if (abort_frame | (frame_write & status_error) | malformed_end) begin
      held_clear[frame_slot] = 1'b1;
    end
    if (decide_free) begin
      held_clear[decide_slot] = 1'b1;
    end
    if (cp_rel_valid) begin
      held_clear[cp_rel_slot] = 1'b1;
    end
    if (eg_rel_valid) begin
      held_clear[eg_rel_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= (held & ~held_clear) | held_set;
    end
  end

  // RECEIVE DESCRIPTORS
  localparam int HEADER_W = 31;          // frame ID, cycle, length, words
  localparam int ROUTE_W = 38;           // kind, destination slot, base, size, index

  logic [SLOTS-1:0][HEADER_W-1:0] desc_header;
  logic [SLOTS-1:0][19:0]         desc_time;
  logic [SLOTS-1:0][ROUTE_W-1:0]  desc_route;
  logic [HEADER_W-1:0]            header_fields;
  logic [ROUTE_W-1:0]             route_fields;

  assign header_fields = {rx_data[26:16], rx_data[5:0], header_length, header_words};
  assign route_fields = {lk_dest_kind, lk_dest_slot, lk_buf_base, lk_buf_size, lk_index};

  for (genvar s = 0; s < SLOTS; s++) begin : g_desc
    logic                header_load;
    logic                time_load;
    logic                route_load;
    logic                header_clk;
    logic                time_clk;
    logic                route_clk;
    logic [HEADER_W-1:0] header_q;
    logic [19:0]         time_q;
    logic [ROUTE_W-1:0]  route_q;

    assign header_load = allocate & (free_slot == 3'(s));
    assign time_load = pop_status & frame_write & (frame_slot == 3'(s));
    assign route_load = lk_resp & lookup_busy & (lookup_slot == 3'(s));

    frgw_clock_gate u_header_gate (
      .clk        (clk),
      .enable     (header_load),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    frgw_clock_gate u_time_gate (
      .clk        (clk),
      .enable     (time_load),
      .test_enable(scan_en),
      .gated_clk  (time_clk)
    );

    frgw_clock_gate u_route_gate (
      .clk        (clk),
      .enable     (route_load),
      .test_enable(scan_en),
      .gated_clk  (route_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header_q <= '0;
      end else begin
        header_q <= header_fields;
      end
    end

    always_ff @(posedge time_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_q <= '0;
      end else begin
        time_q <= rx_data[19:0];
      end
    end

    always_ff @(posedge route_clk or negedge rst_n) begin
      if (!rst_n) begin
        route_q <= '0;
      end else begin
        route_q <= route_fields;
      end
    end

    assign desc_header[s] = header_q;
    assign desc_time[s] = time_q;
    assign desc_route[s] = route_q;
  end

  // JOB QUEUES
  // Copy jobs and egress jobs wait in separate queues of slot numbers, so an egress job held
  // up by the fabric never delays a copy job. A queue holds at most one entry per slot, and
  // the offered job stays at the head of its queue until it is taken.
  logic            copy_take;
  logic            egress_take;
  logic [1:0]      queue_push;
  logic [1:0]      queue_take;
  logic [1:0]      queue_any;
  logic [1:0][2:0] queue_head;

  assign queue_push = {push_egress, push_copy};
  assign queue_take = {egress_take, copy_take};

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [SLOTS-1:0][2:0] entry;
    logic [2:0]            head;
    logic [3:0]            count;
    logic [2:0]            tail;

    assign tail = head + count[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        count <= '0;
        entry <= '0;
      end else begin
        head <= head + {2'd0, queue_take[q]};
        count <= count + {3'd0, queue_push[q]} - {3'd0, queue_take[q]};
        if (queue_push[q]) begin
          entry[tail] <= decide_slot;
        end
      end
    end

    assign queue_any[q] = count != 4'd0;
    assign queue_head[q] = entry[head];
  end

  // JOB REGISTER
  // The offered job is chosen from registered queue state only. With both queues empty the
  // register already holds the fields of the frame about to be decided, so its job appears in
  // the cycle of the last payload write. After a take the register is empty for one cycle, and
  // a copy job queued behind an offered egress job replaces it one cycle later.
  localparam int JOB_W = 3 + HEADER_W + 20 + ROUTE_W;

  logic             job_valid;
  logic             job_copy;
  logic             job_taken;
  logic             job_waiting;
  logic             decide_ahead;
  logic [2:0]       chosen_slot;
  logic [JOB_W-1:0] job_next;
  logic [JOB_W-1:0] job_fields;
  logic             job_clk;

  assign job_waiting = |queue_any;
  assign decide_ahead = (frame_write & status_ok & result_valid) | late_due;
  assign chosen_slot = queue_any[0] ? queue_head[0] : queue_any[1] ? queue_head[1] : decide_slot;
  assign job_next = {chosen_slot, desc_header[chosen_slot], desc_time[chosen_slot], desc_route[chosen_slot]};
  assign job_taken = copy_take | egress_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_copy <= 1'b0;
    end else begin
      job_valid <= ~job_taken & (job_waiting | push_copy | push_egress);
      job_copy <= job_waiting ? queue_any[0] : push_copy;
    end
  end

  frgw_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (job_waiting | decide_ahead),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_fields <= '0;
    end else begin
      job_fields <= job_next;
    end
  end

  assign cj_valid = job_valid & job_copy;
  assign ej_valid = job_valid & ~job_copy;
  assign copy_take = cj_valid & cj_ready;
  assign egress_take = ej_valid & ej_ready;

  assign job_slot = job_fields[91:89];
  assign job_src_slot = job_fields[88:78];
  assign job_cycle = job_fields[77:72];
  assign job_length = job_fields[71:65];
  assign job_words = job_fields[64:58];
  assign job_time = job_fields[57:38];
  assign job_dest_kind = job_fields[37:36];
  assign job_dest_slot = job_fields[35:25];
  assign job_buf_base = job_fields[24:16];
  assign job_buf_size = job_fields[15:9];
  assign job_index = job_fields[8:0];

  // COUNTERS
  logic [4:0]       count_event;
  logic [4:0][15:0] count_value;

  assign count_event[0] = pop_status & word_ok;
  assign count_event[1] = pop_status & ~word_ok;
  assign count_event[2] = count_limit;
  assign count_event[3] = overflow;
  assign count_event[4] = count_unrouted;

  for (genvar k = 0; k < 5; k++) begin : g_count
    logic        count_load;
    logic        count_clk;
    logic [15:0] count;

    assign count_load = counter_clear | (count_event[k] & ~&count);

    frgw_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_load),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign count_value[k] = count;
  end

  assign cnt_rx_frames = count_value[0];
  assign cnt_rx_errors = count_value[1];
  assign cnt_fab_limit = count_value[2];
  assign cnt_slot_overflow = count_value[3];
  assign cnt_unrouted = count_value[4];

endmodule
