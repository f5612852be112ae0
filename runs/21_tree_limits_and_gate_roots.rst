Clock-net limits, gate roots and corner capacitance in the tree stage
=====================================================================

Runs: clock-tree stage (``flow/cts.tcl``) on ``build/flow/6_place.odb`` of
11:40, 2026-12-20, DEADLINE_ENTRIES = 16, 8 threads. Four runs: 11:47
(corner capacitance only), 11:57 (clock-net limits by added levels), 12:11
(stopped by an edit of the script while it ran) and 12:21, which is kept
(``build/flow/7_cts.odb``, log ``build/flow/logs/7_cts.log``, reports
``skew_trim.txt``, ``clock_net_limits.txt``, ``skew_schedule.txt``).

Cause and fix
-------------

The first full pass failed sign-off's clock-pin slew (470 ps at typical on
146 pins) and its fanout limit on 11 clock buffers, and its clock latencies
grew by up to 0.4 ns from the tree stage to the routed layout.

- The stage's estimates now take the same capacitance spread per corner as
  extraction and sign-off (1.12 at slow, 0.88 at fast), since the
  platform's wire values are nominal. The tree of 11:47 then read 0.1 to
  0.2 ns later than the same tree on the old estimates.
- The tree builder left the root nets of gated subtrees with 16 or 32 loads,
  and leaf nets whose four to seven registers lay hundreds of microns
  apart, up to 0.376 ns of slew at slow::

      clknet_3_7_0_u_fab_in.route_clk        4 loads  slew 0.376 ns   3 groups
      clknet_0_u_pe.config_clk              32 loads  slew 0.000 ns   4 groups

  Such nets are now cut into groups of at most eight loads within 100 um.
  Splitting them by an added buffer level (11:57) pushed the latest clk_pe
  sinks from 2.481 to 2.602 ns. The driver is now cloned once per group
  instead, which keeps the depth.
- The path to the latest clk_pe sink showed the weak clock gate spending
  0.457 ns on a 0.054 pF load, the root buffer of its subtree and 250 um of
  wire to it::

      0.054    0.349    0.457   14.311 ^ u_pe.u_codec_a.u_tx_data_gate.u_gate/GCLK (sg13g2_slgcp_1)

  The root buffer of every gated subtree (210 of them) now stands beside
  its gate. Where such a root is cloned, the clones are sg13g2_buf_8, so
  that the gate drives no more than before. The 12:11 run cloned
  sg13g2_buf_16 there and moved the latest clk_pe sink to 2.768 ns.
- The latency cap of the padding removal went from 2.45 to 2.3 ns, for
  the drift to the routed layout.

Before and after
----------------

Latencies at slow on placement estimates with the corner's capacitance, as
the trim step reports them before trimming (min / median / max, ns).

====================================  ======================  ======================
Figure                                11:47                   12:21
====================================  ======================  ======================
clk_core registers                    1.928 / 2.185 / 2.361   1.739 / 2.064 / 2.228
clk_cfg registers                     1.869 / 2.195 / 2.273   1.869 / 2.200 / 2.264
clk_pe registers                      1.911 / 2.277 / 2.481   1.788 / 2.193 / 2.347
clock nets over 8 loads               12                      0
register clock pins over 0.2 ns       59 (worst 0.376 ns)     0
``sram_early``                        1.362 to 1.416 ns       1.359 to 1.416 ns
====================================  ======================  ======================

``scripts/check_clock_tree.tcl`` on the kept tree (placement estimates,
nominal capacitance) passed::

    clk_core    5966   1.312   2.092   2.383   0.470
    clk_cfg      685   1.812   2.118   2.196   0.384
    clk_pe      2037   1.948   2.145   2.326   0.379
    PASS: clock tree: every sink at most 2.7 ns, skew at most 0.6 ns, groups within 0.15 ns

Not checked
-----------

- Clock-pin slew is bounded here at slow (0.15 ns) as a stand-in for
  sign-off's 150 ps at typical. The typical corner is judged only at
  sign-off.
- The drift from these estimates to the extracted layout is judged at the
  final stage of this pass.
