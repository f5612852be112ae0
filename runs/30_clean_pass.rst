Clean pass
==========

The clean pass is ``make signoff`` in a fresh clone of commit ``a9d88b9``,
with ``build/`` on an empty folder, 2026-12-21 from 00:05, DEADLINE_ENTRIES
= 16, 8 threads to placement and 12 after it. It is the first pass with the
leaf-buffer move of the tree stage (``26_clock_slew_at_the_tree.rst``) and
the first that ran every stage from nothing in one make.

Synthesis and placement repeat exactly: ``1_synth.v`` and ``6_place.def``
are byte for byte those of the closing pass, which built the same inputs in
another clone (``29_closing_pass.rst``). The pre-ECO extraction of the
routed database also read the same setup and hold as the leaf-buffer trial
of runs 76 to 78, which ran the tree and routing stages at 4 threads.

Stages
------

==========================  ======  ===========  ==========  ===========  ==========
Stage                       ends    instances    setup (ns)  hold (ns)    notes
==========================  ======  ===========  ==========  ===========  ==========
synthesis                   00:06   n/a          n/a         n/a
detailed placement          00:11   45,031       n/r         n/r
clock tree                  00:23   47,619       -0.829      -0.068       406 leaf buffers moved
repair                      00:25   47,967       +0.064      +0.049
shift hold                  00:26   48,361       n/a         +0.048
global route                00:31   48,916       +0.314      +0.039       overflow 0
detailed route              00:58   48,931       -0.280      +0.010       0 DRC
ECO, three rounds           01:43   49,073       +0.160      +0.051       met in round 3
final                       01:44   49,073       +0.160      +0.051
==========================  ======  ===========  ==========  ===========  ==========

Setup is at slow and hold the worst corner, each on the stage's own
parasitics: estimates up to global route, OpenRCX after it. Instances
exclude fill.

The ECO rounds::

    11_eco_1_func eco: 7 pins over an electrical limit, 1 clock nets on a weak driver over 0.160 ns of slew at a register or macro
    11_eco_1_func eco: setup -0.280 ns, hold 0.010 ns, floors 0.020 and 0.020 ns
    11_eco_1_func eco: 6 nets over the fanout limit split
    11_eco_1_func eco: 900 nets rerouted
    11_eco_1_shift eco: setup 18.636 ns, hold -0.042 ns, floors 0.020 and 0.020 ns
    11_eco_2_func eco: 0 pins over an electrical limit, 2 clock nets on a weak driver over 0.160 ns of slew at a register or macro
    11_eco_2_func eco: setup 0.157 ns, hold 0.050 ns, floors 0.020 and 0.020 ns
    11_eco_2_shift eco: met on the extracted parasitics
    11_eco_3_func eco: met on the extracted parasitics
    11_eco_3_shift eco: met on the extracted parasitics

The first round rerouted 900 nets against 3,080 in the closing pass, since
the moved leaf buffers left the clk_core tree within the trim window.

Own checks on the final database
--------------------------------

::

    group        members     min     max  planned
    sram_early         7   1.205   1.387    1.400
    copy_log_request       1   2.415   2.415    2.350
    host_request       7   2.290   2.399    2.350
    clock      sinks     min    mean     max    skew
    clk_core    5966   1.205   2.134   2.513   0.521
    clk_cfg      685   1.972   2.154   2.241   0.268
    clk_pe      2037   1.716   1.917   2.121   0.405
      sram_early u_route_way1.u_macro/A_CLK at 1.205 ns, planned 1.400 ns
    FAIL: clock tree: 1 misses
    PASS: hold area: hold buffers take 1.49% of standard-cell area, under 8.0%
    SCAN PASS

TMR count and upset, four-state reset and scan shift passed, and each check
failed on its bad input. The clock-tree check failed: the SRAM clock of the
second routing way arrived 45 ps before the lower bound of its group.

The cause is the first stage that the tree stage puts in front of a
detached SRAM clock pin. It stands at its tap, a tree buffer up to 740 um
away, and was always an sg13g2_buf_4 driving the whole wire to the pin. On
the routed database that wire gave 0.68 ns of slew at slow, and the pin
arrived at 1.537 ns, late by 0.137 ns. The ECO's clock-slew repair then
sized the stage to sg13g2_buf_8 in its first round and to sg13g2_buf_16 in
its second, after the first round's regroup had run, and the pin arrived
0.33 ns earlier. The closing pass had the same chain (0.553 ns of slew,
sized twice) and ended 20 ps inside the group.

Sign-off run
------------

