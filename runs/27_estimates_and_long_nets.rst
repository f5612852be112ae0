Fitted wire estimates and long nets at placement
================================================

Global route read setup +0.291 ns at slow in the second full pass, and the
extraction of the routed database -0.758 ns. ``25_parasitic_correlation.rst``
traced the gap to the data path, not the clock (clock arrivals moved by
-0.149 to +0.116 ns from global route to the routed layout), and to two
errors in the platform's wire values that cancel on the sums: long Metal5
nets carried 2.4 times the estimated capacitance, and short Metal2 and
Metal3 nets about three quarters. A NAND4 driving 345 um of Metal5 was
estimated at 34.9 fF and extracted at 88.0 fF, and its stage went from
0.944 to 1.657 ns.

The same pass also let weak drivers reach routing on long nets: an
sg13g2_buf_1 on a 685 um net of eight loads, and a host-bridge read-mux
gate on 476 um.

Fixes
-----

- ``estimate_scale`` in ``flow/settings.tcl`` scales the platform's
  resistance and capacitance per layer, per via and for the placement
  estimates, with the fit of ``25_parasitic_correlation.rst``. Placement,
  the tree stage, repair and global route all read it, and each corner adds
  its capacitance spread on top.
- ``repair_design`` runs with a wire-length limit and 20% slew and
  capacitance margins at placement, after the tree and after global route.

The fit brings the summed estimates within about 1% of extraction for
signal nets, but not the path timing: on the second pass's global routes
it read -1.121 ns against -0.758 ns extracted, so repair at global route
now works from a pessimistic figure rather than an optimistic one.

Trials
------

Both placed from ``5_gplace.odb`` of the second pass, 8 threads.

=================================  =====================  =====================  =====================
Figure                             second pass            300 um, platform RC    300 um, fitted RC
=================================  =====================  =====================  =====================
buffers on long nets               none                   4,627 on 1,954 nets    4,628 on 1,962 nets
clk_core setup at placement        -0.748 ns              -0.381 ns              -0.679 ns
cell area at placement             1,417,665 um2 (55%)    1,458,248 um2 (56%)    1,459,710 um2 (57%)
repair, setup / hold at slow       +0.069 / +0.083 ns     not run                +0.059 / +0.143 ns
global route, extra iterations     10                     not run                over 46, stopped
=================================  =====================  =====================  =====================

The placement rows are read on each run's own estimates, so the last column
reads worse partly because its estimates are heavier. At 300 um the
limit lay well below the 1,471 um past which the resizer itself finds
buffering worth it (``RSZ-0065``), and the extra buffers crowded global
routing, which had not cleared its overflow after 46 extra iterations when
it was stopped. The flow uses 800 um, which still catches the nets above.

Not checked
-----------

800 um was not tried on its own ahead of the closing run, which is its
first run.
