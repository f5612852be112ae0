diff --git a/design.json b/design.json
index fc63961..b2623bb 100644
--- a/design.json
+++ b/design.json
@@ -94,7 +94,8 @@
       "+test=reset_core",
       "+test=reset_cfg",
       "+test=reset_pe",
-      "+test=startup"
+      "+test=startup",
+      "+test=drops"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/frgw_tb.sv b/tb/frgw_tb.sv
index 54ef722..e5f7dd1 100644
--- a/tb/frgw_tb.sv
+++ b/tb/frgw_tb.sv
@@ -225,6 +225,7 @@ module frgw_tb;
   int  axi_aborted;                           // accesses ended by rst_cfg_n
   realtime axi_write_taken_at;                // edge that took the address and data of the latest write
   realtime axi_write_answered_at;             // edge that took its response
+  realtime axi_read_taken_at;                 // edge of the AR handshake of the latest read
   bit  axi_write_busy;
   bit  axi_abort_enable;                      // off while an access waits in reset on purpose
   bit  axi_read_busy;
@@ -381,6 +382,7 @@ module frgw_tb;
       if (++count > AXI_TIMEOUT)
         axi_hang("read", address);
     end while (!s_axi_arready);
+    axi_read_taken_at = $realtime;
     #(AXI_SKEW_NS);
     s_axi_arvalid = 0;
     s_axi_rready = 1;
@@ -680,7 +682,7 @@ module frgw_tb;
     note("reset values");
     expect_reg(REG_ID, 32'h46524757, '1, "ID");
     reg_read(REG_VERSION, data);
