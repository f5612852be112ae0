Grid channel between the bank macros
====================================

Run: power grid stage (``flow/pdn.tcl``) on the first floorplan, 2026-12-20 at
04:33, with only the seven macros in the planned outline (scratch floorplan
``build/flow/scratch/fp.def`` of 04:32). The stage stopped in ``pdngen``. The
log of this run was not kept, and the lines below are those recorded when it
failed.

Cause and fix
-------------

Each bank row holds a receive and a transmit macro side by side. After the
20 um halo on both, a sliver of rows about 6 um wide was left between them,
with no TopMetal1 strap above it, so the Metal1 follow-pin rails in it could
not be connected to anything.

::

    [WARNING PDN-0178] Remaining channel (892.8000, 385.3400) - (899.0400, 627.7000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

We cut rows narrower than the halo with ``cut_rows -halo_width_x 20
-halo_width_y 20 -row_min_width 20`` in the floorplan stage, so no row is
left in such a gap. The bank-row gap was later widened to 150 um for routing
(see ``10_floorplan_clearances.rst``) and is now a normal row area with a
soft blockage.

The next run reported ``PSM-0039`` "Unconnected instance" for every standard
cell. The cells are still unplaced at the origin when the grid is built, so
the full ``check_power_grid`` cannot pass there. The grid stage now runs
``check_power_grid -floorplanning`` for VDD and VSS, and the full check runs
after detailed placement.

Before and after
----------------

=============================  ============================  ================================
Figure                         grid run, 04:33               ``4_pdn.odb``, 07:04 (16 entries)
=============================  ============================  ================================
Metal1 channels left           at least one (``PDN-0179``)   none
VDD connectivity               not reached                   all shapes connected
VSS connectivity               not reached                   all shapes connected
=============================  ============================  ================================

The grid stage of 07:04 (``build/flow/logs/4_pdn.log``) ends with::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

and the placement stage of 07:10 prints the same two lines for the full check.

Not checked
-----------

- Static IR drop has not been run on any database yet.
- The channel coordinates above belong to the scratch outline of 04:32 (die
  1,931 x 1,297 um), not to the current one (1,983 x 1,331 um).
