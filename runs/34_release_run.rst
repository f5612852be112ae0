Release run
===========

The release run of ``frgw`` 1.0 is run 114: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``04ba196``, the release commit of 1.0,
with ``build/`` on an empty folder, on 2026-12-21, with
DEADLINE_ENTRIES = 16, 8 threads to placement and 12 after it. An earlier
release run of the same stage inputs took two makes in one clone (runs 110
and 111), and is kept below. The commits of 1.0 after its release commit
changed only documents.

Run 114, commit ``04ba196``, 19:48 to 22:23
-------------------------------------------

The make built every stage from nothing, wrote the views, passed every own
check on the final database and ran the sign-off with the release bars.

==========================  ======  ===========  ==========  ===========  ==========
Stage                       ends    instances    setup (ns)  hold (ns)    notes
==========================  ======  ===========  ==========  ===========  ==========
synthesis                   19:49   n/a          n/a         n/a
detailed placement          19:56   45,031       -0.017      n/r
clock tree                  20:12   47,627       -0.839      -0.059
repair                      20:14   47,968       +0.054      +0.049
shift hold                  20:15   48,362       n/a         +0.048
global route                20:20   48,925       +0.429      +0.033       overflow 0
detailed route              20:58   48,950       -0.182      -0.035       0 DRC
ECO, three rounds           21:50   49,153       +0.352      +0.026       met in round 3
final and views             21:56   49,153       +0.352      +0.026
==========================  ======  ===========  ==========  ===========  ==========

The synthesized netlist, the placed, clock-tree, global-route, routed, ECO
and final databases, the final netlist, the LEF, the three Liberty views,
both SDC files and the unit picture were compared by SHA-256 with those of
the closing run (run 106), whose build folder was still on the machine: all
are equal, so the figures of each stage are those of the closing run's
record. The ECO printed the same lines, ending::

    eco: setup 0.352 ns, hold 0.050 ns, floors 0.020 and 0.020 ns
    eco: met on the extracted parasitics
    eco: setup 18.464 ns, hold 0.026 ns, floors 0.020 and 0.020 ns
    eco: met on the extracted parasitics

The own checks printed::

    TMR PASS
    TMR_UPSET PASS
    RESET_X PASS 13 control outputs known from 24 core cycles into reset
    SCAN PASS
    PASS: clock tree: every sink at most 2.7 ns, skew at most 0.6 ns, groups within 0.15 ns
    PASS: hold area: hold buffers take 1.65% of standard-cell area, under 8.0%

and each of them failed on its bad input. The clock-tree check printed the
same group and domain lines as the closing run::

    group        members     min     max  planned
    sram_early         7   1.333   1.420    1.400
    copy_log_request       1   2.406   2.406    2.350
    host_request       7   2.300   2.369    2.350
    clock      sinks     min    mean     max    skew
    clk_core    5966   1.333   2.135   2.446   0.493
    clk_cfg      685   1.979   2.144   2.223   0.244
    clk_pe      2037   1.711   1.918   2.135   0.425

so the measured columns of ``skew/frgw_skew_schedule.csv`` are this run's.
The sign-off run was ``signoff run signoff/frgw.toml --release -j 12 --out
build/signoff/frgw``, from about 21:59 to 22:23::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 531 s
    PASS  bench        15 of 15 items passed, 586 s
            note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 684 s
    PASS  gatesim      18 of 18 items passed, 922 s
    PASS  ir           2 of 2 items passed, 993 s
    PASS  lvs          12 of 12 items passed, 1127 s
    PASS  mutants      2 of 2 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1333 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1399 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frgw: 31 passed; not applicable: frozen, levels, faults