-    if (data[15:0] != 16'h0001 || data[23:16] < 16 || data[23:16] > 48 || data[31:24] != 0)
+    if (data[15:0] != 16'h0002 || data[23:16] < 16 || data[23:16] > 48 || data[31:24] != 0)
       fail($sformatf("VERSION reads 0x%08h", data));
     entries = data[23:16];
     expect_reg(REG_CFG0, 32'h00000550, '1, "CFG0 reset");
@@ -745,14 +747,14 @@ module frgw_tb;
     reg_write(REG_LOG_RPTR, 32'h0);
     expect_reg(REG_IRQ_STATUS, 32'h0, 32'h1, "log not pending");
     reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
-    expect_reg(REG_IRQ_ENABLE, 32'hF, '1, "IRQ_ENABLE fields");
+    expect_reg(REG_IRQ_ENABLE, 32'h1F, '1, "IRQ_ENABLE fields");
     reg_write(REG_IRQ_ENABLE, 32'h0);
 
     // read-only and write-only registers
     reg_write(REG_ID, 32'h0);
     expect_reg(REG_ID, 32'h46524757, '1, "ID after a write");
     reg_write(REG_VERSION, 32'h0);
-    expect_reg(REG_VERSION, {8'h00, 8'(entries), 16'h0001}, '1, "VERSION after a write");
+    expect_reg(REG_VERSION, {8'h00, 8'(entries), 16'h0002}, '1, "VERSION after a write");
     reg_write(REG_LATENCY, 32'hFFFF);
     expect_reg(REG_LATENCY, 32'h0, '1, "LATENCY after a write");
     reg_write(REG_COUNTERS, 32'hFFFF);
@@ -904,6 +906,10 @@ module frgw_tb;
     reg_write(REG_COUNTER_CLEAR, 32'h1);
     for (int k = 0; k < 24; k++)
       expect_reg(REG_COUNTERS + 16'(4 * k), 32'h0, '1, $sformatf("counter %0d after clear", k));
+    note("ingress drop against a clear of IRQ_STATUS[4]");
+    drop_against_clear();
+    note("IRQ_STATUS[4] and irq timing");
+    drop_irq_timing();
     note("COUNTER_CLEAR against an ingress drop");
     clear_against_drop();
     note("POC state change against a clear of IRQ_STATUS[2]");
@@ -920,6 +926,9 @@ module frgw_tb;
     scan_mode_leave();
     expect_reg(REG_CFG0 + 16'h18, 32'h0000_3C5A, '1, "CFG6 after scan mode");
     reg_write(REG_FETCH_LEAD, 32'h4);
+
+    note("ingress drop with its counter at 0xFFFF");
+    drop_saturation();
   endtask
 
   // Whole clk_core cycles from one bench sampling edge to another.
@@ -942,11 +951,72 @@ module frgw_tb;
     end
   endfunction
 
+  // PDU-DROPPED INTERRUPT
+  // A single-word ingress PDU is an ingress drop. The edge that counts it is
+  // not seen at the ports, so the sweep against a clearing write below finds
+  // it from the outcome, and the later checks predict the edge that sets
+  // IRQ_STATUS[4] and the rise of irq from it.
+  localparam logic [31:0] IRQ_DROP = 32'h10;
+
+  int      drop_delay;            // clk_core edges from the move of a single word to the edge that counts its drop
+  bit      drop_delay_known;
+  bit      irq_record;
+  realtime irq_sample_at[$];      // clk_cfg edges while recording
+  bit      irq_sample[$];
+
+  always @(posedge clk_cfg)
+    if (irq_record) begin
+      irq_sample_at.push_back($realtime);
+      irq_sample.push_back(irq);
+    end
+
+  task automatic irq_record_start();
+    irq_sample_at.delete();
+    irq_sample.delete();
+    irq_record = 1;
+  endtask
+
+  // First recorded edge at or after from that samples irq at level, 0 for none.
+  function automatic realtime irq_first(realtime from, bit level);
+    foreach (irq_sample_at[i])
+      if (irq_sample_at[i] > from - 1.0 && irq_sample[i] == level)
+        return irq_sample_at[i];
+    return 0;
+  endfunction
+
+  function automatic bit same_edge(realtime a, realtime b);
+    return (a - b < 1.0) && (b - a < 1.0);
+  endfunction
+
+  function automatic logic [31:0] single_word();
+    return fabric_header(0, 1, 0, 0);
+  endfunction
+
+  task automatic single_drop();
+    u_fabric.send_singles(single_word(), 1);
+  endtask
+
+  // Edge at which IRQ_STATUS[4] takes the drop of a single word that moved
+  // at edge moved. reference is a clk_cfg edge shortly before. A drop counted
+  // at a clk_cfg edge ended the second half of a clk_cfg cycle and is taken
+  // two edges later, any other one edge later.
+  function automatic realtime drop_set_edge(realtime moved, realtime reference);
+    int counted;
+    counted = cycles_from(reference, moved) + drop_delay;
+    return moved + (drop_delay + ((counted % 2 == 0) ? 2 : 1)) * period_ns;
+  endfunction
+
+  task automatic expect_drop_bit(input bit value, input string what);
+    expect_reg(REG_IRQ_STATUS, value ? IRQ_DROP : 32'h0, IRQ_DROP, what);
+  endtask
+
   // COUNTER_CLEAR AGAINST A COUNTED EVENT
   // A word 0 that carries fab_in_last is dropped without a lookup and counts
   // as an ingress drop. The drop is moved one clk_core cycle at a time across
   // a write of COUNTER_CLEAR, so that one of them meets the clear in its
   // cycle. Two drops ahead of each write make a lost clear read 2 or more.
+  // IRQ_STATUS[4] is cleared after those two, and the third drop must set it
+  // whether or not the counter loses it, with irq rising as for any drop.
   task automatic clear_against_drop();
     logic [31:0] single[$];
     logic [1:0]  response;
@@ -959,8 +1029,21 @@ module frgw_tb;
     bit          counted_seen;
     realtime     taken;
     realtime     answered;
+    realtime     reference;
+    realtime     set_at;
     single.push_back(fabric_header(0, 1, 0, 0));
     reg_write(REG_CORE_CTRL, 32'h2);
+
+    // COUNTER_CLEAR alone leaves IRQ_STATUS[4] as it is
+    u_fabric.send(single);
+    repeat (8) @(posedge clk_core);
+    reg_write(REG_COUNTER_CLEAR, 32'h1);
+    expect_drop_bit(1, "IRQ_STATUS[4] after COUNTER_CLEAR");
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    reg_write(REG_COUNTER_CLEAR, 32'h1);
+    expect_drop_bit(0, "IRQ_STATUS[4] cleared, then COUNTER_CLEAR");
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+
     for (int target = -6; target <= 10; target++) begin
       u_fabric.send(single);
       u_fabric.send(single);
@@ -968,10 +1051,14 @@ module frgw_tb;
       read_counter(CNT_INGRESS_DROP, value);
       if (value < 2)
         fail($sformatf("ingress drop counter reads %0d after two single-word PDUs", value));
+      reg_write(REG_IRQ_STATUS, IRQ_DROP);
+      expect_drop_bit(0, "IRQ_STATUS[4] cleared ahead of COUNTER_CLEAR");
 
       stagger(target, write_delay, word_delay);
       @(posedge clk_cfg);
+      reference = $realtime;
       #(2);
+      irq_record_start();
       fork
         begin
           repeat (write_delay) @(posedge clk_core);
@@ -989,8 +1076,17 @@ module frgw_tb;
 
       repeat (8) @(posedge clk_core);
       read_counter(CNT_INGRESS_DROP, value);
+      irq_record = 0;
       offset.push_back(cycles_from(taken, u_fabric.last_taken));
       result.push_back(value);
+      expect_drop_bit(1, $sformatf("IRQ_STATUS[4] after a drop %0d clk_core cycles from COUNTER_CLEAR, counter %0d",
+                                   offset[offset.size() - 1], value));
+      if (drop_delay_known) begin
+        set_at = drop_set_edge(u_fabric.last_taken, reference);
+        if (!same_edge(irq_first(reference, 1), set_at + 4 * period_ns))
+          fail($sformatf("irq after a drop %0d clk_core cycles from COUNTER_CLEAR does not rise one clk_cfg cycle after the edge that takes it",
+                         offset[offset.size() - 1]));
+      end
       if (value > 1)
         fail($sformatf("COUNTER_CLEAR met an ingress drop %0d clk_core cycles after the write was taken: the counter reads %0d, expected 0 or 1",
                        offset[offset.size() - 1], value));
@@ -1016,6 +1112,8 @@ module frgw_tb;
       fail("no ingress drop met the cycle of a COUNTER_CLEAR write, the sweep is too short");
     note($sformatf("ingress drops at %s clk_core cycles from the COUNTER_CLEAR write read %s", list_text(offset),
                    list_text(result)));
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
     reg_write(REG_CORE_CTRL, 32'h0);
   endtask
 
@@ -1159,6 +1257,296 @@ module frgw_tb;
     reg_write(REG_IRQ_STATUS, 32'hF);
   endtask
 
+  // INGRESS DROP AGAINST A CLEAR OF IRQ_STATUS[4]
+  // With the bit set and only bit 4 enabled, a write of 1 to the bit acts at
+  // the edge T at which bvalid rises, and irq shows the bit one clk_cfg
+  // cycle later. A drop is moved one clk_core cycle at a time across the
+  // write. A drop taken at T keeps irq high, one taken later lets irq fall
+  // for as many clk_cfg cycles as it comes after T, and one taken before T
+  // is cleared. Exactly two adjacent offsets of the word must keep the bit,
+  // and the outcome must step by one clk_cfg cycle every two clk_core
+  // cycles after them. The first offset that keeps the bit gives the edge
+  // that counts a drop.
+  task automatic drop_against_clear();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          offset[$];
+    int          outcome[$];        // -1 cleared, 0 kept, else clk_cfg cycles with the bit clear
+    int          write_delay;
+    int          word_delay;
+    int          first_kept;
+    int          expected;
+    int          low;
+    int          start;
+    bit          high_seen;
+    realtime     acting;
+    reg_write(REG_CORE_CTRL, 32'h2);
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    for (int target = -10; target <= 6; target++) begin
+      single_drop();
+      repeat (8) @(posedge clk_cfg);
+      if (!irq)
+        fail("irq low with IRQ_STATUS[4] set by an ingress drop and enabled");
+
+      stagger(target, write_delay, word_delay);
+      @(posedge clk_cfg);
+      #(2);
+      irq_record_start();
+      fork
+        begin
+          repeat (write_delay) @(posedge clk_core);
+          axi_write(REG_IRQ_STATUS, IRQ_DROP, response);
+        end
+        begin
+          repeat (word_delay) @(posedge clk_core);
+          single_drop();
+        end
+      join
+      repeat (10) @(posedge clk_cfg);
+      irq_record = 0;
+      if (response != 2'b00)
+        fail($sformatf("clearing write of IRQ_STATUS[4] answered %0d", response));
+      acting = axi_write_answered_at - 2 * period_ns;
+      offset.push_back(cycles_from(acting, u_fabric.last_taken));
+
+      // irq sampled two clk_cfg edges after an edge shows the bit after that edge
+      start = -1;
+      foreach (irq_sample_at[i])
+        if (start < 0 && same_edge(irq_sample_at[i], acting + 4 * period_ns))
+          start = i;
+      if (start < 0)
+        fail("irq not recorded after the clearing write");
+      low = 0;
+      high_seen = 0;
+      for (int i = start; i < irq_sample.size() && !high_seen; i++)
+        if (irq_sample[i])
+          high_seen = 1;
+        else
+          low++;
+      outcome.push_back(high_seen ? low : -1);
+      reg_read(REG_IRQ_STATUS, data);
+      if (data[4] != high_seen)
+        fail($sformatf("IRQ_STATUS[4] reads %b after a drop %0d clk_core cycles from a clearing write, irq %s",
+                       data[4], offset[offset.size() - 1], high_seen ? "high at the end" : "low at the end"));
+    end
+    note($sformatf("drops at %s clk_core cycles from the edge of the clearing write: %s", list_text(offset),
+                   list_text(outcome)));
+
+    // two offsets keep the bit, then one clk_cfg cycle clear per two clk_core cycles
+    first_kept = 1000;
+    foreach (offset[i])
+      if (outcome[i] == 0 && offset[i] < first_kept)
+        first_kept = offset[i];
+    if (first_kept == 1000) begin
+      fail("no ingress drop kept IRQ_STATUS[4] set through a clearing write");
+      return;
+    end
+    drop_delay = -2 - first_kept;
+    drop_delay_known = 1;
+    if (drop_delay < 0)
+      fail($sformatf("a drop kept IRQ_STATUS[4] through a clearing write with its word %0d clk_core cycles after the write's edge",
+                     first_kept));
+    foreach (offset[i]) begin
+      if (offset[i] < first_kept)
+        expected = -1;
+      else if (offset[i] <= first_kept + 1)
+        expected = 0;
+      else
+        expected = (offset[i] - first_kept) / 2;
+      if (outcome[i] != expected)
+        fail($sformatf("drop with its word %0d clk_core cycles from the edge of a clearing write: outcome %0d, expected %0d (-1 cleared, 0 kept, n clk_cfg cycles clear)",
+                       offset[i], outcome[i], expected));
+    end
+    expected = 0;
+    foreach (offset[i]) begin
+      if (offset[i] < first_kept)
+        expected |= 1;
+      if (offset[i] >= first_kept + 2)
+        expected |= 2;
+    end
+    if (expected != 3)
+      fail("the drops against a clearing write of IRQ_STATUS[4] do not reach both sides of its edge, the sweep is too short");
+    note($sformatf("a drop is counted %0d clk_core edges after its single word moves", drop_delay));
+  endtask
+
+  // IRQ_STATUS[4] TIMING AND FIELDS
+  // The enable acts on irq one clk_cfg cycle after its write. A drop in
+  // either half of a clk_cfg cycle sets the bit at the next clk_cfg edge, a
+  // read whose AR handshake is at or after that edge returns 1, and irq rises
+  // one clk_cfg cycle later. The drop is moved against a fixed read until the
+  // read meets both the setting edge and the edge before it.
+  task automatic drop_irq_timing();
+    logic [31:0] data;
+    logic [1:0]  response;
+    realtime     reference;
+    realtime     set_at;
+    realtime     read_at;
+    realtime     seen;
+    int          drops_before;
+    int          drops_after;
+    bit          at_edge_seen;
+    bit          before_edge_seen;
+    bit          phase_seen[2];
+
+    // enable, disable and clear against a set bit
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    expect_drop_bit(0, "IRQ_STATUS[4] after a clearing write");
+    single_drop();
+    repeat (4) @(posedge clk_cfg);
+    expect_drop_bit(1, "IRQ_STATUS[4] after an ingress drop with IRQ_ENABLE[4] clear");
+    if (irq)
+      fail("irq high with IRQ_STATUS[4] set and IRQ_ENABLE at 0");
+    for (int step = 0; step < 3; step++) begin
+      irq_record_start();
+      case (step)
+        0: axi_write(REG_IRQ_ENABLE, IRQ_DROP, response);
+        1: axi_write(REG_IRQ_ENABLE, 32'h0, response);
+        default: begin
+          reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+          repeat (3) @(posedge clk_cfg);
+          irq_record_start();
+          axi_write(REG_IRQ_STATUS, IRQ_DROP, response);
+        end
+      endcase
+      repeat (4) @(posedge clk_cfg);
+      irq_record = 0;
+      // the write acts one clk_cfg edge before its response is taken
+      seen = irq_first(axi_write_answered_at - 4 * period_ns, step == 0);
+      if (!same_edge(seen, axi_write_answered_at + 2 * period_ns))
+        fail($sformatf("%s: irq does not %s one clk_cfg cycle after the edge of the write (%s)",
+                       step == 0 ? "IRQ_ENABLE[4] set" : (step == 1 ? "IRQ_ENABLE[4] cleared" : "IRQ_STATUS[4] cleared"),
+                       step == 0 ? "rise" : "fall",
+                       seen == 0 ? "never" : $sformatf("%0d clk_cfg cycles", cycles_from(axi_write_answered_at, seen) / 2)));
+    end
+    expect_drop_bit(0, "IRQ_STATUS[4] after a write of 1");
+
+    // drops of every phase against a read
+    at_edge_seen = 0;
+    before_edge_seen = 0;
+    phase_seen = '{0, 0};
+    if (!drop_delay_known)
+      fail("the edge that counts a drop is not known, so the drops are not timed against a read");
+    for (int shift = 0; shift < 12 && drop_delay_known && !(at_edge_seen && before_edge_seen && phase_seen[0] && phase_seen[1]);
+         shift++) begin
+      reg_write(REG_IRQ_STATUS, IRQ_DROP);
+      repeat (3) @(posedge clk_cfg);
+      if (irq)
+        fail("irq high with IRQ_STATUS[4] cleared");
+      @(posedge clk_cfg);
+      reference = $realtime;
+      #(2);
+      irq_record_start();
+      fork
+        begin
+          repeat (shift) @(posedge clk_core);
+          single_drop();
+        end
+        begin
+          repeat (6) @(posedge clk_core);
+          axi_read(REG_IRQ_STATUS, data, response);
+        end
+      join
+      repeat (6) @(posedge clk_cfg);
+      irq_record = 0;
+      set_at = drop_set_edge(u_fabric.last_taken, reference);
+      read_at = axi_read_taken_at;
+      phase_seen[(cycles_from(reference, u_fabric.last_taken) + drop_delay) % 2] = 1;
+      if (data[4] != (read_at > set_at - 1.0))
+        fail($sformatf("read of IRQ_STATUS with its AR handshake %0d clk_core cycles from the edge that takes a drop returns bit 4 = %b",
+                       cycles_from(set_at, read_at), data[4]));
+      if (same_edge(read_at, set_at))
+        at_edge_seen = 1;
+      if (same_edge(read_at, set_at - 2 * period_ns))
+        before_edge_seen = 1;
+      // irq rises one clk_cfg cycle after the bit and is sampled one later
+      seen = irq_first(reference, 1);
+      if (!same_edge(seen, set_at + 4 * period_ns))
+        fail($sformatf("irq rises %s after a drop that sets IRQ_STATUS[4] %0d clk_core cycles after its word, expected 2 more",
+                       seen == 0 ? "never" : $sformatf("%0d clk_core cycles", cycles_from(u_fabric.last_taken, seen) - 2),
+                       cycles_from(u_fabric.last_taken, set_at)));
+    end
+    if (drop_delay_known && !(at_edge_seen && before_edge_seen && phase_seen[0] && phase_seen[1]))
+      fail("the drops did not meet a read at the edge that sets IRQ_STATUS[4] and before it, in both halves of a clk_cfg cycle");
+
+    // a burst of drops sets the bit once, and one clearing write clears it
+    read_counter(CNT_INGRESS_DROP, drops_before);
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    u_fabric.send_singles(single_word(), 4);
+    repeat (4) @(posedge clk_cfg);
+    read_counter(CNT_INGRESS_DROP, drops_after);
+    if (drops_after - drops_before != 4)
+      fail($sformatf("four ingress drops moved the counter by %0d", drops_after - drops_before));
+    expect_drop_bit(1, "IRQ_STATUS[4] after four drops");
+    irq_record_start();
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    repeat (8) @(posedge clk_cfg);
+    irq_record = 0;
+    expect_drop_bit(0, "IRQ_STATUS[4] after four drops and one clearing write");
+    if (irq_first(axi_write_answered_at + 4 * period_ns, 1) != 0)
+      fail("irq high again after four drops and one clearing write");
+
+    // byte strobe, other bits, and bits 2 and 4 cleared by one write
+    single_drop();
+    repeat (4) @(posedge clk_cfg);
+    reg_write(REG_IRQ_STATUS, IRQ_DROP, 4'b1110);
+    expect_drop_bit(1, "IRQ_STATUS[4] after a write of 1 without wstrb[0]");
+    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFEF);
+    expect_drop_bit(1, "IRQ_STATUS[4] after a write of 1 to every other bit");
+    poc_command(CMD_READY);
+    wait_poc(POC_READY, 20_000, "READY with IRQ_STATUS[4] set");
+    expect_reg(REG_IRQ_STATUS, 32'h14, 32'h14, "POC state change and a drop");
+    reg_write(REG_IRQ_STATUS, 32'h14);
+    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h14, "bits 2 and 4 cleared by one write");
+    poc_command(CMD_CONFIG);
+    wait_poc(POC_CONFIG, 20_000, "CONFIG after the IRQ_STATUS[4] checks");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    reg_write(REG_CORE_CTRL, 32'h0);
+  endtask
+
+  // DROP WITH A SATURATED COUNTER
+  // Back-to-back single-word PDUs bring the ingress drop counter to 0xFFFF.
+  // One more drop leaves it there and still sets the cleared bit, with the
+  // timing of any other drop.
+  task automatic drop_saturation();
+    int      value;
+    realtime reference;
+    realtime set_at;
+    reg_write(REG_CORE_CTRL, 32'h2);
+    reg_write(REG_COUNTER_CLEAR, 32'h1);
+    u_fabric.send_singles(single_word(), 65535);
+    repeat (8) @(posedge clk_core);
+    read_counter(CNT_INGRESS_DROP, value);
+    if (value != 16'hFFFF)
+      fail($sformatf("ingress drop counter reads 0x%04h after 65535 drops", value));
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    expect_drop_bit(0, "IRQ_STATUS[4] cleared with the counter at 0xFFFF");
+    repeat (2) @(posedge clk_cfg);
+    if (irq)
+      fail("irq high with IRQ_STATUS[4] cleared");
+    @(posedge clk_cfg);
+    reference = $realtime;
+    #(2);
+    irq_record_start();
+    single_drop();
+    repeat (6) @(posedge clk_cfg);
+    irq_record = 0;
+    read_counter(CNT_INGRESS_DROP, value);
+    if (value != 16'hFFFF)
+      fail($sformatf("ingress drop counter at 0xFFFF reads 0x%04h after one more drop", value));
+    expect_drop_bit(1, "IRQ_STATUS[4] after a drop with its counter at 0xFFFF");
+    if (drop_delay_known) begin
+      set_at = drop_set_edge(u_fabric.last_taken, reference);
+      if (!same_edge(irq_first(reference, 1), set_at + 4 * period_ns))
+        fail("irq after a drop with its counter at 0xFFFF does not rise one clk_cfg cycle after the edge that takes it");
+    end
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    reg_write(REG_CORE_CTRL, 32'h0);
+  endtask
+
   // The mode changes with clk_core, clk_cfg and scan_clk low, so no clock
   // mux passes a short pulse.
   task automatic scan_mode_enter();
@@ -1933,6 +2321,20 @@ module frgw_tb;
     u_fabric.ready_mode = 1;
     at_slot(n + 1, 5, 5000);
     fabric_pdu("ingress B10 in a stall", 1, pdu(60, n + 1, 3), DEST_TX_B, 10, -1, 1);
+
+    // IRQ_STATUS[4] and irq stay clear until B7 goes over the limit
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    at_slot(n + 2, 7, 0);
+    expect_counter(CNT_FABRIC_LIMIT_B, 0, "fabric limit drops B before the limit");
+    expect_drop_bit(0, "IRQ_STATUS[4] before a fabric limit drop");
+    if (irq)
+      fail("irq high before a fabric limit drop");
+    at_slot(n + 2, 9, 0);
+    expect_counter(CNT_FABRIC_LIMIT_B, 2, "fabric limit drops B over the limit");
+    expect_drop_bit(1, "IRQ_STATUS[4] after fabric limit drops on B");
+    if (!irq)
+      fail("irq low after fabric limit drops on B with IRQ_ENABLE[4] set");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
     u_cluster.wait_cycle(n + 3);
     u_fabric.ready_mode = 2;
     u_fabric.ready_percent = 30;
@@ -2190,6 +2592,38 @@ module frgw_tb;
       fail($sformatf("%s: frame %s, retired with log kind %0d", name, u_cluster.was_seen(name) ? "sent" : "not sent", kind));
   endtask
 
+  // COPY AND INGRESS DROPS
+  // Counters 6, 7, 8 and 11, read together.
+  task automatic copy_drop_counts(output int values[4]);
+    read_counter(CNT_COPY_OVERSIZE, values[0]);
+    read_counter(CNT_COPY_BUSY, values[1]);
+    read_counter(CNT_COPY_FULL, values[2]);
+    read_counter(CNT_INGRESS_DROP, values[3]);
+  endtask
+
+  // The drops since the last step moved counters 6, 7, 8 and 11 by moved and
+  // set IRQ_STATUS[4], which is then cleared. Entries of -1 share a single
+  // drop between them.
+  task automatic drop_step(input int moved[4], input string what, inout int base[4]);
+    int now[4];
+    int pair_moved;
+    copy_drop_counts(now);
+    pair_moved = 0;
+    for (int k = 0; k < 4; k++) begin
+      if (moved[k] < 0)
+        pair_moved += now[k] - base[k];
+      else if (now[k] - base[k] != moved[k])
+        fail($sformatf("%s: counter %0d moved by %0d, expected %0d", what, k < 3 ? CNT_COPY_OVERSIZE + k : CNT_INGRESS_DROP,
+                       now[k] - base[k], moved[k]));
+    end
+    if ((moved[1] < 0 || moved[3] < 0) && pair_moved != 1)
+      fail($sformatf("%s: copy busy and ingress drop counters moved by %0d together, expected 1", what, pair_moved));
+    expect_drop_bit(1, what);
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    expect_drop_bit(0, $sformatf("%s, then a clearing write", what));
+    base = now;
+  endtask
+
   // FULL TABLE
   // In cycle 2, which carries no other routed traffic, ingress PDUs for A6
   // claim every entry with buffers of their own. A further ingress claim and
@@ -2199,9 +2633,13 @@ module frgw_tb;
   task automatic full_table(input cluster_t c);
     int      marked[24];
     int      now[24];
+    int      drops[4];
     string   name;
     frame_t  f;
     logic [31:0] data;
+    realtime copy_end;
+    expect_drop_bit(0, "IRQ_STATUS[4] before any drop");
+    copy_drop_counts(drops);
     reg_read(REG_VERSION, data);
     entries = data[23:16];
     if (entries > 16)
@@ -2225,9 +2663,15 @@ module frgw_tb;
     repeat (4) @(posedge clk_core);
     expect_reg(REG_DEADLINE_USED, 32'(entries), '1, "entries in use with every entry claimed");
     fabric_pdu("claim beyond a full table", 0, pdu(49 + entries, 2, 4));
+    repeat (8) @(posedge clk_core);
+    drop_step('{0, 0, 0, 1}, "ingress claim with every entry in use", drops);
+    copy_end = u_cluster.action_time(2, 4) + frame_bits(c, 4) * BIT_NS;
+    if ($realtime > copy_end)
+      fail("the ingress drop of the full table was checked after the end of A4, whose copy is refused full");
 
     // the copy of A4 ends before the fetch point of A6
     at_slot(2, 5, 0);
+    drop_step('{0, 0, 1, 0}, "copy of A4 with every entry in use", drops);
     expect_reg(REG_DEADLINE_USED, 32'(entries), '1, "entries in use after the refused claims");
     read_counters(now);
     if (now[CNT_FABRIC_IN] - marked[CNT_FABRIC_IN] != entries)
@@ -2256,7 +2700,8 @@ module frgw_tb;
     int n;
     int used;
     int busy;
-    int drops;
+    int ingress_drops;
+    int drops[4];
     frame_t f;
     frame_t g;
     logic [31:0] data;
@@ -2308,6 +2753,22 @@ module frgw_tb;
     expect_log("ingress against copy", LOG_SENT, 1, route_set(1, 0, 71, 3), 3, 0, c.cycle_length);
     last_log_optional();
     fabric_pdu("ingress against copy", 0, g);
+
+    // IRQ_STATUS[4] after each drop of cycle 3 alone. A6 ends 200 ns before
+    // the missed ingress PDU starts, and the ingress drops behind that PDU
+    // come at least 3 us later, so the check of A6 runs beside it.
+    copy_drop_counts(drops);
+    at_slot(3, 5, 0);
+    drop_step('{0, -1, 0, -1}, "claims for buffer B0 in adjacent cycles", drops);
+    at_slot(3, 6, 0);
+    drop_step('{0, 1, 0, 0}, "A5 for buffer B0 while it is pending", drops);
+    fork
+      begin
+        at_slot(3, 7, -6 * mt_ns() + 600);
+        drop_step('{1, 0, 0, 0}, "A6 longer than its buffer", drops);
+      end
+    join_none
+
     // ingress that commits after its fetch point is retired as missed
     at_slot(3, 7, -6 * mt_ns());
     expect_log("missed", LOG_MISSED, 0, route_set(1, 0, 70, 3), 3, 0, 2 * c.cycle_length);
@@ -2328,12 +2789,13 @@ module frgw_tb;
     check_words(WINDOW_TXBUF_A, 33, 4, 32'h3300_AA55, "neighbour of the oversize copy buffer");
     check_words(WINDOW_TXBUF_B, 56, 4, 32'h5600_55AA, "neighbour of the oversize ingress buffer");
     read_counter(CNT_COPY_BUSY, busy);
-    read_counter(CNT_INGRESS_DROP, drops);
-    if (busy - counter_base[CNT_COPY_BUSY] + drops - counter_base[CNT_INGRESS_DROP] != 5)
+    read_counter(CNT_INGRESS_DROP, ingress_drops);
+    if (busy - counter_base[CNT_COPY_BUSY] + ingress_drops - counter_base[CNT_INGRESS_DROP] != 5)
       fail($sformatf("copy busy drops %0d and ingress drops %0d, expected 5 in all", busy - counter_base[CNT_COPY_BUSY],
-                     drops - counter_base[CNT_INGRESS_DROP]));
+                     ingress_drops - counter_base[CNT_INGRESS_DROP]));
     expect_counter(CNT_COPY_OVERSIZE, 1, "copy drops, oversize");
     expect_counter(CNT_MISSED, 1, "retired missed");
+    drop_step('{0, 0, 0, 3}, "ingress oversize, early last and late last", drops);
     reg_write(REG_FETCH_LEAD, 32'h6);
     f = pdu(6, 4, 4);
     bus_pdu("routed log first", 0, 4, f, -1);
@@ -2503,6 +2965,73 @@ module frgw_tb;
   endtask
 
 
+  // FABRIC LIMIT DROPS
+  // Ten slots of 48 macroticks carry 10-byte frames, whose egress PDUs of
+  // five words keep their receive slots while fab_out_ready is low, since
+  // the output buffer holds four words.
+  function automatic cluster_t drops_cluster();
+    cluster_t c;
+    c = small_cluster(10);
+    c.slot_length = 48;
+    c.cycle_length = 10 * 48 + 10;
+    return c;
+  endfunction
+
+  // With egress stalled for a cycle, the frames of slots 4 to 9 on both
+  // channels become six egress jobs each, and the frames of slot 10 are
+  // dropped at the limit, one on each channel. The two drops set
+  // IRQ_STATUS[4] once, and one clearing write clears it.
+  task automatic test_drops();
+    cluster_t c;
+    int n;
+    c = drops_cluster();
+    prepare(c);
+    for (int slot = 4; slot <= 10; slot++) begin
+      add_route(0, route_entry(0, 0, 11'(slot), 0, 0, DEST_FABRIC, 0, 0, 0));
+      add_route(1, route_entry(0, 1, 11'(slot), 0, 0, DEST_FABRIC, 0, 0, 0));
+    end
+    bring_up(c);
+    n = u_cluster.cycle;
+    counters_mark();
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    u_fabric.ready_mode = 1;
+    for (int slot = 4; slot <= 9; slot++) begin
+      bus_pdu($sformatf("A%0d to fabric held", slot), 0, n, pdu(slot, n, 5), DEST_FABRIC);
+      bus_pdu($sformatf("B%0d to fabric held", slot), 1, n, pdu(slot, n, 5), DEST_FABRIC);
+    end
+    bus_pdu("A10 over the limit", 0, n, pdu(10, n, 5), -1);
+    bus_pdu("B10 over the limit", 1, n, pdu(10, n, 5), -1);
+
+    at_slot(n, 10, 0);
+    expect_counter(CNT_FABRIC_LIMIT_A, 0, "fabric limit drops A with six egress jobs");
+    expect_counter(CNT_FABRIC_LIMIT_B, 0, "fabric limit drops B with six egress jobs");
+    expect_drop_bit(0, "IRQ_STATUS[4] with six egress jobs on each channel");
+    if (irq)
+      fail("irq high before a fabric limit drop");
+    u_cluster.wait_cycle(n + 1);
+    expect_counter(CNT_FABRIC_LIMIT_A, 1, "fabric limit drops A");
+    expect_counter(CNT_FABRIC_LIMIT_B, 1, "fabric limit drops B");
+    expect_counter(CNT_FABRIC_OUT, 0, "PDUs sent to the fabric in the stall");
+    expect_drop_bit(1, "IRQ_STATUS[4] after fabric limit drops on A and B");
+    if (!irq)
+      fail("irq low after fabric limit drops with IRQ_ENABLE[4] set");
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    repeat (4) @(posedge clk_cfg);
+    expect_drop_bit(0, "IRQ_STATUS[4] after fabric limit drops on A and B and one clearing write");
+    if (irq)
+      fail("irq high after IRQ_STATUS[4] was cleared");
+
+    u_fabric.ready_mode = 0;
+    drain(2, "fabric limit");
+    expect_counter(CNT_FABRIC_OUT, 12, "PDUs sent to the fabric after the stall");
+    expect_counter(CNT_FABRIC_LIMIT_A, 1, "fabric limit drops A after the stall");
+    expect_counter(CNT_FABRIC_LIMIT_B, 1, "fabric limit drops B after the stall");
+    expect_counter(CNT_OVERFLOW_A, 0, "receive slot overflow A");
+    expect_counter(CNT_OVERFLOW_B, 0, "receive slot overflow B");
+    expect_drop_bit(0, "IRQ_STATUS[4] after the stall");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
   // RESETS
   // Routes of the reset runs: A4 to B5 is on the bus of B while A5, routed
   // to B7, is being received. A 64-word ingress PDU for a slot that does not
@@ -2531,6 +3060,7 @@ module frgw_tb;
   logic [31:0] moment_data;         // host read outstanding at a reset
   logic [1:0]  moment_response;
   bit          moment_done;
+  bit          moment_write_done;   // write offered in a cfg reset
 
   task automatic reset_moment(input int n, input frame_t f4, input frame_t f5);
     logic [31:0] words[$];
@@ -2606,8 +3136,11 @@ module frgw_tb;
     logic [31:0] read_data;
     logic [1:0]  read_response;
     logic [31:0] words[$];
+    logic [31:0] single[$];
     frame_t f;
     int values[24];
+    realtime cleared_at;
+    realtime released_at;
     c = small_cluster(8);
     prepare(c);
     reset_routes();
@@ -2615,10 +3148,20 @@ module frgw_tb;
     n = u_cluster.cycle;
     reset_cycle_traffic(n);
     fill_words(WINDOW_TXBUF_A, 200, 4, 32'hC0DE_0000);
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    single_drop();
     u_cluster.wait_cycle(n + 1);
     read_counters(values);
     if (values[CNT_COPIED] == 0 || values[CNT_FABRIC_OUT] == 0)
       fail("no traffic counted before the reset");
+    expect_drop_bit(1, "IRQ_STATUS[4] after an ingress drop");
+
+    // IRQ_STATUS[4] clear and enabled alone into the reset. No drop is taken
+    // while clk_core is in reset, and irq must not pulse.
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    cleared_at = axi_write_answered_at;
+    irq_record_start();
+    expect_drop_bit(0, "IRQ_STATUS[4] cleared before the core reset");
     reg_write(REG_FETCH_LEAD, 32'h5);
     fetch_lead = 5;
     f = pdu(4, n + 1, 4);
@@ -2666,6 +3209,10 @@ module frgw_tb;
     u_fabric.abort_enable = 1;
 
     // after the reset: counters, log and deadline restart, nothing else moved
+    expect_drop_bit(0, "IRQ_STATUS[4] after a core reset");
+    irq_record = 0;
+    if (irq_first(cleared_at + 4 * period_ns, 1) != 0)
+      fail("irq high in or after a core reset with IRQ_STATUS[4] cleared before it");
     expect_reg(REG_POC_STATUS, POC_NORMAL_ACTIVE, 32'hF, "POC state after a core reset");
     expect_reg(REG_CORE_CTRL, 32'h7, '1, "CORE_CTRL after a core reset");
     expect_reg(REG_FETCH_LEAD, 32'h5, '1, "FETCH_LEAD after a core reset");
@@ -2688,6 +3235,134 @@ module frgw_tb;
     expect_counter(CNT_FABRIC_OUT, 3, "PDUs to the fabric after a core reset");
     expect_counter(CNT_FLUSHED, 0, "entries flushed by a core reset");
     coding_error_b();
+
+    // A second, short core reset. IRQ_STATUS[4], set by a drop before it,
+    // reads 1 in the reset and is cleared there. A single-word PDU offered in
+    // the reset is taken after the release, and its drop is taken as usual.
+    single_drop();
+    repeat (4) @(posedge clk_cfg);
+    expect_drop_bit(1, "IRQ_STATUS[4] before the second core reset");
+    single.push_back(single_word());
+    u_cluster.invalid_allowed_until = $realtime + 1000;
+    u_fabric.abort_enable = 0;
+    rst_core_n = 0;
+    repeat (6) @(posedge clk_cfg);
+    expect_drop_bit(1, "IRQ_STATUS[4] in core reset");
+    if (!irq)
+      fail("irq low in core reset with IRQ_STATUS[4] set and enabled");
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    expect_drop_bit(0, "IRQ_STATUS[4] cleared in core reset");
+    fork
+      u_fabric.offer_early(single);
+    join_none
+    #(100);
+    released_at = $realtime;
+    rst_core_n = 1;
+    wait (!u_fabric.source_busy);
+    u_fabric.abort_enable = 1;
+    if (u_fabric.last_taken < released_at)
+      fail("single-word PDU taken while clk_core was in reset");
+    repeat (8) @(posedge clk_core);
+    expect_reg(REG_COUNTERS + 16'(4 * CNT_INGRESS_DROP), 32'h1, '1, "ingress drop right after a core reset");
+    expect_drop_bit(1, "IRQ_STATUS[4] after an ingress drop right after a core reset");
+    repeat (2) @(posedge clk_cfg);
+    if (!irq)
+      fail("irq low after an ingress drop right after a core reset");
+    drops_at_core_reset();
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // DROPS AT THE START OF A CORE RESET
+  // C is the second clk_cfg edge that samples rst_core_n low. A drop counted
+  // before C is taken and one counted from C on is not. The edge that counts
+  // the drop of a single word is found first from the rise of irq after two
+  // drops one clk_core cycle apart: irq rises three edges after the count in
+  // one of them and four in the other. Single words then move from five
+  // clk_core cycles before C to two after it, with the pin released 150 ns
+  // after its fall. A word that is only taken after the release is a drop of
+  // the first cycles after the reset and sets the bit.
+  task automatic drops_at_core_reset();
+    realtime start_edge;
+    realtime clear_edge;
+    realtime released_at;
+    realtime rise;
+    int      delay;
+    int      latency;
+    int      counted;
+    bit      expected;
+    bit      in_reset;
+    bit      before_seen;
+    bit      after_seen;
+    int      counts[$];
+    int      bits[$];
+
+    // the edge that counts a drop, from irq
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    delay = 1000;
+    for (int shift = 0; shift < 2; shift++) begin
+      reg_write(REG_IRQ_STATUS, IRQ_DROP);
+      repeat (3) @(posedge clk_cfg);
+      #(2);
+      irq_record_start();
+      repeat (shift) @(posedge clk_core);
+      single_drop();
+      repeat (6) @(posedge clk_cfg);
+      irq_record = 0;
+      rise = irq_first(u_fabric.last_taken, 1);
+      if (rise == 0)
+        fail("irq does not rise after an ingress drop");
+      latency = cycles_from(u_fabric.last_taken, rise) - 2 - 3;
+      if (latency < delay)
+        delay = latency;
+    end
+    if (delay < 0)
+      fail($sformatf("irq rises %0d clk_core cycles after a single word moves, before its drop can be taken", delay + 3));
+
+    before_seen = 0;
+    after_seen = 0;
+    for (int offset = -5; offset <= 2; offset++) begin
+      reg_write(REG_IRQ_STATUS, IRQ_DROP);
+      expect_drop_bit(0, "IRQ_STATUS[4] before a core reset");
+      u_fabric.abort_enable = 0;
+      @(posedge clk_cfg);
+      start_edge = $realtime;
+      #(1);
+      fork
+        begin
+          repeat (4) @(posedge clk_core);
+          #(1);
+          rst_core_n = 0;
+        end
+        begin
+          repeat (5 + offset) @(posedge clk_core);
+          #(0.5);
+          u_fabric.send_singles(single_word(), 1);
+        end
+      join
+      clear_edge = start_edge + 8 * period_ns;
+      if ($realtime < clear_edge + 100.0)
+        #(delay_to(clear_edge + 100.0));
+      released_at = $realtime;
+      rst_core_n = 1;
+      wait (!u_fabric.source_busy);
+      u_fabric.abort_enable = 1;
+      repeat (8) @(posedge clk_cfg);
+      in_reset = (u_fabric.last_taken < released_at);
+      counted = cycles_from(clear_edge, u_fabric.last_taken) + delay;
+      expected = !in_reset || counted < 0;
+      if (in_reset && counted < 0)
+        before_seen = 1;
+      if (in_reset && counted >= 0)
+        after_seen = 1;
+      expect_drop_bit(expected, $sformatf("IRQ_STATUS[4] after a drop counted %0d clk_core cycles from C, %s the release",
+                                          counted, in_reset ? "before" : "after"));
+      counts.push_back(counted);
+      bits.push_back(expected);
+    end
+    note($sformatf("drops counted at %s clk_core cycles from C leave IRQ_STATUS[4] at %s", list_text(counts),
+                   list_text(bits)));
+    if (!before_seen || !after_seen)
+      fail("no single word was counted on each side of C in a core reset");
   endtask
 
   // A frame on B with a coding error, then good frames on B, the last one
@@ -2731,6 +3406,7 @@ module frgw_tb;
     int count;
     logic [31:0] data;
     logic [1:0] response;
+    realtime reset_at;
     c = small_cluster(8);
     prepare(c);
     reset_routes();
@@ -2738,6 +3414,12 @@ module frgw_tb;
     n = u_cluster.cycle;
     reset_cycle_traffic(n);
     u_cluster.wait_cycle(n + 1);
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    single_drop();
+    repeat (4) @(posedge clk_cfg);
+    expect_drop_bit(1, "IRQ_STATUS[4] before the cfg reset");
+    if (!irq)
+      fail("irq low before the cfg reset with IRQ_STATUS[4] set and enabled");
     read_counters(values);
     f = pdu(4, n + 1, 4);
     f5 = pdu(5, n + 1, 3);
@@ -2748,12 +3430,15 @@ module frgw_tb;
 
     // the reset, until just ahead of B6
     rst_cfg_n = 0;
+    reset_at = $realtime;
+    irq_record_start();
     #(400);
     if (!moment_done)
       fail("host read outstanding at the cfg reset was not ended by the reset");
     // an access offered before the reset ends is taken after it
     axi_abort_enable = 0;
     moment_done = 0;
+    moment_write_done = 0;
     fork
       begin
         logic [31:0] id;
@@ -2763,11 +3448,19 @@ module frgw_tb;
           fail($sformatf("read offered in cfg reset returned 0x%08h, response %0d", id, id_response));
         moment_done = 1;
       end
+      // a write of 1 to bit 2 only, which leaves bit 4 at its reset value
+      begin
+        logic [1:0] clear_response;
+        axi_write(REG_IRQ_STATUS, 32'h4, clear_response);
+        if (clear_response != 2'b00)
+          fail($sformatf("write of IRQ_STATUS offered in cfg reset answered %0d", clear_response));
+        moment_write_done = 1;
+      end
     join_none
     // released just ahead of B6, so its TSS starts in the first clk_pe cycle
     #(delay_to(u_cluster.action_time(n + 1, 6) - 5.0));
     rst_cfg_n = 1;
-    wait (moment_done);
+    wait (moment_done && moment_write_done);
     axi_abort_enable = 1;
     read_counter(CNT_RX_FRAMES_B, b_frames);
     read_counter(CNT_RX_ERRORS_B, b_errors);
@@ -2779,6 +3472,8 @@ module frgw_tb;
     expect_reg(REG_CFG0 + 16'h10, 32'h0, '1, "CFG4 after a cfg reset");
     expect_reg(REG_FETCH_LEAD, 32'h4, '1, "FETCH_LEAD after a cfg reset");
     expect_reg(REG_XFER_STATUS, 32'h0, '1, "XFER_STATUS after a cfg reset");
+    expect_drop_bit(0, "IRQ_STATUS[4] after a cfg reset that followed a drop");
+    expect_reg(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a cfg reset");
     wait_poc(POC_NORMAL_ACTIVE, 5000, "POC state after a cfg reset");
     read_counters(after);
     for (int k = 0; k < 24; k++)
@@ -2800,9 +3495,22 @@ module frgw_tb;
                      b_frames, b_errors, b_unrouted));
     at_slot(n + 1, 8, 0);
     counters_mark();
+    irq_record = 0;
+    if (irq_first(reset_at + 12 * period_ns, 1) != 0)
+      fail("irq high in or after a cfg reset before IRQ_ENABLE was written again");
     rewrite_registers(c);
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
     reg_write(REG_CORE_CTRL, 32'h7);
     wait (!u_fabric.source_busy);
+
+    // a drop after the reset sets the bit again
+    expect_drop_bit(0, "IRQ_STATUS[4] with ingress enabled again");
+    single_drop();
+    repeat (4) @(posedge clk_cfg);
+    expect_drop_bit(1, "IRQ_STATUS[4] after a drop that followed a cfg reset");
+    if (!irq)
+      fail("irq low after a drop that followed a cfg reset");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
     reset_cycle_traffic(n + 2);
     drain(2, "after the cfg reset");
     read_counters(after);
@@ -2822,6 +3530,8 @@ module frgw_tb;
     frame_t f;
     string held_a;
     string held_b;
+    realtime refused_at;
+    realtime rise_at;
     c = small_cluster(8);
     prepare(c);
     log_checking = 1;
@@ -2855,6 +3565,11 @@ module frgw_tb;
       expect_log($sformatf("flushed %0d", k), LOG_FLUSHED, k % 2, route_set(1, 0, 11'(90 + k), 6'(n + 1)), 0, -1, -1);
       fabric_pdu($sformatf("pending %0d", k), 0, f);
     end
+    // IRQ_STATUS[4] clear and enabled alone into the reset
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    reg_write(REG_IRQ_STATUS, IRQ_DROP);
+    expect_drop_bit(0, "IRQ_STATUS[4] before the pe reset");
+    irq_record_start();
     f = pdu(4, n + 1, 4);
     u_cluster.expect_frame("B5 cut by the pe reset", 1, 5, n + 1, n + 1, f, 1);
     expect_log("64-word PDU flushed", LOG_FLUSHED, 0, route_set(1, 1, 80, 6'(n + 1)), 0, -1, -1);
@@ -2906,11 +3621,23 @@ module frgw_tb;
     expect_counter(CNT_RX_ERRORS_B, 0, "B6 from the first cycle after the pe reset");
     expect_counter(CNT_UNROUTED_B, 0, "B6 from the first cycle after the pe reset");
     // a routed PDU before the restart is refused
+    refused_at = u_fabric.header_taken;
     fabric_pdu("before the restart", 0, pdu(90, n + 1, 4));
     expect_reg(REG_DEADLINE_USED, 32'h0, '1, "DEADLINE_USED before the restart");
     expect_counter(CNT_INGRESS_DROP, 2, "ingress PDUs refused after the pe reset");
     expect_counter(CNT_INGRESS_MISS, 0, "ingress misses after the pe reset");
 
+    // The refused PDUs set IRQ_STATUS[4]. irq rises after the first one and
+    // does not fall again, through the restart and a second pe reset.
+    expect_drop_bit(1, "IRQ_STATUS[4] after ingress PDUs refused in the flush");
+    rise_at = irq_first(0, 1);
+    if (rise_at == 0 || rise_at < refused_at)
+      fail("irq did not rise after the ingress PDU refused at the end of the pe reset, or rose before it");
+    else if (irq_first(rise_at, 0) != 0)
+      fail("irq fell after IRQ_STATUS[4] was set by a refused ingress PDU");
+    irq_record = 0;
+    irq_record_start();
+
     // restart, then eight further frames on A route
     poc_command(CMD_CONFIG);
     wait_poc(POC_CONFIG, 20_000, "CONFIG after a pe reset");
@@ -2958,6 +3685,11 @@ module frgw_tb;
     if (!(command_response == 2'b00 && state == POC_CONFIG) && !(command_response == 2'b10 && state == POC_DEFAULT_CONFIG))
       fail($sformatf("CONFIG offered in the first cycle after a pe reset answered %0d, POC state %0d", command_response, state));
     expect_reg(REG_XFER_STATUS, 32'h0, 32'h3, "XFER_STATUS after a command at the end of a pe reset");
+    expect_drop_bit(1, "IRQ_STATUS[4] kept through a second pe reset");
+    irq_record = 0;
+    if (irq_first(0, 0) != 0)
+      fail("irq fell with IRQ_STATUS[4] set across the restart and a second pe reset");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
     drain(3, "after the pe reset");
     log_check(0);
     if (log_matched(held_a) != LOG_ROUTED_FABRIC || log_matched(held_b) != LOG_ROUTED_FABRIC)
@@ -3123,6 +3855,7 @@ module frgw_tb;
   initial begin wait (test_go); if (test_name == "reset_cfg") begin test_reset_cfg(); test_done = 1; end end
   initial begin wait (test_go); if (test_name == "reset_pe") begin test_reset_pe(); test_done = 1; end end
   initial begin wait (test_go); if (test_name == "startup") begin test_startup(); test_done = 1; end end
+  initial begin wait (test_go); if (test_name == "drops") begin test_drops(); test_done = 1; end end
 
   initial begin
     logic [31:0] data;
@@ -3139,7 +3872,7 @@ module frgw_tb;
   initial begin
     wait (test_go);
     if (!(test_name inside {"host", "workload", "routing", "fabric", "deadline", "reset_core", "reset_cfg",
-                            "reset_pe", "startup", "peek"})) begin
+                            "reset_pe", "startup", "drops", "peek"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_done = 1;
     end
diff --git a/tb/frgw_tb_fabric.sv b/tb/frgw_tb_fabric.sv
index 9ece151..e08a0dd 100644
--- a/tb/frgw_tb_fabric.sv
+++ b/tb/frgw_tb_fabric.sv
@@ -128,6 +128,41 @@ module frgw_tb_fabric (
     source_busy = 0;
   endtask
 
+  // Single-word PDUs back to back, each a word 0 with in_last, which
+  // ingress drops without a lookup. Valid stays high until count have moved.
+  task automatic send_singles(input logic [31:0] word, input int count, input int timeout = 20000);
+    int taken;
+    int waited;
+    wait (!source_busy);
+    source_busy = 1;
+    @(posedge clk);
+    #(SKEW_NS);
+    in_data = word;
+    in_last = 1;
+    in_valid = 1;
+    taken = 0;
+    waited = 0;
+    while (taken < count) begin
+      @(posedge clk);
+      if (in_ready) begin
+        taken++;
+        waited = 0;
+        last_taken = $realtime;
+        header_taken = $realtime;
+      end else if (++waited > timeout) begin
+        $display("BENCH FAIL fabric ingress single word %0d not taken within %0d cycles (t=%0t)", taken, timeout,
+                 $realtime);
+        $finish;
+      end
+    end
+    #(SKEW_NS);
+    in_valid = 0;
+    in_last = 0;
+    sent_pdus += count;
+    sent_words += count;
+    source_busy = 0;
+  endtask
+
   // Offers word 0 of a PDU at once, also while the design is in reset.
   task automatic offer_early(input logic [31:0] words[$]);
     in_data = words[0];
