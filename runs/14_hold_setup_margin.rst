Global route and the hold repair margin
=======================================

Runs: global-route stage (``flow/route.tcl``, ``ROUTE_STEP=global``) on
``build/flow/8_repair.odb`` with the adjustments of
``13_global_route_layers.rst``, 2026-12-20, DEADLINE_ENTRIES = 16, slow and
fast corners, global-route parasitics.

- first pass: started 07:27, ``build/flow/9_groute.odb`` at 07:31
- second pass, with the hold guard: repair stage 09:01 to 09:02, global
  route 09:05 to 09:08

Each run wrote ``build/flow/logs/8_repair.log`` or ``9_groute.log`` and the
reports ``9_groute_before.timing.txt`` and ``9_groute.timing.txt``, which
the second pass replaced.

First pass
----------

The route itself was clean::

    Total          1657294        498928           30.10%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:35

With global-route parasitics setup fell from +0.053 ns at placement to
-4.192 ns, and 160 endpoints failed::

    worst slack max -4.192
    worst slack min -0.569
    tns max -227.866

Setup repair brought WNS to +0.051 ns. Hold repair then added 224 buffers,
and after the incremental route and the antenna diodes the stage ended at::

    slow  setup wns   -0.554 tns    -15.005  hold wns    0.117 tns      0.000
    fast  setup wns    2.885 tns      0.000  hold wns    0.012 tns      0.000

Cause
-----

The worst path runs from the deadline unit's ``retire_mask`` to the
transmit scheduler's ``d_entry``, the retire loop. It carries two hold
buffers of 0.67 ns each. The repair stage put them there at 07:09, when the
path still had setup slack with placement parasitics. At global route the
same path has none left.

Fix
---

Hold buffers now go only on paths that keep 0.4 ns of setup slack.
``flow/backend.tcl`` sets ``hold_setup_guard 0.4``, and ``flow/repair.tcl``
runs ``repair_timing -hold -hold_margin $hold_margin -setup_margin
$hold_setup_guard``, because setup reads up to 0.6 ns worse at global route
than at placement.

The second pass ran the repair stage with the guard at 09:01 on the tree of
08:52 (``18_second_tree_firm_mux.rst``) and the global-route stage at 09:05,
database ``build/flow/9_groute.odb`` of 09:08. The repair placed 334 hold
buffers instead of 523::

    [INFO RSZ-0046] Found 335 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 334 hold buffers.
    slow  setup wns    0.113 tns      0.000  hold wns    0.160 tns      0.000
    fast  setup wns    2.852 tns      0.000  hold wns    0.050 tns      0.000

and the global route lost far less setup before its repair, then closed it::

    slow  setup wns   -1.081 tns    -35.076  hold wns   -0.010 tns     -0.010
    slow  setup wns    0.237 tns      0.000  hold wns    0.142 tns      0.000
    fast  setup wns    3.128 tns      0.000  hold wns    0.009 tns      0.000

Before and after
----------------

First pass without the guard against the second pass with it. Both global
routes routed with no overflow.

=================================  ======================  ======================
Figure                             first pass              second pass
=================================  ======================  ======================
repair stage                       07:09                   09:02
setup WNS, slow, after repair      +0.053 ns               +0.113 ns
hold WNS, fast, after repair       +0.050 ns               +0.050 ns
hold buffers after repair          523 (0.89 %)            334 (0.57 %)
global-route stage                 07:31                   09:08
usage at global route              30.1 %                  29.7 %
setup WNS / TNS before its repair  -4.192 / -227.866 ns    -1.081 / -35.076 ns
failing setup endpoints            160                     99
setup WNS / TNS at the end         -0.554 / -15.005 ns     +0.237 / 0 ns
hold WNS / TNS, fast, at the end   +0.012 / 0 ns           +0.009 / 0 ns
hold buffers at the end            1,236 (2.07 %)          610 (1.04 %)
antenna diodes / jumpers           201 / 106               180 / 108
standard-cell area                 975,251 um2             961,380 um2
instances with macros              48,531                  47,583
=================================  ======================  ======================

Not checked
-----------

- The first pass's route, ECO and final stage all descend from the global
  route of 07:31, built without the guard. The second pass routed in detail
  without violations at 09:34 (``15_detailed_route.rst``). Its ECO had just
  started when this record was written, so no extracted figure of the second
  pass exists yet.
- The hold repair inside the global-route stage (``flow/route.tcl``) still
  runs without a setup guard.
- The hold repair of the global-route stage reports fewer buffers than the
  database gains, in both passes: 224 reported against 713 added at 07:31,
  and 1 reported against 276 added at 09:08 (counted as
  ``sg13g2_dlygate4sd3_1`` in ``8_repair.odb`` and ``9_groute.odb``). The
  cause has not been traced.
- The pass also differs in its placement (07:10 against 06:58) and its tree
  (``18_second_tree_firm_mux.rst``), so the gain is not the guard's alone.
