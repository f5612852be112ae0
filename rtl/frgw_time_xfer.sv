// Time snapshot to clk_core and status to clk_cfg by four-phase handshake.
module frgw_time_xfer (
  input  logic        pe_clk,
  input  logic        pe_snap_rst_n,     // pe_rst_n & core_clr_pe_n
  input  logic        pe_status_rst_n,   // pe_rst_n & cfg_clr_pe_n
  input  logic [63:0] pe_snap,
  input  logic        pe_snap_strobe,    // 1-cycle pulse per macrotick
  input  logic [31:0] pe_status,
  input  logic        core_clk,
  input  logic        core_rst_n,        // core_rst_n & pe_clr_core_n
  output logic [63:0] snap,
  output logic        snap_valid,
  output logic        snap_new,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,         // cfg_rst_n & pe_clr_cfg_n
  output logic [31:0] status
);

  logic [63:0] snap_hold;
  logic        snap_request;
  logic        snap_alive;              // low while the pe side is in reset
  logic        snap_pending;            // a strobe came while the handshake was busy
  logic        snap_capture;
  logic        snap_ack;
  logic        snap_ack_at_pe;
  logic        snap_request_at_core;
  logic        snap_take;
  logic [31:0] status_hold;
  logic        status_request;
  logic        status_alive;
  logic        status_capture;
  logic        status_ack;
  logic        status_ack_at_pe;
  logic        status_request_at_cfg;
  logic        status_take;

  // The holding registers have no reset, because a transfer already seen by
  // the receiving side must still find its data when the sending side is reset.
  // The unit has no scan_en, so they use a load enable instead of a clock gate
  // that would stop them during scan shift.

  // SNAPSHOT, PE SIDE
  assign snap_capture = snap_alive & ~snap_request & ~snap_ack_at_pe & (pe_snap_strobe | snap_pending);

  frgw_sync u_snap_ack_sync (
    .clk  (pe_clk),
    .rst_n(pe_snap_rst_n),
    .d    (snap_ack),
    .q    (snap_ack_at_pe)
  );

  always_ff @(posedge pe_clk) begin
    if (snap_capture) begin
      snap_hold <= pe_snap;
    end
  end

  always_ff @(posedge pe_clk or negedge pe_snap_rst_n) begin
    if (!pe_snap_rst_n) begin
      snap_alive <= 1'b0;
      snap_request <= 1'b0;
      snap_pending <= 1'b0;
    end else begin
      snap_alive <= 1'b1;
      if (snap_capture) begin
        snap_request <= 1'b1;
      end else if (snap_ack_at_pe) begin
        snap_request <= 1'b0;
      end
      snap_pending <= (snap_pending | pe_snap_strobe) & ~snap_capture;
    end
  end

  // SNAPSHOT, CORE SIDE
  frgw_sync u_snap_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (snap_request),
    .q    (snap_request_at_core)
  );

  assign snap_take = snap_request_at_core & ~snap_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snap <= '0;
      snap_valid <= 1'b0;
      snap_new <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      if (snap_take) begin
        snap <= snap_hold;
      end
      snap_valid <= snap_valid | snap_take;
      snap_new <= snap_take;
      snap_ack <= snap_request_at_core;
    end
  end

  // STATUS, PE SIDE
  // Status is sent whenever the handshake is idle, so it follows pe_status
  // with a delay of one round trip.
  assign status_capture = status_alive & ~status_request & ~status_ack_at_pe;

  frgw_sync u_status_ack_sync (
    .clk  (pe_clk),
    .rst_n(pe_status_rst_n),
    .d    (status_ack),
    .q    (status_ack_at_pe)
  );

  always_ff @(posedge pe_clk) begin
    if (status_capture) begin
      status_hold <= pe_status;
    end
  end

  always_ff @(posedge pe_clk or negedge pe_status_rst_n) begin
    if (!pe_status_rst_n) begin
      status_alive <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_alive <= 1'b1;
      if (status_capture) begin
        status_request <= 1'b1;
      end else if (status_ack_at_pe) begin
        status_request <= 1'b0;
      end
    end
  end

  // STATUS, CFG SIDE
  frgw_sync u_status_request_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (status_request),
    .q    (status_request_at_cfg)
  );

  assign status_take = status_request_at_cfg & ~status_ack;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      status <= '0;
      status_ack <= 1'b0;
    end else begin
      if (status_take) begin
        status <= status_hold;
      end
      status_ack <= status_request_at_cfg;
    end
  end

endmodule
