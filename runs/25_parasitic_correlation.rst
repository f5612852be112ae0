Wire estimates against extraction on the routed design
=======================================================

Global route read setup WNS +0.291 ns at slow, while the extraction of the
routed database read -0.758 ns. We held the estimates that the back end
uses against OpenRCX on the same layout, net by net and layer by layer, and
split the gap on the worst setup paths. The script is
``scripts/correlate_parasitics.tcl``. It loads a database with
``load_routed_stage`` at the slow corner in the functional mode and writes
its figures to ``CORRELATE_DIR``.

Runs
----

All runs were made on 2026-12-20 with ``openroad -no_init -threads 4 -exit
scripts/correlate_parasitics.tcl`` on ``9_groute.odb`` of 12:28 and
``10_route.odb`` of 13:24 with its SPEF of 14:35.

===  ===========  ==============================================================
Run  Time         Environment
===  ===========  ==============================================================
A    17:51-17:54  ``CORRELATE_DB=10_route.odb CORRELATE_SPEF=10_route_slow.spef``
B    18:07-18:10  ``CORRELATE_DB=9_groute.odb``, ``CORRELATE_REFERENCE`` = run A
C    17:56-17:58  as B, with the first factors in ``CORRELATE_SCALE``
D    17:59-18:02  as B, with factors calibrated on runs B and C
E    18:14-18:18  as B, with the factors that run B proposes
===  ===========  ==============================================================

Run A times the routed database on its SPEF, writes the totals of every
net from the SPEF, the length on each layer and the vias of every net from
the database wires, and its own 100 worst setup paths. Run B estimates the
global-route database with ``estimate_parasitics -placement`` and
``-global_routing``, writes both as SPEF, times the paths of run A again
and compares. Runs C to E repeat B with scaled values. Runs A, C and D
were made with earlier states of the script. Run A was repeated with the
final script at 18:14 and wrote the same files, byte for byte, and run B
at 18:19 wrote the same summary. Given a
database without global routes and no SPEF, the script stops::

    Error: correlate_parasitics.tcl, 238 7_cts.odb holds no global routes

Totals per net
--------------

The global-route estimate is close on sums. Routed resistance is 21 %
higher on signal nets, and capacitance is 7 % lower on both classes (run B
against run A, 46,013 signal and 2,649 clock nets)::

    nets global_route signal  46013  R est     6548.3 kohm routed     7944.8 kohm ratio 1.213  C est     645.6 pF routed     597.8 pF ratio 0.926
    nets global_route clock    2649  R est      931.2 kohm routed      916.8 kohm ratio 0.985  C est      97.3 pF routed      91.3 pF ratio 0.939
    nets placement    signal  46013  R est     6311.8 kohm routed     7944.8 kohm ratio 1.259  C est     561.3 pF routed     597.8 pF ratio 1.065
    nets placement    clock    2649  R est     1025.1 kohm routed      916.8 kohm ratio 0.894  C est      80.3 pF routed      91.3 pF ratio 1.138

The sums hide two errors of opposite sign. Binned by the routed length on
Metal5 (the CSV files of runs A and B, binned outside the script), nets
that run mostly on Metal5 and are longer than 300 um carry 1.68 times the
estimated capacitance (838 signal nets) and 1.59 times (71 clock nets).
Short nets with under 10 % on Metal5 carry only 0.74 times (43,194 signal
nets), because global routing counts whole gcells on Metal2 and Metal3.

Layers
------

The routed wires were fitted by least squares over all nets of a class:
resistance as a value per um on each layer plus one value per via, and
capacitance as a value per um on each layer. No net is routed on Metal1
(pins are reached by vias) or on TopMetal1, so those are not fitted. The
applied values are those of ``set_corner_parasitics`` at slow, with the
capacitance spread of 1.12. Lengths are in share of the routed length of
the class, and "GR/DR" is global-route over routed length on the layer.
All figures of this section come from run B, on the wires and SPEF of
run A.

