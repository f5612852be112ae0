// Fabric ingress from the switch into the transmit buffers.
module frgw_fab_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] fab_in_data,
  input  logic        fab_in_last,
  input  logic        fab_in_valid,
  output logic        fab_in_ready,
  output logic        lk_req,
  output logic [18:0] lk_key,
  input  logic        lk_gnt,
  input  logic        lk_resp,
  input  logic        lk_hit,
  input  logic [1:0]  lk_dest_kind,
  input  logic [10:0] lk_dest_slot,
  input  logic [8:0]  lk_buf_base,
  input  logic [6:0]  lk_buf_size,
  input  logic [8:0]  lk_index,
  input  logic [5:0]  fa_cycle,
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic        cl_full,
  input  logic        cl_busy,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]  cl_entry,
  output logic        cm_valid,
  output logic [5:0]  cm_entry,
  output logic        ab_valid,
  output logic [5:0]  ab_entry,
  output logic        ta_req,
  input  logic        ta_gnt,
  output logic [8:0]  ta_addr,
  output logic [31:0] ta_wdata,
  output logic        tb_req,
  input  logic        tb_gnt,
  output logic [8:0]  tb_addr,
  output logic [31:0] tb_wdata,
  input  logic        counter_clear,
  output logic [15:0] cnt_drop,
  output logic [15:0] cnt_fabric_in
);

  localparam int SKID_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    CHECK,
    CLAIM,
    PAYLOAD,
    COMMIT,
    ABORT,
    DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  // PIN REGISTERS
  logic [31:0] in_data;
  logic        in_last;
  logic        in_valid;
  logic        ready_d1;
  logic        accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_last <= 1'b0;
      in_valid <= 1'b0;
      ready_d1 <= 1'b0;
    end else begin
      in_data <= fab_in_data;
      in_last <= fab_in_last;
      in_valid <= fab_in_valid;
      ready_d1 <= fab_in_ready;
    end
  end

  // A word is taken in the cycle where valid and the registered ready are both high. Its pin
  // register is read one cycle later, together with the ready that allowed it.
  assign accept = in_valid & ready_d1;

  // SKID BUFFER
  logic [SKID_DEPTH-1:0][32:0] skid;
  logic [2:0]  skid_write;
  logic [2:0]  skid_read;
  logic [2:0]  skid_count;
  logic [2:0]  skid_count_next;
  logic        skid_valid;
  logic        pop;
  logic [32:0] head;
  logic [31:0] head_data;
  logic        head_last;

  assign skid_count = skid_write - skid_read;
  assign skid_valid = skid_count != 3'd0;
  assign head = skid[skid_read[1:0]];
  assign head_data = head[31:0];
  assign head_last = head[32];
  assign skid_count_next = skid_count + {2'd0, accept} - {2'd0, pop};

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic        place_clk;
    logic [32:0] place;

    frgw_clock_gate u_place_gate (
      .clk        (clk),
      .enable     (accept & (skid_write[1:0] == 2'(i))),
      .test_enable(scan_en),
      .gated_clk  (place_clk)
    );

    always_ff @(posedge place_clk or negedge rst_n) begin
      if (!rst_n) begin
        place <= '0;
      end else begin
        place <= {in_last, in_data};
      end
    end

    assign skid[i] = place;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
    end else begin
      if (accept) begin
        skid_write <= skid_write + 3'd1;
      end
      if (pop) begin
        skid_read <= skid_read + 3'd1;
      end
    end
  end

  // READY
  // Up to two words can arrive after this decision, one allowed by the ready on the pin now and
  // one by the value set here, so ready is set only when both fit.
  logic hold;
  logic room;

  assign hold = (state_next == LOOKUP) | (state_next == CHECK) | (state_next == CLAIM);
  assign room = ({1'b0, skid_count_next} + {3'd0, fab_in_ready} + 4'd1) <= 4'(SKID_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_in_ready <= 1'b0;
    end else begin
      fab_in_ready <= enable & room & ~hold;
    end
  end

  // HEADER
  logic        header_clk;
  logic        header_load;
  logic        header_channel;
  logic [10:0] header_slot;
  logic [5:0]  header_cycle;
  logic [6:0]  header_length;
  logic [6:0]  header_words;

  assign header_load = (state == IDLE) & skid_valid & ~head_last;

  frgw_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_load),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_channel <= 1'b0;
      header_slot <= '0;
      header_cycle <= '0;
      header_length <= '0;
      header_words <= '0;
    end else begin
      header_channel <= head_data[31];
      header_slot <= head_data[30:20];
      header_cycle <= head_data[19:14];
      header_length <= head_data[13:7];
      header_words <= {1'b0, head_data[13:8]} + {6'd0, head_data[7]};
    end
  end

  assign lk_key = {1'b1, header_channel, header_slot, header_cycle};

  // ROUTE
  logic        route_clk;
  logic        route_load;
  logic        route_hit;
  logic [1:0]  route_kind;
  logic [10:0] route_slot;
  logic [8:0]  route_base;
  logic [6:0]  route_size;
  logic [8:0]  route_index;
  logic        route_ok;
  logic [5:0]  fetch_cycle;
  logic [10:0] fetch_slot;
  logic [5:0]  target_cycle;

  assign route_load = (state == LOOKUP) & lk_resp;

  frgw_clock_gate u_route_gate (
    .clk        (clk),
    .enable     (route_load),
    .test_enable(scan_en),
    .gated_clk  (route_clk)
  );

  always_ff @(posedge route_clk or negedge rst_n) begin
    if (!rst_n) begin
      route_hit <= 1'b0;
      route_kind <= '0;
      route_slot <= '0;
      route_base <= '0;
      route_size <= '0;
      route_index <= '0;
    end else begin
      route_hit <= lk_hit;
      route_kind <= lk_dest_kind;
      route_slot <= lk_dest_slot;
      route_base <= lk_buf_base;
      route_size <= lk_buf_size;
      route_index <= lk_index;
    end
  end

  assign route_ok = ~route_kind[1] & (header_length != 7'd0) & (route_size != 7'd0) & (header_words <= route_size);
  assign fetch_cycle = route_kind[0] ? fb_cycle : fa_cycle;
  assign fetch_slot = route_kind[0] ? fb_slot : fa_slot;
  assign target_cycle = (route_slot >= fetch_slot) ? fetch_cycle : fetch_cycle + 6'd1;

  assign cl_channel = route_kind[0];
  assign cl_slot = route_slot;
  assign cl_base = route_base;
  assign cl_words = header_words;
  assign cl_length = header_length;
  assign cl_index = route_index;

  // BUFFER WRITE
  logic        write_clk;
  logic        write_load;
  logic        write_valid;
  logic        write_grant;
  logic        write_free;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [8:0]  buffer_pointer;
  logic [6:0]  payload_left;

  assign write_grant = write_valid & (route_kind[0] ? tb_gnt : ta_gnt);
  assign write_free = ~write_valid | write_grant;

  frgw_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_load),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_address <= buffer_pointer;
      write_data <= head_data;
    end
  end

  assign ta_req = write_valid & ~route_kind[0];
  assign tb_req = write_valid & route_kind[0];
  assign ta_addr = write_address;
  assign tb_addr = write_address;
  assign ta_wdata = write_data;
  assign tb_wdata = write_data;

  // SEQUENCE
  logic stamp_pending;                  // word 1 not yet taken
  logic ended;                          // last word already taken
  logic ended_now;
  logic stamp_pop;
  logic payload_pop;
  logic payload_early;
  logic payload_late;
  logic count_drop;
  logic count_written;
  logic drop_next;

  assign stamp_pop = stamp_pending & skid_valid & ((state == LOOKUP) | (state == CHECK) | (state == CLAIM) | (state == PAYLOAD));
  assign ended_now = ended | (stamp_pop & head_last);
  assign payload_pop = (state == PAYLOAD) & ~stamp_pending & ~ended & skid_valid & write_free;
  assign payload_early = head_last & (payload_left != 7'd1);
  assign payload_late = ~head_last & (payload_left == 7'd1);
  assign write_load = payload_pop & ~payload_early & ~payload_late;

  always_comb begin
    state_next = state;
    pop = 1'b0;
    count_drop = 1'b0;
    case (state)
      IDLE: begin
        if (skid_valid) begin
          pop = 1'b1;
          if (head_last) begin
            count_drop = 1'b1;
          end else begin
            state_next = LOOKUP;
          end
        end
      end
      LOOKUP: begin
        pop = stamp_pop;
        if (lk_resp) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        pop = stamp_pop;
        if (route_hit & route_ok & ~ended) begin
          state_next = CLAIM;
        end else begin
          count_drop = route_hit;
          if (ended_now) begin
            state_next = IDLE;
          end else begin
            state_next = DRAIN;
          end
        end
      end
      CLAIM: begin
        pop = stamp_pop;
        if (cl_done) begin
          if (cl_ok) begin
            state_next = PAYLOAD;
          end else begin
            count_drop = 1'b1;
            if (ended_now) begin
            state_next = IDLE;
          end else begin
            state_next = DRAIN;
          end
          end
        end
      end
      PAYLOAD: begin
        pop = stamp_pop | payload_pop;
        if (ended_now) begin
          state_next = ABORT;
        end else if (payload_pop & (payload_early | payload_late)) begin
          state_next = ABORT;
        end else if (payload_pop & head_last) begin
          state_next = COMMIT;
        end
      end
      COMMIT: begin
        if (write_free) begin
          state_next = IDLE;
        end
      end
      ABORT: begin
        if (write_free) begin
          count_drop = 1'b1;
          if (ended) begin
            state_next = IDLE;
          end else begin
            state_next = DRAIN;
          end
        end
      end
      DRAIN: begin
        pop = skid_valid;
        if (skid_valid & head_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign count_written = (state == COMMIT) & write_free;
  assign drop_next = (state == ABORT) & write_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stamp_pending <= 1'b0;
      ended <= 1'b0;
      lk_req <= 1'b0;
      cl_req <= 1'b0;
      cl_cycle <= '0;
      cm_valid <= 1'b0;
      ab_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      state <= state_next;
      cm_valid <= count_written;
      ab_valid <= drop_next;

      if (header_load) begin
        stamp_pending <= 1'b1;
        ended <= 1'b0;
        lk_req <= 1'b1;
      end else if (lk_gnt) begin
        lk_req <= 1'b0;
      end

      if (stamp_pop) begin
        stamp_pending <= 1'b0;
        ended <= head_last;
      end else if (payload_pop & head_last) begin
        ended <= 1'b1;
      end

      if ((state == CHECK) & (state_next == CLAIM)) begin
        cl_req <= 1'b1;
        cl_cycle <= target_cycle;
      end else if (cl_done) begin
        cl_req <= 1'b0;
      end

      if (write_load) begin
        write_valid <= 1'b1;
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
    end
  end

  // PAYLOAD POSITION
  logic position_clk;
  logic claimed;

  assign claimed = (state == CLAIM) & cl_done & cl_ok;

  frgw_clock_gate u_position_gate (
    .clk        (clk),
    .enable     (claimed | write_load),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_entry <= '0;
      buffer_pointer <= '0;
      payload_left <= '0;
    end else if (claimed) begin
      cm_entry <= cl_entry;
      buffer_pointer <= route_base;
      payload_left <= header_words;
    end else begin
      buffer_pointer <= buffer_pointer + 9'd1;
      payload_left <= payload_left - 7'd1;
    end
  end

  assign ab_entry = cm_entry;

  // COUNTERS
  logic [1:0]       count_event;
  logic [1:0][15:0] count_value;

  assign count_event[0] = count_drop;
  assign count_event[1] = count_written;

  for (genvar k = 0; k < 2; k++) begin : g_counter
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

  assign cnt_drop = count_value[0];
  assign cnt_fabric_in = count_value[1];

endmodule
