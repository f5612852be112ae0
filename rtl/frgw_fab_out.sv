// Fabric egress of received frames routed to the switch.
module frgw_fab_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        eja_valid,
  output logic        eja_ready,
  input  logic [2:0]  eja_slot,
  input  logic [6:0]  eja_words,
  input  logic [6:0]  eja_length,
  input  logic [8:0]  eja_index,
  input  logic [19:0] eja_time,
  input  logic [5:0]  eja_cycle,
  input  logic [10:0] eja_src_slot,
  input  logic        ejb_valid,
  output logic        ejb_ready,
  input  logic [2:0]  ejb_slot,
  input  logic [6:0]  ejb_words,
  input  logic [6:0]  ejb_length,
  input  logic [8:0]  ejb_index,
  input  logic [19:0] ejb_time,
  input  logic [5:0]  ejb_cycle,
  input  logic [10:0] ejb_src_slot,
  output logic        ra_req,
  input  logic        ra_gnt,
  output logic [8:0]  ra_addr,
  input  logic        ra_rvalid,
  input  logic [31:0] ra_rdata,
  output logic        rb_req,
  input  logic        rb_gnt,
  output logic [8:0]  rb_addr,
  input  logic        rb_rvalid,
  input  logic [31:0] rb_rdata,
  output logic        rel_a_valid,
  output logic [2:0]  rel_a_slot,
  output logic        rel_b_valid,
  output logic [2:0]  rel_b_slot,
  output logic        lg_req,
  input  logic        lg_gnt,
  output logic [2:0]  lg_kind,
  output logic [8:0]  lg_index,
  output logic [19:0] lg_time,
  output logic [31:0] fab_out_data,
  output logic        fab_out_last,
  output logic        fab_out_valid,
  input  logic        fab_out_ready,
  input  logic        counter_clear,
  output logic [15:0] cnt_fabric_out
);

  import frgw_pkg::*;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEND,
    STATE_END
  } state_t;

  // Output register plus three queued words. Four credits cover the loop from a read request
  // to the word leaving the port, so a steady ready gives one word per cycle.
  localparam int QUEUE_DEPTH = 3;
  localparam int CREDITS = QUEUE_DEPTH + 1;

  state_t state;
  state_t state_next;

  // JOB ARBITER
  logic last_b;
  logic pick_b;
  logic accept;

  assign pick_b = ejb_valid & (~eja_valid | ~last_b);
  assign accept = (state == STATE_IDLE) & enable & (eja_valid | ejb_valid);
  assign eja_ready = (state == STATE_IDLE) & enable & ~pick_b;
  assign ejb_ready = (state == STATE_IDLE) & enable & pick_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_b <= 1'b0;
    end else if (accept) begin
      last_b <= pick_b;
    end
  end

  // JOB REGISTERS
  logic        src_b;
  logic [2:0]  job_slot;
  logic [6:0]  job_length;
  logic [8:0]  job_index;
  logic [19:0] job_time;
  logic [5:0]  job_cycle;
  logic [10:0] job_src_slot;
  logic [6:0]  pick_words;
  logic        job_clk;

  assign pick_words = pick_b ? ejb_words : eja_words;

  frgw_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      src_b <= 1'b0;
      job_slot <= '0;
      job_length <= '0;
      job_index <= '0;
      job_time <= '0;
      job_cycle <= '0;
      job_src_slot <= '0;
    end else begin
      src_b <= pick_b;
      job_slot <= pick_b ? ejb_slot : eja_slot;
      job_length <= pick_b ? ejb_length : eja_length;
      job_index <= pick_b ? ejb_index : eja_index;
      job_time <= pick_b ? ejb_time : eja_time;
      job_cycle <= pick_b ? ejb_cycle : eja_cycle;
      job_src_slot <= pick_b ? ejb_src_slot : eja_src_slot;
    end
  end

  // ISSUE
  // Words are issued in order: the two header words, then one receive-buffer read per
  // payload word. Every issued word takes a credit that returns when the port takes it.
  logic       issue_req;
  logic [6:0] issue_left;                // words still to issue, the pending one included
  logic [6:0] issue_left_next;
  logic       issue_first;               // next word is header word 0
  logic       issue_header;
  logic       issue_go;
  logic       issue_last;
  logic       issue_req_next;
  logic       issue_hold;
  logic [8:0] read_addr;
  logic [2:0] credits_used;
  logic       credit_free;
  logic       port_take;

  assign issue_go = issue_req & (issue_header | (src_b ? rb_gnt : ra_gnt));
  assign issue_last = issue_go & (issue_left == 7'd1);
  assign issue_left_next = issue_left - {6'd0, issue_go};
  assign issue_hold = issue_req & ~issue_go;
  assign port_take = fab_out_valid & fab_out_ready;
  assign credit_free = (credits_used != 3'(CREDITS)) | port_take;

  assign ra_req = issue_req & ~issue_header & ~src_b;
  assign rb_req = issue_req & ~issue_header & src_b;
  assign ra_addr = read_addr;
  assign rb_addr = read_addr;

  always_comb begin
    issue_req_next = 1'b0;
    if (accept) begin
      issue_req_next = credit_free;
    end else if (issue_hold) begin
      issue_req_next = 1'b1;
    end else if ((state == STATE_SEND) & (issue_left_next != 7'd0)) begin
      issue_req_next = credit_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_req <= 1'b0;
      credits_used <= '0;
    end else begin
      issue_req <= issue_req_next;
      credits_used <= credits_used + {2'd0, issue_req_next & ~issue_hold} - {2'd0, port_take};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_left <= '0;
      issue_first <= 1'b0;
      issue_header <= 1'b0;
      read_addr <= '0;
    end else if (accept) begin
      issue_left <= pick_words + 7'd2;
      issue_first <= 1'b1;
      issue_header <= 1'b1;
      read_addr <= {pick_b ? ejb_slot : eja_slot, 6'd0};
    end else if (issue_go) begin
      issue_left <= issue_left_next;
      issue_first <= 1'b0;
      issue_header <= issue_first;
      read_addr <= read_addr + {8'd0, ~issue_header};
    end
  end

  // READ PIPELINE
  // Issued words move with the two-cycle read latency, so headers and payload keep order.
  logic [1:0] stage_valid;
  logic [1:0] stage_header;
  logic [1:0] stage_first;
  logic [1:0] stage_last;
  logic [1:0] stage_src_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_header <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_src_b <= '0;
    end else begin
      stage_valid <= {stage_valid[0], issue_go};
      stage_header <= {stage_header[0], issue_header};
      stage_first <= {stage_first[0], issue_first};
      stage_last <= {stage_last[0], issue_left == 7'd1};
      stage_src_b <= {stage_src_b[0], src_b};
    end
  end

  logic        arrive_valid;
  logic [31:0] arrive_data;
  logic        arrive_last;
  logic [31:0] header_word;

  assign header_word = stage_first[1] ? {stage_src_b[1], job_src_slot, job_cycle, job_length, 7'd0}
                                      : {12'd0, job_time};
  assign arrive_valid = stage_valid[1] & (stage_header[1] | (stage_src_b[1] ? rb_rvalid : ra_rvalid));
  assign arrive_data = stage_header[1] ? header_word : (stage_src_b[1] ? rb_rdata : ra_rdata);
  assign arrive_last = stage_last[1];

  // OUTPUT BUFFER
  // fab_out_ready is taken straight from the port and only steers loads into registers, so
  // every word leaves the output register exactly once whatever ready does.
  logic [1:0]                   queue_count;
  logic [QUEUE_DEPTH-1:0][32:0] queue_word;
  logic                         out_free;
  logic                         queue_pop;
  logic                         queue_push;
  logic [1:0]                   push_position;
  logic                         out_load;
  logic [32:0]                  out_next;
  logic                         out_clk;

  assign out_free = ~fab_out_valid | fab_out_ready;
  assign queue_pop = out_free & (queue_count != 2'd0);
  assign queue_push = arrive_valid & ~(out_free & (queue_count == 2'd0));
  assign push_position = queue_count - {1'b0, queue_pop};
  assign out_load = out_free & ((queue_count != 2'd0) | arrive_valid);
  assign out_next = (queue_count != 2'd0) ? queue_word[0] : {arrive_last, arrive_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_out_valid <= 1'b0;
      queue_count <= '0;
    end else begin
      if (out_free) begin
        fab_out_valid <= (queue_count != 2'd0) | arrive_valid;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  frgw_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_out_last <= 1'b0;
      fab_out_data <= '0;
    end else begin
      fab_out_last <= out_next[32];
      fab_out_data <= out_next[31:0];
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        take_push;
    logic        take_shift;
    logic        entry_clk;
    logic [32:0] entry;

    assign take_push = queue_push & (push_position == 2'(i));
    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign take_shift = queue_pop & (queue_count > 2'(i + 1));
    end else begin : g_last
      assign take_shift = 1'b0;
    end

    frgw_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (take_push | take_shift),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (take_push) begin
        entry <= {arrive_last, arrive_data};
      end else begin
        entry <= queue_word[(i + 1) % QUEUE_DEPTH];
      end
    end

    assign queue_word[i] = entry;
  end

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (accept) begin
          state_next = STATE_SEND;
        end
      end
      STATE_SEND: begin
        if (issue_last) begin
          state_next = STATE_END;
        end
      end
      default: begin
        if (~lg_req | lg_gnt) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // RELEASE AND LOG
  // The slot is free once its last word has been read, and the log entry is queued then.
  logic finish;
  logic log_clk;

  assign finish = (state == STATE_END) & (state_next == STATE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_a_valid <= 1'b0;
      rel_b_valid <= 1'b0;
      rel_a_slot <= '0;
      rel_b_slot <= '0;
    end else begin
      rel_a_valid <= finish & ~src_b;
      rel_b_valid <= finish & src_b;
      rel_a_slot <= job_slot;
      rel_b_slot <= job_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lg_req <= 1'b0;
    end else if (finish) begin
      lg_req <= 1'b1;
    end else if (lg_gnt) begin
      lg_req <= 1'b0;
    end
  end

  frgw_clock_gate u_log_gate (
    .clk        (clk),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      lg_index <= '0;
      lg_time <= '0;
    end else begin
      lg_index <= job_index;
      lg_time <= job_time;
    end
  end

  assign lg_kind = LOG_ROUTED_FABRIC;

  // COUNTER
  logic        sent_load;
  logic        sent_clk;
  logic [15:0] sent_count;

  assign sent_load = counter_clear | (port_take & fab_out_last & ~&sent_count);

  frgw_clock_gate u_sent_gate (
    .clk        (clk),
    .enable     (sent_load),
    .test_enable(scan_en),
    .gated_clk  (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count <= '0;
    end else if (counter_clear) begin
      sent_count <= '0;
    end else begin
      sent_count <= sent_count + 16'd1;
    end
  end

  assign cnt_fabric_out = sent_count;

endmodule
