=================
Integrating frgw
=================

The chip carries two copies of ``frgw``, one per FlexRay cluster. Each is a
hard block with its own clocks, resets, supply straps and scan chains, and
each needs the same treatment below. Ports and registers are in
``interface.rst``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - pin
     - frequency
     - edge
     - what the block assumes
   * - clk_core
     - 120 MHz
     - south
     - The chip's gateway clock, which also clocks the switch and the
       interconnect. Rising edges only.
   * - clk_cfg
     - 60 MHz
     - south
     - clk_core divided by 2 in the chip's clock controller, rising edges
       aligned with every second clk_core rising edge at the pins.
   * - clk_pe
     - 80 MHz
     - west
     - From the bus oscillator pad, asynchronous to the other two. One
       period is one microtick (12.5 ns).
   * - scan_clk
     - 25 MHz
     - south
     - From a test pin, used only while scan_mode is 1.

The block receives clk_cfg as a clock at its own pin and never divides
clk_core itself. Our SDC defines clk_cfg as a generated clock on that pin,
divided by two from clk_core, and times every path between the two domains
at one core period. There is no margin in it for an offset between the two
pins beyond the clock uncertainty, so the chip delivers them as two sinks of
one balanced tree, with the divider's output aligned to clk_core.

Each clock has its own tree inside the block. The clock gates latch their
enable while the clock is low, so every functional clock must have a duty
cycle near 50%.

Insertion delay
---------------

At the slow corner the clk_core tree has a mean register latency of 2.0 ns
and no sink above 2.7 ns, the SRAM clock pins at 1.4 ns included. clk_cfg is
balanced to the same 2.0 ns and clk_pe stays under 2.7 ns. The switch and
interconnect on clk_core are built to the same 2.7 ns cap, so the chip's
tree can treat the block's clock pin as a sink of about 2.0 ns. The Liberty
model carries the insertion delay of each clock pin per corner.

Resets
======

``rst_core_n``, ``rst_cfg_n`` and ``rst_pe_n`` are asynchronous, active low
and independent. Inside the block each is synchronized into every domain.
The own domain takes it through 8 (clk_core), 4 (clk_cfg) or 6 (clk_pe)
stages, and the other two domains take it through 2 stages as a clear of
their side of each crossing. Both assertion and release happen on a clock
edge.

We assert synchronously, and the own domain late, for two reasons. Every
crossing has a side in each domain, and the far side must be cleared before
the near side's pointers jump, or it would read words that were never
written. A reset that reaches a flop only at a clock edge also lets recovery
and removal be timed like any other path.

This gives the chip three rules:

* Every clock must run while any reset is low, because assertion needs a
  clock edge in each of the three domains.
* Each reset must stay low for at least 100 ns. That is longer than the
  slowest own-domain assertion (6 clk_pe periods, 75 ns) plus one period,
  so the neighbours' clears still hold when the own domain resets.
* The resets may be asserted and released in any order, alone or
  together. The domains enter reset 8 clk_core, 4 clk_cfg and 6 clk_pe
  cycles after the fall and leave it as many cycles after the release.
  At power-up the outputs are therefore undefined until that many cycles
  of each clock have run with its reset low.

What a reset of one domain alone does is given in ``spec.rst``. For the
chip the visible effects are these:

* A reset of clk_core ends a fabric egress PDU in flight without
  ``fab_out_last``. The switch must drop such a PDU. An ingress PDU in
  flight is dropped by the block.
* A reset of clk_pe ends a frame on the bus early, and the node leaves the
  cluster until the host starts it again.
* During a reset of clk_core, accesses to the memory windows and to
  ``ROUTE_CMD`` answer SLVERR. Register accesses still answer OKAY.

In scan mode ``scan_mode`` forces every synchronized reset inactive, and the
tester holds the three reset pins high.

Supply
======

