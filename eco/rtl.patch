diff --git a/rtl/frgw.sv b/rtl/frgw.sv
index 5dd1bfe..2664891 100644
--- a/rtl/frgw.sv
+++ b/rtl/frgw.sv
@@ -348,6 +348,7 @@ module frgw #(
   logic [7:0]          deadline_used;
   logic [7:0]          lat_rx_to_tx;
   logic [7:0]          lat_copy;
+  logic                dropped;
   logic                hb_req;
   logic                hb_we;
   logic [2:0]          hb_target;
@@ -397,6 +398,7 @@ module frgw #(
     .log_wrapped  (log_wrapped),
     .deadline_used(deadline_used),
     .latency      ({lat_copy, lat_rx_to_tx}),
+    .dropped      (dropped),
     .hb_req       (hb_req),
     .hb_we        (hb_we),
     .hb_target    (hb_target),
@@ -569,6 +571,8 @@ module frgw #(
   logic [15:0] cnt_fab_limit_b;
   logic [15:0] cnt_overflow_b;
   logic [15:0] cnt_unrouted_b;
+  logic        drop_rx_a;
+  logic        drop_rx_b;
 
   frgw_rx_writer #(.CHANNEL(1'b0)) u_rx_writer_a (
     .clk              (clk_core_m),
@@ -618,7 +622,8 @@ module frgw #(
     .cnt_rx_errors    (cnt_rx_errors_a),
     .cnt_fab_limit    (cnt_fab_limit_a),
     .cnt_slot_overflow(cnt_overflow_a),
-    .cnt_unrouted     (cnt_unrouted_a)
+    .cnt_unrouted     (cnt_unrouted_a),
+    .drop_pulse       (drop_rx_a)
   );
 
   frgw_rx_writer #(.CHANNEL(1'b1)) u_rx_writer_b (
@@ -669,7 +674,8 @@ module frgw #(
     .cnt_rx_errors    (cnt_rx_errors_b),
     .cnt_fab_limit    (cnt_fab_limit_b),
     .cnt_slot_overflow(cnt_overflow_b),
-    .cnt_unrouted     (cnt_unrouted_b)
+    .cnt_unrouted     (cnt_unrouted_b),
+    .drop_pulse       (drop_rx_b)
   );
 
   // LOOKUP
@@ -849,6 +855,7 @@ module frgw #(
   logic [15:0] cnt_busy;
   logic [15:0] cnt_full;
   logic [15:0] cnt_copied;
+  logic        drop_copy;
 
   frgw_copy u_copy (
     .clk          (clk_core_m),
@@ -927,6 +934,7 @@ module frgw #(
     .cnt_busy     (cnt_busy),
     .cnt_full     (cnt_full),
     .cnt_copied   (cnt_copied),
+    .drop_pulse   (drop_copy),
     .lat_rx_to_tx (lat_rx_to_tx),
     .lat_copy     (lat_copy)
   );
@@ -995,6 +1003,7 @@ module frgw #(
   // FABRIC INGRESS
   logic [15:0] cnt_ingress_drop;
   logic [15:0] cnt_fabric_in;
+  logic        drop_ingress;
 
   frgw_fab_in u_fab_in (
     .clk          (clk_core_m),
@@ -1046,7 +1055,8 @@ module frgw #(
     .tb_wdata     (txb_wdata[32 +: 32]),
     .counter_clear(counter_clear),
     .cnt_drop     (cnt_ingress_drop),
-    .cnt_fabric_in(cnt_fabric_in)
+    .cnt_fabric_in(cnt_fabric_in),
+    .drop_pulse   (drop_ingress)
   );
 
   // FABRIC EGRESS
@@ -1438,4 +1448,22 @@ module frgw #(
   assign counters[CNT_UNROUTED_B*16 +: 16] = cnt_unrouted_b;
   assign counters[CNT_FABRIC_IN*16 +: 16] = cnt_fabric_in;
 
