Layer adjustments of the global-route stage
===========================================

Runs, 2026-12-20, DEADLINE_ENTRIES = 16, on ``build/flow/8_repair.odb``:

- global-route stage (``flow/route.tcl``, ``ROUTE_STEP=global``) with Metal2
  0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15, ended 07:21 after about 14 min
  and 100 extra iterations. Congestion report
  ``build/flow/reports/9_congestion.rpt``. The stage log was replaced by the
  run of 07:27, and the error line below is the one recorded at the time.
- probes with ``build/backend/grt_try.tcl`` on 4 threads: B at 07:23
  (``grt_B.log``) and A at 07:24 (``grt_A.log``). The probe script and its
  logs were working files in the build folder and are not committed.

Cause
-----

The adjustments that the placement probes used left a small hot spot once
the tree and the repair buffers were in::

    [ERROR GRT-0116] Global routing finished with congestion.

The report lists 40 gcells over by one to four tracks, 36 of them
horizontal, all within x 1,101 to 1,188 um and y 115 to 468 um. That is the
strip east of the south pins where the deadline entries' clock gates and
subtree roots now sit::

    violation type: Horizontal congestion
    	comment: capacity:20 usage:22 overflow:2
    	bbox = (1101.6000, 165.6000) - (1108.8000, 172.8000) on Layer -

Fix
---

Two probes relieved Metal3, the horizontal layer that overflowed. Both
routed without overflow in about a minute. We chose A, which keeps Metal2
reserved at 0.65, because crowding Metal2 and Metal3 slows the detailed
router far more than it costs at global route::

    Total          1657294        501549           30.26%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:09

``flow/backend.tcl`` now sets ``Metal2 0.65 Metal3 0.35 Metal4 0.15
Metal5 0.1``. The stage of 07:31 with these values routed with no overflow
(``14_hold_setup_margin.rst``).

Before and after
----------------

=================================  ===================  ==========  =====  =================
Metal2 / Metal3 / Metal4 / Metal5  run                  overflow    usage  runtime
=================================  ===================  ==========  =====  =================
0.65 / 0.5 / 0.15 / 0.15           stage, 07:21         40 gcells   n/r    about 14 min
0.5 / 0.4 / 0.15 / 0.15            probe B, 07:23       0           29.8%  1 min 7 s
0.65 / 0.35 / 0.15 / 0.1           probe A, 07:24       0           30.3%  1 min 9 s
0.65 / 0.35 / 0.15 / 0.1           stage, 07:31         0           30.1%  1 min 35 s
=================================  ===================  ==========  =====  =================

Not checked
-----------

- Probe A ran without the repair that the stage runs after global route.
  Both A and the stage of 07:31 needed 16 or 17 extra iterations to reach
  zero overflow, so the margin is small.
- Whether A or B routes faster in detail was not tried. Only A was routed.
