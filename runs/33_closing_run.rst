Closing run
===========

The closing run is ``make signoff`` in a fresh clone of commit ``2d9ec89``,
with ``build/`` on an empty folder, 2026-12-21 from 09:30, DEADLINE_ENTRIES
= 16, 8 threads to placement and 12 after it. Its flow is that of commit
``b171d23``, the repeater flow with the clock split of the ECO
(``31_repeater_flow.rst``). Runs 99 to 107 are its stages and its sign-off
run.

A clean make of commit ``b171d23`` had been started earlier the same day at
07:33 (run 98). It was ended with the machine's session during its ECO
stage, after the functional step of the first round, and its build folder
was lost with the machine. Up to that step it printed the same lines as run
106 below.

Stages
------

==========================  ======  ===========  ==========  ===========  ==========
Stage                       ends    instances    setup (ns)  hold (ns)    notes
==========================  ======  ===========  ==========  ===========  ==========
synthesis                   09:31   n/a          n/a         n/a
detailed placement          09:41   45,031       -0.017      n/r
clock tree                  09:58   47,627       -0.839      -0.059
repair                      10:00   47,968       +0.054      +0.049
shift hold                  10:00   48,362       n/a         +0.048
global route                10:06   48,925       +0.429      +0.033       overflow 0
detailed route              10:41   48,950       -0.182      -0.035       0 DRC
ECO, three rounds           11:43   49,153       +0.352      +0.026       met in round 3
final and views             11:50   49,153       +0.352      +0.026
==========================  ======  ===========  ==========  ===========  ==========

Setup is at slow and hold the worst corner of either mode, each on the
stage's own parasitics: estimates up to global route, OpenRCX after it.
Instances exclude fill. The placed, tree, global-route and routed databases
hold the same counts and slacks as runs 80 and 90 to 92, which built the
same inputs in other clones.

The ECO rounds::

    11_eco_1_func eco: 10 pins over an electrical limit, 1 clock nets on a weak driver or with registers apart, over 0.160 ns of slew at a register or macro
    11_eco_1_func eco: setup -0.182 ns, hold -0.035 ns, floors 0.020 and 0.020 ns
    11_eco_1_func eco: 1 clock drivers added beside registers apart from their net
    11_eco_1_func eco: 650 nets rerouted
    11_eco_1_shift eco: setup 18.498 ns, hold 0.008 ns, floors 0.020 and 0.020 ns
    11_eco_2_func eco: 1 pins over an electrical limit, 1 clock nets on a weak driver or with registers apart, over 0.160 ns of slew at a register or macro
    11_eco_2_func eco: setup 0.352 ns, hold 0.049 ns, floors 0.020 and 0.020 ns
    11_eco_2_shift eco: setup 18.502 ns, hold -0.017 ns, floors 0.020 and 0.020 ns
    11_eco_3_func eco: setup 0.352 ns, hold 0.050 ns, floors 0.020 and 0.020 ns
    11_eco_3_func eco: met on the extracted parasitics
    11_eco_3_shift eco: setup 18.464 ns, hold 0.026 ns, floors 0.020 and 0.020 ns
    11_eco_3_shift eco: met on the extracted parasitics

The first round gave the register of ``clknet_4_12__leaf_u_copy.job_clk``
that lies apart from its leaf group an sg13g2_buf_8 of its own, as in run
97. The second round's clock net was ``clknet_0_u_pe.u_codec_b.tx_data_clk``
on an sg13g2_buf_8, which it sized to sg13g2_buf_16.

Own checks on the final database
--------------------------------

::

    group        members     min     max  planned
    sram_early         7   1.333   1.420    1.400
    copy_log_request       1   2.406   2.406    2.350
    host_request       7   2.300   2.369    2.350
    clock      sinks     min    mean     max    skew
    clk_core    5966   1.333   2.135   2.446   0.493
    clk_cfg      685   1.979   2.144   2.223   0.244
    clk_pe      2037   1.711   1.918   2.135   0.425
    PASS: clock tree: every sink at most 2.7 ns, skew at most 0.6 ns, groups within 0.15 ns
    PASS: hold area: hold buffers take 1.65% of standard-cell area, under 8.0%
    SCAN PASS

