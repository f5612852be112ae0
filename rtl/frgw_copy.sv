// Copy engine from a receive slot into a transmit message buffer.
module frgw_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cja_valid,          // job from rx writer A
  output logic        cja_ready,
  input  logic [2:0]  cja_slot,
  input  logic [6:0]  cja_words,
  input  logic [6:0]  cja_length,
  input  logic [1:0]  cja_dest_kind,
  input  logic [10:0] cja_dest_slot,
  input  logic [8:0]  cja_buf_base,
  input  logic [6:0]  cja_buf_size,
  input  logic [8:0]  cja_index,
  input  logic [19:0] cja_time,
  input  logic        cjb_valid,          // job from rx writer B
  output logic        cjb_ready,
  input  logic [2:0]  cjb_slot,
  input  logic [6:0]  cjb_words,
  input  logic [6:0]  cjb_length,
  input  logic [1:0]  cjb_dest_kind,
  input  logic [10:0] cjb_dest_slot,
  input  logic [8:0]  cjb_buf_base,
  input  logic [6:0]  cjb_buf_size,
  input  logic [8:0]  cjb_index,
  input  logic [19:0] cjb_time,
  output logic        ra_req,             // receive buffer A read
  input  logic        ra_gnt,
  output logic [8:0]  ra_addr,
  input  logic        ra_rvalid,
  input  logic [31:0] ra_rdata,
  output logic        rb_req,
  input  logic        rb_gnt,
  output logic [8:0]  rb_addr,
  input  logic        rb_rvalid,
  input  logic [31:0] rb_rdata,
  output logic        ta_req,             // transmit buffer A write
  input  logic        ta_gnt,
  output logic [8:0]  ta_addr,
  output logic [31:0] ta_wdata,
  output logic        tb_req,
  input  logic        tb_gnt,
  output logic [8:0]  tb_addr,
  output logic [31:0] tb_wdata,
  input  logic [5:0]  fa_cycle,           // fetch positions of the schedulers
  input  logic [10:0] fa_slot,
  input  logic [5:0]  fb_cycle,
  input  logic [10:0] fb_slot,
  output logic        cl_req,
  output logic        cl_channel,
  output logic [10:0] cl_slot,
  output logic [5:0]  cl_cycle,
  output logic [8:0]  cl_base,
  output logic [6:0]  cl_words,
  output logic [6:0]  cl_length,
  output logic [8:0]  cl_index,
  input  logic        cl_done,
  input  logic        cl_ok,
  input  logic        cl_full,
  input  logic        cl_busy,
  input  logic [5:0]  cl_entry,
  output logic        cm_valid,
  output logic [5:0]  cm_entry,
  output logic        lg_req,
  input  logic        lg_gnt,
  output logic [2:0]  lg_kind,
  output logic [8:0]  lg_index,
  output logic [19:0] lg_time,
  output logic        rel_a_valid,        // receive slot free again
  output logic [2:0]  rel_a_slot,
  output logic        rel_b_valid,
  output logic [2:0]  rel_b_slot,
  input  logic        counter_clear,
  output logic [15:0] cnt_oversize,
  output logic [15:0] cnt_busy,
  output logic [15:0] cnt_full,
  output logic [15:0] cnt_copied,
  output logic [7:0]  lat_rx_to_tx,      // latency monitor of the most recent copied PDU, saturating at 255
  output logic [7:0]  lat_copy
);

  import frgw_pkg::*;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COPY,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    END_COPIED,
    END_OVERSIZE,
    END_BUSY,
    END_FULL
  } ending_t;

  localparam int HOLD_DEPTH = 3;         // read credits: two reads in flight plus one request

  state_t  state;
  state_t  state_next;
  ending_t ending;

  // JOB ARBITER
  // Round robin between the channels: B goes first when A was served last.
  logic last_b;
  logic pick_b;
  logic accept;

  assign pick_b = cjb_valid & (~cja_valid | ~last_b);
  assign accept = (state == STATE_IDLE) & (cja_valid | cjb_valid);
  assign cja_ready = (state == STATE_IDLE) & ~pick_b;
  assign cjb_ready = (state == STATE_IDLE) & pick_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_b <= 1'b0;
    end else if (accept) begin
      last_b <= pick_b;
    end
  end

  // JOB SELECT
  logic [2:0]  pick_slot;
  logic [6:0]  pick_words;
  logic [6:0]  pick_length;
  logic        pick_dest_b;
  logic [10:0] pick_dest_slot;
  logic [8:0]  pick_base;
  logic [6:0]  pick_size;
  logic [8:0]  pick_index;
  logic [19:0] pick_time;
  logic [10:0] fetch_slot;
  logic [5:0]  fetch_cycle;
  logic [5:0]  pick_target;
  logic        pick_oversize;

  assign pick_slot = pick_b ? cjb_slot : cja_slot;
  assign pick_words = pick_b ? cjb_words : cja_words;
  assign pick_length = pick_b ? cjb_length : cja_length;
  assign pick_dest_b = pick_b ? cjb_dest_kind[0] : cja_dest_kind[0];
  assign pick_dest_slot = pick_b ? cjb_dest_slot : cja_dest_slot;
  assign pick_base = pick_b ? cjb_buf_base : cja_buf_base;
  assign pick_size = pick_b ? cjb_buf_size : cja_buf_size;
  assign pick_index = pick_b ? cjb_index : cja_index;
  assign pick_time = pick_b ? cjb_time : cja_time;

  // Target cycle: this cycle while the destination slot has not been fetched yet.
  assign fetch_slot = pick_dest_b ? fb_slot : fa_slot;
  assign fetch_cycle = pick_dest_b ? fb_cycle : fa_cycle;
  assign pick_target = (pick_dest_slot >= fetch_slot) ? fetch_cycle : fetch_cycle + 6'd1;
  assign pick_oversize = (pick_size == 7'd0) | (pick_words == 7'd0) | (pick_words > pick_size);

  // Copy jobs always name a transmit buffer, so bit 1 of the kind is not needed.
  logic unused_kind;

  assign unused_kind = cja_dest_kind[1] ^ cjb_dest_kind[1];

  // JOB REGISTERS
  logic        src_b;
  logic        dest_b;
  logic [2:0]  job_slot;
  logic [6:0]  job_words;
  logic [6:0]  job_length;
  logic [10:0] job_dest_slot;
  logic [8:0]  job_base;
  logic [8:0]  job_index;
  logic [19:0] job_time;
  logic [5:0]  job_target;
  logic        job_clk;

  frgw_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      src_b <= 1'b0;
      dest_b <= 1'b0;
      job_slot <= '0;
      job_words <= '0;
      job_length <= '0;
      job_dest_slot <= '0;
      job_base <= '0;
      job_index <= '0;
      job_time <= '0;
      job_target <= '0;
    end else begin
      src_b <= pick_b;
      dest_b <= pick_dest_b;
      job_slot <= pick_slot;
      job_words <= pick_words;
      job_length <= pick_length;
      job_dest_slot <= pick_dest_slot;
      job_base <= pick_base;
      job_index <= pick_index;
      job_time <= pick_time;
      job_target <= pick_target;
    end
  end

  // CLAIM
  logic       claim_req;
  logic       claim_ok;
  logic [5:0] entry;
  logic       claim_failed;

  assign claim_failed = (state == STATE_COPY) & cl_done & ~cl_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_req <= 1'b0;
      claim_ok <= 1'b0;
      entry <= '0;
    end else begin
      if (accept) begin
        claim_req <= ~pick_oversize;
        claim_ok <= 1'b0;
      end else if (cl_done) begin
        claim_req <= 1'b0;
        claim_ok <= cl_ok;
      end
      if (cl_done & cl_ok) begin
        entry <= cl_entry;
      end
    end
  end

  assign cl_req = claim_req;
  assign cl_channel = dest_b;
  assign cl_slot = job_dest_slot;
  assign cl_cycle = job_target;
  assign cl_base = job_base;
  assign cl_words = job_words;
  assign cl_length = job_length;
  assign cl_index = job_index;

  // READ SIDE
  logic        read_req;
  logic [8:0]  read_addr;
  logic [6:0]  reads_left;
  logic [1:0]  in_flight;
  logic        read_grant;
  logic        read_return;
  logic [31:0] read_data;
  logic [6:0]  reads_left_next;
  logic [1:0]  in_flight_next;
  logic        read_req_next;

  assign ra_req = read_req & ~src_b;
  assign rb_req = read_req & src_b;
  assign ra_addr = read_addr;
  assign rb_addr = read_addr;
  assign read_grant = read_req & (src_b ? rb_gnt : ra_gnt);
  assign read_return = src_b ? rb_rvalid : ra_rvalid;
  assign read_data = src_b ? rb_rdata : ra_rdata;

  // HOLD BUFFER
  // Read data that the transmit bank cannot take at once waits here in order. The read
  // credit keeps requests, reads in flight and held words at HOLD_DEPTH or fewer.
  logic [1:0]                  hold_count;
  logic [HOLD_DEPTH-1:0][31:0] hold_data;
  logic                        hold_push;
  logic                        hold_pop;
  logic [1:0]                  hold_count_next;
  logic [1:0]                  push_position;

  // WRITE SIDE
  logic        write_req;
  logic        write_grant;
  logic [31:0] write_data;
  logic [8:0]  write_addr;
  logic [6:0]  writes_left;
  logic        last_write;

  assign write_data = (hold_count != 2'd0) ? hold_data[0] : read_data;
  assign write_req = (state == STATE_COPY) & claim_ok & ((hold_count != 2'd0) | read_return);
  assign ta_req = write_req & ~dest_b;
  assign tb_req = write_req & dest_b;
  assign ta_addr = write_addr;
  assign tb_addr = write_addr;
  assign ta_wdata = write_data;
  assign tb_wdata = write_data;
  assign write_grant = write_req & (dest_b ? tb_gnt : ta_gnt);
  assign last_write = write_grant & (writes_left == 7'd1);

  assign hold_pop = write_grant & (hold_count != 2'd0);
  assign hold_push = (state == STATE_COPY) & read_return & ~(write_grant & (hold_count == 2'd0));
  assign hold_count_next = hold_count + {1'b0, hold_push} - {1'b0, hold_pop};
  assign push_position = hold_count - {1'b0, hold_pop};

  assign reads_left_next = reads_left - {6'd0, read_grant};
  assign in_flight_next = in_flight + {1'b0, read_grant} - {1'b0, read_return};

  always_comb begin
    read_req_next = 1'b0;
    if (accept) begin
      read_req_next = ~pick_oversize;
    end else if ((state_next == STATE_COPY) & (reads_left_next != 7'd0)) begin
      if (read_req & ~read_grant) begin
        read_req_next = 1'b1;
      end else begin
        read_req_next = ({1'b0, in_flight_next} + {1'b0, hold_count_next}) < 3'(HOLD_DEPTH);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 1'b0;
      in_flight <= '0;
      hold_count <= '0;
    end else begin
      read_req <= read_req_next;
      in_flight <= in_flight_next;
      hold_count <= accept ? 2'd0 : hold_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      reads_left <= '0;
    end else if (accept) begin
      read_addr <= {pick_slot, 6'd0};
      reads_left <= pick_words;
    end else if (read_grant) begin
      read_addr <= read_addr + 9'd1;
      reads_left <= reads_left_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      writes_left <= '0;
    end else if (accept) begin
      write_addr <= pick_base;
      writes_left <= pick_words;
    end else if (write_grant) begin
      write_addr <= write_addr + 9'd1;
      writes_left <= writes_left - 7'd1;
    end
  end

  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_hold
    logic        take_push;
    logic        take_shift;
    logic        hold_clk;
    logic [31:0] word;

    assign take_push = hold_push & (push_position == 2'(i));
    if (i < HOLD_DEPTH - 1) begin : g_shift
      assign take_shift = hold_pop & (hold_count > 2'(i + 1));
    end else begin : g_last
      assign take_shift = 1'b0;
    end

    frgw_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (take_push | take_shift),
      .test_enable(scan_en),
      .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (take_push) begin
        word <= read_data;
      end else begin
        word <= hold_data[(i + 1) % HOLD_DEPTH];
      end
    end

    assign hold_data[i] = word;
  end

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (accept & pick_oversize) begin
          state_next = STATE_DONE;
        end else if (accept) begin
          state_next = STATE_COPY;
        end
      end
      STATE_COPY: begin
        if (claim_failed) begin
          state_next = STATE_DRAIN;
        end else if (last_write) begin
          state_next = STATE_DONE;
        end
      end
      STATE_DRAIN: begin
        if (in_flight_next == 2'd0) begin
          state_next = STATE_DONE;
        end
      end
      default: begin
        if ((ending != END_COPIED) | ~lg_req | lg_gnt) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ending <= END_COPIED;
    end else begin
      state <= state_next;
      if (accept & pick_oversize) begin
        ending <= END_OVERSIZE;
      end else if (accept) begin
        ending <= END_COPIED;
      end else if (claim_failed & cl_busy & ~cl_full) begin
        ending <= END_BUSY;
      end else if (claim_failed) begin
        ending <= END_FULL;
      end
    end
  end

  // Commit in the cycle of the last write, so the entry is pending from the next cycle.
  assign cm_valid = (state == STATE_COPY) & last_write;
  assign cm_entry = entry;

  // RELEASE AND LOG
  logic finish;
  logic log_clk;

  assign finish = (state == STATE_DONE) & (state_next == STATE_IDLE);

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
    end else if (finish & (ending == END_COPIED)) begin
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

  assign lg_kind = LOG_ROUTED_TX;

  // LATENCY MONITOR
  // Wait ages count from the first cycle a job is offered, which is the cycle of its last
  // receive-buffer write unless the writer had it queued behind another job.
  logic [7:0] age_a;
  logic [7:0] age_b;
  logic [7:0] pick_age;
  logic [7:0] since_job;
  logic [7:0] since_read;
  logic [8:0] rx_to_tx_sum;
  logic [8:0] copy_sum;
  logic       monitor_clk;
  logic       latency_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_a <= '0;
      age_b <= '0;
    end else begin
      age_a <= (cja_valid & ~cja_ready) ? age_a + {7'd0, ~&age_a} : 8'd0;
      age_b <= (cjb_valid & ~cjb_ready) ? age_b + {7'd0, ~&age_b} : 8'd0;
    end
  end

  assign pick_age = pick_b ? age_b : age_a;

  frgw_clock_gate u_monitor_gate (
    .clk        (clk),
    .enable     (accept | (state == STATE_COPY)),
    .test_enable(scan_en),
    .gated_clk  (monitor_clk)
  );

  always_ff @(posedge monitor_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_job <= '0;
      since_read <= '0;
    end else if (accept) begin
      since_job <= pick_age + {7'd0, ~&pick_age};
      since_read <= '0;
    end else begin
      since_job <= since_job + {7'd0, ~&since_job};
      since_read <= since_read + {7'd0, ~&since_read};
    end
  end

  // The receive-to-transmit figure counts both end cycles, so two are added to the distance.
  assign rx_to_tx_sum = {1'b0, since_job} + 9'd2;
  assign copy_sum = {1'b0, since_read} + 9'd1;

  frgw_clock_gate u_latency_gate (
    .clk        (clk),
    .enable     (cm_valid),
    .test_enable(scan_en),
    .gated_clk  (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_rx_to_tx <= '0;
      lat_copy <= '0;
    end else begin
      lat_rx_to_tx <= rx_to_tx_sum[8] ? 8'hFF : rx_to_tx_sum[7:0];
      lat_copy <= copy_sum[8] ? 8'hFF : copy_sum[7:0];
    end
  end

  // COUNTERS
  logic [3:0]       count_event;
  logic [3:0][15:0] count_value;

  assign count_event[0] = finish & (ending == END_OVERSIZE);
  assign count_event[1] = finish & (ending == END_BUSY);
  assign count_event[2] = finish & (ending == END_FULL);
  assign count_event[3] = finish & (ending == END_COPIED);

  for (genvar k = 0; k < 4; k++) begin : g_count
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

  assign cnt_oversize = count_value[0];
  assign cnt_busy = count_value[1];
  assign cnt_full = count_value[2];
  assign cnt_copied = count_value[3];

endmodule
