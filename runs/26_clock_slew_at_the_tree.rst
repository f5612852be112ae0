Clock-pin slew: where it came from and what the tree stage bounds
===================================================================

The whole sign-off run on the second full pass failed clock-pin slew at
typical: 285 ps against 150 ps on 97 of 8,681 register clock pins. We read
every clock net of that final database (``12_final.odb`` of 15:32) twice,
once on its extracted SPEF at slow and typical and once on placement
estimates at slow, with a probe script kept outside the repository.

What the final database showed
------------------------------

Sixteen nets had a register pin over 150 ps at typical. Ten were driven by
the ECO's skew-trim buffers, all sg13g2_buf_2 in front of five to seven
registers that lay up to 608 um apart::

    285 ps  sg13g2_buf_2   5 loads  608 um  clk_core_trim_skew_net19192
    279 ps  sg13g2_buf_16 11 loads  290 um  clknet_3_4__leaf_u_deadline.g_entry[15].field_clk
    253 ps  sg13g2_buf_16  7 loads  221 um  clknet_3_4_0_u_deadline.g_entry[8].field_clk

The other six were leaf nets of deadline entries and of the route unit on
sg13g2_buf_16, in the crowded area south of the middle. On the routed
layout the median clock net read its placement estimate's slew within 1%
(ratio 0.99, tenth to ninetieth percentile 0.90 to 1.05), but these leaf
nets read two to three times it. One of them, 0.27 pF in routing, had been
estimated at 0.10 ns and was 0.31 ns at slow. Typical reads 0.59 of slow on
a trim net and 0.81 to 0.83 on an sg13g2_buf_16 net, where the wire sets the
edge.

Trials at the tree stage
------------------------

Each trial ran the tree stage on a placed database of its own, 4 or 8
threads, and was judged on the mean register latency of clk_core after the
tree (``reports/root_latency.txt``), against 2.092 ns in the second pass.

==========================================================  ===========  ==========  ===========
Tree stage variant                                          nets split   clk_core    kept
==========================================================  ===========  ==========  ===========
every clock input at 0.12 ns, buffers 200 um apart          375 lines    2.545 ns    no
same, no buffer behind a gate, six passes                   655 lines    2.893 ns    no
same, buffers 400 um apart                                  859 lines    2.702 ns    no
register pins at 0.15 ns (as before), fitted wire values    34 nets      2.177 ns    reference
register pins at 0.10 ns, fitted wire values                69 nets      2.181 ns    yes
==========================================================  ===========  ==========  ===========

Holding buffer inputs to the bound split the upper levels again and again.
Every clone stood at its group's centre, which lengthened its input net and
split the level above in the next pass, and clk_core came out 0.6 to 0.8 ns
later, past the 2.7 ns limit at its latest sinks. These trials were stopped
after the tree stage. Register pins alone at 0.10 ns treat twice the nets
of the 0.15 ns bound at no cost in latency, and leave room for the routed
leaf nets that read up to three times their estimate.

Leaf buffers far from their registers
-------------------------------------

The closing pass (``29_closing_pass.rst``) still failed at typical, with 27
of 8,681 pins over and 280 ps at worst, all on eleven leaf nets on
sg13g2_buf_16 in the crowded area of the deadline entries and the route
unit. Their loads lay together (the worst had three registers within
91 um), but the tree builder had put their leaf buffers 390 to 650 um away,
and routing took those nets to 0.25 to 0.29 pF. The estimate of such a net
stayed under the tree stage's bound.

A trial moved every buffer that drives only registers to the middle of its
registers when it stood more than 50 um away, ahead of the fanout and slew
step, and was routed from the closing pass's placed database (``6_place.odb`` of
19:19, 4 threads, 20:28 to 22:22). Register clock nets read at slow on the
routed extraction, where 183 ps at slow is about 150 ps at typical:

======================================  ===============  ===============
Figure                                  closing pass     leaf trial
======================================  ===============  ===============
leaf buffers moved                      none             406
clk_core latest / skew, tree estimate   2.359 / 0.473    2.359 / 0.445
register clock nets over 183 ps, slow   11               1
register clock nets over 160 ps, slow   12               3
worst register clock net, slow          393 ps           255 ps
global route extra iterations           11               14
routed setup / hold, before the ECO     -0.464 / -0.037  -0.280 / +0.010
======================================  ===============  ===============

The one net left over 183 ps is on sg13g2_buf_8 (two loads 403 um apart),
which the ECO strengthens. The move is in ``flow/cts.tcl`` (LEAF BUFFERS)
after the closing pass. No full pass has run with it yet, so the ECO, the
final extraction at typical and the sign-off run are still to confirm it.

Fixes
-----

- The tree stage holds register and macro clock pins to 0.10 ns at slow on
  the fitted estimates (``flow/cts.tcl``).
- A skew-trim buffer follows its load: sg13g2_buf_2 for up to two pins
  within 50 um, sg13g2_buf_4 for up to four within 150 um, else sg13g2_buf_8
  (``trim_cell`` in ``flow/skew_schedule.tcl``).
- The ECO strengthens the driver of any clock net over 0.16 ns at slow, up
  to sg13g2_buf_16 (``28_eco_rounds.rst``).

Not checked
-----------

The trials were not routed, so the leaf nets of the crowded area are judged
only on the closing run. The typical-to-slow ratios come from the one final
database named above.