TMR count and upset, four-state reset, scan shift through all eight chains,
clock tree and hold area passed, and each check failed on its bad input.

Sign-off run
------------

``signoff run signoff/frgw.toml --record -j 12`` from the make, 11:56 to
13:17 (run 107), recorded in ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 483 s
    PASS  ir           2 of 2 items passed, 2915 s
    PASS  mutants      2 of 2 items passed, 3375 s
    PASS  drc          3 of 3 items passed, 4871 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frgw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The make ended with exit status 0, so the own checks and the sign-off run
both passed on one final database built from nothing. This is the closing
run of the design.

=============================  ====================  ====================
Figure                         clean pass (run 86)   closing run
=============================  ====================  ====================
setup, slow                    +0.160 ns             +0.352 ns
hold, fast, worst mode         +0.051 ns             +0.038 ns (shift)
clock-pin slew at typical      136 ps                123 ps
``sram_early`` at slow         1.205 to 1.387 ns     1.333 to 1.420 ns
clk_core latest sink, skew     2.513 ns, 0.521 ns    2.446 ns, 0.493 ns
port-register skew, slow       0.182 ns (clk_cfg)    0.128 ns (clk_core)
hold buffers                   1.49%                 1.65%
IR drop, VSS and VDD           0.20%, 0.09%          0.124%, 0.090%
power, workload run            19.64 mW              19.47 mW
instances, cell area           49,073, 998,441 um2   49,153, 999,214 um2
=============================  ====================  ====================

Clock-pin slew at typical read 123 ps at worst, on
``u_deadline.g_entry[12].index_q[7]``, and the register that read 156 ps in
run 96 now has its own sg13g2_buf_8. The sign-off's worst hold is in shift
at fast (0.038 ns, ``s_axi_wstrb[2]``), where the flow's own extraction had
read 0.026 ns, and its functional hold at fast (0.050 ns) and setup at slow
(0.352 ns) equal the flow's.

Not checked
-----------

- Density was not checked, and the GDS holds no metal fill. DRC treats the
  SRAM macros as black boxes of the kit.
- The input of the clock clone, ``clknet_2_3_0_u_copy.job_clk``, reads
  0.400 ns of slew at slow on the ECO's own extraction. It drives buffer
  inputs only, within the 0.595 ns limit at slow, and the sign-off's
  electrical check passed on it.
- The bench of this commit took 81 s of simulation against an aim of 40 s.

The views of this run are committed in ``views/``, the picture in
``layout.png``, and the measured latencies of its clock-tree check in
``skew/frgw_skew_schedule.csv``. With the views named under ``[[rebuilt]]``,
``signoff run signoff/frgw.toml --only rebuilt`` against this run's
``build/views`` passed (run 108)::

    PASS  rebuilt      4 of 4 items passed, 0 s

Bench of commit ``267974c`` on this database
--------------------------------------------

The bench then gained checks for the test-plan cases that no run had
exercised. ``signoff run signoff/frgw.toml --only
design,bench,coverage,mutants,gatesim -j 6`` in a copy of that commit's
tree, with this run's synthesized netlist and final database, 12:09 to
13:10 (run 109)::

    PASS  bench        15 of 15 items passed, 2450 s
    PASS  coverage     3 of 3 items passed, 2867 s
    PASS  gatesim      18 of 18 items passed, 3024 s
    PASS  mutants      2 of 2 items passed, 3644 s

Mutants came to 27 of 30 and 19 of 20 in control logic (27 of 30 and 19 of
20 in run 107), lines to 96.66% and branches to 94.92% (96.57% and 94.83%).
The simulations took 89 s under the load of run 107 beside it. Its figures
are not in ``runs/signoff.csv``.
