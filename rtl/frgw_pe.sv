// FlexRay protocol core of both channels on clk_pe.
module frgw_pe (
  input  logic         clk,
  input  logic         rst_n,            // pe_rst_n
  input  logic         fifo_rst_n,       // pe_rst_n & core_clr_pe_n : sequencing at the FIFO write/read sides
  input  logic         scan_en,
  input  logic         fr_a_rxd,
  input  logic         fr_b_rxd,
  output logic         fr_a_txd,
  output logic         fr_b_txd,
  output logic         fr_a_txen_n,
  output logic         fr_b_txen_n,
  input  logic [255:0] cfg_data,
  input  logic         cfg_load,
  input  logic         cmd_valid,
  input  logic [3:0]   cmd_code,
  output logic         rxa_valid,
  input  logic         rxa_ready,
  output logic [35:0]  rxa_data,
  output logic         rxb_valid,
  input  logic         rxb_ready,
  output logic [35:0]  rxb_data,
  input  logic         txa_valid,
  output logic         txa_ready,
  input  logic [35:0]  txa_data,
  input  logic         txb_valid,
  output logic         txb_ready,
  input  logic [35:0]  txb_data,
  output logic [63:0]  snap,
  output logic         snap_strobe,
  output logic [31:0]  status
);

  // ================================================================ CONFIGURATION
  // Only the defined fields are held. The register loads in POC config alone.
  logic        config_enable;
  logic        config_capture;
  logic        config_clk;
  logic [7:0]  micro_per_macro;
  logic [3:0]  tss_length;
  logic [9:0]  static_slot_length;
  logic [5:0]  action_point;
  logic [10:0] static_slots;
  logic [6:0]  static_length;
  logic [12:0] minislots;
  logic [5:0]  minislot_length;
  logic [4:0]  minislot_action_point;
  logic [13:0] cycle_length;
  logic [9:0]  symbol_window;
  logic [10:0] key_slot;
  logic        key_sync;
  logic        key_startup;
  logic        enable_a;
  logic        enable_b;
  logic [15:0] listen_timeout;
  logic [7:0]  offset_limit;
  logic [7:0]  decoding_correction;

  assign config_capture = cfg_load & config_enable;

  frgw_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      micro_per_macro <= 8'd80;
      tss_length <= 4'd5;
      static_slot_length <= 10'd0;
      action_point <= 6'd0;
      static_slots <= 11'd0;
      static_length <= 7'd0;
      minislots <= 13'd0;
      minislot_length <= 6'd0;
      minislot_action_point <= 5'd0;
      cycle_length <= 14'd0;
      symbol_window <= 10'd0;
      key_slot <= 11'd0;
      key_sync <= 1'b0;
      key_startup <= 1'b0;
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      listen_timeout <= 16'd0;
      offset_limit <= 8'd0;
      decoding_correction <= 8'd0;
    end else begin
      micro_per_macro <= cfg_data[7:0];
      tss_length <= cfg_data[11:8];
      static_slot_length <= cfg_data[25:16];
      action_point <= cfg_data[31:26];
      static_slots <= cfg_data[42:32];
      static_length <= cfg_data[54:48];
      minislots <= cfg_data[76:64];
      minislot_length <= cfg_data[85:80];
      minislot_action_point <= cfg_data[90:86];
      cycle_length <= cfg_data[109:96];
      symbol_window <= cfg_data[121:112];
      key_slot <= cfg_data[138:128];
      key_sync <= cfg_data[144];
      key_startup <= cfg_data[145];
      enable_a <= cfg_data[146];
      enable_b <= cfg_data[147];
      listen_timeout <= cfg_data[175:160];
      offset_limit <= cfg_data[199:192];
      decoding_correction <= cfg_data[207:200];
    end
  end

  // ================================================================ PROTOCOL OPERATION CONTROL
  logic [3:0]  poc_state;
  logic [5:0]  cycle;
  logic [1:0]  timebase_mode;
  logic        timebase_start;
  logic        send_key;
  logic        send_pdu;
  logic        tmr_mismatch;
  logic [7:0]  tmr_count;
  logic        coldstart_done;
  logic        integrated;
  logic        config_ignored;
  logic        sync_node;
  logic        macrotick_start;
  logic        cycle_end;
  logic        load_done;
  logic [5:0]  load_cycle;
  logic        sync_received;
  logic        startup_received;
  logic        key_sent_a;
  logic        key_sent_b;

  assign sync_node = (key_slot != 11'd0) & (key_sync | key_startup);

  frgw_poc u_poc (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_code         (cmd_code),
    .cfg_load         (cfg_load),
    .coldstarter      (key_startup),
    .sync_node        (sync_node),
    .listen_timeout   (listen_timeout),
    .macrotick_start  (macrotick_start),
    .cycle_end        (cycle_end),
    .load_done        (load_done),
    .load_cycle       (load_cycle),
    .sync_received    (sync_received),
    .startup_received (startup_received),
    .key_sent         (key_sent_a | key_sent_b),
    .state            (poc_state),
    .cycle            (cycle),
    .timebase_mode    (timebase_mode),
    .timebase_start   (timebase_start),
    .send_key         (send_key),
    .send_pdu         (send_pdu),
    .config_enable    (config_enable),
    .tmr_mismatch     (tmr_mismatch),
    .tmr_count        (tmr_count),
    .coldstart_done   (coldstart_done),
    .integrated       (integrated),
    .config_ignored   (config_ignored)
  );

  // ================================================================ TIME BASE
  logic [13:0] macrotick;
  logic [1:0]  segment;
  logic [10:0] slot_a;
  logic [10:0] slot_b;
  logic        static_ap;
  logic        minislot_ap;
  logic [21:0] dynamic_room;
  logic        busy_a;
  logic        busy_b;
  logic        ref_edge_a;
  logic        ref_edge_b;
  logic        frame_valid_a;
  logic        frame_valid_b;
  logic        frame_sync_a;
  logic        frame_sync_b;
  logic        frame_startup_a;
  logic        frame_startup_b;
  logic [10:0] frame_id_a;
  logic [10:0] frame_id_b;
  logic [5:0]  frame_cycle_a;
  logic [5:0]  frame_cycle_b;
  logic        frame_in_slot_a;
  logic        frame_in_slot_b;

  frgw_timebase u_timebase (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .micro_per_macro       (micro_per_macro),
    .tss_length            (tss_length),
    .static_slot_length    (static_slot_length),
    .action_point          (action_point),
    .static_slots          (static_slots),
    .minislots             (minislots),
    .minislot_length       (minislot_length),
    .minislot_action_point (minislot_action_point),
    .cycle_length          (cycle_length),
    .symbol_window         (symbol_window),
    .offset_limit          (offset_limit),
    .decoding_correction   (decoding_correction),
    .mode                  (timebase_mode),
    .start                 (timebase_start),
    .sync_node             (sync_node),
    .busy_a                (busy_a),
    .busy_b                (busy_b),
    .ref_edge_a            (ref_edge_a),
    .ref_edge_b            (ref_edge_b),
    .frame_valid_a         (frame_valid_a),
    .frame_sync_a          (frame_sync_a),
    .frame_startup_a       (frame_startup_a),
    .frame_id_a            (frame_id_a),
    .frame_cycle_a         (frame_cycle_a),
    .frame_in_slot_a       (frame_in_slot_a),
    .frame_valid_b         (frame_valid_b),
    .frame_sync_b          (frame_sync_b),
    .frame_startup_b       (frame_startup_b),
    .frame_id_b            (frame_id_b),
    .frame_cycle_b         (frame_cycle_b),
    .frame_in_slot_b       (frame_in_slot_b),
    .macrotick_start       (macrotick_start),
    .cycle_end             (cycle_end),
    .macrotick             (macrotick),
    .segment               (segment),
    .slot_a                (slot_a),
    .slot_b                (slot_b),
    .static_ap             (static_ap),
    .minislot_ap           (minislot_ap),
    .dynamic_room          (dynamic_room),
    .sync_received         (sync_received),
    .startup_received      (startup_received),
    .load_done             (load_done),
    .load_cycle            (load_cycle)
  );

  // ================================================================ CHANNELS
  frgw_codec #(
    .CHANNEL (1'b0)
  ) u_codec_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_rst_n    (fifo_rst_n),
    .scan_en       (scan_en),
    .rxd           (fr_a_rxd),
    .txd           (fr_a_txd),
    .txen_n        (fr_a_txen_n),
    .enable        (enable_a),
    .tss_length    (tss_length),
    .key_slot      (key_slot),
    .key_sync      (key_sync),
    .key_startup   (key_startup),
    .static_length (static_length),
    .cycle         (cycle),
    .macrotick     (macrotick),
    .slot          (slot_a),
    .segment       (segment),
    .static_ap     (static_ap),
    .minislot_ap   (minislot_ap),
    .dynamic_room  (dynamic_room),
    .send_key      (send_key),
    .send_pdu      (send_pdu),
    .busy          (busy_a),
    .key_sent      (key_sent_a),
    .ref_edge      (ref_edge_a),
    .frame_valid   (frame_valid_a),
    .frame_sync    (frame_sync_a),
    .frame_startup (frame_startup_a),
    .frame_id      (frame_id_a),
    .frame_cycle   (frame_cycle_a),
    .frame_in_slot (frame_in_slot_a),
    .rx_valid      (rxa_valid),
    .rx_ready      (rxa_ready),
    .rx_data       (rxa_data),
    .tx_valid      (txa_valid),
    .tx_ready      (txa_ready),
    .tx_data       (txa_data)
  );

  frgw_codec #(
    .CHANNEL (1'b1)
  ) u_codec_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .fifo_rst_n    (fifo_rst_n),
    .scan_en       (scan_en),
    .rxd           (fr_b_rxd),
    .txd           (fr_b_txd),
    .txen_n        (fr_b_txen_n),
    .enable        (enable_b),
    .tss_length    (tss_length),
    .key_slot      (key_slot),
    .key_sync      (key_sync),
    .key_startup   (key_startup),
    .static_length (static_length),
    .cycle         (cycle),
    .macrotick     (macrotick),
    .slot          (slot_b),
    .segment       (segment),
    .static_ap     (static_ap),
    .minislot_ap   (minislot_ap),
    .dynamic_room  (dynamic_room),
    .send_key      (send_key),
    .send_pdu      (send_pdu),
    .busy          (busy_b),
    .key_sent      (key_sent_b),
    .ref_edge      (ref_edge_b),
    .frame_valid   (frame_valid_b),
    .frame_sync    (frame_sync_b),
    .frame_startup (frame_startup_b),
    .frame_id      (frame_id_b),
    .frame_cycle   (frame_cycle_b),
    .frame_in_slot (frame_in_slot_b),
    .rx_valid      (rxb_valid),
    .rx_ready      (rxb_ready),
    .rx_data       (rxb_data),
    .tx_valid      (txb_valid),
    .tx_ready      (txb_ready),
    .tx_data       (txb_data)
  );

  // ================================================================ SNAPSHOT AND STATUS
  assign snap = {15'd0, poc_state, send_pdu, segment, slot_b, slot_a, macrotick, cycle};
  assign snap_strobe = macrotick_start;
  assign status = {10'd0, config_ignored, integrated, coldstart_done, cycle, tmr_count, tmr_mismatch, poc_state};

  logic unused_config;
  assign unused_config = ^{cfg_data[255:208], cfg_data[191:176], cfg_data[159:148], cfg_data[143:139],
                           cfg_data[127:122], cfg_data[111:110], cfg_data[95:91], cfg_data[79:77],
                           cfg_data[63:55], cfg_data[47:43], cfg_data[15:12]};

endmodule