``signoff run signoff/frgw.toml --record -j 12`` from the make, 01:58 to
03:26, recorded in ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 180 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  clocks       16 of 16 items passed, 449 s
    PASS  lvs          12 of 12 items passed, 2066 s
    PASS  ir           2 of 2 items passed, 2107 s
    PASS  mutants      2 of 2 items passed, 2768 s
    PASS  drc          3 of 3 items passed, 5275 s
    SIGNOFF PASS frgw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack read +0.160 ns and hold +0.051 ns (functional and shift, fast),
the same as the flow's last extraction. Clock-pin slew at typical read
136 ps on ``u_copy.cl_slot[6]``, with none of the 8,681 register clock pins
over 150 ps, against 280 ps on 27 pins in the closing pass: the leaf-buffer
move closed it. Static IR drop read 0.09% on VDD and 0.20% on VSS, power
19.64 mW (12.52 mW in the clock), and the mutants check caught 27 of 30 and
18 of 20 in control logic.

The make ended with exit status 2, because of the clock-tree check above.
So this run is signed off by the sign-off command but fails the closure
plan's own checks, and it is not the closing run.

The SRAM clock stages
---------------------

First attempt: the tree stage picked the first stage by the length of wire
it drives, sg13g2_buf_4 under 150 um, sg13g2_buf_8 under 350 um and
sg13g2_buf_16 beyond (commit ``0792963``). Tried from run 80's placed
database (runs 87 to 89), the tree put an sg13g2_buf_16 at the tap of each
bottom SRAM, estimated them at 1.443 and 1.355 ns, and global route read
+0.418 ns of setup. On the routed database, the first ECO round read::

    sram_early  sram_early_skew_net18649   1 pins  before 1.559 ns  planned 1.400 ns
    sram_early_skew_net18648   sg13g2_buf_16   1 loads  slew 0.312 ns  left
    sram_early_skew_net18650   sg13g2_buf_16   2 loads  slew 0.449 ns  left

The 740 um nets extracted to about 0.27 pF, so even an sg13g2_buf_16 left
0.3 to 0.45 ns of slew at slow, and the second routing way arrived 159 ps
after its plan, where no ECO step can bring it back. The trial was stopped
in its first ECO round.

Second attempt: the first stages now run from the tap to the pin with one
sg13g2_buf_8 every 250 um, so that no clock stage drives a long wire and the
latency rests on buffer delays, which the estimates predict well
(``repeater_locations`` in ``flow/skew_schedule.tcl``, commit ``d63706a``).

Tried from run 80's placed database (runs 90 on), the tree put three
sg13g2_buf_8 on the way to each bottom SRAM and estimated them at 1.379 to
1.418 ns. Global route read +0.429 ns of setup and the routed database
-0.182 ns before the ECO. On the routed database every SRAM clock pin lay
within 150 ps of its plan before the ECO touched it, and none of the SRAM
stage nets was over the ECO's slew bound::

    sram_early  sram_early_skew_net18637   1 pins  before 1.282 ns  after 1.369 ns  planned 1.400 ns  1 stages
    sram_early  sram_early_skew_net18641   1 pins  before 1.339 ns  after 1.339 ns  planned 1.400 ns  0 stages
    sram_early  sram_early_skew_net18644   1 pins  before 1.286 ns  after 1.378 ns  planned 1.400 ns  1 stages
    sram_early  sram_early_skew_net18646   1 pins  before 1.340 ns  after 1.340 ns  planned 1.400 ns  0 stages
    sram_early  sram_early_skew_net18654   1 pins  before 1.423 ns  after 1.423 ns  planned 1.400 ns  0 stages
    sram_early  sram_early_skew_net18662   1 pins  before 1.416 ns  after 1.416 ns  planned 1.400 ns  0 stages
    sram_early  sram_early_skew_net18667   1 pins  before 1.363 ns  after 1.363 ns  planned 1.400 ns  0 stages

Its ECO rounds, until the trial was stopped in the third round to land the
work::

    11_eco_1_func eco: setup -0.182 ns, hold -0.035 ns, floors 0.020 and 0.020 ns
    11_eco_1_func eco: 10 nets over the fanout limit split
    11_eco_1_func eco: 637 nets rerouted
    11_eco_1_shift eco: setup 18.498 ns, hold 0.008 ns, floors 0.020 and 0.020 ns
    11_eco_2_func eco: 1 pins over an electrical limit, 1 clock nets on a weak driver over 0.160 ns of slew at a register or macro
    11_eco_2_func eco: setup 0.332 ns, hold 0.049 ns, floors 0.020 and 0.020 ns
    11_eco_2_shift eco: setup 18.502 ns, hold -0.016 ns, floors 0.020 and 0.020 ns

The trial reached no final database, so neither the clock-tree check nor a
sign-off run has judged the repeaters on a finished layout. What was not
run: the trial's third ECO round, its final stage and views, the own checks
and the sign-off run.