========  ==============  =====  =========  ========  =========  ===============  =============
Layer     Share, signal   GR/DR  R applied  R routed  C applied  C routed,        Proposed
          / clock (%)            (ohm/um)   (ohm/um)  (fF/um)    signal / clock   factor r / c
========  ==============  =====  =========  ========  =========  ===============  =============
Metal2    22.1 / 21.8     1.489  2.535      0.438     0.189      0.163 / 0.155    0.124 / 0.652
Metal3    39.5 / 48.2     1.366  1.543      0.441     0.205      0.201 / 0.210    0.224 / 0.826
Metal4    19.0 / 16.8     1.117  0.631      0.435     0.186      0.174 / 0.171    0.649 / 0.933
Metal5    19.5 / 13.2     1.045  0.684      0.440     0.096      0.216 / 0.226    0.654 / 2.439
via       n/a             n/a    2.0 ohm    20.1 ohm  n/a        n/a              7.776
========  ==============  =====  =========  ========  =========  ===============  =============

Metal2 to Metal5 extract at the same 0.44 ohm/um, and every via at about
20 ohm. The platform values put the resistance on the wire instead. Metal5
is the large error: it extracts at 0.22 fF/um against 0.096 fF/um applied,
so the platform value is less than half of what the extraction rules give
for this layout. Clock nets run on Metal3 (48 %), Metal2, Metal4 and Metal5
(13 %). Over all layers and vias they see 1.95 ohm/um and 0.194 fF/um,
against 2.49 ohm/um and 0.162 fF/um of ``set_wire_rc -clock`` at slow.
Signal nets see 2.56 ohm/um and 0.193 fF/um against 2.07 and 0.194. The
Metal5 error fits the clock sink slews on long routed clock wires that
came out up to twice the estimate, but we did not check it net by net.

A factor takes what the estimate puts on a layer to what extraction finds
there, so it holds both the per-um error and the length error of global
routing. The estimate does not use the lengths that ``report_wire_length``
gives. Its capacitance is 0.894 of that length model, and its resistance
moves with the via value as if it held 469,010 vias, where global routing
counts 301,045 and the SPEF of the estimate holds 301,045 resistors of
exactly the via value. Run B measures both from the estimate itself, the
vias by a second estimate with the via values doubled.
The factors first tried in run C missed this and put the resistance of
global route 45 % above extraction.

The values to paste, as factors on the values that ``set_corner_parasitics``
applies (``signal`` and ``clock`` are the ``set_wire_rc`` values)::

    set estimate_scale {Metal2 {r 0.124 c 0.652} Metal3 {r 0.224 c 0.826} Metal4 {r 0.649 c 0.933} Metal5 {r 0.654 c 2.439} via {r 7.776} signal {r 0.921 c 1.065} clock {r 0.701 c 1.138}}

In the units of the platform file these are ``set_wire_rc -signal
-resistance 1.909E-03 -capacitance 1.843E-04`` and ``set_wire_rc -clock
-resistance 1.743E-03 -capacitance 1.648E-04`` (kohm/um and pF/um before the
corner spread), and 15.6 ohm for Via1 to Via4.

Setup gap on the worst paths
----------------------------

The 100 worst setup paths of run A were timed again in run B from the same
startpoint to the same endpoint. Latencies are the arrivals at the launch
and capture clock pins, and the rest is library setup and reconvergence
pessimism. Sums over the 100 paths, routed minus estimate (run B against
run A), where a positive cell or wire figure is added delay::

    slack  -70.310  launch latency   -0.125  capture latency    1.414  cell   66.341  wire    3.587  setup and crpr   -1.921

=====================================  =======  =======  ========
Effect on slack                        Sum      Mean     Share of
                                       (ns)     (ns)     the gap
=====================================  =======  =======  ========
slack, routed minus estimate           -70.31   -0.703   100 %
clock arrival (capture minus launch)   +1.54    +0.015   -2 %
data path, cells                       -66.34   -0.663   94 %
data path, wires                       -3.59    -0.036   5 %
setup and reconvergence                -1.92    -0.019   3 %
=====================================  =======  =======  ========

