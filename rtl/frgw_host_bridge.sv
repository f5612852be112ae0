// Host access to the memories on clk_core, one request at a time.
module frgw_host_bridge (
  input  logic        clk,               // core
  input  logic        rst_n,             // core_rst_n
  input  logic        cfg_clr_n,         // cfg_clr_core_n: cancel the request
  input  logic        scan_en,
  input  logic        hb_req,            // from frgw_axi (clk_cfg, synchronous), 4-phase
  input  logic        hb_we,
  input  logic [2:0]  hb_target,         // 0 rxbuf A, 1 rxbuf B, 2 txbuf A, 3 txbuf B, 4 tstamp, 5 route way 0, 6 route way 1
  input  logic [8:0]  hb_addr,           // word address
  input  logic [63:0] hb_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  hb_wstrb,          // [7:4] unused, way writes carry the whole entry
  // verilator lint_on UNUSEDSIGNAL
  output logic        hb_ack,            // 4-phase: high until hb_req falls
  output logic [63:0] hb_rdata,
  output logic        rxa_req, input logic rxa_gnt, output logic rxa_we, output logic [8:0] rxa_addr,
  output logic [31:0] rxa_wdata, output logic [31:0] rxa_bmask, input logic rxa_rvalid, input logic [31:0] rxa_rdata,
  output logic        rxb_req, input logic rxb_gnt, output logic rxb_we, output logic [8:0] rxb_addr,
  output logic [31:0] rxb_wdata, output logic [31:0] rxb_bmask, input logic rxb_rvalid, input logic [31:0] rxb_rdata,
  output logic        txa_req, input logic txa_gnt, output logic txa_we, output logic [8:0] txa_addr,
  output logic [31:0] txa_wdata, output logic [31:0] txa_bmask, input logic txa_rvalid, input logic [31:0] txa_rdata,
  output logic        txb_req, input logic txb_gnt, output logic txb_we, output logic [8:0] txb_addr,
  output logic [31:0] txb_wdata, output logic [31:0] txb_bmask, input logic txb_rvalid, input logic [31:0] txb_rdata,
  output logic        ts_req, input logic ts_gnt, output logic [7:0] ts_addr, input logic ts_rvalid, input logic [31:0] ts_rdata,
  output logic        w0_req, input logic w0_gnt, output logic w0_we, output logic [7:0] w0_addr,
  output logic [63:0] w0_wdata, input logic w0_rvalid, input logic [63:0] w0_rdata,
  output logic        w1_req, input logic w1_gnt, output logic w1_we, output logic [7:0] w1_addr,
  output logic [63:0] w1_wdata, input logic w1_rvalid, input logic [63:0] w1_rdata
);

  localparam logic [2:0] TARGET_TSTAMP = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    READ_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        start;
  logic        skip;                    // nothing to access: tstamp write or unknown target
  logic        field_clk;
  logic        write_q;
  logic [2:0]  target_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [31:0] bit_mask;
  logic [6:0]  request;                 // one-hot by target
  logic [6:0]  grant;
  logic [7:0]  read_valid;
  logic        granted;
  logic        read_done;
  logic        rdata_clk;
  logic [31:0] narrow_rdata;
  logic [63:0] read_word;
  logic [1:0]  way_read_q;

  // REQUEST FIELDS
  assign start = (state == IDLE) & hb_req & cfg_clr_n;
  assign skip = (hb_target == TARGET_TSTAMP & hb_we) | (hb_target == 3'd7);

  frgw_clock_gate u_field_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      target_q <= '0;
      addr_q <= '0;
      wdata_q <= '0;
      wstrb_q <= '0;
    end else begin
      write_q <= hb_we;
      target_q <= hb_target;
      addr_q <= hb_addr;
      wdata_q <= hb_wdata;
      wstrb_q <= hb_wstrb[3:0];
    end
  end

  // SEQUENCE
  assign grant = {w1_gnt, w0_gnt, ts_gnt, txb_gnt, txa_gnt, rxb_gnt, rxa_gnt};
  assign read_valid = {1'b0, way_read_q, ts_rvalid, txb_rvalid, txa_rvalid, rxb_rvalid, rxa_rvalid};
  assign granted = |(request & grant);
  assign read_done = read_valid[target_q];

  // Way reads wait one cycle more for the capture register at the ways.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_read_q <= '0;
    end else begin
      way_read_q <= {w1_rvalid, w0_rvalid};
    end
  end

  // hb_req only falls early when frgw_axi abandons the access after a core
  // reset, so the request is dropped then as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= '0;
      hb_ack <= 1'b0;
    end else if (!cfg_clr_n) begin
      state <= IDLE;
      request <= '0;
      hb_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (hb_req & skip) begin
            state <= ACKNOWLEDGE;
            hb_ack <= 1'b1;
          end else if (hb_req) begin
            state <= REQUEST;
            request <= 7'(1) << hb_target;
          end
        end
        REQUEST: begin
          if (granted) begin
            request <= '0;
          end
          if (!hb_req) begin
            state <= IDLE;
            request <= '0;
          end else if (granted & write_q) begin
            state <= ACKNOWLEDGE;
            hb_ack <= 1'b1;
          end else if (granted) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (!hb_req) begin
            state <= IDLE;
          end else if (read_done) begin
            state <= ACKNOWLEDGE;
            hb_ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!hb_req) begin
            state <= IDLE;
            hb_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ CAPTURE
  always_comb begin
    case (target_q)
      3'd0: narrow_rdata = rxa_rdata;
      3'd1: narrow_rdata = rxb_rdata;
      3'd2: narrow_rdata = txa_rdata;
      3'd3: narrow_rdata = txb_rdata;
      default: narrow_rdata = ts_rdata;
    endcase
  end

  always_comb begin
    case (target_q)
      3'd5: read_word = w0_rdata;
      3'd6: read_word = w1_rdata;
      default: read_word = {32'd0, narrow_rdata};
    endcase
  end

  frgw_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (state == READ_WAIT & read_done),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_rdata <= '0;
    end else begin
      hb_rdata <= read_word;
    end
  end

  // CLIENT PORTS
  assign bit_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

  assign rxa_req = request[0];
  assign rxa_we = write_q;
  assign rxa_addr = addr_q;
  assign rxa_wdata = wdata_q[31:0];
  assign rxa_bmask = bit_mask;

  assign rxb_req = request[1];
  assign rxb_we = write_q;
  assign rxb_addr = addr_q;
  assign rxb_wdata = wdata_q[31:0];
  assign rxb_bmask = bit_mask;

  assign txa_req = request[2];
  assign txa_we = write_q;
  assign txa_addr = addr_q;
  assign txa_wdata = wdata_q[31:0];
  assign txa_bmask = bit_mask;

  assign txb_req = request[3];
  assign txb_we = write_q;
  assign txb_addr = addr_q;
  assign txb_wdata = wdata_q[31:0];
  assign txb_bmask = bit_mask;

  assign ts_req = request[4];
  assign ts_addr = addr_q[7:0];

  assign w0_req = request[5];
  assign w0_we = write_q;
  assign w0_addr = addr_q[7:0];
  assign w0_wdata = wdata_q;

  assign w1_req = request[6];
  assign w1_we = write_q;
  assign w1_addr = addr_q[7:0];
  assign w1_wdata = wdata_q;

endmodule
