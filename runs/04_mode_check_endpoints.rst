Mode check on endpoints bounded by set_max_delay
================================================

Run: ``flow/check_mode.tcl`` in both modes on ``build/flow/5_gplace.odb``,
2026-12-20, first run before 05:07, DEADLINE_ENTRIES = 32. It failed, and its
log was replaced by the run of 05:07 on the same database with the corrected
check (``build/flow/logs/make_modes.log``), which lists the same nine
endpoints and passes.

Cause and fix
-------------

The first mode check on the real netlist listed nine D pins as unconstrained
and failed (lines from the run of 05:07, which lists the same pins)::

    Warning: There are 9 unconstrained endpoints.
      u_clr_cfg_core.sync_stage1$_DFF_P_/D
      u_rst_cfg.sync_stage1$_DFF_P_/D
      u_rst_core.sync_stage1$_DFF_P_/D

All nine are first stages of reset and clear synchronizers, reached only from
the reset ports or another domain. The constraints bound these paths with
``set_max_delay 8.333 -ignore_clock_latency`` and cut hold. OpenSTA's
``check_setup`` still calls such an endpoint unconstrained, although
``report_checks`` shows the path in group "path delay" with its slack.

The check now fails on every finding except a clock pin of the other mode
and a finding that has a timed path. A finding without a timed path still
fails, which ``make check-modes-bad`` shows on a renamed and an added port.

Before and after
----------------

============================================  ==============  ============  ============
Figure                                        first run (32)  05:07 (32)    07:10 (16)
============================================  ==============  ============  ============
endpoints listed by ``check_setup`` (func)    9               9             17
of them without a timed path                  0               0             0
check result (func)                           failed          passed        passed
============================================  ==============  ============  ============

The 17 of 07:10 are the nine synchronizer stages and the SCD pins at the head
of each scan chain, which the scan ports reach through their own
``set_max_delay`` (see ``11_early_scan_ports.rst``). The run of 07:10 ends
with::

    func mode: every endpoint constrained, every name matched

and the run of ``check-modes-bad`` at 07:14 fails as it must::

    func: There are 10 output ports missing set_output_delay. spare_ready
    Error: check_mode.tcl, 59 5 timing setup findings in func mode

Not checked
-----------

- The check treats any path reported by ``report_checks`` as timed. It does
  not judge whether the ``set_max_delay`` bound itself is right.
