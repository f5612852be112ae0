Scan-enable fanout left unbuffered
==================================

Run: flow through global placement (``make gplace``: synthesis, floorplan,
scan, grid, global placement), 2026-12-20 at 05:04, DEADLINE_ENTRIES = 32,
database ``build/flow/5_gplace.odb`` of that time
(``build/flow/logs/make_gplace.log``).

Cause and fix
-------------

The global router inside routability-driven placement warned about two very
large nets::

    [WARNING GRT-0281] Net clk_core_m has a large fanout of 1060 terminals.
    [WARNING GRT-0281] Net scan_en has a large fanout of 9806 terminals.

``clk_core_m`` is the clock after its mux and waits for the tree. ``scan_en``
reaches every scan flop and every clock gate, and ``repair_design`` leaves it
alone because case analysis holds it constant in both modes (0 in func, 1 in
shift).

The placement stage (``flow/place.tcl``) now unsets the case analysis on
``scan_en`` and ``scan_mode`` before ``buffer_ports`` and ``repair_design``,
and sets it again before its timing report. The repair and global-route
stages leave ``scan_en`` free for the same reason, so that the shift paths
are also timed.

Before and after
----------------

====================================  =====================  ==========================================
Figure                                gplace, 05:04 (32)     place, 07:10 (16)
====================================  =====================  ==========================================
``scan_en`` at global route           9,806 terminals        buffered by ``repair_design``
``repair_design`` in placement        -                      1,642 buffers in 115 nets
largest net degree at global route    n/r                    33 (``9_groute``, 07:31)
====================================  =====================  ==========================================

The placement log of 07:10 (``build/flow/logs/6_place.log``)::

    [INFO RSZ-0035] Found 111 fanout violations.
    [INFO RSZ-0038] Inserted 1642 buffers in 115 nets.

Not checked
-----------

- Global placement still sees the unbuffered net, because the buffering
  happens later in ``place.tcl``. The gplace log of 07:06 still reports
  ``Net scan_en has a large fanout of 8760 terminals``.
- The scan_en tree has not been timed in shift mode with routed parasitics.
