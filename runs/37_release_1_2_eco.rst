Release 1.2: the PDU-drop interrupt as an ECO
=============================================

Release 1.2 adds ``IRQ_STATUS[4]`` (PDU dropped), its enable and VERSION
0x0002 to the final database of release 1.1, which stays as it is. The
RTL, bench and model changes are the patches of ``eco/``; ``make eco``
builds them into ``build/eco1`` and applies the ECO there, and
``signoff/frgw_eco1.toml`` signs it off as ``frgw-eco1``. The trials below
ran on a copy of the build folder of run 131 (release run of 1.1), whose
final database is byte for byte that of run 129.

How the ECO works
-----------------

* The patched RTL is synthesised with the flow's own settings.
  ``eco/cones.py`` proves every register input, macro input and output
  port of that netlist against the released netlist, with registers,
  macros and ports as common leaves, in one miter that ABC sweeps by FRAIG.
  Registers that synthesis named differently or merged differently
  (``u_pe.u_timebase.step[7]`` and ``[8]``, ``u_rx_writer_b.frame_slot``
  and ``lookup_slot``) are paired by their D function first. 19,283 pins
  were compared, 19,279 proved equal, and 4 changed:
  ``u_axi.irq`` and ``u_axi.s_axi_rdata[0]``, ``[1]`` and ``[4]``. Seven
  registers are new.
* The changed cones are copied from the patched netlist down to
  registers, ports and nets of the released netlist that already carry
  the same function (proved by the same miter). A net of 1.1 with less than
  1 ns of setup slack is never taken as such a cut point, nor one whose
  latest arrival at slow, plus 0.35 ns for each cell that the cone still
  puts after it, passes 9.43 ns. This gives 332 cone cells (2,859 um2) and
  250 leaf nets.
* ``eco/apply.tcl`` connects them, removes the 55 gates that fed only the
  replaced D cones, and puts each new cell at the mean place of its pins.
  An added register joins, of the six nearest leaf nets of its clock with
  room under the fanout limit, the one whose registers arrive nearest the
  domain's mean latency, and is stitched into the chain of the nearest
  register of its clock after it (synchroniser stages are passed over).
  Every leaf pin is held to the fanout limit. A leaf net of 1.1 under 1 ns
  of setup slack, or whose new load lies more than 50 um from its driver,
  gives the ECO's loads a buffer beside the driver (143 nets). An added
  register fed from another clock gets a delay cell at its D pin (one, at
  ``u_axi.irq_dropped``). The new logic is then repaired on placement
  estimates with every cell and net of 1.1 untouchable.
* Cells of 1.1 are locked while the new ones are legalised. Fill under
  clock wiring on Metal1 and Metal2 stays (8,797 cells), so that no new
  cell lands where a held clock wire blocks its pins. Of the rest, fill is
  put back under its own name and place wherever no new cell covers it.
* ``eco/route.tcl`` routes the ECO's nets in the placed database, as the
  ECO rounds of 1.1 do, and compares every other net's wiring (length and
  count of wire entries) before and after. Nets that the edit created are
  made again in the routing session under their own names, since the
  incremental router routes only what changes in its own session. Antenna
  faults get jumpers, then diodes with the fill taken out around them.

Trials
------

Run 133 routed the ECO's nets in a scratch session from the DEF with
every other net made special, its wires turned into special wires. Pins of
new cells under held Metal2 could not be reached: the router stayed at 238
violations, almost all shorts on Metal2 against held wires. Run 134 let
the 207 signal nets whose Metal1 or Metal2 wires cross a new cell move as
well. It reached 56 violations after 28 iterations in 27 minutes and was
stopped. Routing in the placed database (run 135 on) ends with no
violation in 5 to 15 minutes.

Runs 135 to 139 left every net that the edit had created without a wire:
the incremental router routed only the nets of 1.1 whose wires were
removed in its own session, and the stage did not yet check for unrouted
nets. Their setup and hold figures are therefore those of 1.1's paths
with the ECO's pin loads, and say nothing of the new paths. The sign-off
run of the record (run 140, ``make signoff`` of ``51cd4d5``, stopped)
showed it::

    FAIL  parasitics   0 of 3 items passed, 241 s
            fail slow_1p08V_125C: 332 of 49696 loaded nets have no or partial parasitics (unrouted or open?): eco1_isolate_net_53, ...
    FAIL  electrical   13 of 19 items passed, 241 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst _44037_/Y 9 (at most 8), _56541_/X 9 (at most 8)

The fanout misses came from leaf pins with a single candidate net, which
skipped the room check. Both were mended (run 141 on), and the stage now
fails when a net of the ECO has no wire.

=====  ===============================================  ============  =========  ======================================================
run    change                                           setup (ns)    hold (ns)  worst path and cause
=====  ===============================================  ============  =========  ======================================================
135    first routed trial, new nets unrouted            (+0.217)      -0.413     leaf on an sram_early branch (1.36 ns) launched into clk_cfg
136    leaves by latency, new nets unrouted             (+0.197)      (+0.037)   a cut point on a gate enable's path of u_fab_in
137    isolation by slack, delay cell, unrouted         (+0.181)      (+0.038)   an isolation buffer on an sg13g2_inv_1 net
138    no cuts on nets under 1 ns, unrouted             (+0.059)      (+0.040)   a new cell 291 um from an sg13g2_inv_1 put 0.17 pF on it
139    isolation by distance too, unrouted              (+0.217)      (+0.040)   none of the new paths timed
141    new nets routed                                  -2.632        +0.036     ``u_copy.drop_pulse``: cut at a net arriving at 6.7 ns, 14 cells after it
142    cuts bounded by arrival, repair on estimates     -0.629        +0.036     ``u_fab_in.drop_pulse``: eco1_cell_24 (sg13g2_nor3_1) on 0.14 pF, 2.76 ns slew
=====  ===============================================  ============  =========  ======================================================

