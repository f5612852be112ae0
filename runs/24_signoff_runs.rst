Whole sign-off runs on the second full pass
===========================================

Runs: ``signoff run signoff/frgw.toml --record`` on copies of the tree,
2026-12-20, DEADLINE_ENTRIES = 16.

- 14:47 to 15:48, on the final database of 14:26 (flow of commit
  ``529ea86``). It was stopped after its timing, layout, bench, gatesim,
  coverage, mutants, equivalence, power and IR checks, before DRC and LVS
  ended, when the next run was started. It is not recorded.
- 15:48 to 17:03, on the final database of 15:32 (flow of commit
  ``a1e5af7``, tree at commit ``31c3e16``). This is the recorded run
  (``runs/signoff.csv``).

The own checks ran on both databases (``make own-checks`` with
``CHECK_STAGE=12_final``, clock tree on the extracted slow-corner SPEF).

What happened
-------------

The stopped run showed the first ECO's misses (``23_eco_drivers_and_regroup.rst``)::

    fail setup/func/slow_1p08V_125C: -0.32217 ns ... 5 of 18221 endpoints miss
    fail slew/func/slow_1p08V_125C: 60 pins over; worst _38385_/A 4.058 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 14 pins over; worst _36902_/Y 369.1 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 310.11 ps (at most 150), u_fab_in.cl_base[4]$_DFF_PN0_/CLK; 110 of 8681 pins over

Hold passed in both modes at every corner, which the first full pass had
missed in shift mode.

The recorded run on the second ECO's database:

    OPEN  slack        35 of 36 items passed, 236 s
            fail setup/func/slow_1p08V_125C: -0.093537 ns (at least 0), u_deadline.flush_q$_DFF_PN0_/Q to u_tx_sched_b.buf_addr[6]$_DFF_PN0_/D; 2 of 18221 endpoints miss, by 0.1272 ns in all
    PASS  electrical   19 of 19 items passed, 224 s
    OPEN  clocks       14 of 16 items passed, 549 s
            fail slew/func/typ_1p20V_25C: 285.24 ps (at most 150), u_fab_in.cl_base[4]$_DFF_PN0_/CLK; 97 of 8681 pins over
    PASS  lvs          12 of 12 items passed, 1762 s
    PASS  drc          3 of 3 items passed, 4442 s
    SIGNOFF OPEN frgw (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

Static IR drop read 0.20% on VDD and 0.25% on VSS, and power 18.06 mW on
the workload run.

The clock-pin slew misses sit mostly on the nets of the skew trim, whose
sg13g2_buf_2 drives five to seven registers (for example
``clk_core_trim_skew_net19192``, 285 ps), and on a few gated leaf nets of
the deadline entries whose registers lie apart. The trim's cell is the
schedule's smallest, chosen for delay rather than load.

Before and after
----------------

=====================================  ======================  ======================
Figure                                 first full pass         second full pass
=====================================  ======================  ======================
setup WNS, slow                        -0.515 ns (12 ends)     -0.094 ns (2 ends)
hold WNS, func / shift                 -0.005 / -0.204 ns      met / met
electrical misses, slow                123 pins, 11 buffers    0
clock-pin slew at typical              470 ps, 146 pins        285 ps, 97 pins
clk_core skew outside groups           0.876 ns                0.494 ns
latest sink, clk_core / cfg / pe       2.703 / 2.036 / 2.057   2.452 / 2.054 / 2.222
``sram_early`` (plan 1.4 ns)           1.284 to 1.775 ns       1.329 to 1.453 ns
hold buffers                           2.07%                   1.86%
mutants caught                         24 of 30                26 of 30
placed instances                       48,567                  48,524
=====================================  ======================  ======================

Not checked
-----------

- The stopped run's DRC and its record are missing, so its database is
  judged only by the checks listed above.
