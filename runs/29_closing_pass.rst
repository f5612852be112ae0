Closing pass
============

The closing pass is ``make signoff`` in a fresh clone of the repository,
with ``build/`` on an empty folder, 2026-12-20, DEADLINE_ENTRIES = 16, 8
threads to placement and 12 after it.

- 19:10 to 21:03, commit ``a161ae8``: synthesis to detailed routing, then
  the ECO's first round. The ECO could not meet, since its electrical fix
  left nets over the fanout limit (``28_eco_rounds.rst``), and the run was
  stopped in its second round.
- 21:03 to the end, commit ``578c673``, which changes only ``flow/eco.tcl``
  and the records: ``make signoff`` again in the same clone after
  ``git pull``. The content stamps found every stage up to detailed routing
  unchanged and kept them, and the run went on from the ECO.

So the final database comes from one make of one commit on stages whose
inputs are byte for byte those of that commit, but the clone's build folder
was not empty when the second make started. This is not the single clean
run from an empty folder that a closing run must be.

Stages
------

==========================  ======  ===========  ==========  ===========  ==========
Stage                       ends    instances    setup (ns)  hold (ns)    notes
==========================  ======  ===========  ==========  ===========  ==========
synthesis                   19:12   n/a          n/a         n/a
detailed placement          19:19   45,031       -0.017      n/r          1,895 buffers on 342 nets
clock tree                  19:38   47,685       -0.829      -0.068       69 nets split
repair                      19:40   48,037       +0.064      +0.050
shift hold                  19:42   48,411       n/a         +0.050
global route                19:48   48,978       +0.324      +0.009       overflow 0
detailed route              20:22   49,003       -0.464      -0.037       0 DRC
ECO, three rounds           21:59   49,575       +0.315      +0.025       met in round 3
==========================  ======  ===========  ==========  ===========  ==========

Setup is at slow and hold the worst corner, each on the stage's own
parasitics: estimates up to global route, OpenRCX after it. Global route
read 0.788 ns better than the extraction of the routed database, against
1.049 ns in the second pass, with the fitted estimates of
``27_estimates_and_long_nets.rst``. The tree's own check on estimates read
clk_core at most 2.359 ns, skew 0.473 ns.

The ECO rounds::

    11_eco_1_func eco: setup -0.464 ns, hold -0.037 ns, floors 0.020 and 0.020 ns
    11_eco_1_func eco: 10 nets over the fanout limit split
    11_eco_1_func eco: 3080 nets rerouted
    11_eco_1_shift eco: setup 18.421 ns, hold 0.019 ns, floors 0.020 and 0.020 ns
    11_eco_2_func eco: setup 0.315 ns, hold 0.023 ns, floors 0.020 and 0.020 ns
    11_eco_2_func eco: 2 nets over the fanout limit split
    11_eco_3_func eco: met on the extracted parasitics
    11_eco_3_shift eco: met on the extracted parasitics
    eco: met in round 3

The first round's trim raised 396 clk_core branches, each by two stages,
since routing had moved the latest sink to 2.578 ns and the trim floor with
it. Its 3,080 rerouted nets came back without the detours of the clone
trial: setup went from -0.464 to +0.295 ns on the next extraction.

Clock-pin slew
--------------

Read on the final database at typical, eleven clock nets drive a register
or gate clock pin over 150 ps, all on sg13g2_buf_16, in the crowded area of
the deadline entries and the route unit::

    280 ps  3 loads   clknet_3_4__leaf_u_deadline.g_entry[6].field_clk
    241 ps  4 loads   clknet_2_3__leaf_u_route.read_clk
    206 ps  1 load    clknet_3_5__leaf_u_deadline.g_entry[10].field_clk

Their leaf buffers stand 390 to 650 um from their registers, where the tree
builder put them, and routing took each net to 0.25 to 0.29 pF. The
estimate at the tree stage stayed under the 0.10 ns bound, and the ECO
cannot strengthen an sg13g2_buf_16.

Own checks on the final database
--------------------------------

::

    group        members     min     max  planned
    sram_early         7   1.270   1.402    1.400
    copy_log_request       1   2.360   2.360    2.350
    host_request       7   2.277   2.355    2.350
    clk_core    5966   1.270   2.189   2.568   0.561
    clk_cfg      685   1.973   2.117   2.187   0.214
    clk_pe      2037   1.688   1.895   2.077   0.389
    PASS: clock tree: every sink at most 2.7 ns, skew at most 0.6 ns, groups within 0.15 ns
    PASS: hold area: hold buffers take 1.50% of standard-cell area, under 8.0%
    SCAN PASS

TMR count and upset, four-state reset and scan shift passed too, and each
check failed on its bad input.

Sign-off run
------------

``signoff run signoff/frgw.toml --record -j 12`` from the make, 22:10 to
23:34, recorded in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 186 s
    FAIL  clocks       14 of 16 items passed, 547 s
            fail slew/func/typ_1p20V_25C: 280.24 ps (at most 150), u_deadline.g_entry[6].index_q[6]$_DFF_PN0_/CLK; 27 of 8681 pins over
    PASS  lvs          12 of 12 items passed, 1616 s
    PASS  ir           2 of 2 items passed, 2205 s
    PASS  mutants      2 of 2 items passed, 2608 s
    PASS  drc          3 of 3 items passed, 4918 s
    SIGNOFF FAIL frgw (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Setup slack read +0.315 ns and hold +0.014 ns (functional, fast) and
+0.023 ns (shift, fast). Static IR drop read 0.09% on VDD and 0.23% on VSS,
and power 20.31 mW on the workload run, 13.18 mW of it in the clock. The mutants check
caught 27 of 30 and 17 of 20 in control logic, with 2 more proved
equivalent. With no row in ``signoff/pending`` when it started, it ended ``SIGNOFF
FAIL``. The clock-pin slew row was added afterwards.