Setup is at the slow corner and hold at the fast one, functional mode, on
the ECO's own extraction; figures in parentheses left the new nets
unrouted. Run 142 also took 1.1's path from ``u_tx_sched_a.state[1]`` to
the gate enable of ``u_fab_in.g_counter[1]`` from +0.249 to +0.033 ns: the
isolation buffer on that path's net ``place12802/X`` was legalised away
from its driver. A repair round on the routed ECO's extraction, with 1.1
untouchable, resized one cell and could not mend the miss (run 143); its
legalisation also overlapped a fill cell, and it was taken out of the flow.

Run 142 is the best ECO and stays in the flow. Its own lines::

    eco1: 332 cone cells, 7 added registers, 4 registers with a new D cone
    eco1: register u_axi.irq_dropped$_DFFE_PN0P_ on clk_cfg takes data from clk_cfg clk_core: delay cell eco1_hold_1 at its D pin
    eco1: repair of the new logic: 2 cells added, worst setup on placement estimates -0.343 ns
    eco1: 8797 fill cells under clock wiring kept in place
    eco1: 703 fill cells removed under new cells, 77021 put back, 759 new fill cells in the sites left free
    eco1: 752 nets to route
    eco1: 11 antenna diodes, 16 fill cells removed under them, 18 new fill cells
    eco1: 0 nets over an antenna ratio after the last reroute
    eco1: 752 nets of the ECO routed
    eco1: 3 clock nets outside the ECO rewired: clknet_leaf_7_clk_core_m clknet_0_u_rxbuf_b.capture_clk delaynet_38_clk_core
    eco1: 346 signal nets outside the ECO rewired by the router
    eco1: func setup -0.629 ns, hold 0.036 ns, floors 0.020 and 0.020 ns
    eco1: func misses its floors

with 143 lines of the form ``eco1: net _03737_ (setup slack 1.279 ns, new
load 291 um away) gives the ECO's loads a buffer``. The router moved three
clock nets that the ECO did not touch, so the clock wiring was not held
as the plan asked.

The clock targets on run 142's extraction (``scripts/check_clock_tree.tcl``)
against 1.1's final database, both at slow:

=============================================  ======================  ======================
figure                                         1.1 (run 129)           1.2 (run 142)
=============================================  ======================  ======================
clk_core latest sink, skew                     2.486, 0.581 ns         2.487, 0.587 ns
clk_cfg latest sink, skew                      2.440, 0.321 ns         2.433, 0.309 ns
clk_pe latest sink, skew                       2.226, 0.415 ns         2.228, 0.414 ns
sram_early                                     1.341 to 1.435 ns       1.343 to 1.435 ns
copy_log_request                               2.486 ns                2.487 ns
host_request                                   2.353 to 2.396 ns       2.355 to 2.451 ns
=============================================  ======================  ======================

Every clock target is still met, with 13 ps of clk_core skew and 13 ps of
``copy_log_request`` window left. ``u_host_bridge.request[2]`` arrives
about 80 ps later than in 1.1; its clock net and the one above it were not
rewired, and the cause was not traced.

A whole sign-off run of frgw-eco1 on run 142's database (run 144,
``signoff run signoff/frgw_eco1.toml`` on the working build, not a clean
checkout, not recorded) ended::

    SIGNOFF FAIL frgw-eco1 (not signed off): 28 passed; failed: slack, electrical, goals, record; not applicable: levels, faults
    fail setup/func/slow_1p08V_125C: -0.6294 ns (at least 0), u_tx_sched_a.state[1]$_DFF_PN0_/Q to u_fab_in.drop_pulse$_DFF_PN0_/D; 1 of 18237 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst eco1_cell_23/A 2.762 ns (at most 2.507), eco1_cell_24/Y 2.761 ns (at most 2.507)
    fail cells_added: 491 (at most 436)
    fail nets_rerouted: 1181 (at most 374)
    error run: runs/signoff.csv has no row for frgw-eco1

Frozen (ports, pins, pin order, outline, placement, clock tree, with the
generated except table), equivalence with the patched netlist, RTL
comparison, gate simulation, bench, coverage, mutants, DRC, LVS, antenna,
IR drop and the rest passed. Power was 15.349 mW against the goal of 15.5.
Each miss stands in ``signoff/pending``.

Scan chains grow by the seven registers: chain 2 to 1,195 flops, chain 3
to 1,194 and chain 5 to 687.

What is open
------------

* Setup of the new logic misses by 0.629 ns, and 1.1's margin is not kept.
  The cone cells lie where their pins' mean puts them and are legalised
  one by one, so a deep copied cone spreads over hundreds of um on weak
  cells. The next step is a timing-driven placement of the new cells and a
  repair round that may also buffer the leaf nets of 1.1 beside their
  drivers, and then the ceilings derived again.
* The three clock nets rewired by the router, and the scratch session
  that would have held them, which did not converge.
* No record or release run of 1.2 was made; release 1.1 stays the release.
* Of the own checks on the ECO's files (``make eco-own-checks``), only the
  clock-tree check was run, on run 142. Scan shift on the ECO's netlist and
  chain report, four-state reset on the patched RTL and netlist, TMR,
  hold area, the LEF comparison (run on run 139's LEF only) and their
  bad-input twins were written but not run on run 142.

Run 145, local CI of ``066c62a`` with an empty HOME, passed in 576 s with
the bench, coverage and mutants of release 1.2 beside those of 1.1.
