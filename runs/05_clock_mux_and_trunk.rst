Clock-mux placement and trunk drivers
=====================================

Runs: clock-tree trials on the 32-entry placements, estimated parasitics at
placement, slow corner, 2026-12-20.

- 05:24, stock-like tree (buffer distance 200 um, buf_4/8/16, cluster 8) on
  the placement of 05:16. The log was not kept, and the lines below are those
  recorded at the time.
- 05:43, trial M5: buffer distance 400 um, muxes fixed beside their pins, a
  buf_16 trunk driver after each mux (``build/backend/cts_try_M5.log``,
  database ``build/backend/cts_M5.odb``).
- 06:33, trial P1: the same settings on the placement of 06:20
  (``build/backend/cts_try_P1.log``, ``build/backend/cts_P1.odb``).

The trial script disconnects the SRAM ``A_CLK`` pins, so these figures cover
register sinks only.

Cause
-----

The stock tree put clk_core and clk_cfg near the 2.7 ns cap on average, with
thousands of sinks above it::

    clk_core  tree 2.694 ns  buffers  0  mean 2.694 ns  target 2.694 ns
    FAIL: clock tree: 3140 misses   (clk_core max 2.999, clk_pe skew 0.660)

The expanded clock paths (``report_checks -format full_clock_expanded``)
showed four causes:

- The clock muxes sat at the centre of their loads, 770 um (clk_cfg) and
  950 um (clk_pe) from their pins. The port net was 0.17 pF, which cost
  0.37 ns, and the mux another 0.50 ns, all before the tree. The tree builder
  also moves a free mux to its loads.
- The weak ``mux2_2`` drove the whole trunk to the H-tree root at the centre
  of the die (0.43 to 0.47 ns).
- The builder pads the ungated register tree with up to nine delay buffers
  (0.9 ns) to match the gated branches, so every sink ends near the deepest
  gated branch.
- Gated nets whose registers spread over up to 1.4 x 0.7 mm (the deadline
  entry fields): the gate drives 0.07 pF to its subtree root (0.53 ns), and
  the leaf net of 0.27 pF gives 0.63 ns slew at the flop.

Fix
---

``flow/cts.tcl`` now sets the buffer distance to 400 um, fixes each mux
beside its pin before the tree, and inserts a ``sg13g2_buf_16`` trunk driver
after each mux. The gated nets are handled separately by placing the gates
(``09_clock_gate_placement.rst``), and after the tree, padding buffers on the
path of a sink above 2.55 ns are bypassed and sinks more than 0.5 ns ahead of
the latest one get a buffer on their own leaf net.

The trial of 05:43 ended with::

    RESULT M5 clk_cfg sinks 685 min 1.692 mean 1.967 max 2.075
    RESULT M5 clk_core sinks 6748 min 2.082 mean 2.334 max 2.543
    RESULT M5 clk_pe sinks 2037 min 1.748 mean 2.082 max 2.460

Before and after
----------------

Latency in ns, mean / max, register sinks.

==================================  ======  =============  =============  =============
Tree                                run     clk_core       clk_cfg        clk_pe
==================================  ======  =============  =============  =============
distance 200, stock                 05:24   2.70 / 3.00    2.72 / 2.84    2.23 / 2.74
distance 400, mux at pin, driver    05:43   2.33 / 2.54    1.97 / 2.08    2.08 / 2.46
same, placement of 06:20            06:33   2.49 / 2.95    1.96 / 2.05    2.29 / 2.47
==================================  ======  =============  =============  =============

Not checked
-----------

- On the placement of 06:20 the same settings again put clk_core at 2.95 ns,
  so the mux and trunk fixes were not enough alone. The stage run of 07:01
  added the gate placement, the padding bypass and the skew trim.
- The SRAM clock pins and the scheduled groups were not part of these trials.
