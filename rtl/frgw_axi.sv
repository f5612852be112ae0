// AXI4-Lite register slave on clk_cfg with memory windows through the host bridge.
module frgw_axi #(
  parameter int DEADLINE_ENTRIES = 32
) (
  input  logic         clk,              // clk_cfg
  input  logic         rst_n,            // cfg_rst_n
  input  logic         core_clr_n,       // core_clr_cfg_n
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,
  output logic [255:0] cfg_words,
  output logic         cfg_load,
  output logic         cmd_valid,
  output logic [3:0]   cmd_code,
  input  logic         cfg_busy,
  input  logic         cmd_busy,
  input  logic [31:0]  status,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  snap,             // core domain, read synchronously
  // verilator lint_on UNUSEDSIGNAL
  input  logic         snap_valid,
  output logic [2:0]   core_ctrl,        // [0] routing, [1] ingress, [2] egress enable
  output logic [7:0]   fetch_lead,
  output logic         counter_clear,    // level, one cfg cycle
  input  logic [24*16-1:0] counters,     // counter k at [16*k +: 16], core domain
  input  logic [7:0]   log_wptr,
  input  logic         log_wrapped,
  input  logic [7:0]   deadline_used,
  input  logic [15:0]  latency,          // {lat_copy, lat_rx_to_tx} from frgw_copy
  output logic         hb_req,
  output logic         hb_we,
  output logic [2:0]   hb_target,
  output logic [8:0]   hb_addr,
  output logic [63:0]  hb_wdata,
  output logic [7:0]   hb_wstrb,
  input  logic         hb_ack,
  input  logic [63:0]  hb_rdata
);

  // CONSTANTS
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4652_4757;
  localparam logic [31:0] CFG0_RESET = 32'h0000_0550;   // 80 microticks per macrotick, TSS of 5 bits
  localparam logic [3:0]  POC_CONFIG = 4'd1;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_VERSION = 6'h01;
  localparam logic [5:0] REG_CFG0 = 6'h04;
  localparam logic [5:0] REG_CFG_LOAD = 6'h0C;
  localparam logic [5:0] REG_POC_CMD = 6'h0D;
  localparam logic [5:0] REG_XFER_STATUS = 6'h0E;
  localparam logic [5:0] REG_POC_STATUS = 6'h10;
  localparam logic [5:0] REG_TIME = 6'h11;
  localparam logic [5:0] REG_SLOTS = 6'h12;
  localparam logic [5:0] REG_CORE_CTRL = 6'h14;
  localparam logic [5:0] REG_FETCH_LEAD = 6'h15;
  localparam logic [5:0] REG_COUNTER_CLEAR = 6'h16;
  localparam logic [5:0] REG_ROUTE_LO = 6'h18;
  localparam logic [5:0] REG_ROUTE_HI = 6'h19;
  localparam logic [5:0] REG_ROUTE_CMD = 6'h1A;
  localparam logic [5:0] REG_ROUTE_STATUS = 6'h1B;
  localparam logic [5:0] REG_ROUTE_RD_LO = 6'h1C;
  localparam logic [5:0] REG_ROUTE_RD_HI = 6'h1D;
  localparam logic [5:0] REG_LOG_WPTR = 6'h20;
  localparam logic [5:0] REG_LOG_RPTR = 6'h21;
  localparam logic [5:0] REG_DEADLINE_USED = 6'h22;
  localparam logic [5:0] REG_LATENCY = 6'h23;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h24;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h25;
  localparam logic [5:0] REG_COUNTER0 = 6'h28;

  localparam logic [2:0] TARGET_TSTAMP = 3'd4;
  localparam logic [2:0] TARGET_WAY0 = 3'd5;

  // ADDRESS AND DATA HOLDING
  logic        alive;                   // low in the first cycle after reset
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [13:0] aw_word;                 // byte address [15:2]
  logic [13:0] ar_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;

  assign s_axi_awready = alive & ~aw_held;
  assign s_axi_wready = alive & ~w_held;
  assign s_axi_arready = alive & ~ar_held;
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  frgw_clock_gate u_aw_gate (
    .clk        (clk),
    .enable     (aw_take),
    .test_enable(scan_en),
    .gated_clk  (aw_clk)
  );

  frgw_clock_gate u_w_gate (
    .clk        (clk),
    .enable     (w_take),
    .test_enable(scan_en),
    .gated_clk  (w_clk)
  );

  frgw_clock_gate u_ar_gate (
    .clk        (clk),
    .enable     (ar_take),
    .test_enable(scan_en),
    .gated_clk  (ar_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_word <= '0;
    end else begin
      aw_word <= s_axi_awaddr[15:2];
    end
  end

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_word <= '0;
    end else begin
      ar_word <= s_axi_araddr[15:2];
    end
  end

  // DECODE
  logic       aw_is_reg;
  logic       ar_is_reg;
  logic [5:0] aw_reg;
  logic [5:0] ar_reg;
  logic       aw_is_buffer;             // receive or transmit buffer window
  logic       ar_is_buffer;
  logic       aw_is_tstamp;
  logic       ar_is_tstamp;
  logic [2:0] aw_buffer;
  logic [2:0] ar_buffer;
  logic       aw_is_route_cmd;
  logic [31:0] byte_mask;

  assign aw_is_reg = aw_word[13:6] == 8'd0;
  assign ar_is_reg = ar_word[13:6] == 8'd0;
  assign aw_reg = aw_word[5:0];
  assign ar_reg = ar_word[5:0];
  assign aw_is_buffer = aw_word[13:12] == 2'b00 & aw_word[11:9] >= 3'd2 & aw_word[11:9] <= 3'd5;
  assign ar_is_buffer = ar_word[13:12] == 2'b00 & ar_word[11:9] >= 3'd2 & ar_word[11:9] <= 3'd5;
  assign aw_buffer = aw_word[11:9] - 3'd2;
  assign ar_buffer = ar_word[11:9] - 3'd2;
  assign aw_is_tstamp = aw_word[13:8] == 6'b001100;
  assign ar_is_tstamp = ar_word[13:8] == 6'b001100;
  assign aw_is_route_cmd = aw_is_reg & aw_reg == REG_ROUTE_CMD;
  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // TRANSACTION SELECTION
  // One access is executed at a time. When a read and a complete write both
  // wait, the kind not served last goes first, so neither can starve the other.
  logic engine_free;
  logic last_was_read;
  logic read_waiting;
  logic write_waiting;
  logic pick_read;
  logic pick_write;
  logic read_to_host;
  logic write_to_host;
  logic do_read;
  logic do_write;
  logic host_start;
  logic host_ok;
  logic config_load_busy;
  logic command_busy;
  logic write_error;
  logic reg_write;

  assign engine_free = ~hb_req & ~s_axi_bvalid & ~s_axi_rvalid;
  assign read_waiting = ar_held;
  assign write_waiting = aw_held & w_held;
  assign pick_read = read_waiting & (~write_waiting | ~last_was_read);
  assign pick_write = write_waiting & ~pick_read;
  assign read_to_host = ar_is_buffer | ar_is_tstamp;
  assign write_to_host = aw_is_buffer | aw_is_route_cmd;

  // A new host request waits until the acknowledge of the previous one has
  // fallen, which also discards an acknowledge that arrives after an abort.
  assign do_read = engine_free & pick_read & ~(read_to_host & core_clr_n & hb_ack);
  assign do_write = engine_free & pick_write & ~(write_to_host & core_clr_n & hb_ack);
  assign host_start = core_clr_n & ((do_read & read_to_host) | (do_write & write_to_host));

  assign config_load_busy = cfg_busy | cfg_load;
  assign command_busy = cmd_busy | cmd_valid;
  assign write_error = (~core_clr_n & (write_to_host | aw_is_tstamp))
                     | (aw_is_reg & aw_reg == REG_CFG_LOAD & config_load_busy)
                     | (aw_is_reg & aw_reg == REG_POC_CMD & command_busy);
  assign reg_write = do_write & aw_is_reg & ~write_error;
  assign host_ok = hb_req & core_clr_n & hb_ack;

  // ENGINE
  logic host_axi_read;                  // the host access answers an AXI read
  logic host_route_read;                // the host access fills ROUTE_RD
  logic rdata_load;
  logic [31:0] rdata_next;
  logic [31:0] reg_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      last_was_read <= 1'b0;
      hb_req <= 1'b0;
      host_axi_read <= 1'b0;
      host_route_read <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      alive <= 1'b1;

      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (do_write) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (do_write) begin
        w_held <= 1'b0;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (do_read) begin
        ar_held <= 1'b0;
      end

      if (do_read) begin
        last_was_read <= 1'b1;
      end else if (do_write) begin
        last_was_read <= 1'b0;
      end

      // host access
      if (host_start) begin
        hb_req <= 1'b1;
        host_axi_read <= do_read;
        host_route_read <= do_write & aw_is_route_cmd & ~w_data[9];
      end else if (hb_req & (hb_ack | ~core_clr_n)) begin
        hb_req <= 1'b0;
      end

      // write response
      if (do_write & ~host_start) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (hb_req & ~host_axi_read & (hb_ack | ~core_clr_n)) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= core_clr_n ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      // read response
      if (do_read & ~host_start) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= (read_to_host & ~core_clr_n) ? RESP_SLVERR : RESP_OKAY;
      end else if (hb_req & host_axi_read & (hb_ack | ~core_clr_n)) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= core_clr_n ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // HOST REQUEST FIELDS
  logic        hb_clk;
  logic [31:0] route_lo;
  logic [31:0] route_hi;
  logic [63:0] route_rd;

  frgw_clock_gate u_hb_gate (
    .clk        (clk),
    .enable     (host_start),
    .test_enable(scan_en),
    .gated_clk  (hb_clk)
  );

  always_ff @(posedge hb_clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_we <= 1'b0;
      hb_target <= '0;
      hb_addr <= '0;
      hb_wdata <= '0;
      hb_wstrb <= '0;
    end else if (do_read) begin
      hb_we <= 1'b0;
      hb_target <= ar_is_tstamp ? TARGET_TSTAMP : ar_buffer;
      hb_addr <= ar_is_tstamp ? {1'b0, ar_word[7:0]} : ar_word[8:0];
      hb_wdata <= '0;
      hb_wstrb <= '0;
    end else if (aw_is_route_cmd) begin
      hb_we <= w_data[9];
      hb_target <= TARGET_WAY0 + 3'(w_data[8]);
      hb_addr <= {1'b0, w_data[7:0]};
      hb_wdata <= {route_hi, route_lo};
      hb_wstrb <= 8'hFF;
    end else begin
      hb_we <= 1'b1;
      hb_target <= aw_buffer;
      hb_addr <= aw_word[8:0];
      hb_wdata <= {32'd0, w_data};
      hb_wstrb <= {4'd0, w_strb};
    end
  end

  // READ DATA
  assign rdata_load = (do_read & ~host_start) | (hb_req & host_axi_read & (hb_ack | ~core_clr_n));

  always_comb begin
    if (hb_req) begin
      rdata_next = core_clr_n ? hb_rdata[31:0] : 32'd0;
    end else if (ar_is_reg) begin
      rdata_next = reg_read_data;
    end else begin
      rdata_next = 32'd0;
    end
  end

  logic rdata_clk;

  frgw_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= rdata_next;
    end
  end

  // CONFIGURATION WORDS
  logic [31:0] cfg_regs [8];

  // Defined fields of CFG0 to CFG7; other bits read 0 and ignore writes
  localparam logic [255:0] CFG_FIELDS = {32'h0000_0000, 32'h0000_FFFF, 32'h001F_FFFF, 32'h000F_07FF,
                                          32'h03FF_3FFF, 32'h07FF_1FFF, 32'h007F_07FF, 32'hFFFF_0FFF};

  for (genvar i = 0; i < 8; i++) begin : g_cfg
    logic        cfg_clk;
    logic [31:0] word;

    frgw_clock_gate u_gate (
      .clk        (clk),
      .enable     (reg_write & aw_reg == REG_CFG0 + 6'(i)),
      .test_enable(scan_en),
      .gated_clk  (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= (i == 0) ? CFG0_RESET : 32'd0;
      end else begin
        word <= ((word & ~byte_mask) | (w_data & byte_mask)) & CFG_FIELDS[32*i +: 32];
      end
    end

    assign cfg_regs[i] = word;
    assign cfg_words[32*i +: 32] = word;
  end

  // ROUTE STAGING AND READ BACK
  logic        route_lo_clk;
  logic        route_hi_clk;
  logic        route_rd_clk;

  frgw_clock_gate u_route_lo_gate (
    .clk        (clk),
    .enable     (reg_write & aw_reg == REG_ROUTE_LO),
    .test_enable(scan_en),
    .gated_clk  (route_lo_clk)
  );

  frgw_clock_gate u_route_hi_gate (
    .clk        (clk),
    .enable     (reg_write & aw_reg == REG_ROUTE_HI),
    .test_enable(scan_en),
    .gated_clk  (route_hi_clk)
  );

  frgw_clock_gate u_route_rd_gate (
    .clk        (clk),
    .enable     (host_ok & host_route_read),
    .test_enable(scan_en),
    .gated_clk  (route_rd_clk)
  );

  always_ff @(posedge route_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      route_lo <= '0;
    end else begin
      route_lo <= (route_lo & ~byte_mask) | (w_data & byte_mask);
    end
  end

  always_ff @(posedge route_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      route_hi <= '0;
    end else begin
      route_hi <= (route_hi & ~byte_mask) | (w_data & byte_mask);
    end
  end

  always_ff @(posedge route_rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      route_rd <= '0;
    end else begin
      route_rd <= hb_rdata;
    end
  end

  // CONTROL REGISTERS
  logic [7:0] log_rptr;
  logic [3:0] irq_enable;
  logic       irq_changed;
  logic [3:0] poc_state_last;
  logic       config_ignored;
  logic [3:0] irq_status;
  logic       lead_clk;
  logic       rptr_clk;
  logic       changed_clear;

  frgw_clock_gate u_lead_gate (
    .clk        (clk),
    .enable     (reg_write & aw_reg == REG_FETCH_LEAD & w_strb[0]),
    .test_enable(scan_en),
    .gated_clk  (lead_clk)
  );

  // A lead of 0 is stored as 1, the smallest lead the schedulers work with.
  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_lead <= 8'd4;
    end else if (w_data[7:0] == 8'd0) begin
      fetch_lead <= 8'd1;
    end else begin
      fetch_lead <= w_data[7:0];
    end
  end

  frgw_clock_gate u_rptr_gate (
    .clk        (clk),
    .enable     (reg_write & aw_reg == REG_LOG_RPTR & w_strb[0]),
    .test_enable(scan_en),
    .gated_clk  (rptr_clk)
  );

  always_ff @(posedge rptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_rptr <= '0;
    end else begin
      log_rptr <= w_data[7:0];
    end
  end

  assign changed_clear = reg_write & aw_reg == REG_IRQ_STATUS & w_strb[0] & w_data[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ctrl <= '0;
      irq_enable <= '0;
      cfg_load <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_code <= '0;
      counter_clear <= 1'b0;
      config_ignored <= 1'b0;
      poc_state_last <= '0;
      irq_changed <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (reg_write & aw_reg == REG_CORE_CTRL & w_strb[0]) begin
        core_ctrl <= w_data[2:0];
      end
      if (reg_write & aw_reg == REG_IRQ_ENABLE & w_strb[0]) begin
        irq_enable <= w_data[3:0];
      end

      // commands are taken from every write, whatever its strobes
      cfg_load <= reg_write & aw_reg == REG_CFG_LOAD;
      cmd_valid <= reg_write & aw_reg == REG_POC_CMD;
      if (reg_write & aw_reg == REG_POC_CMD) begin
        cmd_code <= w_data[3:0];
      end
      counter_clear <= reg_write & aw_reg == REG_COUNTER_CLEAR & w_data[0];
      if (reg_write & aw_reg == REG_CFG_LOAD) begin
        config_ignored <= status[3:0] != POC_CONFIG;
      end

      // a change in the same cycle as the clear keeps the bit set
      poc_state_last <= status[3:0];
      if (status[3:0] != poc_state_last) begin
        irq_changed <= 1'b1;
      end else if (changed_clear) begin
        irq_changed <= 1'b0;
      end

      irq <= |(irq_status & irq_enable);
    end
  end

  assign irq_status = {counters[16*13 +: 16] != 16'd0, irq_changed, status[4], log_wptr != log_rptr};

  // REGISTER READ
  logic [4:0]  counter_index;
  logic [15:0] counter_value;

  assign counter_index = 5'(ar_reg - REG_COUNTER0);
  assign counter_value = counters[16*counter_index +: 16];

  always_comb begin
    reg_read_data = 32'd0;
    case (ar_reg)
      REG_ID: reg_read_data = ID_VALUE;
      REG_VERSION: reg_read_data = {8'd0, 8'(DEADLINE_ENTRIES), 16'h0001};
      6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B: reg_read_data = cfg_regs[3'(ar_reg - REG_CFG0)];
      REG_XFER_STATUS: reg_read_data = {29'd0, config_ignored, cmd_busy, cfg_busy};
      REG_POC_STATUS: reg_read_data = status;
      REG_TIME: reg_read_data = {11'd0, snap_valid, snap[19:0]};
      REG_SLOTS: reg_read_data = {snap[44], 1'b0, snap[43:42], 1'b0, snap[41:31], 5'd0, snap[30:20]};
      REG_CORE_CTRL: reg_read_data = {29'd0, core_ctrl};
      REG_FETCH_LEAD: reg_read_data = {24'd0, fetch_lead};
      REG_ROUTE_LO: reg_read_data = route_lo;
      REG_ROUTE_HI: reg_read_data = route_hi;
      REG_ROUTE_STATUS: reg_read_data = {31'd0, hb_req};
      REG_ROUTE_RD_LO: reg_read_data = route_rd[31:0];
      REG_ROUTE_RD_HI: reg_read_data = route_rd[63:32];
      REG_LOG_WPTR: reg_read_data = {23'd0, log_wrapped, log_wptr};
      REG_LOG_RPTR: reg_read_data = {24'd0, log_rptr};
      REG_DEADLINE_USED: reg_read_data = {24'd0, deadline_used};
      REG_LATENCY: reg_read_data = {16'd0, latency};
      REG_IRQ_STATUS: reg_read_data = {28'd0, irq_status};
      REG_IRQ_ENABLE: reg_read_data = {28'd0, irq_enable};
      default: begin
        if (ar_reg >= REG_COUNTER0) begin
          reg_read_data = {16'd0, counter_value};
        end
      end
    endcase
  end

endmodule