+  // DROP INTERRUPT
+  // Each drop pulse is held for a second clk_core cycle, so that a rising
+  // edge of clk_cfg always falls within it. The path to clk_cfg is timed.
+  logic drop_any;
+  logic drop_delayed;
+
+  assign drop_any = drop_copy | drop_rx_a | drop_rx_b | drop_ingress;
+
+  always_ff @(posedge clk_core_m or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      drop_delayed <= 1'b0;
+    end else begin
+      drop_delayed <= drop_any;
+    end
+  end
+
+  assign dropped = drop_any | drop_delayed;
+
 endmodule
diff --git a/rtl/frgw_axi.sv b/rtl/frgw_axi.sv
index 5c276cf..9444650 100644
--- a/rtl/frgw_axi.sv
+++ b/rtl/frgw_axi.sv
@@ -47,6 +47,7 @@ module frgw_axi #(
   input  logic         log_wrapped,
   input  logic [7:0]   deadline_used,
   input  logic [15:0]  latency,          // {lat_copy, lat_rx_to_tx} from frgw_copy
+  input  logic         dropped,          // core domain, high for two clk_core cycles per drop
   output logic         hb_req,
   output logic         hb_we,
   output logic [2:0]   hb_target,
@@ -464,14 +465,16 @@ module frgw_axi #(
 
   // CONTROL REGISTERS
   logic [7:0] log_rptr;
-  logic [3:0] irq_enable;
+  logic [4:0] irq_enable;
   logic       irq_changed;
+  logic       irq_dropped;
   logic [3:0] poc_state_last;
   logic       config_ignored;
-  logic [3:0] irq_status;
+  logic [4:0] irq_status;
   logic       lead_clk;
   logic       rptr_clk;
   logic       changed_clear;
+  logic       dropped_clear;
 
   frgw_clock_gate u_lead_gate (
     .clk        (clk),
@@ -507,6 +510,7 @@ module frgw_axi #(
   end
 
   assign changed_clear = reg_write & aw_reg == REG_IRQ_STATUS & w_strb[0] & w_data[2];
+  assign dropped_clear = reg_write & aw_reg == REG_IRQ_STATUS & w_strb[0] & w_data[4];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -519,13 +523,14 @@ module frgw_axi #(
       config_ignored <= 1'b0;
       poc_state_last <= '0;
       irq_changed <= 1'b0;
+      irq_dropped <= 1'b0;
       irq <= 1'b0;
     end else begin
       if (reg_write & aw_reg == REG_CORE_CTRL & w_strb[0]) begin
         core_ctrl <= w_data[2:0];
       end
       if (reg_write & aw_reg == REG_IRQ_ENABLE & w_strb[0]) begin
-        irq_enable <= w_data[3:0];
+        irq_enable <= w_data[4:0];
       end
 
       // commands are taken from every write, whatever its strobes
@@ -547,11 +552,19 @@ module frgw_axi #(
         irq_changed <= 1'b0;
       end
 
+      // Drops are ignored while the core clear holds, because stale FIFO
+      // words popped just before the core reset can count as drops.
+      if (dropped & core_clr_n) begin
+        irq_dropped <= 1'b1;
+      end else if (dropped_clear) begin
+        irq_dropped <= 1'b0;
+      end
+
       irq <= |(irq_status & irq_enable);
     end
   end
 
-  assign irq_status = {counters[16*13 +: 16] != 16'd0, irq_changed, status[4], log_wptr != log_rptr};
+  assign irq_status = {irq_dropped, counters[16*13 +: 16] != 16'd0, irq_changed, status[4], log_wptr != log_rptr};
 
   // REGISTER READ
   logic [4:0]  counter_index;
@@ -564,7 +577,7 @@ module frgw_axi #(
     reg_read_data = 32'd0;
     case (ar_reg)
       REG_ID: reg_read_data = ID_VALUE;
-      REG_VERSION: reg_read_data = {8'd0, 8'(DEADLINE_ENTRIES), 16'h0001};
+      REG_VERSION: reg_read_data = {8'd0, 8'(DEADLINE_ENTRIES), 16'h0002};
       6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B: reg_read_data = cfg_regs[3'(ar_reg - REG_CFG0)];
       REG_XFER_STATUS: reg_read_data = {29'd0, config_ignored, cmd_busy, cfg_busy};
       REG_POC_STATUS: reg_read_data = status;
@@ -581,8 +594,8 @@ module frgw_axi #(
       REG_LOG_RPTR: reg_read_data = {24'd0, log_rptr};
       REG_DEADLINE_USED: reg_read_data = {24'd0, deadline_used};
       REG_LATENCY: reg_read_data = {16'd0, latency};
-      REG_IRQ_STATUS: reg_read_data = {28'd0, irq_status};
-      REG_IRQ_ENABLE: reg_read_data = {28'd0, irq_enable};
+      REG_IRQ_STATUS: reg_read_data = {27'd0, irq_status};
+      REG_IRQ_ENABLE: reg_read_data = {27'd0, irq_enable};
       default: begin
         if (ar_reg >= REG_COUNTER0) begin
           reg_read_data = {16'd0, counter_value};
diff --git a/rtl/frgw_copy.sv b/rtl/frgw_copy.sv
index 82ff8dd..e86feb1 100644
--- a/rtl/frgw_copy.sv
+++ b/rtl/frgw_copy.sv
@@ -76,6 +76,7 @@ module frgw_copy (
   output logic [15:0] cnt_busy,
   output logic [15:0] cnt_full,
   output logic [15:0] cnt_copied,
+  output logic        drop_pulse,         // a copy drop in the cycle before
   output logic [7:0]  lat_rx_to_tx,      // latency monitor of the most recent copied PDU, saturating at 255
   output logic [7:0]  lat_copy
 );
@@ -589,4 +590,15 @@ module frgw_copy (
   assign cnt_full = count_value[2];
   assign cnt_copied = count_value[3];
 
+  // DROP PULSE
+  // Taken from the events, not the counters, so a drop still shows when its
+  // counter is saturated or loses it to a counter clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_pulse <= 1'b0;
+    end else begin
+      drop_pulse <= count_event[0] | count_event[1] | count_event[2];
+    end
+  end
+
 endmodule
diff --git a/rtl/frgw_fab_in.sv b/rtl/frgw_fab_in.sv
index 6eb5e21..337f0c2 100644
--- a/rtl/frgw_fab_in.sv
+++ b/rtl/frgw_fab_in.sv
@@ -51,7 +51,8 @@ module frgw_fab_in (
   output logic [31:0] tb_wdata,
   input  logic        counter_clear,
   output logic [15:0] cnt_drop,
-  output logic [15:0] cnt_fabric_in
+  output logic [15:0] cnt_fabric_in,
+  output logic        drop_pulse         // an ingress drop in the cycle before
 );
 
   localparam int SKID_DEPTH = 4;
@@ -512,4 +513,15 @@ module frgw_fab_in (
   assign cnt_drop = count_value[0];
   assign cnt_fabric_in = count_value[1];
 
+  // DROP PULSE
+  // Taken from the event, not the counter, so a drop still shows when the
+  // counter is saturated or loses it to a counter clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_pulse <= 1'b0;
+    end else begin
+      drop_pulse <= count_event[0];
+    end
+  end
+
 endmodule
diff --git a/rtl/frgw_rx_writer.sv b/rtl/frgw_rx_writer.sv
index 82f122e..e37cc93 100644
--- a/rtl/frgw_rx_writer.sv
+++ b/rtl/frgw_rx_writer.sv
@@ -49,7 +49,8 @@ module frgw_rx_writer #(
   output logic [15:0] cnt_rx_errors,
   output logic [15:0] cnt_fab_limit,
   output logic [15:0] cnt_slot_overflow,
-  output logic [15:0] cnt_unrouted
+  output logic [15:0] cnt_unrouted,
+  output logic        drop_pulse         // a fabric limit drop or slot overflow in the cycle before
 );
 
   import frgw_pkg::*;
@@ -583,4 +584,15 @@ module frgw_rx_writer #(
   assign cnt_slot_overflow = count_value[3];
   assign cnt_unrouted = count_value[4];
 
+  // DROP PULSE
+  // Taken from the events, not the counters, so a drop still shows when its
+  // counter is saturated or loses it to a counter clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_pulse <= 1'b0;
+    end else begin
+      drop_pulse <= count_event[2] | count_event[3];
+    end
+  end
+
 endmodule
