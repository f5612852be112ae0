// Configuration and command transfer from clk_cfg to clk_pe by four-phase handshake.
module frgw_cfg_xfer (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,        // cfg_rst_n & pe_clr_cfg_n
  input  logic [255:0] cfg_words,
  input  logic         cfg_load,         // 1-cycle pulse (cfg domain)
  input  logic         cmd_valid,        // 1-cycle pulse (cfg domain)
  input  logic [3:0]   cmd_code,
  output logic         cfg_busy,
  output logic         cmd_busy,
  input  logic         pe_clk,
  input  logic         pe_rst_n,         // pe_rst_n & cfg_clr_pe_n
  output logic [255:0] pe_cfg_data,      // holding register, stable while pe_cfg_load
  output logic         pe_cfg_load,      // 1-cycle pulse (pe domain)
  output logic         pe_cmd_valid,     // 1-cycle pulse (pe domain)
  output logic [3:0]   pe_cmd_code
);

  logic         cfg_accept;
  logic         cmd_accept;
  logic [255:0] cfg_hold;
  logic [3:0]   cmd_hold;
  logic         cfg_request;
  logic         cmd_request;
  logic         cfg_ack_at_cfg;
  logic         cmd_ack_at_cfg;
  logic         cfg_request_at_pe;
  logic         cmd_request_at_pe;
  logic         cfg_alive;              // low while the cfg side is in reset
  logic         cfg_seen;               // returned as the acknowledge
  logic         cmd_seen;

  // CFG SIDE
  // Busy is also shown during reset. A load or command that arrives while
  // busy is dropped, and frgw_axi answers such a write with SLVERR.
  assign cfg_busy = cfg_request | cfg_ack_at_cfg | ~cfg_alive;
  assign cmd_busy = cmd_request | cmd_ack_at_cfg | ~cfg_alive;
  assign cfg_accept = cfg_load & ~cfg_busy;
  assign cmd_accept = cmd_valid & ~cmd_busy;

  // The holding registers have no reset. A request already on its way to the
  // pe side when this side is reset must still find its data there.
  // The unit has no scan_en, so they use a load enable instead of a clock gate
  // that would stop them during scan shift.
  always_ff @(posedge cfg_clk) begin
    if (cfg_accept) begin
      cfg_hold <= cfg_words;
    end
    if (cmd_accept) begin
      cmd_hold <= cmd_code;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_alive <= 1'b0;
      cfg_request <= 1'b0;
      cmd_request <= 1'b0;
    end else begin
      cfg_alive <= 1'b1;
      if (cfg_accept) begin
        cfg_request <= 1'b1;
      end else if (cfg_ack_at_cfg) begin
        cfg_request <= 1'b0;
      end
      if (cmd_accept) begin
        cmd_request <= 1'b1;
      end else if (cmd_ack_at_cfg) begin
        cmd_request <= 1'b0;
      end
    end
  end

  frgw_sync #(
    .WIDTH(2)
  ) u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    ({cmd_seen, cfg_seen}),
    .q    ({cmd_ack_at_cfg, cfg_ack_at_cfg})
  );

  // PE SIDE
  frgw_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk  (pe_clk),
    .rst_n(pe_rst_n),
    .d    ({cmd_request, cfg_request}),
    .q    ({cmd_request_at_pe, cfg_request_at_pe})
  );

  always_ff @(posedge pe_clk or negedge pe_rst_n) begin
    if (!pe_rst_n) begin
      cfg_seen <= 1'b0;
      cmd_seen <= 1'b0;
    end else begin
      cfg_seen <= cfg_request_at_pe;
      cmd_seen <= cmd_request_at_pe;
    end
  end

  // Only a rising request makes a pulse. A reset of either domain also clears
  // the request side, and a falling request gives no pulse, so a reset never
  // produces a load or a command.
  // The holding registers stay unchanged until the acknowledge has fallen
  // again, so the pe side reads them directly in the pulse cycle.
  assign pe_cfg_load = cfg_request_at_pe & ~cfg_seen;
  assign pe_cmd_valid = cmd_request_at_pe & ~cmd_seen;
  assign pe_cfg_data = cfg_hold;
  assign pe_cmd_code = cmd_hold;

endmodule
