Shift-mode hold repair as a stage of its own
============================================

Runs: repair stage (``flow/repair.tcl``) and the new shift-hold stage
(``flow/shift_hold.tcl``) on ``build/flow/7_cts.odb`` of 12:21,
2026-12-20, DEADLINE_ENTRIES = 16, 8 threads, 12:22 to 12:33
(``build/flow/8_repair.odb``, ``build/flow/8_shift.odb``, logs
``8_repair.log`` and ``8_shift.log``).

Cause and fix
-------------

At the first full pass sign-off found hold misses in shift mode (-0.204 ns
at fast on 78 endpoints) that no stage had seen, because every stage timed
the functional constraints with ``scan_en`` left free. The shift constraints
clock all three domains from ``scan_clk``, through three muxes that stand
beside their own clock pins. Paths that cross between domains in the
functional mode, which are timed there only by ``set_max_delay``, become
paths of one clock in shift mode with the domains' insertion delays apart::

    0.151    0.345 ^ u_clkmux_core.u_mux/X (sg13g2_mux2_2)
    0.304    0.734 ^ u_clkmux_pe.u_mux/X (sg13g2_mux2_2)
    ...
    -0.523   slack (VIOLATED)   u_fifo_tx_a.wr_gray[2] to u_fifo_tx_a.u_wr_ptr_sync.sync_stage1[2], fast

The new stage reads the placed database with the shift constraints, both
corners loaded, and repairs hold alone. The ECO gets a third round in shift
mode for the same reason.

Before and after
----------------

====================================  ======================  ======================
Figure (shift mode)                   ``8_repair``            ``8_shift``
====================================  ======================  ======================
hold WNS / TNS, slow                  -0.615 / -69.060 ns     +0.083 / 0 ns
hold WNS / TNS, fast                  -0.523 / -63.627 ns     +0.050 / 0 ns
endpoints with hold misses            257                     0
hold buffers added by the stage       -                       553
functional hold buffers (repair)      437                     437
====================================  ======================  ======================

Not checked
-----------

- The stage does not time the functional mode. The buffers sit on the
  cross-domain paths and scan paths that shift mode times, and the global
  route stage times and repairs the functional mode again after them.
