diff --git a/model/frgw_ref.py b/model/frgw_ref.py
index 3c858cc..05cb809 100755
--- a/model/frgw_ref.py
+++ b/model/frgw_ref.py
@@ -455,6 +455,77 @@ def macrotick_boundaries(loads, until):
     return boundaries
 
 
+# PDU-DROPPED INTERRUPT
+
+VERSION = 0x0002                  # 0x0001 in release 1.1
+COUNTER_MAX = 0xFFFF
+
+
+def count(value, event, clear):
+    if clear:
+        return 0
+    if event:
+        return min(value + 1, COUNTER_MAX)
+    return value
+
+
+# Edges are numbered in clk_core edges, and clk_cfg rises at every even one.
+# Cycle E runs from edge E to edge E+1, so a drop in E is counted at E+1 and
+# taken by clk_cfg at the next even edge after that.
+def first_half(cycle):
+    return cycle % 2 == 0
+
+
+def drop_taken_edge(cycle):
+    counted = cycle + 1
+    return counted + 2 if counted % 2 == 0 else counted + 1
+
+
+# IRQ_STATUS[4], IRQ_ENABLE[4] and their share of irq, stepped at clk_cfg edges.
+@dataclass
+class DropInterrupt:
+    bit: int = 0
+    enable: int = 0
+    irq: int = 0
+    taken: set = field(default_factory=set)
+
+    def drop(self, cycle):
+        self.taken.add(drop_taken_edge(cycle))
+
+    # core_clear is the core clear as clk_cfg saw it in the cycle that ends
+    # at this edge, and cfg_reset whether clk_cfg is held in reset there.
+    def edge(self, number, clear=False, enable=None, core_clear=False, cfg_reset=False):
+        assert number % 2 == 0
+        if cfg_reset:
+            self.bit = self.enable = self.irq = 0
+            return
+        self.irq = self.bit & self.enable
+        if number in self.taken and not core_clear:
+            self.bit = 1
+        elif clear:
+            self.bit = 0
+        if enable is not None:
+            self.enable = enable
+
+
+def drop_run(drops, until, clears=(), core_clear=(), cfg_reset=(), enable_at=0):
+    unit = DropInterrupt()
+    bits = {}
+    irqs = {}
+    for cycle in drops:
+        unit.drop(cycle)
+    for number in range(0, until + 1, 2):
+        unit.edge(number, clear=number in clears, enable=1 if number == enable_at else None,
+                  core_clear=number in core_clear, cfg_reset=number in cfg_reset)
+        bits[number] = unit.bit
+        irqs[number] = unit.irq
+    return bits, irqs
+
+
+def rise_edge(values):
+    return min(number for number, value in values.items() if value)
+
+
 # SELF-TEST
 
 def self_test():
@@ -622,6 +693,51 @@ def self_test():
     check("load takes effect at the next boundary",
           all(b % 40 == 0 for b in macrotick_boundaries([(330, 40)], 2000)), True)
 
+    # PDU-dropped interrupt: latency by phase, both halves of a clk_cfg cycle
+    check("version", VERSION, 0x0002)
+    # the bit is set at the edge that ends E+1 or E+2, irq two cycles later
+    for cycle, bit_after, irq_after in [(100, 1, 3), (101, 2, 4)]:
+        half = "first" if first_half(cycle) else "second"
+        bits, irqs = drop_run([cycle], 120)
+        check(f"drop in {half} half sets the bit", rise_edge(bits) - 1 - cycle, bit_after)
+        check(f"irq after a drop in {half} half", rise_edge(irqs) - 1 - cycle, irq_after)
+    bits, _ = drop_run([100, 101], 120)
+    check("both halves set the bit once", rise_edge(bits), 102)
+
+    # a clearing write acts at edge T = 200, and K is cycle 199
+    outcome = {}
+    for offset in range(-5, 2):
+        bits, _ = drop_run([199 + offset], 220, clears={200})
+        outcome[offset] = (bits[200], bits[202])
+    check("drops against a clearing write", outcome,
+          {-5: (0, 0), -4: (0, 0), -3: (0, 0), -2: (1, 1), -1: (1, 1), 0: (0, 1), 1: (0, 1)})
+
+    # COUNTER_CLEAR and saturation leave the bit to the drop alone
+    check("counter loses a drop to the clear", count(5, True, True), 0)
+    check("saturated counter holds", count(COUNTER_MAX, True, False), COUNTER_MAX)
+    bits, _ = drop_run([150], 160)
+    check("drop in the clear still sets the bit", bits[152], 1)
+
+    # core reset: the core clear reaches clk_cfg at C = 300 and holds until 340
+    window = set(range(302, 342, 2))
+    outcome = {}
+    for cycle in range(296, 301):
+        bits, _ = drop_run([cycle], 360, core_clear=window)
+        outcome[cycle + 1 - 300] = bits[360]
+    check("core reset keeps drops counted before C", outcome, {-3: 1, -2: 1, -1: 1, 0: 0, 1: 0})
+    bits, _ = drop_run([250], 360, core_clear=window)
+    check("core reset keeps the bit", bits[360], 1)
+
+    # cfg reset: held until G = 400, out of reset from the next edge
+    held = set(range(380, 402, 2))
+    outcome = {}
+    for cycle in range(396, 401):
+        bits, irqs = drop_run([cycle], 420, cfg_reset=held)
+        outcome[cycle + 1 - 400] = bits[420]
+    check("cfg reset loses drops counted before G", outcome, {-3: 0, -2: 0, -1: 0, 0: 1, 1: 1})
+    bits, irqs = drop_run([350], 420, cfg_reset=held)
+    check("cfg reset clears the bit and irq", (bits[420], irqs[420]), (0, 0))
+
     print(f"{passed} passed, {failed} failed")
     return failed == 0
 