Clock arrival barely moves between global route and the routed layout. The
launch latency of these paths changed by -0.149 to +0.078 ns and the
capture latency by -0.055 to +0.116 ns. The drift of up to 0.4 ns was seen
from the tree stage, which estimates on placement, and was not measured
here. The gap is almost all cell delay. Where we traced it, a weak cell
drives a long net that extracts far heavier than its estimate. The worst
examples, in ns::

         gap   launch  capture     cell     wire     rest      est   routed  endpoint
      -2.098   -0.010    0.062    1.976    0.131   -0.063    1.339   -0.758  u_host_bridge.hb_rdata[22]$_DFF_PN0_/D
      -1.557   -0.007   -0.014    1.431    0.074   -0.045    1.731    0.173  u_deadline.ts_wdata[14]$_DFF_PN0_/D
      -1.472   -0.010    0.071    1.468   -0.040   -0.124    0.960   -0.512  u_host_bridge.hb_rdata[31]$_DFF_PN0_/D
      -1.436   -0.007   -0.016    1.321    0.075   -0.031    1.724    0.288  u_deadline.ts_wdata[15]$_DFF_PN0_/D
      -1.355   -0.010    0.063    1.110    0.236   -0.083    1.480    0.124  u_host_bridge.hb_rdata[20]$_DFF_PN0_/D

On the path to ``u_host_bridge.request[0]`` (two ``report_checks`` made by
hand on the same databases), ``_68541_`` (``sg13g2_nand4_1``) drives net
``_33476_``, 345 um all on Metal5. It is estimated at 34.9 fF and extracts at
88.0 fF, and the stage goes from 0.944 ns to 1.657 ns. With the proposed
factors the estimate of that net is 82.1 fF (run E).

Before and after
----------------

================================  ===========  ===========  ===========  ===========
Figure                            Run B        Run C        Run D        Run E
================================  ===========  ===========  ===========  ===========
factors                           none         first        calibrated   proposed
signal R, routed / estimate       1.213        0.692        1.001        1.006
signal C, routed / estimate       0.926        1.127        0.996        0.996
clock R, routed / estimate        0.985        0.712        1.013        1.017
clock C, routed / estimate        0.939        1.193        1.055        1.055
placement signal R / C            1.259/1.065  0.702/1.000  1.000/1.000  1.000/1.000
placement clock R / C             0.894/1.138  0.643/1.042  0.939/1.000  0.886/1.042
setup WNS at global route (ns)    +0.291       -0.291       -1.121       -1.121
gap on run A's 100 paths, sum     -70.31       -90.44       -43.76       -43.77
================================  ===========  ===========  ===========  ===========

Extraction reads -0.758 ns (run A). With sums matched (runs D and E), the
estimate of global route reads 0.36 ns worse than extraction, yet it is
still 0.44 ns light on average on the paths that fail routed.
Matching sums therefore does not make the paths match. Short nets on
Metal2 and Metal3 stay heavy and long Metal5 nets stay light, and the
scaled values move delay from one set of paths to the other.

Not done
--------

- The layers were fitted by least squares only. A ratio of sums on nets
  routed mostly on one layer was not made.
- Only the slow corner and the functional mode were compared. The fast
  corner and hold were not looked at.
- The tree stage (``7_cts.odb``, placement estimates) was not compared, so
  the 0.4 ns clock drift from tree to routed is not explained here.
- The factors were not tried in the flow. No stage was rerun with them.
- The clock values of ``set_wire_rc`` move only part of the placement
  estimate of sigType CLOCK nets (a factor of 1.138 on capacitance moved
  their sum by 1.092 from run B to run C), so the proposed clock values
  miss (run E, 0.886 on resistance and 1.042 on capacitance). Interpolating
  between runs D and E puts the matching factors near ``clock {r 0.44 c
  1.26}``. That value was not run.
- The paths that set WNS -1.121 ns in runs D and E were not listed. Only
  the worst paths of run A were timed in them.
- 10_route.odb was compared, not 12_final.odb, whose ECO rounds changed
  the netlist.
