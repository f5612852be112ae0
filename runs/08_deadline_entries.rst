Deadline entries reduced from 32 to 16
======================================

Runs, 2026-12-20:

- hierarchical synthesis at 32 entries, 05:10 (per-unit figures, run
  directory since reused)
- placement at 32 entries, 06:20 (stored as ``build/backend/place_0620.odb``)
- synthesis at 16 entries, 06:43 (``build/flow/1_synth.v``)
- hierarchical synthesis at 16 entries, 07:00 (``build/flow/hier``)
- placement at 16 entries, 07:10 (``build/flow/6_place.odb``)

Placement figures are counted in the stored databases, cells and macros over
the core, without fill.

Cause
-----

The block is planned at about 32,000 instances as placed, with
DEADLINE_ENTRIES between 16 and 48 and 32 as the starting value. At 32
entries the deadline unit alone was 12,270 cells and 1,939 flops without ABC
buffers, the largest unit by a factor of three, and the placement of 06:20
held 51,446 instances. Its cells also filled the lookup gap between the
routing ways (``07_lookup_gap_probes.rst``).

Each entry costs about 440 placed instances (51,446 less 44,464 over
16 entries). No value between 16 and 48 comes near 32,000, and 16 is the
nearest.

Fix
---

``DEADLINE_ENTRIES`` is 16 from the synthesis of 06:43 on. The hierarchical
run of 07:00 gives the unit as::

    === frgw_deadline$frgw.u_deadline ===
         7364 1.09E+05 cells
         1026 5.03E+04   sg13g2_dfrbpq_1

that is 6,567 cells once the ABC buffers are left out.

Before and after
----------------

=======================================  ======================  ======================
Figure                                   32 entries              16 entries
=======================================  ======================  ======================
deadline unit cells, no ABC buffers      12,270 (05:10)          6,567 (07:00)
deadline unit flops                      1,939 (05:10)           1,026 (07:00)
placed instances with 7 macros           51,446 (06:20)          44,464 (07:10)
standard-cell area at placement          969,280 um2 (06:20)     854,263 um2 (07:10)
core area                                2,764,413 um2           2,567,002 um2
utilization at placement                 55.13 % (06:20)         54.89 % (07:10)
=======================================  ======================  ======================

Not checked
-----------

- At 16 entries the block is still about 12,500 instances, or 39 %, above
  the planned 32,000. This stands as a deviation from the plan.
- The change landed between probes 6c and 7, so probe 7 is not a clean
  comparison for the floorplan clearance alone (see
  ``10_floorplan_clearances.rst``).