The block's supply pins are its TopMetal1 vertical straps, VDD and VSS,
which cover the whole block. Signals use Metal1 to Metal5, and the power
grid uses Metal5 and TopMetal1. TopMetal2 is left free over the whole block
for the chip, which connects to the TopMetal1 straps from it. Static IR drop
inside the block is at most 3% per rail at the workload's power. The chip's
own drop adds to it, so the chip counts the block's 3% against its share of
the total.

Port timing budgets
===================

Each budget counts from the mean clock arrival at the block's registers,
and the far end is built to the same arrival. Every port except
``fab_out_ready`` is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 14 14 26

   * - ports
     - clock
     - edge
     - outside, in and out
     - load
     - inside the block
   * - ``fab_in_*``, ``fab_out_*``
     - clk_core
     - north
     - 3.3 ns
     - 10 fF
     - 4.78 ns (8.333 less 3.3 and 0.25)
   * - ``s_axi_*``, ``irq``
     - clk_cfg
     - north
     - 7.5 ns
     - 20 fF
     - 8.67 ns (16.666 less 7.5 and 0.5)
   * - ``fr_*``
     - clk_pe
     - west
     - 6.9 ns
     - 30 fF
     - 5.23 ns (12.5 less 6.9 and 0.375)
   * - all, in shift
     - scan_clk
     - all
     - 16 ns
     - as above
     - 22.8 ns (40 less 16 and 1.2)

Every input is driven as by ``sg13g2_buf_4``. The fabric budget is short
because the switch abuts the north edge, and the bus-driver budget covers
the route to the pad ring. ``fab_out_ready`` goes through a few gates to the
egress output buffer inside the 4.78 ns. The RxD inputs enter a two-flop
synchronizer and need only their timing to the first stage.

Scan
====

The block has full scan, with every flop a scan flop and every clock gate
transparent when ``scan_en`` is 1. Shift runs at 25 MHz on ``scan_clk`` with
``scan_mode`` and ``scan_en`` at 1. The clock muxes next to the clock pins
then pass scan_clk to every domain.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - chains
     - domain
     - length at the first placement
   * - 0 to 4
     - clk_core
     - 1,349 or 1,350 flops each
   * - 5
     - clk_cfg
     - 685 flops
   * - 6, 7
     - clk_pe
     - 1,018 and 1,019 flops

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and is stitched in
placement order. The lengths follow the netlist and are given again with
each hand-off. At 25 MHz the longest chain shifts in 54 us. In functional
mode the scan pins are parked and ``scan_out`` is driven by the last flop of
each chain. Capture is not a separate timing mode.

Hand-off views
==============

``make backend`` runs the flow from the placed database to the final one and
writes the views into ``build/flow/``. Nothing of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``12_final.gds``
     - the layout, with the standard cells and the SRAM macros merged in
   * - ``frgw.lef``
     - abstract with pins, the TopMetal1 supply straps and obstructions
   * - ``frgw_slow.lib``, ``frgw_typ.lib``, ``frgw_fast.lib``
     - timing model per corner (1.08 V 125 C, 1.20 V 25 C, 1.32 V
       -40 C), written from the extracted parasitics without the ports'
       driving cell
   * - ``12_final.v``
     - the routed netlist with the scan chains, fill cells left out
   * - ``12_final_slow.spef`` and the other corners
     - parasitics of the routed block
   * - ``constraints/frgw_func.sdc``, ``constraints/frgw_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``skew/frgw_skew_schedule.csv``
     - the skew schedule

The skew schedule lists each offset group with its members, its planned
latency at the slow corner and the reason for it. ``sram_early`` puts the
seven macro clock pins at 1.4 ns. Loop groups are added from the first
placed timing with latencies between 1.6 and 2.5 ns. The clock-tree check
holds the routed block to the schedule (every group within 150 ps at the
slow corner, no sink above 2.7 ns). The chip's clock tree does not need to
know the groups, since the Liberty model of each corner carries the
block's clock arrival at its ports.
