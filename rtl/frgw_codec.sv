// FlexRay frame decoder and encoder of one channel, with its FIFO sides.
module frgw_codec #(
  parameter logic CHANNEL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        scan_en,
  input  logic        rxd,
  output logic        txd,
  output logic        txen_n,
  input  logic        enable,
  input  logic [3:0]  tss_length,
  input  logic [10:0] key_slot,
  input  logic        key_sync,
  input  logic        key_startup,
  input  logic [6:0]  static_length,
  input  logic [5:0]  cycle,
  input  logic [13:0] macrotick,
  input  logic [10:0] slot,
  input  logic [1:0]  segment,
  input  logic        static_ap,
  input  logic        minislot_ap,
  input  logic [21:0] dynamic_room,
  input  logic        send_key,
  input  logic        send_pdu,
  output logic        busy,
  output logic        key_sent,
  output logic        ref_edge,
  output logic        frame_valid,
  output logic        frame_sync,
  output logic        frame_startup,
  output logic [10:0] frame_id,
  output logic [5:0]  frame_cycle,
  output logic        frame_in_slot,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [35:0] rx_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [35:0] tx_data
);

  localparam logic [23:0] CRC_INIT = CHANNEL ? 24'hABCDEF : 24'hFEDCBA;
  localparam logic [1:0] SEGMENT_STATIC = 2'd0;
  localparam logic [1:0] SEGMENT_DYNAMIC = 2'd1;

  typedef enum logic [3:0] {
    RX_IDLE,
    RX_TSS,
    RX_BSS_HIGH,
    RX_BSS_LOW,
    RX_DATA,
    RX_FES_LOW,
    RX_FES_HIGH,
    RX_TRAILER,
    RX_DTS,
    RX_ERROR
  } rx_state_t;

  typedef enum logic [3:0] {
    TX_IDLE,
    TX_TSS,
    TX_FSS,
    TX_BSS_HIGH,
    TX_BSS_LOW,
    TX_DATA,
    TX_FES_LOW,
    TX_FES_HIGH,
    TX_DTS_LOW,
    TX_DTS_HIGH
  } tx_state_t;

  tx_state_t tx_state;
  logic      tx_active;
  logic      fifo_up;                    // low while the FIFO sides are in reset

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      fifo_up <= 1'b0;
    end else begin
      fifo_up <= 1'b1;
    end
  end

  // ================================================================ RECEIVE

  // LINE AND STROBE
  logic rx_level;
  logic rx_fall;
  logic rx_strobe;
  logic rx_resync;

  frgw_bit_strobe u_bit_strobe (
    .clk    (clk),
    .rst_n  (rst_n),
    .rxd    (rxd),
    .resync (rx_resync),
    .level  (rx_level),
    .fall   (rx_fall),
    .strobe (rx_strobe)
  );

  // BLIND WINDOW
  // Our own frame comes back through the bus and the synchronizer, so the decoder
  // stays off until the echo has passed.
  logic [3:0] blind_count;
  logic       rx_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blind_count <= 4'd0;
    end else if (tx_active) begin
      blind_count <= 4'd15;
    end else if (blind_count != 4'd0) begin
      blind_count <= blind_count - 4'd1;
    end
  end

  assign rx_on = enable & !tx_active & (blind_count == 4'd0);

  // DECODER STATE
  rx_state_t   rx_state;
  rx_state_t   rx_state_next;
  logic [3:0]  rx_tss_bits;
  logic [6:0]  rx_idle_count;
  logic [2:0]  rx_bit_index;
  logic [8:0]  rx_byte_index;
  logic [6:0]  rx_shift;
  logic [39:0] rx_header;
  logic [31:0] rx_word;
  logic [23:0] rx_crc;
  logic        rx_header_good;
  logic        rx_header_check;
  logic        rx_word_done;
  logic        rx_word_last;
  logic        rx_start;
  logic        rx_in_frame;
  logic        rx_coding_error;
  logic        rx_frame_done;
  logic        rx_end;
  logic        rx_end_ok;
  logic        rx_end_crc_error;
  logic        rx_end_coding_error;
  logic [7:0]  rx_byte;
  logic        rx_byte_done;
  logic [8:0]  rx_payload_last;
  logic [8:0]  rx_frame_last;
  logic        rx_is_payload;
  logic [10:0] rx_crc11;
  logic        rx_crc11_ok;
  logic        rx_data_enable;
  logic        rx_data_clk;
  logic        last_pending;

  assign rx_byte = {rx_shift[6:0], rx_level};
  assign rx_byte_done = rx_strobe & (rx_state == RX_DATA) & (rx_bit_index == 3'd7);
  assign rx_payload_last = 9'd4 + {1'b0, rx_header[23:17], 1'b0};
  assign rx_frame_last = 9'd7 + {1'b0, rx_header[23:17], 1'b0};
  assign rx_is_payload = (rx_byte_index >= 9'd5) & (rx_byte_index <= rx_payload_last);
  assign rx_start = rx_on & (rx_state == RX_IDLE) & rx_fall;
  assign rx_resync = (rx_state == RX_IDLE) | (rx_state == RX_BSS_LOW);
  assign rx_in_frame = (rx_state == RX_BSS_HIGH) | (rx_state == RX_BSS_LOW) | (rx_state == RX_DATA) |
                       (rx_state == RX_FES_LOW) | (rx_state == RX_FES_HIGH);

  always_comb begin
    rx_state_next = rx_state;
    rx_coding_error = 1'b0;
    rx_frame_done = 1'b0;
    case (rx_state)
      RX_IDLE: begin
        if (rx_start) begin
          rx_state_next = RX_TSS;
        end
      end
      RX_TSS: begin
        if (rx_strobe) begin
          if (!rx_level) begin
            if (rx_tss_bits == 4'd15) begin
              rx_state_next = RX_ERROR;
            end
          end else if (rx_tss_bits >= 4'd2) begin
            rx_state_next = RX_BSS_HIGH;
          end else begin
            rx_state_next = RX_IDLE;
          end
        end
      end
      RX_BSS_HIGH: begin
        if (rx_strobe) begin
          if (rx_level) begin
            rx_state_next = RX_BSS_LOW;
          end else begin
            rx_state_next = RX_ERROR;
            rx_coding_error = 1'b1;
          end
        end
      end
      RX_BSS_LOW: begin
        if (rx_strobe) begin
          if (rx_level) begin
            rx_state_next = RX_ERROR;
            rx_coding_error = 1'b1;
          end else begin
            rx_state_next = RX_DATA;
          end
        end
      end
      RX_DATA: begin
        if (rx_byte_done) begin
          if (rx_byte_index == rx_frame_last) begin
            rx_state_next = RX_FES_LOW;
          end else begin
            rx_state_next = RX_BSS_HIGH;
          end
        end
      end
      RX_FES_LOW: begin
        if (rx_strobe) begin
          if (rx_level) begin
            rx_state_next = RX_ERROR;
            rx_coding_error = 1'b1;
          end else begin
            rx_state_next = RX_FES_HIGH;
          end
        end
      end
      RX_FES_HIGH: begin
        if (rx_strobe) begin
          if (rx_level) begin
            rx_state_next = RX_TRAILER;
            rx_frame_done = 1'b1;
          end else begin
            rx_state_next = RX_ERROR;
            rx_coding_error = 1'b1;
          end
        end
      end
      RX_TRAILER: begin
        if (rx_strobe & rx_level) begin
          rx_state_next = RX_IDLE;
        end else if (rx_strobe) begin
          rx_state_next = RX_DTS;
        end
      end
      RX_DTS: begin
        if (rx_level) begin
          rx_state_next = RX_IDLE;
        end
      end
      RX_ERROR: begin
        if (rx_level & (rx_idle_count == 7'd87)) begin
          rx_state_next = RX_IDLE;
        end
      end
      default: begin
        rx_state_next = RX_ERROR;
      end
    endcase

    // A frame cut by our own transmission or a disabled channel ends as a coding error.
    if (!rx_on) begin
      rx_state_next = RX_IDLE;
      rx_coding_error = rx_in_frame;
      rx_frame_done = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state <= RX_IDLE;
      rx_tss_bits <= 4'd0;
      rx_idle_count <= 7'd0;
    end else begin
      rx_state <= rx_state_next;

      if (rx_start) begin
        rx_tss_bits <= 4'd0;
      end else if ((rx_state == RX_TSS) & rx_strobe & !rx_level & (rx_tss_bits != 4'd15)) begin
        rx_tss_bits <= rx_tss_bits + 4'd1;
      end

      if ((rx_state != RX_ERROR) | !rx_level) begin
        rx_idle_count <= 7'd0;
      end else if (rx_idle_count != 7'd127) begin
        rx_idle_count <= rx_idle_count + 7'd1;
      end
    end
  end

  // BYTE ASSEMBLY
  assign rx_data_enable = rx_start | (rx_strobe & (rx_state == RX_DATA));

  frgw_clock_gate u_rx_data_gate (
    .clk         (clk),
    .enable      (rx_data_enable),
    .test_enable (scan_en),
    .gated_clk   (rx_data_clk)
  );

  always_ff @(posedge rx_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_bit_index <= 3'd0;
      rx_byte_index <= 9'd0;
      rx_shift <= 7'd0;
      rx_header <= 40'd0;
      rx_word <= 32'd0;
    end else if (rx_start) begin
      rx_bit_index <= 3'd0;
      rx_byte_index <= 9'd0;
    end else begin
      rx_shift <= rx_byte[6:0];
      rx_bit_index <= rx_bit_index + 3'd1;
      if (rx_bit_index == 3'd7) begin
        rx_byte_index <= rx_byte_index + 9'd1;
        if (rx_byte_index < 9'd5) begin
          rx_header <= {rx_header[31:0], rx_byte};
        end else if (rx_is_payload & !last_pending) begin
          // the last word of an odd length holds two bytes, left aligned
          if ((rx_byte_index == rx_payload_last) & rx_header[17]) begin
            rx_word <= {rx_word[7:0], rx_byte, 16'h0000};
          end else begin
            rx_word <= {rx_word[23:0], rx_byte};
          end
        end
      end
    end
  end

  frgw_crc24 #(
    .INIT (CRC_INIT)
  ) u_rx_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (rx_start),
    .shift   (rx_strobe & (rx_state == RX_DATA)),
    .data    (rx_level),
    .crc     (rx_crc)
  );

  // HEADER CHECK
  frgw_crc11 u_rx_crc11 (
    .data (rx_header[36:17]),
    .crc  (rx_crc11)
  );

  assign rx_crc11_ok = (rx_crc11 == rx_header[16:6]) & (rx_header[34:24] != 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_header_check <= 1'b0;
      rx_header_good <= 1'b0;
      frame_in_slot <= 1'b0;
      rx_word_done <= 1'b0;
      rx_word_last <= 1'b0;
      rx_end <= 1'b0;
      rx_end_ok <= 1'b0;
      rx_end_crc_error <= 1'b0;
      rx_end_coding_error <= 1'b0;
    end else begin
      rx_header_check <= rx_byte_done & (rx_byte_index == 9'd4);
      if (rx_start) begin
        rx_header_good <= 1'b0;
        frame_in_slot <= 1'b0;
      end else if (rx_header_check) begin
        rx_header_good <= rx_crc11_ok;
        frame_in_slot <= (rx_header[34:24] == slot) & (rx_header[5:0] == cycle) & (segment == SEGMENT_STATIC);
      end

      rx_word_done <= rx_byte_done & rx_is_payload & ((rx_byte_index[1:0] == 2'b00) | (rx_byte_index == rx_payload_last));
      rx_word_last <= rx_byte_index == rx_payload_last;

      rx_end <= rx_frame_done | rx_coding_error;
      rx_end_ok <= rx_frame_done & rx_header_good & (rx_crc == 24'd0);
      rx_end_crc_error <= rx_frame_done & (rx_crc != 24'd0);
      rx_end_coding_error <= rx_coding_error;
    end
  end

  // FRAME SUMMARY
  assign ref_edge = rx_on & (rx_state == RX_BSS_LOW) & rx_fall & (rx_byte_index == 9'd0);
  assign frame_valid = rx_end & rx_end_ok;
  assign frame_sync = rx_header[36];
  assign frame_startup = rx_header[35];
  assign frame_id = rx_header[34:24];
  assign frame_cycle = rx_header[5:0];
  assign busy = (rx_state != RX_IDLE) | tx_active;

  // RECEIVE FIFO WORDS
  logic        out_valid;
  logic [35:0] out_data;
  logic        out_free;
  logic        frame_open;
  logic        frame_overflow;
  logic        status_pending;
  logic        status_ok;
  logic        status_crc_error;
  logic        status_coding_error;
  logic        status_overflow;
  logic        status_last;
  logic [19:0] status_time;
  logic        event_free;
  logic        load_status;
  logic        load_last;
  logic        push_header;
  logic        push_word;
  logic        drop_word;
  logic        take_end;
  logic        out_load;
  logic [35:0] out_next;
  logic        out_clk;
  logic        status_clk;

  assign out_free = !out_valid | rx_ready;
  assign event_free = out_free & !status_pending & !last_pending;
  assign load_status = status_pending & out_free;
  assign load_last = !status_pending & last_pending & out_free;
  assign push_header = rx_header_check & rx_crc11_ok & event_free;
  assign push_word = rx_word_done & !rx_word_last & frame_open & !frame_overflow & event_free;
  assign drop_word = rx_word_done & !rx_word_last & frame_open & !frame_overflow & !event_free;
  assign take_end = rx_end & frame_open;
  assign out_load = load_status | load_last | push_header | push_word;

  always_comb begin
    if (load_status) begin
      out_next = {1'b0, status_last, frgw_pkg::KIND_STATUS, status_ok, status_crc_error, status_coding_error, status_overflow,
                  8'h00, status_time};
    end else if (load_last) begin
      out_next = {1'b0, 1'b1, frgw_pkg::KIND_PAYLOAD, rx_word};
    end else if (push_header) begin
      out_next = {1'b1, 1'b0, frgw_pkg::KIND_HEADER, rx_header[39:24], rx_header[23:17], 3'b000, rx_header[5:0]};
    end else begin
      out_next = {1'b0, 1'b0, frgw_pkg::KIND_PAYLOAD, rx_word};
    end
  end

  frgw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      out_data <= 36'd0;
    end else begin
      out_data <= out_next;
    end
  end

  frgw_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (take_end),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      status_ok <= 1'b0;
      status_crc_error <= 1'b0;
      status_coding_error <= 1'b0;
      status_overflow <= 1'b0;
      status_last <= 1'b0;
      status_time <= 20'd0;
    end else begin
      status_ok <= rx_end_ok & !frame_overflow;
      status_crc_error <= rx_end_crc_error;
      status_coding_error <= rx_end_coding_error;
      status_overflow <= frame_overflow;
      status_last <= !(rx_end_ok & !frame_overflow) | (rx_header[23:17] == 7'd0);
      status_time <= {cycle, macrotick};
    end
  end

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      out_valid <= 1'b0;
      frame_open <= 1'b0;
      frame_overflow <= 1'b0;
      status_pending <= 1'b0;
      last_pending <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (rx_ready) begin
        out_valid <= 1'b0;
      end

      if (take_end) begin
        frame_open <= 1'b0;
      end else if (push_header) begin
        frame_open <= 1'b1;
      end

      if (push_header) begin
        frame_overflow <= 1'b0;
      end else if (drop_word) begin
        frame_overflow <= 1'b1;
      end

      if (take_end) begin
        status_pending <= 1'b1;
      end else if (load_status) begin
        status_pending <= 1'b0;
      end

      if (take_end) begin
        last_pending <= rx_end_ok & !frame_overflow & (rx_header[23:17] != 7'd0);
      end else if (load_last) begin
        last_pending <= 1'b0;
      end
    end
  end

  assign rx_valid = out_valid;
  assign rx_data = out_data;

  // ================================================================ TRANSMIT

  // HEAD OF THE TRANSMIT FIFO
  // The head is judged one cycle after it appears, so the compares stay off the ready path.
  logic        head_now_stale;
  logic        head_now_match;
  logic [11:0] head_bits;
  logic [1:0]  head_age;
  logic        head_stale;
  logic        head_match;
  logic [14:0] head_micro;
  logic        head_fits;
  logic        slot_is_key;
  logic        pdu_ready;
  logic        scrub;
  logic        start_key;
  logic        start_static;
  logic        start_dynamic;
  logic        start_pdu;
  logic        tx_start;
  logic        pop_header;
  logic        pop_payload;
  logic        tx_from_fifo;

  assign head_now_stale = !tx_data[frgw_pkg::TAG_FIRST] | (tx_data[5:0] != cycle) | (tx_data[26:16] < slot) | !send_pdu | !enable;
  assign head_now_match = tx_data[frgw_pkg::TAG_FIRST] & (tx_data[5:0] == cycle) & (tx_data[26:16] == slot);
  assign head_bits = {8'd0, tss_length} + 12'd83 + {1'b0, tx_data[15:9], 4'b0000} + {3'b000, tx_data[15:9], 2'b00};

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      head_age <= 2'd0;
      head_stale <= 1'b0;
      head_match <= 1'b0;
      head_micro <= 15'd0;
      head_fits <= 1'b0;
    end else begin
      if (!tx_valid | tx_ready) begin
        head_age <= 2'd0;
      end else if (head_age != 2'd3) begin
        head_age <= head_age + 2'd1;
      end
      head_stale <= head_now_stale;
      head_match <= head_now_match;
      head_micro <= {head_bits, 3'b000};
      head_fits <= {7'd0, head_micro} <= dynamic_room;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_is_key <= 1'b0;
    end else begin
      slot_is_key <= (key_slot != 11'd0) & (key_slot == slot) & (segment == SEGMENT_STATIC);
    end
  end

  assign pdu_ready = fifo_up & tx_valid & (head_age != 2'd0) & head_match & send_pdu;
  assign start_key = static_ap & slot_is_key & send_key & enable & !tx_active;
  assign start_static = static_ap & !slot_is_key & pdu_ready & enable & !tx_active;
  assign start_dynamic = minislot_ap & pdu_ready & (head_age[1] & head_fits) & (rx_state == RX_IDLE) & enable & !tx_active;
  assign start_pdu = start_static | start_dynamic | (start_key & pdu_ready);
  assign tx_start = start_key | start_static | start_dynamic;
  assign pop_header = start_pdu;
  assign scrub = fifo_up & tx_valid & (head_age != 2'd0) & head_stale & !(tx_active & tx_from_fifo) & !tx_start;
  assign tx_ready = scrub | pop_header | pop_payload;
  assign key_sent = start_key;

  // FRAME FIELDS
  logic [10:0] tx_id;
  logic [6:0]  tx_length;
  logic [5:0]  tx_cycle;
  logic        tx_data_frame;
  logic        tx_sync;
  logic        tx_startup;
  logic        tx_dynamic;
  logic [10:0] tx_crc11;
  logic [23:0] tx_crc;
  logic [2:0]  tx_phase;
  logic        tx_tick;
  logic [3:0]  tx_bit_count;
  logic [8:0]  tx_byte_index;
  logic [7:0]  tx_shift;
  logic [23:0] tx_word;
  logic [8:0]  tx_payload_last;
  logic [8:0]  tx_frame_last;
  logic        tx_is_payload;
  logic        tx_word_start;
  logic        tx_load_byte;
  logic [7:0]  tx_byte;
  logic        tx_underrun;
  logic        tx_abort;
  logic        tx_bit;
  logic        tx_data_enable;
  logic        tx_data_clk;
  tx_state_t   tx_state_next;

  assign tx_active = (tx_state != TX_IDLE);
  assign tx_tick = (tx_phase == 3'd7);
  assign tx_payload_last = 9'd4 + {1'b0, tx_length, 1'b0};
  assign tx_frame_last = 9'd7 + {1'b0, tx_length, 1'b0};
  assign tx_is_payload = (tx_byte_index >= 9'd5) & (tx_byte_index <= tx_payload_last);
  assign tx_word_start = tx_is_payload & (tx_byte_index[1:0] == 2'b01);
  assign tx_load_byte = (tx_state == TX_BSS_LOW) & tx_tick;
  assign pop_payload = tx_load_byte & tx_from_fifo & tx_word_start & fifo_up & tx_valid & !tx_data[frgw_pkg::TAG_FIRST];
  assign tx_underrun = tx_load_byte & tx_from_fifo & tx_word_start & !(fifo_up & tx_valid & !tx_data[frgw_pkg::TAG_FIRST]);
  assign tx_abort = tx_active & (!enable | tx_underrun | (tx_from_fifo & (!fifo_up | !send_pdu)) | (!tx_from_fifo & !send_key));

  frgw_crc11 u_tx_crc11 (
    .data ({tx_sync, tx_startup, tx_id, tx_length}),
    .crc  (tx_crc11)
  );

  always_comb begin
    if (tx_byte_index == 9'd0) begin
      tx_byte = {2'b00, tx_data_frame, tx_sync, tx_startup, tx_id[10:8]};
    end else if (tx_byte_index == 9'd1) begin
      tx_byte = tx_id[7:0];
    end else if (tx_byte_index == 9'd2) begin
      tx_byte = {tx_length, tx_crc11[10]};
    end else if (tx_byte_index == 9'd3) begin
      tx_byte = tx_crc11[9:2];
    end else if (tx_byte_index == 9'd4) begin
      tx_byte = {tx_crc11[1:0], tx_cycle};
    end else if (tx_is_payload) begin
      if (!tx_from_fifo) begin
        tx_byte = 8'h00;
      end else if (tx_word_start) begin
        tx_byte = tx_data[31:24];
      end else begin
        tx_byte = tx_word[23:16];
      end
    end else if (tx_byte_index == tx_payload_last + 9'd1) begin
      tx_byte = tx_crc[23:16];
    end else if (tx_byte_index == tx_payload_last + 9'd2) begin
      tx_byte = tx_crc[15:8];
    end else begin
      tx_byte = tx_crc[7:0];
    end
  end

  // FIELDS AND SHIFT REGISTERS
  assign tx_data_enable = tx_start | (tx_active & tx_tick);

  frgw_clock_gate u_tx_data_gate (
    .clk         (clk),
    .enable      (tx_data_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_data_clk)
  );

  always_ff @(posedge tx_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_id <= 11'd0;
      tx_length <= 7'd0;
      tx_cycle <= 6'd0;
      tx_data_frame <= 1'b0;
      tx_sync <= 1'b0;
      tx_startup <= 1'b0;
      tx_dynamic <= 1'b0;
      tx_shift <= 8'd0;
      tx_word <= 24'd0;
    end else if (tx_start) begin
      tx_id <= slot;
      tx_length <= start_pdu ? tx_data[15:9] : static_length;
      tx_cycle <= cycle;
      tx_data_frame <= start_pdu;
      tx_sync <= start_key & (key_sync | key_startup);
      tx_startup <= start_key & key_startup;
      tx_dynamic <= start_dynamic;
    end else if (tx_state == TX_BSS_LOW) begin
      tx_shift <= tx_byte;
      if (tx_word_start) begin
        tx_word <= tx_data[23:0];
      end else begin
        tx_word <= {tx_word[15:0], 8'h00};
      end
    end else if (tx_state == TX_DATA) begin
      tx_shift <= {tx_shift[6:0], 1'b0};
    end
  end

  frgw_crc24 #(
    .INIT (CRC_INIT)
  ) u_tx_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (tx_start),
    .shift   ((tx_state == TX_DATA) & tx_tick & (tx_byte_index <= tx_payload_last)),
    .data    (tx_shift[7]),
    .crc     (tx_crc)
  );

  // BIT SEQUENCER
  always_comb begin
    tx_state_next = tx_state;
    case (tx_state)
      TX_IDLE: begin
        if (tx_start) begin
          tx_state_next = TX_TSS;
        end
      end
      TX_TSS: begin
        if (tx_tick & (tx_bit_count == tss_length - 4'd1)) begin
          tx_state_next = TX_FSS;
        end
      end
      TX_FSS: begin
        if (tx_tick) begin
          tx_state_next = TX_BSS_HIGH;
        end
      end
      TX_BSS_HIGH: begin
        if (tx_tick) begin
          tx_state_next = TX_BSS_LOW;
        end
      end
      TX_BSS_LOW: begin
        if (tx_tick) begin
          tx_state_next = TX_DATA;
        end
      end
      TX_DATA: begin
        if (tx_tick & (tx_bit_count == 4'd7) & (tx_byte_index == tx_frame_last)) begin
          tx_state_next = TX_FES_LOW;
        end else if (tx_tick & (tx_bit_count == 4'd7)) begin
          tx_state_next = TX_BSS_HIGH;
        end
      end
      TX_FES_LOW: begin
        if (tx_tick) begin
          tx_state_next = TX_FES_HIGH;
        end
      end
      TX_FES_HIGH: begin
        if (tx_tick & tx_dynamic) begin
          tx_state_next = TX_DTS_LOW;
        end else if (tx_tick) begin
          tx_state_next = TX_IDLE;
        end
      end
      TX_DTS_LOW: begin
        // the trailing sequence holds low for a bit at least, then up to the next minislot action point
        if ((tx_bit_count != 4'd0) & (minislot_ap | (segment != SEGMENT_DYNAMIC))) begin
          tx_state_next = TX_DTS_HIGH;
        end
      end
      TX_DTS_HIGH: begin
        if (tx_tick) begin
          tx_state_next = TX_IDLE;
        end
      end
      default: begin
        tx_state_next = TX_IDLE;
      end
    endcase
    if (tx_abort) begin
      tx_state_next = TX_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
      tx_phase <= 3'd0;
      tx_bit_count <= 4'd0;
      tx_byte_index <= 9'd0;
    end else begin
      tx_state <= tx_state_next;

      if (tx_start | ((tx_state == TX_DTS_LOW) & (tx_state_next == TX_DTS_HIGH))) begin
        tx_phase <= 3'd0;
      end else if (tx_active) begin
        tx_phase <= tx_phase + 3'd1;
      end

      if (tx_start) begin
        tx_bit_count <= 4'd0;
        tx_byte_index <= 9'd0;
      end else if (tx_tick) begin
        case (tx_state)
          TX_TSS: begin
            tx_bit_count <= tx_bit_count + 4'd1;
          end
          TX_BSS_LOW: begin
            tx_bit_count <= 4'd0;
          end
          TX_DATA: begin
            if (tx_bit_count == 4'd7) begin
              tx_bit_count <= 4'd0;
              tx_byte_index <= tx_byte_index + 9'd1;
            end else begin
              tx_bit_count <= tx_bit_count + 4'd1;
            end
          end
          TX_FES_HIGH: begin
            tx_bit_count <= 4'd0;
          end
          TX_DTS_LOW: begin
            tx_bit_count <= 4'd1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_from_fifo <= 1'b0;
    end else if (tx_start) begin
      tx_from_fifo <= start_pdu;
    end else if (!tx_active) begin
      tx_from_fifo <= 1'b0;
    end
  end

  // PIN REGISTERS
  always_comb begin
    case (tx_state)
      TX_TSS, TX_BSS_LOW, TX_FES_LOW, TX_DTS_LOW: tx_bit = 1'b0;
      TX_DATA: tx_bit = tx_shift[7];
      default: tx_bit = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txd <= 1'b1;
      txen_n <= 1'b1;
    end else begin
      txd <= tx_bit;
      txen_n <= !tx_active;
    end
  end

endmodule
