// Transmit scheduler that fetches PDUs of one channel into its transmit FIFO.
module frgw_tx_sched #(
  parameter logic CHANNEL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pe_clr_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] snap,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        snap_valid,
  input  logic        snap_new,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] cfg_words,        // CFG0..CFG3
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  fetch_lead,
  output logic        q_req,
  output logic [10:0] q_slot,
  output logic [5:0]  q_cycle,
  input  logic        q_resp,
  input  logic        q_hit,
  input  logic [5:0]  q_entry,
  input  logic [8:0]  q_base,
  input  logic [6:0]  q_words,
  input  logic [6:0]  q_length,
  output logic        d_valid,
  output logic [5:0]  d_entry,
  output logic        buf_req,
  input  logic        buf_gnt,
  output logic [8:0]  buf_addr,
  input  logic        buf_rvalid,
  input  logic [31:0] buf_rdata,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [35:0] tx_data,
  output logic        fetch_active,
  output logic [5:0]  fetch_cycle,
  output logic [10:0] fetch_slot,
  input  logic        counter_clear,
  output logic [15:0] cnt_tx_pdus
);

  import frgw_pkg::SNAP_ACTIVE;
  import frgw_pkg::KIND_HEADER;
  import frgw_pkg::KIND_PAYLOAD;

  localparam int QUEUE_DEPTH = 4;       // covers the two-cycle read latency at one word per cycle
  localparam logic [10:0] LAST_SLOT = 11'd2047;

  typedef enum logic [2:0] {
    IDLE,
    ASK,
    ANSWER,
    HEADER,
    PAYLOAD
  } state_t;

  // SNAPSHOT AND CONFIGURATION
  logic [5:0]  snap_cycle;
  logic [13:0] macrotick;
  logic [10:0] slot_counter;
  logic [1:0]  segment;
  logic [9:0]  static_slot_length;
  logic [5:0]  action_point_offset;
  logic [10:0] static_slots;
  logic        run;

  assign snap_cycle = snap[5:0];
  assign macrotick = snap[19:6];
  assign slot_counter = CHANNEL ? snap[41:31] : snap[30:20];
  assign segment = snap[43:42];
  assign static_slot_length = cfg_words[25:16];
  assign action_point_offset = cfg_words[31:26];
  assign static_slots = cfg_words[42:32];
  assign run = pe_clr_n & snap_valid & snap[SNAP_ACTIVE];

  // FETCH POINT
  // The static action point is kept as a running sum and compared with macrotick plus lead,
  // so that max(0, AP - lead) needs no signed arithmetic.
  state_t      state;
  logic [14:0] lead_time;
  logic [11:0] next_counter;
  logic [15:0] action_point;
  logic        cycle_done;
  logic        due;
  logic        settle;
  logic        in_static;
  logic        static_due;
  logic        dynamic_due;
  logic        new_cycle;
  logic        issue;

  assign in_static = fetch_slot <= static_slots;
  assign static_due = {1'b0, lead_time} >= action_point;
  assign dynamic_due = (segment == 2'd1) & (next_counter >= {1'b0, fetch_slot});
  assign new_cycle = snap_cycle != fetch_cycle;
  assign issue = (state == IDLE) & ~new_cycle & ~settle & due;

  logic snapshot_clk;

  frgw_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snap_new),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_time <= '0;
      next_counter <= '0;
    end else begin
      lead_time <= {1'b0, macrotick} + {7'd0, fetch_lead};
      next_counter <= {1'b0, slot_counter} + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
    end else begin
      due <= ~cycle_done & (in_static ? static_due : dynamic_due);
    end
  end

  logic position_clk;
  logic position_load;

  assign position_load = ~run | ((state == IDLE) & new_cycle) | issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      settle <= 1'b1;
    end else begin
      fetch_active <= run;
      settle <= ~run | ((state == IDLE) & new_cycle);
    end
  end

  frgw_clock_gate u_position_gate (
    .clk        (clk),
    .enable     (position_load),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_cycle <= '0;
      fetch_slot <= 11'd1;
      action_point <= '0;
      cycle_done <= 1'b0;
    end else if (~run | new_cycle) begin
      fetch_cycle <= snap_cycle;
      fetch_slot <= 11'd1;
      action_point <= {10'd0, action_point_offset};
      cycle_done <= 1'b0;
    end else begin
      action_point <= action_point + {6'd0, static_slot_length};
      if (fetch_slot == LAST_SLOT) begin
        cycle_done <= 1'b1;
      end else begin
        fetch_slot <= fetch_slot + 11'd1;
      end
    end
  end

  // QUERY
  logic       stream_clk;
  logic       stream_load;
  logic [5:0] entry;
  logic [6:0] length;
  logic [8:0] read_address;
  logic [6:0] issue_left;
  logic [6:0] receive_left;

  logic query_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_req <= 1'b0;
    end else begin
      q_req <= run & issue;
    end
  end

  frgw_clock_gate u_query_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (query_clk)
  );

  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_slot <= '0;
      q_cycle <= '0;
    end else begin
      q_slot <= fetch_slot;
      q_cycle <= fetch_cycle;
    end
  end

  assign stream_load = (state == ANSWER) & q_resp & q_hit;

  frgw_clock_gate u_stream_gate (
    .clk        (clk),
    .enable     (stream_load),
    .test_enable(scan_en),
    .gated_clk  (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      length <= '0;
    end else begin
      entry <= q_entry;
      length <= q_length;
    end
  end

  // OUTPUT QUEUE
  // Every word in the queue or still on its way from the buffer holds one of the queue places,
  // so a read is issued only when its data is sure to find room.
  logic [QUEUE_DEPTH-1:0][33:0] queue;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  reserved;
  logic        push;
  logic        push_header;
  logic        pop;
  logic        read_grant;
  logic [33:0] push_word;
  logic [33:0] head;
  logic        head_last;

  assign push_header = (state == HEADER);
  assign push = push_header | (buf_rvalid & (receive_left != 7'd0));
  assign push_word = push_header ? {1'b1, 1'b0, 5'd0, q_slot, length, 3'd0, q_cycle} : {1'b0, receive_left == 7'd1, buf_rdata};
  assign tx_valid = fetch_active & (write_pointer != read_pointer);
  assign pop = tx_valid & tx_ready;
  assign head = queue[read_pointer[1:0]];
  assign head_last = head[32];
  assign tx_data = {head[33], head[32], head[33] ? KIND_HEADER : KIND_PAYLOAD, head[31:0]};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        place_clk;
    logic [33:0] place;

    frgw_clock_gate u_place_gate (
      .clk        (clk),
      .enable     (push & (write_pointer[1:0] == 2'(i))),
      .test_enable(scan_en),
      .gated_clk  (place_clk)
    );

    always_ff @(posedge place_clk or negedge rst_n) begin
      if (!rst_n) begin
        place <= '0;
      end else begin
        place <= push_word;
      end
    end

    assign queue[i] = place;
  end

  // BUFFER READS
  assign buf_req = (state == PAYLOAD) & (issue_left != 7'd0) & (reserved < 3'(QUEUE_DEPTH));
  assign buf_addr = read_address;
  assign read_grant = buf_req & buf_gnt;

  logic address_clk;

  frgw_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (stream_load | read_grant),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (stream_load) begin
      read_address <= q_base;
    end else begin
      read_address <= read_address + 9'd1;
    end
  end

  // STREAM CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      issue_left <= '0;
      receive_left <= '0;
      d_valid <= 1'b0;
      d_entry <= '0;
    end else if (!run) begin
      state <= IDLE;
      write_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      issue_left <= '0;
      receive_left <= '0;
      d_valid <= 1'b0;
    end else begin
      d_valid <= 1'b0;
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      reserved <= reserved + {2'd0, push_header} + {2'd0, read_grant} - {2'd0, pop};
      if (read_grant) begin
        issue_left <= issue_left - 7'd1;
      end
      if (buf_rvalid & (receive_left != 7'd0)) begin
        receive_left <= receive_left - 7'd1;
      end
      case (state)
        IDLE: begin
          if (issue) begin
            state <= ASK;
          end
        end
        ASK: begin
          state <= ANSWER;
        end
        ANSWER: begin
          if (!(q_resp & q_hit)) begin
            state <= IDLE;
          end else if (q_words == 7'd0) begin
            d_valid <= 1'b1;
            d_entry <= q_entry;
            state <= IDLE;
          end else begin
            issue_left <= q_words;
            receive_left <= q_words;
            state <= HEADER;
          end
        end
        HEADER: begin
          state <= PAYLOAD;
        end
        PAYLOAD: begin
          if (pop & head_last) begin
            d_valid <= 1'b1;
            d_entry <= entry;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PDU COUNTER
  logic counter_clk;
  logic count_pdu;

  assign count_pdu = run & (state == PAYLOAD) & pop & head_last;

  frgw_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (counter_clear | count_pdu),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_tx_pdus <= '0;
    end else if (counter_clear) begin
      cnt_tx_pdus <= '0;
    end else if (~&cnt_tx_pdus) begin
      cnt_tx_pdus <= cnt_tx_pdus + 16'd1;
    end
  end

endmodule
