`timescale 1ns/1ps
package frgw_tb_pkg;

  localparam real BIT_NS = 100.0;
  localparam real MICROTICK_NS = 12.5;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_VERSION = 16'h0004;
  localparam logic [15:0] REG_CFG0 = 16'h0010;
  localparam logic [15:0] REG_CFG_LOAD = 16'h0030;
  localparam logic [15:0] REG_POC_CMD = 16'h0034;
  localparam logic [15:0] REG_XFER_STATUS = 16'h0038;
  localparam logic [15:0] REG_POC_STATUS = 16'h0040;
  localparam logic [15:0] REG_TIME = 16'h0044;
  localparam logic [15:0] REG_SLOTS = 16'h0048;
  localparam logic [15:0] REG_CORE_CTRL = 16'h0050;
  localparam logic [15:0] REG_FETCH_LEAD = 16'h0054;
  localparam logic [15:0] REG_COUNTER_CLEAR = 16'h0058;
  localparam logic [15:0] REG_ROUTE_LO = 16'h0060;
  localparam logic [15:0] REG_ROUTE_HI = 16'h0064;
  localparam logic [15:0] REG_ROUTE_CMD = 16'h0068;
  localparam logic [15:0] REG_ROUTE_STATUS = 16'h006C;
  localparam logic [15:0] REG_ROUTE_RD_LO = 16'h0070;
  localparam logic [15:0] REG_ROUTE_RD_HI = 16'h0074;
  localparam logic [15:0] REG_LOG_WPTR = 16'h0080;
  localparam logic [15:0] REG_LOG_RPTR = 16'h0084;
  localparam logic [15:0] REG_DEADLINE_USED = 16'h0088;
  localparam logic [15:0] REG_LATENCY = 16'h008C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0090;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0094;
  localparam logic [15:0] REG_COUNTERS = 16'h00A0;
  localparam logic [15:0] WINDOW_RXBUF_A = 16'h1000;
  localparam logic [15:0] WINDOW_RXBUF_B = 16'h1800;
  localparam logic [15:0] WINDOW_TXBUF_A = 16'h2000;
  localparam logic [15:0] WINDOW_TXBUF_B = 16'h2800;
  localparam logic [15:0] WINDOW_TSTAMP = 16'h3000;

  // POC STATES AND COMMANDS
  localparam int POC_DEFAULT_CONFIG = 0;
  localparam int POC_CONFIG = 1;
  localparam int POC_READY = 2;
  localparam int POC_STARTUP = 4;
  localparam int POC_NORMAL_ACTIVE = 5;
  localparam int POC_NORMAL_PASSIVE = 6;
  localparam int POC_HALT = 7;
  localparam int CMD_CONFIG = 1;
  localparam int CMD_READY = 2;
  localparam int CMD_RUN = 3;
  localparam int CMD_HALT = 4;
  localparam int CMD_FREEZE = 5;
  localparam int CMD_CLEAR_TMR = 6;
  localparam int CMD_ALLOW_COLDSTART = 7;

  // COUNTERS
  localparam int CNT_RX_FRAMES_A = 0;
  localparam int CNT_RX_FRAMES_B = 1;
  localparam int CNT_RX_ERRORS_A = 2;
  localparam int CNT_RX_ERRORS_B = 3;
  localparam int CNT_ROUTE_MISS = 4;
  localparam int CNT_INGRESS_MISS = 5;
  localparam int CNT_COPY_OVERSIZE = 6;
  localparam int CNT_COPY_BUSY = 7;
  localparam int CNT_COPY_FULL = 8;
  localparam int CNT_FABRIC_LIMIT_A = 9;
  localparam int CNT_FABRIC_LIMIT_B = 10;
  localparam int CNT_INGRESS_DROP = 11;
  localparam int CNT_SENT = 12;
  localparam int CNT_MISSED = 13;
  localparam int CNT_FLUSHED = 14;
  localparam int CNT_FABRIC_OUT = 15;
  localparam int CNT_COPIED = 16;
  localparam int CNT_TX_A = 17;
  localparam int CNT_TX_B = 18;
  localparam int CNT_OVERFLOW_A = 19;
  localparam int CNT_OVERFLOW_B = 20;
  localparam int CNT_UNROUTED_A = 21;
  localparam int CNT_UNROUTED_B = 22;
  localparam int CNT_FABRIC_IN = 23;

  // ROUTE DESTINATIONS AND LOG KINDS
  localparam int DEST_TX_A = 0;
  localparam int DEST_TX_B = 1;
  localparam int DEST_FABRIC = 2;
  localparam int DEST_DISCARD = 3;
  localparam int LOG_ROUTED_TX = 0;
  localparam int LOG_ROUTED_FABRIC = 1;
  localparam int LOG_SENT = 2;
  localparam int LOG_MISSED = 3;
  localparam int LOG_FLUSHED = 4;

  // Delay until time t, or none when t has passed.
  function automatic realtime delay_to(realtime t);
    return (t > $realtime) ? t - $realtime : 0.0;
  endfunction

  // CLUSTER CONFIGURATION
  typedef struct {
    int microticks;               // per macrotick
    int tss;                      // bits
    int slot_length;              // static slot, macroticks
    int action_point;             // static action point offset
    int static_slots;
    int static_payload;           // 2-byte words of null and sync frames
    int minislots;
    int minislot_length;
    int minislot_action_point;
    int cycle_length;
    int symbol_window;
    int key_slot;
    bit key_sync;
    bit key_startup;
    bit channel_a;
    bit channel_b;
    int listen_timeout;
    int coldstart_attempts;
    int max_offset;               // microticks
    int decoding_correction;      // microticks
  } cluster_t;

  function automatic logic [31:0] config_word(cluster_t c, int index);
    logic [31:0] w;
    w = '0;
    case (index)
      0: begin
        w[7:0] = c.microticks[7:0];
        w[11:8] = c.tss[3:0];
        w[25:16] = c.slot_length[9:0];
        w[31:26] = c.action_point[5:0];
      end
      1: begin
        w[10:0] = c.static_slots[10:0];
        w[22:16] = c.static_payload[6:0];
      end
      2: begin
        w[12:0] = c.minislots[12:0];
        w[21:16] = c.minislot_length[5:0];
        w[26:22] = c.minislot_action_point[4:0];
      end
      3: begin
        w[13:0] = c.cycle_length[13:0];
        w[25:16] = c.symbol_window[9:0];
      end
      4: begin
        w[10:0] = c.key_slot[10:0];
        w[16] = c.key_sync;
        w[17] = c.key_startup;
        w[18] = c.channel_a;
        w[19] = c.channel_b;
      end
      5: begin
        w[15:0] = c.listen_timeout[15:0];
        w[20:16] = c.coldstart_attempts[4:0];
      end
      6: begin
        w[7:0] = c.max_offset[7:0];
        w[15:8] = c.decoding_correction[7:0];
      end
      default: w = '0;
    endcase
    return w;
  endfunction

  function automatic real macrotick_ns(cluster_t c);
    return c.microticks * MICROTICK_NS;
  endfunction

  function automatic int static_action_point(cluster_t c, int slot);
    return (slot - 1) * c.slot_length + c.action_point;
  endfunction

  function automatic int dynamic_start(cluster_t c);
    return c.static_slots * c.slot_length;
  endfunction

  function automatic int dynamic_end(cluster_t c);
    return dynamic_start(c) + c.minislots * c.minislot_length;
  endfunction

  function automatic int frame_bits(cluster_t c, int length);
    return c.tss + 1 + 10 * (8 + 2 * length) + 2;
  endfunction

  // FRAMES
  typedef struct {
    bit        reserved;
    bit        preamble;
    bit        not_null;                // 0 marks a null frame
    bit        sync;
    bit        startup;
    bit [10:0] id;
    bit [6:0]  length;                  // 2-byte words
    bit [5:0]  cycle;
    bit [7:0]  data [254];
  } frame_t;

  typedef struct {
    bit        valid;                   // header and frame CRC good, coding good
    bit        symbol;                  // long low phase, no frame
    int        tss;
    int        low_bits;                // length of a symbol's low phase
    bit        header_crc_error;
    bit        frame_crc_error;
    bit        coding_error;
    frame_t    frame;
  } decoded_t;

  function automatic logic [10:0] header_crc(bit sync, bit startup, bit [10:0] id, bit [6:0] length);
    logic [19:0] data;
    logic [10:0] crc;
    logic        feedback;
    data = {sync, startup, id, length};
    crc = 11'h01A;
    for (int i = 19; i >= 0; i--) begin
      feedback = data[i] ^ crc[10];
      crc = {crc[9:0], 1'b0};
      if (feedback)
        crc = crc ^ 11'h385;
    end
    return crc;
  endfunction

  function automatic logic [23:0] crc24_step(logic [23:0] crc, bit [7:0] value);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = value[i] ^ crc[23];
      crc = {crc[22:0], 1'b0};
      if (feedback)
        crc = crc ^ 24'h5D6DCB;
    end
    return crc;
  endfunction

  function automatic logic [39:0] header_bits(frame_t f);
    return {f.reserved, f.preamble, f.not_null, f.sync, f.startup, f.id, f.length,
            header_crc(f.sync, f.startup, f.id, f.length), f.cycle};
  endfunction

  function automatic logic [23:0] frame_crc(frame_t f, bit channel);
    logic [23:0] crc;
    logic [39:0] header;
    crc = channel ? 24'hABCDEF : 24'hFEDCBA;
    header = header_bits(f);
    for (int i = 4; i >= 0; i--)
      crc = crc24_step(crc, header[8*i +: 8]);
    for (int i = 0; i < 2 * int'(f.length); i++)
      crc = crc24_step(crc, f.data[i]);
    return crc;
  endfunction

  function automatic frame_t make_frame(bit [10:0] id, bit [5:0] cycle, int length);
    frame_t f;
    f.reserved = 0;
    f.preamble = 0;
    f.not_null = 1;
    f.sync = 0;
    f.startup = 0;
    f.id = id;
    f.length = 7'(length);
    f.cycle = cycle;
    for (int i = 0; i < 254; i++)
      f.data[i] = 8'h00;
    return f;
  endfunction

  function automatic frame_t fill_frame(frame_t f, int unsigned seed);
    int unsigned value;
    value = seed;
    for (int i = 0; i < 2 * int'(f.length); i++) begin
      value = value * 1103515245 + 12345;
      f.data[i] = value[23:16];
    end
    return f;
  endfunction

  function automatic void push_byte(ref bit bits[$], input bit [7:0] value);
    bits.push_back(1'b1);
    bits.push_back(1'b0);
    for (int i = 7; i >= 0; i--)
      bits.push_back(value[i]);
  endfunction

  // Bits from TSS to FES; the caller adds a dynamic trailing sequence.
  function automatic void encode(input frame_t f, input bit channel, input int tss, ref bit bits[$]);
    logic [39:0] header;
    logic [23:0] crc;
    bits.delete();
    for (int i = 0; i < tss; i++)
      bits.push_back(1'b0);
    bits.push_back(1'b1);
    header = header_bits(f);
    for (int i = 4; i >= 0; i--)
      push_byte(bits, header[8*i +: 8]);
    for (int i = 0; i < 2 * int'(f.length); i++)
      push_byte(bits, f.data[i]);
    crc = frame_crc(f, channel);
    for (int i = 2; i >= 0; i--)
      push_byte(bits, crc[8*i +: 8]);
    bits.push_back(1'b0);
    bits.push_back(1'b1);
  endfunction

  function automatic bit take_byte(ref bit bits[$], ref int position, output bit [7:0] value);
    value = '0;
    if (position + 10 > bits.size())
      return 0;
    if (bits[position] != 1'b1 || bits[position + 1] != 1'b0)
      return 0;
    for (int i = 0; i < 8; i++)
      value[7 - i] = bits[position + 2 + i];
    position += 10;
    return 1;
  endfunction

  // Bits from the first low bit of the TSS to the end of the transmission.
  function automatic decoded_t decode(ref bit bits[$], input bit channel);
    decoded_t d;
    int position;
    logic [39:0] header;
    bit [7:0] value;
    logic [23:0] crc;
    d.valid = 0;
    d.symbol = 0;
    d.header_crc_error = 0;
    d.frame_crc_error = 0;
    d.coding_error = 0;
    d.frame = make_frame(0, 0, 0);
    position = 0;
    while (position < bits.size() && bits[position] == 1'b0)
      position++;
    d.tss = position;
    d.low_bits = position;
    if (position > 20 || position == bits.size()) begin
      d.symbol = 1;
      return d;
    end

    // FSS and header
    if (bits[position] != 1'b1) begin
      d.coding_error = 1;
      return d;
    end
    position++;
    header = '0;
    for (int i = 4; i >= 0; i--) begin
      if (!take_byte(bits, position, value)) begin
        d.coding_error = 1;
        return d;
      end
      header[8*i +: 8] = value;
    end
    {d.frame.reserved, d.frame.preamble, d.frame.not_null, d.frame.sync, d.frame.startup} = header[39:35];
    d.frame.id = header[34:24];
    d.frame.length = header[23:17];
    d.frame.cycle = header[5:0];
    if (header[16:6] != header_crc(d.frame.sync, d.frame.startup, d.frame.id, d.frame.length))
      d.header_crc_error = 1;

    // payload and trailer
    for (int i = 0; i < 2 * int'(d.frame.length); i++) begin
      if (!take_byte(bits, position, value)) begin
        d.coding_error = 1;
        return d;
      end
      d.frame.data[i] = value;
    end
    crc = '0;
    for (int i = 2; i >= 0; i--) begin
      if (!take_byte(bits, position, value)) begin
        d.coding_error = 1;
        return d;
      end
      crc[8*i +: 8] = value;
    end
    if (crc != frame_crc(d.frame, channel))
      d.frame_crc_error = 1;
    if (position + 2 > bits.size() || bits[position] != 1'b0 || bits[position + 1] != 1'b1)
      d.coding_error = 1;
    d.valid = !d.header_crc_error && !d.frame_crc_error && !d.coding_error;
    return d;
  endfunction

  function automatic bit same_payload(frame_t a, frame_t b);
    if (a.length != b.length)
      return 0;
    for (int i = 0; i < 2 * int'(a.length); i++)
      if (a.data[i] != b.data[i])
        return 0;
    return 1;
  endfunction

  typedef struct {
    logic [31:0] words [80];
    int          count;
    realtime     stop;
  } fabric_pdu_t;

  // ROUTING TABLE
  function automatic logic [63:0] route_entry(bit origin, bit channel, bit [10:0] slot, bit [5:0] base,
                                              bit [2:0] repetition, bit [1:0] kind, bit [10:0] destination,
                                              bit [8:0] buffer_base, bit [6:0] buffer_size);
    return {1'b1, origin, channel, slot, base, repetition, kind, destination, buffer_base, buffer_size, 12'h000};
  endfunction

  function automatic logic [7:0] route_set(bit origin, bit channel, bit [10:0] slot, bit [5:0] cycle);
    return slot[7:0] ^ {cycle[1:0], origin, channel, 1'b0, slot[10:8]};
  endfunction

  // FABRIC WORDS
  function automatic logic [31:0] fabric_header(bit channel, bit [10:0] slot, bit [5:0] cycle, int length);
    return {channel, slot, cycle, 7'(length), 7'h00};
  endfunction

  function automatic logic [31:0] payload_word(frame_t f, int index);
    logic [31:0] w;
    for (int i = 0; i < 4; i++) begin
      if (4 * index + i < 2 * int'(f.length))
        w[31 - 8*i -: 8] = f.data[4 * index + i];
      else
        w[31 - 8*i -: 8] = 8'h00;
    end
    return w;
  endfunction

  function automatic int payload_words(int length);
    return (length + 1) / 2;
  endfunction

endpackage
