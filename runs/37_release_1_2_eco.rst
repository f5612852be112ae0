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
  the same function (proved by the same miter). Nets of 1.1 with less than
  1 ns of setup slack are never taken as such cut points. This gives 198
  cone cells (1,718 um2) and 212 leaf nets.
* ``eco/apply.tcl`` connects them, removes the 55 gates that fed only the
  replaced D cones, and puts each new cell at the mean place of its pins.
  An added register joins, of the six nearest leaf nets of its clock with
  room under the fanout limit, the one whose registers arrive nearest the
  domain's mean latency, and is stitched into the chain of the nearest
  register of its clock after it (synchroniser stages are passed over).
  A leaf net of 1.1 under 1 ns of setup slack, or whose new load lies more
  than 50 um from its driver, gives the ECO's loads a buffer beside the
  driver (123 nets). An added register fed from another clock gets a delay
  cell at its D pin (one, at ``u_axi.irq_dropped``).
* Cells of 1.1 are locked while the new ones are legalised. Fill under
  clock wiring on Metal1 and Metal2 stays (8,797 cells), so that no new
  cell lands where a held clock wire blocks its pins. Of the rest, fill is
  put back under its own name and place wherever no new cell covers it.
* ``eco/route.tcl`` routes the ECO's nets in the placed database, as the
  ECO rounds of 1.1 do, and compares every other net's wiring (length and
  count of wire entries) before and after.

Trials
------

Run 133 routed the ECO's nets in a scratch session from the DEF with
every other net made special, its wires turned into special wires. Pins of
new cells under held Metal2 could not be reached: the router stayed at 238
violations, almost all shorts on Metal2 against held wires. Run 134 let
the 207 signal nets whose Metal1 or Metal2 wires cross a new cell move as
well. It reached 56 violations after 28 iterations in 27 minutes and was
stopped. The routing in the placed database (run 135 on) finished with no
violation in 5 to 8 minutes and moved no clock net outside the ECO.

================  =========================================  =============  =========  ===========
run               change                                     setup (ns)     hold (ns)  result
================  =========================================  =============  =========  ===========
135               first routed trial                         +0.217         -0.413     leaf on an sram_early branch (1.36 ns) launched into clk_cfg at 2.46 ns
136               leaves by latency                          +0.197         +0.037     cut on a gate enable's path of u_fab_in
137               isolation by slack, delay cell             +0.181         +0.038     isolation buffer on an sg13g2_inv_1 net
138               no cuts on nets under 1 ns                 +0.059         +0.040     a new cell 291 um from an sg13g2_inv_1 put 0.17 pF on it
139               isolation by distance too                  +0.217         +0.040     kept as the ECO
================  =========================================  =============  =========  ===========

Setup is at the slow corner and hold at the fast one, functional mode. In
run 135 the new register ``drop_delayed`` had joined the nearest clk_core
leaf net, which was a branch of the early SRAM group, and the new path into
``u_axi.irq_dropped`` missed hold by 0.413 ns. The worst path of runs 136
to 138 was 1.1's second path (``u_tx_sched_a.state[1]`` to the gate enable
of ``u_fab_in.g_counter[1]``, +0.249 ns in 1.1): the ECO had loaded two of
its weak nets, by a cut point and then by the wire to a distant new cell.

Run 139 against release 1.1
---------------------------

On the ECO's extraction (``make eco``, run 139; the same on the record run):

=============================================  ======================  ======================
figure                                         1.1 (run 129)           1.2 (run 139)
=============================================  ======================  ======================
setup, func, slow                              +0.217 ns               +0.217 ns
hold, func, fast                               +0.040 ns               +0.040 ns
hold, shift, fast                              +0.033 ns               +0.032 ns
worst hold clk_core to clk_cfg                 +0.079 ns               +0.080 ns
``u_axi.irq_dropped`` hold / setup             n/a                     +0.267 / +4.009 ns
clk_core latest sink, skew                     2.486, 0.581 ns         2.485, 0.581 ns
clk_cfg latest sink, skew                      2.440, 0.321 ns         2.429, 0.311 ns
clk_pe latest sink, skew                       2.226, 0.415 ns         2.225, 0.414 ns
sram_early                                     1.341 to 1.435 ns       1.341 to 1.435 ns
copy_log_request                               2.486 ns                2.485 ns
host_request                                   2.353 to 2.396 ns       2.353 to 2.441 ns
=============================================  ======================  ======================

``u_host_bridge.request[2]`` arrives 75 ps later than in 1.1, 0.091 ns from
its plan against the 0.15 ns window. Its clock net (one load, on an
``sg13g2_buf_2``) and the net above it kept their wiring, so the change
comes from the extraction around them; coupling to the ECO's new wires is
the likely cause and was not traced.

The ECO's own lines::

    eco1: 964 nets under 1.0 ns of setup slack
    eco1: 198 cone cells, 7 added registers, 4 registers with a new D cone
    eco1: 55 cells of the old cones removed
    eco1: net _03737_ (setup slack 1.279 ns, new load 291 um away) gives the ECO's loads a buffer
    (and 122 more such lines)
    eco1: register u_axi.irq_dropped$_DFFE_PN0P_ on clk_cfg takes data from clk_cfg clk_core: delay cell eco1_hold_1 at its D pin
    eco1: 8797 fill cells under clock wiring kept in place
    eco1: 494 fill cells removed under new cells, 77230 put back, 552 new fill cells in the sites left free
    eco1: 551 nets of the ECO routed
    eco1: 0 clock nets outside the ECO rewired
    eco1: 82 signal nets outside the ECO rewired by the router
    eco1: 0 nets over an antenna ratio after the last reroute

and the frozen check's figures: ``cells_added=332 cells_removed=55
cells_resized=0 cells_moved=0 nets_rerouted=360``. The check leaves fill
out of its figures and fails an ``except`` name that matches no change, so
the removed fill is counted here and not named in the frozen table.

The ceilings of frgw-eco1 were set from the edit, before routing: cells
added, the 198 cone cells and 7 registers, one isolation buffer at most for
each of the 212 leaf nets, one delay cell at most for each added register,
two tie cells and ten diodes (436); cells removed, the 55 gates and ten
diodes on them (65); nets rerouted, the 219 nets of 1.1 that the edit
connects, the 55 nets of the removed gates and 100 neighbours (374).

Scan chains grow by the seven registers: chain 2 to 1,195 flops, chain 3
to 1,194 and chain 5 to 687.

Not done
--------

* No register of 1.1 was resized and no repair round ran: the edit's rules
  kept every margin, and the stage fails on a miss of 1.1's floors.
* Clock nets that gained a register (seven leaf nets) were rerouted whole
  with the ECO's nets; every other clock net kept its wiring. The held-net
  scratch session that would have kept those seven too did not converge.
