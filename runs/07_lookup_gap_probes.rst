Global-route probes around the lookup gap (32 entries)
======================================================

Runs: global-route probes (``build/flow/scratch/route_probe.tcl``) on
``build/flow/6_place.odb`` as it stood at each time, DEADLINE_ENTRIES = 32,
2026-12-20. The probe reports setup slack at the slow corner with
global-route parasitics and ideal clocks, using the layer adjustments Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15 and ``-allow_congestion``.

The probe script and its logs were working files in the build folder and
are not committed. What they measured is given below.

- 6a, 05:58: the plan's geometry (``route_probe_closed_gap.log``)
- 6b, 06:20: an 80 um channel east of the routing ways (``route_probe_channel.log``)
- 6c, 06:48: 6b plus a 30 % partial blockage over the lookup gap (``route_probe_capped.log``)

Cause
-----

In the plan's drawing the two routing ways sit flush with the east edge,
22 um below bank B. The probe of 05:58 overflowed and lost 9.8 ns::

    Metal4          500499        136830           27.34%             0 /  3 / 1509
    Total          1659883        643616           38.77%             9 /  5 / 2619
    [INFO GRT-0303] Global routing runtime = 00:12:11
    grt group clk_core     worst setup slack -9.815

An earlier probe of the same geometry on older RTL had given 2,681 overflow
and -6.875 ns. Its worst path ran through a 0.747 pF net (about 4 mm) into
``u_deadline.g_query[1].choice[30]``. 1,915 cells, 134 deadline flops among
them, had been placed in the lookup gap, which the ways close on three sides.
No signal wire can cross an SRAM upright, since the macro covers Metal1 to
Metal3 fully and Metal4 half, so a net from the gap to the east column above
went round 784 um of macro.
The congestion report of 05:58 lists 1,673 overflowed gcells, 1,544 of them
at capacity 0 and 1,511 of those within x 1,200 to 2,000 um, y 0 to 400 um.

Fix
---

6b opened an 80 um channel east of the ways, which more than halved the
overflow. The remaining overflow sat over way 0 and in the 25 um between
way 0 and bank B, where nets leaving the gap at its west end must pass. That
clearance is widened in the next runs (``10_floorplan_clearances.rst``).

6c tried to keep cells out of the gap with a partial blockage instead. The
placers treated it as hard, emptied the gap, and every way pin was wired out
of it. The overflow almost doubled, and the blockage was removed.

Before and after
----------------

=====  =====  ====================================  ========  =====  =================
Run    time   change                                overflow  usage  GRT WNS clk_core
=====  =====  ====================================  ========  =====  =================
6a     05:58  plan geometry                         2,619     38.8%  -9.815 ns
6b     06:20  80 um channel east of the ways        1,592     36.5%  -3.167 ns
6c     06:48  6b plus 30 % blockage over the gap    4,671     44.5%  -28.661 ns
=====  =====  ====================================  ========  =====  =================

Probe 6c ended with::

    Total          1659317        738410           44.50%            10 /  8 / 4671
    [INFO GRT-0303] Global routing runtime = 00:20:56
    grt group clk_core     worst setup slack -28.661

Not checked
-----------

- The probes use fixed layer adjustments and ideal clocks, not the routing
  stage's own settings. Their slack is a guide to wire length only.
- Each probe routed the placement of its time. The placements differ in
  more than the one change named in the table.