The make ended with exit status 0. The release bars left nothing open,
the committed views equal the rebuilt ones (the LEF exactly, no Liberty
entry differs), and each of the 15 figures of ``runs/signoff.csv`` (the
closing run's record) was measured again at its recorded value. A release
run does not rewrite that file. The sign-off
itself took 23 minutes, against 48 in run 111, since the bench builds its
models faster (``35_bench_processes.rst``).

Figures
-------

Every layout figure equals the closing run's, since the databases are the
same: setup +0.352 ns at slow, hold +0.050 ns in func and +0.038 ns in
shift at fast, power 19.47 mW on the workload run (clock 12.35 mW), IR drop
0.124% (1.49 mV), 49,153 instances, 999,214 um2 of cells, 60.15% utilized.
The bench figures:

=============================  ==================  ==================  ==================
Figure                         closing run (107)   run 111             release run (114)
=============================  ==================  ==================  ==================
bench runs                     9, all pass         9, all pass         9, all pass
mutants, all and control       27 of 30, 19 of 20  27 of 30, 19 of 20  27 of 30, 19 of 20
survivors                      10, 18, 30, 93      10, 18, 30, 93      10, 18, 30, 93
lines, branches                96.57%, 94.83%      96.66%, 94.92%      96.66%, 94.92%
bench simulation time          81 s                89 s                77 s
DRC rules                      main and extra      main only           main only
=============================  ==================  ==================  ==================

The closing run's sign-off ran the bench of its own commit, ``2d9ec89``.
Run 111 ran the later bench of commit ``267974c``, whose coverage and
mutant figures equal those of run 109 (that bench on the same database),
and run 114 the same bench with each test in a process of its own, whose
runs print the same logs. The simulation time depends on the load of the
machine.

Not checked
-----------

- The sign-off command leaves the kit's extra DRC rules out of a release of
  over 10,000 cells. They were run on the same final database in the
  closing run's sign-off, with no marker.
- Density was not checked, and the GDS holds no metal fill. DRC treats the
  SRAM macros as black boxes of the kit.
- The bench's simulations took 77 s against an aim of 40 s.

First release run, runs 110 and 111
-----------------------------------

The first release run took two makes in one fresh clone with ``build/`` on
an empty folder (runs 110 and 111).

Run 110, commit ``ea0d808``, 14:18 to 16:27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The make built every stage from nothing, wrote the views and passed every
own check on the final database. Its sign-off step then stopped before any
check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    make: *** [Makefile:149: signoff] Error 1

The sign-off target passed ``--record`` beside ``--release``, which the
sign-off command refuses: a release compares its figures with
``runs/signoff.csv``, and cannot rewrite that file in the same run. Commit
``5d8c044`` passes ``--record`` only when ``SIGNOFF_FLAGS`` holds no
``--release``, and changes nothing else but one line of the README.

==========================  ======  ===========  ==========  ===========  ==========
Stage                       ends    instances    setup (ns)  hold (ns)    notes
==========================  ======  ===========  ==========  ===========  ==========
synthesis                   14:19   n/a          n/a         n/a
detailed placement          14:26   45,031       -0.017      n/r
clock tree                  14:40   47,627       -0.839      -0.059
repair                      14:41   47,968       +0.054      +0.049
shift hold                  14:42   48,362       n/a         +0.048
global route                14:46   48,925       +0.429      +0.033       overflow 0
detailed route              15:21   48,950       -0.182      -0.035       0 DRC
ECO, three rounds           16:15   49,153       +0.352      +0.026       met in round 3
final and views             16:23   49,153       +0.352      +0.026
==========================  ======  ===========  ==========  ===========  ==========

The columns are those of the closing run's record. The synthesized netlist,
the placed, global-route, routed and final databases, the final netlist,
the LEF, the three Liberty views and the functional SDC of this run were
compared by SHA-256 with those of the closing run (run 106), whose build
folder was still on the machine: all are equal. The SPEF files differ only
in their ``*DATE`` line and the GDS files only in their time stamps. The
ECO printed the same lines as in the closing run, ending::

    11_eco_3_func eco: setup 0.352 ns, hold 0.050 ns, floors 0.020 and 0.020 ns
    11_eco_3_func eco: met on the extracted parasitics
    11_eco_3_shift eco: setup 18.464 ns, hold 0.026 ns, floors 0.020 and 0.020 ns
    11_eco_3_shift eco: met on the extracted parasitics

Run 111, commit ``5d8c044``, 17:04 to 17:54
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone was moved to commit ``5d8c044`` by ``git pull`` (``git status``
empty before and after), and ``make signoff SIGNOFF_FLAGS=--release``
started again. No stage input had changed, so the content stamps kept every
stage, and the make went to the own checks and the sign-off run. The own
checks printed::

    TMR PASS
    TMR_UPSET PASS
    RESET_X PASS 13 control outputs known from 24 core cycles into reset
    SCAN PASS
    PASS: clock tree: every sink at most 2.7 ns, skew at most 0.6 ns, groups within 0.15 ns
    PASS: hold area: hold buffers take 1.65% of standard-cell area, under 8.0%

and each of them failed on its bad input. The clock-tree check printed the
same group and domain lines as the closing run (``sram_early`` 1.333 to
1.420 ns, ``copy_log_request`` 2.406 ns, ``host_request`` 2.300 to
2.369 ns; ``clk_core`` 1.333 to 2.446 ns, skew 0.493 ns), so the measured
columns of ``skew/frgw_skew_schedule.csv`` are this run's as well.
The sign-off run was ``signoff run signoff/frgw.toml --release -j 12 --out
build/signoff/frgw``, from about 17:06 to 17:54::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 183 s
    PASS  clocks       16 of 16 items passed, 499 s
    PASS  bench        15 of 15 items passed, 1534 s
    PASS  coverage     3 of 3 items passed, 1786 s
    PASS  lvs          12 of 12 items passed, 1958 s
    PASS  drc          3 of 3 items passed, 2289 s
    PASS  mutants      2 of 2 items passed, 2817 s
    PASS  ir           2 of 2 items passed, 2848 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frgw: 31 passed; not applicable: frozen, levels, faults

The make ended with exit status 0. The release bars left nothing open, the
committed views equal the rebuilt ones (the LEF exactly, no Liberty entry
differs), and the 15 figures of ``runs/signoff.csv`` (the closing run's
record) were measured again within 2%; the run does not rewrite that file.
