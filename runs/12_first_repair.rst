First setup and hold repair after the tree
==========================================

Run: repair stage (``flow/repair.tcl``) on ``build/flow/7_cts.odb``,
2026-12-20 at 07:09, DEADLINE_ENTRIES = 16, slow and fast corners loaded,
estimated parasitics at placement. Database ``build/flow/8_repair.odb``, log
``build/flow/logs/8_repair.log``, reports ``8_repair_setup.timing.txt`` and
``8_repair.timing.txt``.

Cause and fix
-------------

The tree left 16 setup violations, all clock-gating checks of the gates that
the tree had moved to their registers (``09_clock_gate_placement.rst``).
Four upsizes, one buffer and two pin swaps cleared them::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.968 |      -47.2 |       -2.6 |     16 | u_deadline.g_entry\[1\].u_field_gate.u_gate/GATE
    final |       0 |       4 |        1 |      0 |     2 |    +0.0% |    0.055 |      -38.9 |        0.0 |      0 | u_copy.g_count\[3\].u_count_gate.u_gate/GATE

Hold was then repaired with both corners loaded. ``scan_en`` is left free in
this stage, so the shift paths from each Q to the next SCD are timed, and
most hold endpoints are SCD pins::

    [INFO RSZ-0046] Found 461 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.421 | -20.637 | u_pe.u_codec_a.u_bit_strobe.u_sync.sync_stage1$_DFF_PN1_/SCD
    [INFO RSZ-0032] Inserted 523 hold buffers.

The stage ends with::

    slow  setup wns    0.053 tns      0.000  hold wns    0.166 tns      0.000
    fast  setup wns    2.773 tns      0.000  hold wns    0.050 tns      0.000

Before and after
----------------

===============================  ======================  =====================  ======================
Figure                           ``7_cts``, 07:01        after setup repair     ``8_repair``, 07:09
===============================  ======================  =====================  ======================
setup WNS / TNS, slow            -0.969 / -2.579 ns      +0.055 / 0 ns          +0.053 / 0 ns
hold WNS / TNS, fast             n/r                     -0.421 / -20.637 ns    +0.050 / 0 ns
hold buffers (dlygate4sd3_1)     0                       0                      523
hold buffer share of cell area   0 %                     0 %                    0.89 %
standard-cell area               953,135 um2             n/r                    961,734 um2
instances with macros            47,058                  n/r                    47,583
===============================  ======================  =====================  ======================

The hold figures of ``7_cts`` were reported at slow only (-0.136 ns).

Not checked
-----------

- Hold repair in this run had no setup guard. Buffers went on paths that had
  setup slack at placement but lose it at global route, which the next stage
  showed (``14_hold_setup_margin.rst``).
- All figures use estimated parasitics at placement.
