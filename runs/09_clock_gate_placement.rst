Clock-gate placement and the first full tree
============================================

Runs, 2026-12-20, slow corner, estimated parasitics at placement:

- 06:41, trial G1 on the 32-entry placement of 06:20 with the mux and trunk
  fixes and the gates where placement left them
  (``build/backend/cts_try_G1.log``, ``build/backend/cts_G1.odb``)
- 07:01, clock-tree stage ``flow/cts.tcl`` on the 16-entry placement of
  06:58, database ``build/flow/7_cts.odb`` (``build/flow/logs/7_cts.log``),
  checked with ``scripts/check_clock_tree.tcl``

Cause
-----

After the mux and trunk fixes (``05_clock_mux_and_trunk.rst``) clk_core
still reached 2.954 ns in trial G1. The late sinks hang off clock gates whose
registers are spread over up to 1.4 x 0.7 mm, mostly the deadline entry
fields. Such a gate drove 0.07 pF to its subtree root (0.53 ns), and leaf
nets of up to 0.27 pF gave 0.63 ns slew at the flop.

Fix
---

During the tree each ``sg13g2_slgcp_1`` is fixed at the middle of the
registers that it clocks, and the subtree is built from there. After the
tree, padding buffers on the path of a sink above 2.55 ns are bypassed, and
a sink more than 0.5 ns ahead of the latest one gets a buffer on its own leaf
net. The stage of 07:01 met every clock target::

    sram_early         7   1.358   1.471    1.400
    clk_core    5836   1.358   2.126   2.301   0.399
    clk_cfg      685   1.806   2.062   2.173   0.367
    clk_pe      2037   2.030   2.118   2.530   0.500
    PASS: clock tree: every sink at most 2.7 ns, skew at most 0.6 ns, groups within 0.15 ns

The seven SRAM clock pins of group ``sram_early`` land at 1.358 to 1.471 ns
against 1.4 ns planned.

The cost showed up in setup. The gates now sit far from their enable logic,
and the clock-gating checks failed after the tree (``7_cts.log``)::

    worst slack max -0.969
    worst slack min -0.136
    tns max -2.579

The worst endpoint was ``u_deadline.g_entry[1].u_field_gate.u_gate/GATE``.
The repair stage took it back to +0.053 ns (``12_first_repair.rst``).

Before and after
----------------

Latency in ns, mean / max.

===================================  ===========================  ===========================
Figure                               trial G1, 06:41 (32)         ``7_cts``, 07:01 (16)
===================================  ===========================  ===========================
clk_core                             2.485 / 2.954, registers     2.126 / 2.301, all 5,836 sinks
clk_cfg                              1.957 / 2.049                2.062 / 2.173
clk_pe                               2.287 / 2.469                2.118 / 2.530
largest skew outside groups          n/r                          0.500 (clk_pe)
clock tree check                     not run                      passed
setup WNS / TNS at slow              n/r                          -0.969 / -2.579 ns
===================================  ===========================  ===========================

Not checked
-----------

- The two columns differ in netlist (32 and 16 entries) and in the steps
  after the tree. No stored trial isolates the gate move, so its share of the
  gain is not known.
- Latencies are from estimated parasitics at placement. They have not been
  measured on the global-routed or routed database.
- The skew schedule now also lists the groups ``copy_log_request`` and
  ``host_request`` (2.35 ns, from ``skew_candidates.txt`` of 07:01). The tree
  of 07:01 built ``sram_early`` only.
