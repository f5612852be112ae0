Clock tree checked on extracted parasitics
==========================================

Run: ``scripts/check_clock_tree.tcl`` on the final database of the first
pass (``build/flow/12_final.odb`` with its extracted SPEF), 2026-12-20,
started 08:43, DEADLINE_ENTRIES = 16. The output was not kept in a file, and
the lines below are those recorded at the time. The loop groups of the skew
schedule were not yet in that tree.

Cause
-----

At the tree stage (07:01, estimated parasitics) the same tree had passed with
0.40 ns of skew and 2.30 ns at the latest sink
(``09_clock_gate_placement.rst``). Routed and extracted it missed in 15
places::

    sram_early         7   1.284   1.775    1.400
    clk_core    5836   1.284   2.161   2.703   0.876
    clk_cfg      685   1.756   1.955   2.036   0.279
    clk_pe      2037   1.735   1.916   2.057   0.323
    FAIL: clock tree: 15 misses

- The ungated register tree of clk_core came out about 0.5 ns later than the
  gated branches. Its root chain ends in a 0.35 pF hop of 0.42 ns.
- The clock of ``u_route_way0`` arrived 0.33 ns later than planned, outside
  the 0.15 ns window of ``sram_early``.
- Eight copy-unit registers reached 2.703 ns, above the 2.7 ns cap.

Fix
---

We tried to judge the tree stage on global-route parasitics instead of
placement estimates. It stopped at the first buffer that the schedule
bypasses (``EST-0104``, inconsistent parasitics state), because those edits
go through the database. The tree stage therefore keeps placement estimates,
and its latency cap (``latency_cap`` in ``flow/backend.tcl``) was lowered from
2.55 ns to 2.45 ns to leave more room for routing.

Before and after
----------------

=================================  ==========================  ==========================
Figure                             ``7_cts``, 07:01            ``12_final``, 08:43
=================================  ==========================  ==========================
parasitics                         placement estimate          extracted
clk_core max latency               2.301 ns                    2.703 ns
clk_core skew                      0.399 ns                    0.876 ns
``sram_early`` range               1.358 to 1.471 ns           1.284 to 1.775 ns
clk_pe max latency                 2.530 ns                    2.057 ns
check result                       passed                      15 misses
=================================  ==========================  ==========================

Not checked
-----------

- The lower cap has not been checked on a routed and extracted tree. The
  tree of 08:52 (``18_second_tree_firm_mux.rst``) has not been routed yet.
- A cap of 2.45 ns at placement keeps 0.25 ns for routing, while the first
  pass lost 0.40 ns on clk_core. The cap alone may not be enough.
