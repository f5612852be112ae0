// Common widths, codes and field positions of the FlexRay gateway.
package frgw_pkg;

  // SIZES
  localparam int ENTRY_W = 6;           // deadline entry index, up to 48 entries
  localparam int KEY_W = 19;            // {origin, channel, slot, cycle}
  localparam int TIME_W = 20;           // {cycle, macrotick}
  localparam int FIFO_W = 36;
  localparam int COUNTERS = 24;

  // FIFO WORD TAGS
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam int TAG_FIRST = 35;
  localparam int TAG_LAST = 34;

  // ROUTE DESTINATION KINDS
  localparam logic [1:0] DEST_TX_A = 2'd0;
  localparam logic [1:0] DEST_TX_B = 2'd1;
  localparam logic [1:0] DEST_FABRIC = 2'd2;
  localparam logic [1:0] DEST_DISCARD = 2'd3;

  // LOG KINDS
  localparam logic [2:0] LOG_ROUTED_TX = 3'd0;
  localparam logic [2:0] LOG_ROUTED_FABRIC = 3'd1;
  localparam logic [2:0] LOG_SENT = 3'd2;
  localparam logic [2:0] LOG_MISSED = 3'd3;
  localparam logic [2:0] LOG_FLUSHED = 3'd4;

  // POC STATES
  localparam logic [3:0] POC_DEFAULT_CONFIG = 4'd0;
  localparam logic [3:0] POC_CONFIG = 4'd1;
  localparam logic [3:0] POC_READY = 4'd2;
  localparam logic [3:0] POC_WAKEUP = 4'd3;
  localparam logic [3:0] POC_STARTUP = 4'd4;
  localparam logic [3:0] POC_NORMAL_ACTIVE = 4'd5;
  localparam logic [3:0] POC_NORMAL_PASSIVE = 4'd6;
  localparam logic [3:0] POC_HALT = 4'd7;

  // POC COMMANDS
  localparam logic [3:0] CMD_NOP = 4'd0;
  localparam logic [3:0] CMD_CONFIG = 4'd1;
  localparam logic [3:0] CMD_READY = 4'd2;
  localparam logic [3:0] CMD_RUN = 4'd3;
  localparam logic [3:0] CMD_HALT = 4'd4;
  localparam logic [3:0] CMD_FREEZE = 4'd5;
  localparam logic [3:0] CMD_CLEAR_TMR = 4'd6;
  localparam logic [3:0] CMD_ALLOW_COLDSTART = 4'd7;

  // SNAPSHOT FIELDS
  localparam int SNAP_CYCLE = 0;        // [5:0]
  localparam int SNAP_MACROTICK = 6;    // [19:6]
  localparam int SNAP_SLOT_A = 20;      // [30:20]
  localparam int SNAP_SLOT_B = 31;      // [41:31]
  localparam int SNAP_SEGMENT = 42;     // [43:42]
  localparam int SNAP_ACTIVE = 44;
  localparam int SNAP_POC = 45;         // [48:45]

  // COUNTER INDEX
  localparam int CNT_RX_FRAMES_A = 0;
  localparam int CNT_RX_FRAMES_B = 1;
  localparam int CNT_RX_ERRORS_A = 2;
  localparam int CNT_RX_ERRORS_B = 3;
  localparam int CNT_ROUTE_MISS = 4;
  localparam int CNT_INGRESS_MISS = 5;
  localparam int CNT_COPY_OVERSIZE = 6;
  localparam int CNT_COPY_BUSY = 7;
  localparam int CNT_COPY_FULL = 8;
  localparam int CNT_FAB_LIMIT_A = 9;
  localparam int CNT_FAB_LIMIT_B = 10;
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

  // ROUTE SET INDEX
  function automatic logic [7:0] route_set(input logic origin, input logic channel,
                                           input logic [10:0] slot, input logic [5:0] cycle);
    route_set = slot[7:0] ^ {cycle[1:0], origin, channel, 1'b0, slot[10:8]};
  endfunction

endpackage
