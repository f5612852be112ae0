Floorplan clearances that removed global-route overflow
=======================================================

Runs: global-route probes (``build/flow/scratch/route_probe.tcl``) at
DEADLINE_ENTRIES = 16, 2026-12-20, slow corner, global-route parasitics, ideal
clocks, layer adjustments Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15.

- 7, 06:59: the channel of 6b, no blockage, 100 um from way 0 to bank B
  (``route_probe_clearance.log``)
- 8a, 07:08: 7 plus a 150 um gap between the banks of each row
  (``route_probe_bankgap.log``)
- 8b, 07:08: 8a plus the clock muxes fixed on the row nearest their pins
  (``route_probe.log``). This is the geometry of the current placement.
- 9, 07:21: the netlist and scripts of 8b with only the three sizes set back
  to the drawing, in a scratch copy of the tree (``build/flow_plan``,
  placement of 07:14)

The probe script, its logs and the scratch copy were working files in the
build folder and are not committed.

Cause and fix
-------------

After the east channel of 6b the overflow sat over way 0 and in the 25 um
between way 0 and bank B, where nets that leave the lookup gap at its west
end must pass. Probe 7 moved way 0 100 um below bank B and routed without
overflow. It also was the first probe at 16 entries, so the two changes are
not separated here. Run 9 separates them.

The worst path of 7 (``u_fab_in.skid_read[0]`` to ``fab_in_ready``, -2.437 ns)
crossed the bank rows twice, over ``u_rxbuf_a`` and ``u_rxbuf_b`` at x 710 to
760 um, with three cells spread over the fabric stripe, the central channel
and the south band. The 47 um gap between the banks was the only way through
them. Probe 8a widened that gap to 150 um. Its worst path moved to the copy
unit (``u_rx_writer_a.job_copy`` to ``u_copy.cl_cycle[5]``, -1.830 ns).
Probe 8b then fixed the three clock muxes beside their pins, and the worst
path became ``u_deadline.flush_q`` to the transmit scheduler of channel A
(``u_tx_sched_a``)::

    Total          1509678        440805           29.20%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:36
    grt group clk_core     worst setup slack -0.580

Run 9 put the bank gap back to 47 um, removed the east channel and set the
clearance below bank B back to 22 um, with nothing else changed::

    Total          1512548        546044           36.10%             4 /  2 / 30
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO GRT-0303] Global routing runtime = 00:06:26
    grt group clk_core     worst setup slack -12.651

Its worst path again ends in the deadline unit
(``u_deadline.g_query[0].choice[15]``), through long nets driven by X1 cells::

     4    0.601    3.744    2.184    3.042 ^ place13403/X (sg13g2_buf_1)
     1    0.516    9.899    7.106   18.313 ^ _58689_/Y (sg13g2_nor3_1)

At placement the same design had +0.512 ns on clk_core with the drawing's
sizes and +0.700 ns with ours, so placement slack did not predict the loss.
All three sizes therefore stay as deviations from the drawing. The order and
facing of the seven macros are as planned.

Before and after
----------------

=====  =====  ===========================================  ========  =====  ==========  =================
Run    time   geometry                                     overflow  usage  GRT time    GRT WNS clk_core
=====  =====  ===========================================  ========  =====  ==========  =================
7      06:59  east channel 80, clearance 100               0         29.4%  48 s        -2.437 ns
8a     07:08  plus bank gap 150                            0         29.6%  1 min 2 s   -1.830 ns
8b     07:08  plus muxes at their pins                     0         29.2%  36 s        -0.580 ns
9      07:21  8b with the drawing's three sizes            30        36.1%  6 min 26 s  -12.651 ns
=====  =====  ===========================================  ========  =====  ==========  =================

Not checked
-----------

- The probes use fixed adjustments and ideal clocks. The routing stage uses
  its own adjustments (``13_global_route_layers.rst``) and the built tree.
- The lookup gap still holds cells of the deadline unit and the host bridge.
  It routes, but those nets take detours.
