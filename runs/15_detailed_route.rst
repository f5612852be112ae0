Detailed route
==============

Runs: detailed-route stage (``flow/route.tcl``, ``ROUTE_STEP=detail``) on
``build/flow/9_groute.odb``, 2026-12-20, DEADLINE_ENTRIES = 16, 8 threads,
log ``build/flow/logs/10_route.log``.

- first pass: started 07:34, ``build/flow/10_route.odb`` at 07:53
- second pass, on the global route of 09:08 (``14_hold_setup_margin.rst``):
  started 09:12, database at 09:34. Its log replaced the first.

What happened
-------------

The router started from the global routes of ``14_hold_setup_margin.rst``
and converged without help::

    [INFO DRT-0199]   Number of violations = 16085.
    [INFO DRT-0199]   Number of violations = 2707.
    [INFO DRT-0199]   Number of violations = 2261.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.

The first iteration left 16,085, mostly on Metal2 and Metal3. The first
pass took 10 min 47 s. The antenna check then found 17 nets, and one
round of diodes and rerouting cleared them::

    [INFO ANT-0002] Found 17 net violations.
    [INFO GRT-0015] Inserted 32 diodes.
    [INFO ANT-0002] Found 0 net violations.

The reroute after the diodes went from 736 violations to 0 in 2 min 33 s.
Total wire length is 3,656,187 um, none of it on TopMetal1 or TopMetal2.

The router warned 243 times that a macro pin has no access on the routing
grid, all on the two macros placed MX on the south edge (157 on
``u_route_way1``, 86 on ``u_tstamp``)::

    [WARNING DRT-0418] Term u_route_way1.u_macro/A_DIN[32] has no pins on routing grid

Both were routed without a violation.

The second pass behaved the same way. Its first iteration left 16,036
violations and the fourth none, the antenna check found 10 nets, and
12 diodes and a reroute of 2 min 2 s cleared them. The same 243 warnings on
the two south macros appeared again.

Before and after
----------------

=================================  =====================  =====================  =====================
Figure                             ``9_groute``, 07:31    ``10_route``, 07:53    ``10_route``, 09:34
=================================  =====================  =====================  =====================
router violations                  -                      0                      0
antenna violations                 0 (global route)       0                      0
antenna diodes                     201                    233                    192
first pass of the router           -                      10 min 47 s            12 min 50 s
total wire length                  -                      3,656,187 um           3,602,492 um
instances with macros              48,531                 48,563                 47,595
standard-cell area                 975,251 um2            975,425 um2            961,445 um2
utilization, without fill          59.60 %                59.61 %                59.06 %
=================================  =====================  =====================  =====================

Not checked
-----------

- The violation count is the detailed router's own. The sign-off DRC deck and
  LVS have not been run on this database.
- The stage reports no timing. The first extracted figures come from the ECO
  stage (``16_eco_sizing_only.rst``). The ECO of the second pass started at
  09:35 and had not finished when this record was written.
- The off-grid pins of ``u_route_way1`` and ``u_tstamp`` are connected as far
  as the router can tell. LVS was not run on this database. The sign-off
  LVS of the clean pass (``30_clean_pass.rst``) passed on a later database
  with both macros in the same places.
