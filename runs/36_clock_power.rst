Clock power
===========

Release 1.0 spent 12.0 of its 19.47 mW in the clock network's buffers and
muxes (power check of run 114, on the extracted layout at typical with the
workload's activity). Its per-instance report, read by
``scripts/power_breakdown.py``::

    part                                           instances  internal  switching   total  cells
    tree buffers above the leaves (clkbuf_*)            1895     1.827      2.161   3.991  buf_16 1894, buf_8 1
    leaf buffers (clkbuf_leaf_*)                         349     2.510      1.401   3.911  buf_8 348, buf_16 1
    balancing delays (delaybuf_*)                         86     1.316      0.682   1.998  buf_16 86
    skew trim buffers (*_trim_skew*)                     194     0.868      0.459   1.327  buf_8 133, buf_2 39, buf_4 22
    muxes, trunk, root delays, clones, splits, groups     95     0.510      0.226   0.736  buf_16 45, buf_4 24, buf_8 17, buf_2 6
    flops (sg13g2_sdfrbpq_*)                            8681     7.010      0.019   7.034
    clock gates (sg13g2_slgcp_1)                         210     0.348      0.004   0.353
    all other cells                                   123333     0.044      0.074   0.124  fill cells most of them
    clock network buffers and muxes, together           2619     7.031      4.929  11.963
    all instances                                     134843    14.433      5.025  19.474

(mW; leakage is in the total only). What it shows:

* The tree builder took the largest buffer on offer, ``sg13g2_buf_16``, for
  almost every level and its root buffer, also ``sg13g2_buf_16``, for every
  delay that it added to balance branches; every leaf was an
  ``sg13g2_buf_8``. Of the 1,895 tree buffers, 1,762 took under 2 uW each,
  0.045 mW together, as buffers do whose clock toggles only with a gate's
  enable; the other 133 took 3.95 mW. In the free-running tree a buffer's
  internal power and the input capacitance that it puts on the level
  above both follow its size.
* The skew trim put 176 of its 194 buffers on ``clk_pe``, one to three on
  each of 98 leaf nets, since the trim worked leaf by leaf and the early
  leaves of ``clk_pe`` lay together under a few branches.
* The flops' 7.0 mW is their own clock pins' internal power. It moves only
  with gating in the RTL, which was left as frozen.

Probes on the layout of release 1.0 (runs 115 and 117)
------------------------------------------------------

Run 115 (``scripts/probes/clock_sizing_power.tcl``, on run 114's sign-off
folder) swapped the clock buffers of the signed-off layout to smaller
cells, one kind after the other, and read the power again each time, with
the same extraction and activity and timing left aside::

    BASE 19.4736
    delay->buf_4 (86) 18.3119
    +leaf->buf_4 (348) 16.7994
    +tree->buf_8 (1895) 15.7369
    +trim->buf_4 (133) 15.2768
    +delay->dly3 (86) 15.2939

so about 4.2 mW lay in the sizes alone; a delay cell in place of a buffer
saved nothing more. Run 117 (``scripts/probes/clock_sizing_latency.tcl``
on run 114's final database and its slow extraction) asked what that does
to the clock at slow: register latency min/mean/max per clock, and the
worst register clock-pin slew, after each step (each step on top of the
one before; a buffer goes down only where its output edge is under the
bound)::

    base:    clk_core 1.953/2.136/2.446  clk_cfg 1.979/2.144/2.223  clk_pe 1.711/1.918/2.135  sinkslew 0.162
    delay 86
    delay:   clk_core 1.921/2.472/2.869  clk_cfg 2.029/2.246/2.482  clk_pe 1.884/2.137/2.573  sinkslew 0.162
    leaf 326
    leaf06:  clk_core 1.921/2.498/2.903  clk_cfg 2.029/2.283/2.513  clk_pe 1.944/2.163/2.573  sinkslew 0.162
    tree 1565
    tree06:  clk_core 1.944/2.487/2.904  clk_cfg 2.001/2.274/2.506  clk_pe 1.917/2.146/2.526  sinkslew 0.161
    trim 132
    trim:    clk_core 1.944/2.487/2.904  clk_cfg 2.001/2.274/2.506  clk_pe 1.917/2.163/2.526  sinkslew 0.161

Taking the balancing delays down to ``sg13g2_buf_4`` on the routed wires
made the clock 0.34 ns later at its mean and 0.42 ns at its latest register,
past the 2.7 ns cap: they drive long wires. Leaves with an edge under
0.06 ns (326 of 349) moved the mean by 0.026 ns, and tree levels under
0.06 ns (1,565 of 1,895) moved it by -0.011 ns, since a smaller buffer also
lightens the level above. Sizing by load is therefore cheap in latency
where the edge is fast, and costly on a long wire.

Trials from release 1.0's placement
-----------------------------------

Every trial started from run 114's placed database (``6_place.odb``, the
same content as the release's) and ran the tree stage, repair, shift-mode
hold and global route at a reduced thread count. Power at each stage is
``scripts/stage_power.tcl``: the stage's database and its wire estimates
at typical, with run 114's activity, a new clock buffer taking the
activity of the nearest annotated pin upstream. On release 1.0's own
databases it read 19.290 mW at the tree stage and 19.384 mW at global
route, against 19.474 mW at sign-off. Clock figures at global route are
``scripts/check_clock_tree.tcl`` on the global-route estimates; on release
1.0's database it read a skew outside the groups of 0.479 ns
(``clk_core``) and 0.436 ns (``clk_pe``), latest register 2.325 ns.

Run 116: a tree built from smaller buffers (trials A, B and C, stopped)
    The tree builder was given ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only
    (root buffer still ``sg13g2_buf_16``), ``sg13g2_buf_4`` leaves (A, B) or
    ``sg13g2_buf_8`` leaves (C), and the delays it added were swapped to
    ``sg13g2_buf_4`` at once. The mean ``clk_core`` latency after the tree
    came out at 2.881 ns (A) and 2.658 ns (C), against 2.241 ns in release
    1.0: every level then drives up to 400 um of wire on a weak cell.
    Trial B stopped in the new trim with ODB-1200: its second stage on a
    net was inserted on the net that the first stage had emptied. That
    was mended (the stage goes on the net that now holds the loads), and
    the three trials were stopped.

Run 118: sizing by load, bounds 0.05 and 0.06 ns (trial D)
    The tree built as in 1.0, then every tree, leaf, clone and split buffer
    one size down where its edge at slow was under 0.05 ns (leaves) or
    0.06 ns (levels above): 1,512 from ``sg13g2_buf_16`` to ``sg13g2_buf_8``
    and 214 from ``sg13g2_buf_8`` to ``sg13g2_buf_4``. Each chain of
    balancing delays was rebuilt from ``sg13g2_buf_4`` with as many stages
    as gave its delay again (108 delays in 73 chains, 103 stages), and the
    trim delayed each early subtree at its highest net. Tree stage:
    15.252 mW. Global route: setup +0.362 ns, hold +0.073 ns at slow and
    +0.050 ns at fast, no overflow; but skew outside the groups of 0.804 ns
    (``clk_core``) and 0.899 ns (``clk_pe``), latest register 2.646 ns.

Run 119: bounds 0.07 and 0.09 ns (trial E)
    As run 118 with the wider bounds: 1,754 and 336 buffers down a size.
    Tree stage 14.323 mW, global route 14.373 mW (release 1.0: 19.384 mW at
    the same stage), with 45 delays, 14 trim buffers, 334 of 349 leaves on
    ``sg13g2_buf_4`` and 1,737 of the 1,895 tree buffers on
    ``sg13g2_buf_8``. Global route: setup +0.358 ns, hold +0.052 ns at slow
    and +0.020 ns at fast, no overflow (Metal2 53%, Metal3 47%); skew
    outside the groups 0.766 ns (``clk_core``) and 0.862 ns (``clk_pe``),
    latest register 2.671 ns, loop groups 2.403 to 2.486 ns against 2.35.

The paths to the latest registers at global route in run 119 showed the
cause. The latest ``clk_core`` registers (``u_rxbuf_b.rdata``, 2.671 ns)
hang behind ``delaybuf_63`` (one load, 0.19 ns), ``delaybuf_64`` (three
loads, 0.32 ns) and ``delaybuf_38`` (three loads, 0.32 ns), all rebuilt
as ``sg13g2_buf_4``; the latest ``clk_pe`` registers behind
``delaybuf_10`` (two loads, 0.355 ns) and ``delaybuf_6`` and ``_7``. At the
tree stage those chains had matched their old delay on the placement
estimates, but the last delay of a chain often drives a branch of two or
three loads over a long wire, where a weak cell's delay follows the wire
estimate closely, and the global route's wires are longer. The tree
levels and leaves, sized by their edge, were not on those paths.

The balancing delays are therefore no longer rebuilt. They go one size
down by the levels' rule like any tree buffer (``flow/cts.tcl``, clock
sizing), which keeps a strong cell wherever a delay drives a long wire.
The trim that delays whole subtrees stays, with a fall-back for registers
that share a leaf net with later ones: those get a buffer in front of
them alone, as in release 1.0.

Runs 120 and 121: delays sized like the levels
----------------------------------------------

Run 120 is the flow of commit ``4f26471`` from run 114's placement at the
flow's own thread counts (8 to placement, 12 after), continued to the final
database and the views (below). Run 121 is the same with the bounds of
run 118 (0.05 and 0.06 ns), at 3 threads, to global route. Both sized the
108 balancing delays by the levels' rule (all to ``sg13g2_buf_8``), and the
late-sink step then took out 42 (run 120) and 39 (run 121) of them again.

Stage power in mW (``scripts/stage_power.tcl``), parts as above:

=========================================  ======  =======  =======  =======
part, at global route                      1.0     run 121  run 120  run 120
                                           (114)   0.05/06  0.07/09  at tree
=========================================  ======  =======  =======  =======
tree buffers above the leaves              3.945   3.172    2.716    2.683
leaf buffers                               3.924   3.348    2.984    3.003
balancing delays                           1.982   1.048    0.949    0.912
skew trim buffers                          1.286   0.268    0.093    0.091
muxes, trunk, root delays, clones, groups  0.731   0.589    0.601    0.594
flops                                      7.035   7.014    6.993    6.989
clock gates                                0.353   0.350    0.350    0.349
all other cells                            0.130   0.128    0.127    0.118
all instances                              19.384  15.918   14.814   14.738
=========================================  ======  =======  =======  =======

Clock tree at global route (``scripts/check_clock_tree.tcl`` on the
estimates; min/mean/max in ns at slow, skew outside the groups):

===========  ========================  ========================  ========================
clock        1.0 (run 114)             run 121                   run 120
===========  ========================  ========================  ========================
clk_core     1.228/2.052/2.325, 0.479  1.281/2.135/2.432, 0.556  1.270/2.130/2.418, 0.595
clk_cfg      1.932/2.089/2.151, 0.219  1.995/2.124/2.223, 0.228  2.078/2.237/2.335, 0.257
clk_pe       1.624/1.811/2.060, 0.436  1.580/1.811/2.016, 0.436  1.537/1.941/2.215, 0.679
loop groups  2.204 to 2.325            2.226 to 2.330            2.342 to 2.418
sram_early   1.228 to 1.389            1.281 to 1.379            1.270 to 1.386
===========  ========================  ========================  ========================

Timing at global route, setup at slow and hold at slow and fast: release
1.0 +0.429, +0.132 and +0.033 ns; run 121 +0.337, +0.108 and +0.050 ns;
run 120 +0.370, +0.089 and -0.018 ns (one endpoint, 0.018 ns of TNS). Both
routed globally with no overflow.

Run 121 meets every clock target at global route but keeps 15.9 mW, over
the goal before routing has added its share. Run 120 keeps 14.8 mW; its
``clk_pe`` skew of 0.679 ns at global route is above the 0.6 ns limit, and
its one hold miss at fast is 18 ps. The ECO's first round trims registers
that routing leaves more than the 0.5 ns window ahead of their domain's
latest, and repairs hold on the extracted wires, so run 120 went on to
routing.

Run 120 after global route: routing and the ECO
-----------------------------------------------

Detailed routing ended at 02:49 in 28 minutes with no violation (release
1.0: 38 minutes). The ECO rounds (``flow/eco_rounds.sh``) then read, on
fresh extractions (setup at slow, hold at fast; each round repairs and
reroutes after the line it prints)::

    11_eco_1_func eco: 12 pins over an electrical limit, 9 clock nets on a weak driver or with registers apart, over 0.160 ns of slew at a register or macro
    11_eco_1_func eco: setup -0.147 ns, hold -0.029 ns, floors 0.020 and 0.020 ns
    11_eco_1_shift eco: setup 18.798 ns, hold -0.116 ns, floors 0.020 and 0.020 ns
    11_eco_2_func eco: 3 pins over an electrical limit, 2 clock nets on a weak driver or with registers apart, over 0.160 ns of slew at a register or macro
    11_eco_2_func eco: setup -0.029 ns, hold 0.043 ns, floors 0.020 and 0.020 ns
    11_eco_2_shift eco: setup 18.862 ns, hold -0.013 ns, floors 0.020 and 0.020 ns
    11_eco_3_func eco: 2 pins over an electrical limit, 0 clock nets on a weak driver or with registers apart, over 0.160 ns of slew at a register or macro
    11_eco_3_func eco: setup 0.013 ns, hold 0.051 ns, floors 0.020 and 0.020 ns
    11_eco_3_shift eco: met on the extracted parasitics
    11_eco_4_func eco: 2 pins over an electrical limit, 0 clock nets on a weak driver or with registers apart, over 0.160 ns of slew at a register or macro
    11_eco_4_func eco: setup 0.103 ns, hold 0.051 ns, floors 0.020 and 0.020 ns
    11_eco_4_func eco: 0 nets rerouted

Release 1.0's first round read -0.182 ns and its second +0.352 ns, where it
stayed. The first round's trim put 112 stages on early ``clk_core``
registers (floor 2.127 ns, latest register 2.627 ns on the extraction) at
92 nets, 29 of the stages on 18 leaf nets in front of registers alone.

The two pins that no round could mend were the outputs of
``clkbuf_0_u_deadline.g_entry[7].field_clk`` and
``clkbuf_5_15__f_clk_pe_m_regs``, each with 9 loads against the kit's
fanout limit of 8: the global route's antenna repair had hung six
``sg13g2_antennanp`` diodes on the second beside its three leaf buffers
(``9_groute.odb``), and the ECO's fanout repair leaves clock nets alone.
Smaller leaf and level buffers have smaller gates, which raise the
antenna ratio of a long clock net. The make was stopped in the fifth
round, which could not have changed that.

The ECO now copies the driver of a clock net over the fanout limit onto
its own input net, when that net has room, and moves the half of the
loads that lies further from the driver, diodes included, to the copy;
the branch keeps its depth (``flow/eco.tcl``, clock fanout). Run 122 runs
the ECO again from run 120's routed database with that change.

The routed layout of run 120 after four rounds
----------------------------------------------

Round 4's database of run 120 (``11_eco_4.odb``) is complete but for the
two clock pins over the fanout limit, and the extraction that round 5 made
of it was kept. On it, before run 122 wrote over the files:

* Power, with ``scripts/stage_power.tcl`` on that extraction at typical
  (the slow SPEF with its capacitance unit back at 1 pF) and run 114's
  activity, 138 new clock buffers taking theirs from upstream: 15.440 mW.
  On release 1.0's final database the same script read 19.473 mW, against
  its sign-off's 19.474 mW. By part::

      tree buffers above the leaves         2.903  (buf_8 1706, buf_16 189)
      leaf buffers                          2.962  (buf_4 331, buf_8 17, buf_16 1)
      balancing delays                      0.966  (buf_8 64, buf_16 2)
      skew trim buffers                     0.555  (126: buf_4 54, buf_2 37, buf_8 34, buf_16 1)
      muxes, trunk, root delays, clones     0.586
      flops                                 6.993
      clock gates                           0.350
      all other cells                       0.125
      clock network buffers and muxes       7.973  (release 1.0: 11.963)
      all instances                        15.440  (release 1.0: 19.474)

  Routing and the ECO took back 0.63 mW of the 4.57 mW saved at global
  route: the first round's trim (112 stages, 0.46 mW) and the clock-slew
  repair, which took 31 tree buffers back up to ``sg13g2_buf_16``. The
  goal of 15.5 mW holds on this estimate by 0.06 mW only.
* Clock tree (``scripts/check_clock_tree.tcl`` on the slow extraction):
  latest sinks 2.474 ns (``clk_core``), 2.358 ns (``clk_cfg``) and 2.121 ns
  (``clk_pe``); skew outside the groups 0.575, 0.260 and 0.450 ns;
  ``sram_early`` 1.266 to 1.431 ns and ``copy_log_request`` 2.387 ns, within
  their plans. Three registers of ``host_request`` arrive at 2.172 to
  2.194 ns against 2.35 ns, 0.16 to 0.18 ns early, over the 0.15 ns
  tolerance. The ECO brings early group branches back to their plan in its
  first round only (``flow/regroup.tcl``); later rounds' repairs can move
  them again, and this is what the next change to the ECO must address.
* Timing on the round's own extraction: setup +0.103 ns at slow and hold
  +0.051 ns (functional), and hold +0.051 ns in shift.
  Release 1.0 kept +0.352 ns of setup. The ECO repairs setup only when it
  falls under its floor of 0.02 ns, and then only to a margin of 0.1 ns;
  the first round read -0.147 ns. The worst path of round 4's database
  (read after the run on its slow extraction) has the shape of 1.0's: from
  ``u_copy.cl_channel`` to the enable of the clock gate
  ``u_deadline.g_entry[15].u_field_gate``, ending in an ``sg13g2_nor2_1`` on
  130 fF (1.66 ns of slew, 1.35 ns of delay). What changed is the clock at
  its two ends: the launching register's clock arrives at 2.343 ns and the
  gate's at 1.273 ns, 1.07 ns apart, where 1.0's worst path had 2.347 and
  1.556 ns, 0.79 ns apart. The clock gates hang on their own tree
  (``clk_core_m``). On this gate's branch the sizing took a level and a
  delay to ``sg13g2_buf_8`` and the late-sink step took out ``delaybuf_31`` and
  ``delaybuf_32``, which followed ``delaybuf_33`` on the same branch in
  1.0, while the registers' latency stayed near 2.1 to 2.6 ns; the enables
  of the gates lost about 0.28 ns with it. Setting the
  gates' tree back to the registers' latency, or keeping it out of the
  sizing, is the next change to judge at the tree stage.

Run 122: the ECO again, with the clock fanout repair
----------------------------------------------------

Run 122 is the make of ``5ca2414`` in run 120's clone (its ``build/`` and
content stamps): only the ECO stage ran again, from run 120's routed
database. Its first round copied the driver of
``clknet_5_15__leaf_clk_pe_m_regs`` (5 of its 9 loads moved to the copy).
The other net over the limit, at ``clkbuf_0_u_deadline.g_entry[7].field_clk``,
was not seen: in the report of violators it is the first line below the
rule of dashes, and the pattern that read the report let ``\s`` match the
line break, so the rule was taken for a pin name and the real pin was
swallowed (``pin ---...--- over the fanout limit not found`` in the log).
The same fault had hidden the first violator of every such report from the
ECO since release 1.0, where it happened to meet no lasting violation.
The pattern now matches blanks only (commit ``c4b7ed5``), which the text of
the round's own report showed: the old pattern returned the rule and
``place12223/X``, the new one both pins. Run 122 was stopped in its fourth
round, whose functional step read setup +0.105 ns, hold +0.038 ns and the
one pin still over the limit; with the pattern changed, the ECO must run
again from routing, and that run has not been made yet.

Run 123: CI
-----------

``.ci/run`` of commit ``77f837b`` on a clean clone with an empty HOME and an
empty build folder passed in 753 s (synthesis, then the bench group, the
flow to placement with its checks, the early sign-off run and the own TMR
and reset checks side by side).

Run 124: gated subtrees keep their size (trial H)
-------------------------------------------------

Run 124 is run 120's flow with one change: a buffer behind a clock gate
keeps its size (``flow/cts.tcl``, clock sizing). Such buffers toggle only
with their gate's enable (1.0's 1,762 took 0.045 mW together); made slower,
they pushed the gated registers late, the late-sink step then took delays
out above the gates, and the gates' own clock came early against the
registers that drive their enables, which cost run 120 its setup margin.
From run 114's placement at 4 threads, to global route:

* Sizing took 229 buffers from ``sg13g2_buf_16`` to ``sg13g2_buf_8`` and
  334 from ``sg13g2_buf_8`` to ``sg13g2_buf_4`` (run 120: 1,862 and 336).
* Power (``scripts/stage_power.tcl``): 14.826 mW at the tree stage and
  14.894 mW at global route (run 120: 14.738 and 14.814). By part at global
  route: tree 2.808, leaves 2.969, delays 0.929, trim 0.118, muxes and the
  rest of the network 0.601, flops 6.993, gates 0.350, other cells 0.125;
  clock network 7.425 mW (release 1.0 at the same stage: 11.867 mW).
* Timing at global route: setup +0.499 ns at slow, hold +0.095 ns at slow
  and +0.042 ns at fast (run 120: +0.370, +0.089 and -0.018 ns; release
  1.0: +0.429, +0.132 and +0.033 ns). No overflow.
* Clock tree at global route (``scripts/check_clock_tree.tcl``): every
  target met. Latest sinks 2.433, 2.300 and 2.233 ns; skew outside the
  groups 0.555 (``clk_core``), 0.253 (``clk_cfg``) and 0.492 ns
  (``clk_pe``); ``sram_early`` 1.252 to 1.386 ns, ``copy_log_request``
  2.433 ns, ``host_request`` 2.314 to 2.386 ns.

At global route run 124 keeps the saving (14.9 mW against 1.0's 19.4 mW at
the same stage) with more setup and hold margin than release 1.0 had
there, and meets every clock target, where run 120 did not. The change is
kept. It has not been routed yet: the next run is the whole flow of this
commit, whose ECO also carries the two repairs above.

Run 125: regrouping in every round, tried on run 120's routed layout
--------------------------------------------------------------------

Run 120 had regrouped the scheduled branches in its first ECO round only,
and its later rounds' clock-slew repair, which strengthened tree drivers,
left three ``host_request`` registers 0.16 to 0.18 ns early. The ECO now
reads every scheduled branch in each functional round, counts a round as
unmet while a branch arrives more than the regroup window (0.08 ns) before
its plan, and regroups such branches in that round too
(``flow/eco.tcl``, groups; ``flow/regroup.tcl``). Run 125 ran one
functional round of that ECO, at 3 threads, on run 120's round-4 database
and its extraction:

* It counted 4 of the 13 branches early and added stages in front of them:
  ``host_request`` 2.190, 2.194 and 2.172 ns to 2.286, 2.290 and 2.361 ns
  (plan 2.35 ns), and one ``sram_early`` macro 1.266 to 1.352 ns (plan
  1.4 ns), on the round's own timing before the reroute.
* The clock fanout repair found both nets over the limit this time
  (``clknet_0_u_deadline.g_entry[7].field_clk`` and
  ``clknet_5_15__leaf_clk_pe_m_regs``) and gave each a copy of its driver,
  since the pattern of the report of violators is mended.
* The round rerouted 81 nets and wrote its database. Its last command, the
  antenna report (``check_antennas -report_file``), then stopped the
  session with ``invalid command name "_antennas.rpt]}"`` on a line past
  the end of ``flow/eco.tcl``: the session's script had been damaged after
  the check. The same call had stopped one earlier run with ``invalid
  command name le``, which the ECO had only caught. A stopped session fails
  its round, so the report is now written from the checker's printed
  summary (``utl::teeStringBegin``), which read ``Found 0 net
  violations`` on the round's database.

Both changes were made before the ECO of run 126 started; its tree,
repair and routing stages were already done, and their inputs are the
same in both commits.

Run 126: the whole flow, routed, and its first ECO
--------------------------------------------------

Run 126 is the make of run 124's tree and routing stages with the ECO
changes tried in run 125, from run 114's placement (stages 1 to 6 copied from
run 114's build folder, content unchanged) at the flow's own thread
counts (8 to placement, 12 after). The ECO commits (``9a3e180`` and
``e337e2b``) came into its clone before its ECO stage began; the inputs of
the tree, repair and routing stages are the same in them as in ``7c10ce2``.

* Tree stage 06:19 to 06:39: sizing took 563 buffers down, as in run 124.
  Global route at 06:47: setup +0.499 ns at slow, hold +0.042 ns at fast,
  no overflow, the same figures as run 124.
* Detailed routing from 06:47 to 07:13, 26 minutes, no violation.
* Power on the routed database before the ECO (``scripts/stage_power.tcl``
  on ``10_route.odb`` with its slow extraction, capacitance unit back at
  1 pF, and run 114's activity): 14.923 mW. By part::

      tree buffers above the leaves         2.835  (buf_16 1,778, buf_8 117)
      leaf buffers                          2.987
      balancing delays                      0.923
      skew trim buffers                     0.116
      muxes, trunk, root delays, clones     0.599
      flops                                 6.992
      clock gates                           0.350
      all other cells                       0.123
      clock network buffers and muxes       7.459  (release 1.0: 11.963)
      all instances                        14.923  (release 1.0: 19.474)

* ECO, first try. Each functional round prints the timing of its fresh
  extraction before it repairs (setup at slow, hold at fast):

  ======  ======================================  =====  =====================================================
  round   functional, before repair               shift  what the round did
  ======  ======================================  =====  =====================================================
  1       setup +0.077 ns, hold +0.025 ns         met    trim of 38 stages (buf_4 18, buf_2 17, buf_16 2,
                                                         buf_8 1), one ``sram_early`` branch regrouped, about
                                                         20 clock drivers upsized for slew
  2       setup -0.044 ns, hold +0.009 ns         met    three ``host_request`` branches at 2.244 to 2.267 ns,
                                                         regrouped to 2.338 to 2.363 ns (plan 2.35 ns)
  3       met: setup +0.217 ns, hold +0.040 ns    -      stopped while copying its database
  ======  ======================================  =====  =====================================================

  The third round stopped with a failed ``file copy``: ``flow/skew_schedule.tcl``,
  which every functional round now sources, sets a global ``input`` to its
  file channel, and the ECO kept its input database's name in a variable of
  the same name. The ECO now names it ``eco_input`` (commit ``5ae945d``).
* The ECO was started again at 07:55 with that change. The machine was
  shut down at about 08:10, in its first round, and the build folder,
  which lay outside the repository, was lost with it; run 126 has no final
  database.

Setup came back to +0.217 ns in the met round, against release 1.0's
+0.352 ns; the path behind that figure was not read before the run was
lost.

Run 127: the make of 7131463 from an empty build folder
-------------------------------------------------------

``make final`` of commit ``7131463`` on a clean clone with an empty build
folder, at 8 threads to placement and 12 after, from 14:11 to 14:54.
Placement ended at 14:16, the tree stage at 14:26 (563 buffers sized
down), global route at 14:30 with setup +0.499 ns at slow, hold +0.042 ns
at fast and no overflow (the figures of runs 124 and 126). Detailed routing
ended with no violation and no antenna violation. The ECO's rounds printed
the lines of run 126's first try (round 1: one scheduled branch early,
setup +0.077 ns and hold +0.025 ns before repair, 765 nets rerouted;
round 2: three branches early, setup -0.044 ns and hold +0.009 ns before
repair, 108 nets rerouted) and met in round 3: no scheduled branch early,
no pin over a limit, setup +0.217 ns and hold +0.040 ns functional, hold
+0.033 ns in shift. The final stage wrote the database, the three
extractions and the GDS. The clock-tree check, the hold-area check, the
power estimate and the views were not run on it before the work stopped.

Run 128: CI
-----------

``.ci/run`` of commit ``7131463`` on a clean clone with an empty HOME and an
empty build folder passed in 348 s, on an otherwise quiet machine beside
the first stages of run 127. The last landing's CI, of commit ``7c10ce2``,
passed in 813 s.

Run 129: the make of 1ce6d2f on a new machine
---------------------------------------------

The machine was replaced after run 127, and its build folder with it.
``make backend THREADS=8 BACKEND_THREADS=12`` of commit ``1ce6d2f`` (the
flow of ``7131463`` with documents added) on a clean clone with an empty
build folder ran from 16:34 to 17:21 on an otherwise quiet machine:
placement at 16:38, the tree stage at 16:47 (563 buffers sized down),
global route at 16:51 (setup +0.499 ns, hold +0.042 ns, no overflow),
detailed routing at 17:02, the ECO at 17:17, the final database at 17:18
and the views at 17:21. Every ECO round printed run 127's lines (round 1:
setup +0.077 ns and hold +0.025 ns before repair, one branch regrouped,
9 nets split for fanout, one clock driver copied; round 2: setup
-0.044 ns and hold +0.009 ns, three branches regrouped, 108 nets
rerouted; round 3 met at setup +0.217 ns and hold +0.040 ns, +0.033 ns in
shift).

``scripts/check_clock_tree.tcl`` on the final database with the slow
extraction::

    group             members     min     max  planned
    sram_early              7   1.341   1.435    1.400
    copy_log_request        1   2.486   2.486    2.350
    host_request            7   2.353   2.396    2.350
    clock      sinks     min    mean     max    skew
    clk_core    5966   1.341   2.176   2.486   0.581
    clk_cfg      685   2.120   2.340   2.440   0.321
    clk_pe      2037   1.811   2.072   2.226   0.415
    PASS: clock tree: every sink at most 2.7 ns, skew at most 0.6 ns, groups within 0.15 ns

``scripts/check_hold_area.tcl``: 1,197 ``sg13g2_dlygate4sd3_1``,
19,547 um2 of 991,932 um2, 1.97% (PASS, under 8%).

Against release 1.0 (run 114) the ``clk_core`` skew outside the groups rose
from 0.493 to 0.581 ns and ``copy_log_request`` sits 0.136 ns late
against 0.056 ns, both inside their limits with less room; insertion
stays under 2.7 ns with 0.21 ns to spare. ``make update-views`` copied the
LEF (unchanged), the three Liberty views and the picture.

Run 130: the sign-off of release 1.1
------------------------------------

``make signoff THREADS=8 BACKEND_THREADS=12`` on commit ``33add7c`` (run
129's views and picture committed) in the clone of run 129, whose build
folder every stage found up to date (content stamps unchanged), from 17:34
to 18:05. The make passes ``--record``, so the record check does not
apply. Every own check passed, each also failing on its bad input (TMR
count, TMR upset, four-state reset, scan shift through all eight chains,
clock tree, hold area), and the sign-off command ended::

    SIGNOFF PASS frgw: 30 passed; not applicable: frozen, levels, faults, record

with the goal ``power_mw`` <= 15.5 among its ``goals`` items. Its figures
went to ``runs/signoff.csv``: setup +0.217 ns (slow), hold +0.040 ns (fast,
both modes), power 15.282 mW, cell area 991,932 um2, wire length
3,589,220 um, the bench's 68 and 66 cycles, 44,282 synthesized cells. From
its report: clock-pin slew 112 ps at typical, port-register skew 0.224 ns
functional (``clk_core``, slow) and 0.339 ns in shift, IR drop 0.079%
(VDD) and 0.106% (VSS), mutants 27 of 30 and 19 of 20, coverage 96.66% of
lines and 94.92% of branches, DRC with its main and extra rules and LVS
clean. The views of run 129, committed in ``views/`` and named under
``[[rebuilt]]`` in ``signoff/frgw.toml``, passed the rebuilt check.
``make update-schedule`` then wrote the latencies of the clock-tree check
(run 129) into the schedule's measured columns.

``make power-breakdown`` on the sign-off's per-instance report::

    part                                               instances  total (mW)  cells
    tree buffers above the leaves (clkbuf_*)                1895     3.013    buf_16 1808, buf_8 87
    leaf buffers (clkbuf_leaf_*)                             349     3.010    buf_4 331, buf_8 17, buf_16 1
    balancing delays (delaybuf_*)                             62     0.959    buf_8 58, buf_16 4
    skew trim buffers (*_trim_skew*)                          56     0.203    buf_2 22, buf_4 21, buf_8 10, buf_16 3
    muxes, trunk drivers, root delays, clones, groups        100     0.632
    flops (sg13g2_sdfrbpq_*)                                8681     6.993
    clock gates (sg13g2_slgcp_1)                             210     0.350
    all other cells                                       124368     0.123
    clock network buffers and muxes, together               2462     7.816    (release 1.0: 11.963)
    all instances                                         135721    15.282    (release 1.0: 19.474)

Against run 126's routed database before the ECO (14.923 mW, the stage
estimate) the sign-off reads 0.36 mW more, in the tree buffers above the
leaves (+0.18), the skew trim (+0.09) and the balancing delays (+0.04):
the ECO's stronger clock drivers, the copied driver and the regrouped
branches.

The setup margin was read on run 129's final database with its slow
extraction, in an openroad session of the flow's own corner set-up
(``report_checks -format full_clock_expanded``):

* worst path, +0.217 ns: ``u_deadline.g_entry[14].state[1]`` to
  ``u_tx_sched_b.receive_left[5]``. Launch clock 2.284 ns through
  ``clkbuf_3_5_0``, ``clkbuf_5_20_0`` (``sg13g2_buf_8``) and
  ``clkbuf_leaf_121`` (``sg13g2_buf_4``); capture 2.050 ns (early, after
  derating) through ``clkbuf_3_4_0``, ``clkbuf_5_17_0`` and
  ``clkbuf_leaf_131`` (``sg13g2_buf_4``); the two part below
  ``clkbuf_1_1_0_clk_core_m_regs``, and the reconvergence credit is
  0.151 ns. Below the common point the nominal arrivals are 0.750 and
  0.742 ns, so the 0.08 ns that the path loses to the clock is the 5% OCV
  on the unshared tree. The logic takes 7.0 ns, 3.1 ns of it in an
  ``sg13g2_nor4_1`` on 77 fF (2.03 ns edge, 1.73 ns) and an
  ``sg13g2_nand3b_1`` on 56 fF (1.34 ns). Its slack in 1.0 was not read.
* 1.0's worst path, ``u_tx_sched_a.state[1]`` to the enable of
  ``u_fab_in.g_counter[1].u_counter_gate``, +0.249 ns (1.0: +0.352 ns).
  Launch clock 2.338 ns, through ``clkbuf_5_19_0`` (``sg13g2_buf_8``) and
  ``clkbuf_leaf_145_clk_core_m_regs``, now an ``sg13g2_buf_4`` on 37 fF
  with an 83 ps edge and 0.245 ns of delay (1.0: ``sg13g2_buf_8``, 39 fF,
  52 ps); the gate's clock 1.506 ns on the ungated tree. The sizing took
  the branch above the leaf from ``sg13g2_buf_16`` to ``sg13g2_buf_8`` and
  the leaf from ``sg13g2_buf_8`` to ``sg13g2_buf_4``. The logic ends on the
  same weak drivers as in 1.0 (``sg13g2_buf_1`` on 162 fF,
  ``sg13g2_nand2_1`` on 110 fF with 1.37 ns, where 1.0 had 158 fF, 105 fF
  and 1.35 ns), so the loss on this path lies in the clock.

1.0's final database was not rebuilt, so its arrivals on these paths were
not read and the loss is not split between launch and capture. What the
reading shows is that both paths launch from leaves that the sizing took
down one or two sizes, and that the sizing bound looks at a buffer's edge
only, not at the setup slack of the registers below it.

The 0.135 ns of setup margin lost against 1.0 is therefore a price of the
leaf sizing. A bound that keeps the leaves of launch registers on paths
within about 0.4 ns of failing would likely win most of it back. It was
not tried.

Run 131: the release run of 1.1
-------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8 BACKEND_THREADS=12`` on a
clean clone of commit ``26e3f66``, the release commit of 1.1, with
``build/`` on an empty folder, from 18:28 to 19:24 on an otherwise quiet
machine. Placement ended at 18:30, the tree stage at 18:39, global route
at 18:42, detailed routing at 18:52, the ECO at 19:05, the final database
at 19:06 and the views at 19:09. Its final database, final netlist, LEF,
the three Liberty views and the unit picture equal run 129's byte for
byte (sha256 compared). As between runs 106 and 110 of release 1.0 (run
record *Release run*), synthesis, placement, routing, the ECO and the views
repeat byte for byte from one clean clone to another at the same thread
counts, the SPEF and GDS up to their time stamps. Every own check passed,
each also failing on its bad input, and the sign-off command ended::

    SIGNOFF PASS frgw: 31 passed; not applicable: frozen, levels, faults

with the release bars, the power goal among its ``goals`` items, and its
record check comparing its 17 items with ``runs/signoff.csv`` (run 130):
setup +0.217 ns, hold +0.040 ns, power 15.282 mW and the rest, the same.
Its report gives the figures of run 130: clock-pin slew 112 ps, port
skew 0.224 ns functional and 0.339 ns in shift, IR drop 0.079% and 0.106%,
mutants 27 of 30 and 19 of 20, coverage 96.66% and 94.92%, and ``make
power-breakdown`` printed run 130's table. Its DRC ran the kit's main rules
only, as the command does for a release of over 10,000 cells. Both sets
ran on the same database in run 130.

Run 132: CI
-----------

``.ci/run`` of commit ``48c95bf`` on a clean clone with an empty HOME and an
empty build folder passed in 341 s, on an otherwise quiet machine.

The landings' CI passed in 695 s for commit ``218f141``, 813 s for
``7c10ce2`` and 388 s for ``1ce6d2f``, within the aim of about 20 minutes,
with the bench built as one process for each test (run record *Bench build
time*).

Release 1.1 against 1.0
-----------------------

Release 1.1 set a goal of 15.5 mW or less on the same workload (a
``[[goal]]`` on ``power_mw`` in ``signoff/frgw.toml``). Every target of 1.0
was kept, and the RTL, the synthesized netlist and the placement were left
unchanged. Run 130 read 15.282 mW, 21.5% below 1.0.

The flow builds the tree as in 1.0. It then takes every tree, leaf and
delay buffer outside the gated subtrees down one size where its output edge
at slow is faster than a bound, 0.07 ns at the leaves and 0.09 ns above.
Buffers behind a clock gate keep their size, since they toggle only with
the gate's enable. The skew trim delays a whole early subtree at its
highest net. The ECO copies the driver of a clock net over the kit's
fanout limit, and in every functional round it regroups any scheduled
branch that arrives more than 0.08 ns before its plan. We gave up balancing
delays rebuilt from ``sg13g2_buf_4``, which broke the skew once globally
routed (runs 118 and 119).

Power by part in mW. The sign-off columns are ``make power-breakdown`` on
the sign-off's per-instance report. The two trials are
``scripts/stage_power.tcl`` (the stage's database and wires at typical,
with release 1.0's workload activity), which reads 19.473 mW on 1.0's
final database against the sign-off's 19.474 mW.

=========================================  ==========  =========  ===========  ==========
part                                       1.0,        run 124,   run 126,     1.1,
                                           sign-off    global     routed,      sign-off
                                           (run 114)   route      before ECO   (run 130)
=========================================  ==========  =========  ===========  ==========
tree buffers above the leaves              3.991       2.808      2.835        3.013
leaf buffers                               3.911       2.969      2.987        3.010
balancing delays                           1.998       0.929      0.923        0.959
skew trim buffers                          1.327       0.118      0.116        0.203
muxes, trunk, root delays, clones, groups  0.736       0.601      0.599        0.632
flops                                      7.034       6.993      6.992        6.993
clock gates                                0.353       0.350      0.350        0.350
all other cells                            0.124       0.125      0.123        0.123
all instances                              19.474      14.894     14.923       15.282
=========================================  ==========  =========  ===========  ==========

Runs 124 and 126 have the tree of release 1.1. The clock network's buffers
and muxes fell from 11.963 to 7.816 mW. The ECO added 0.36 mW over the
routed database, which leaves the goal 0.22 mW of room. 331 of the 349
leaves are now ``sg13g2_buf_4``, and 58 of the 62 balancing delays
``sg13g2_buf_8``. 1,808 of the 1,895 tree buffers above the leaves are
still ``sg13g2_buf_16``, and most of them lie in the subtrees behind the
210 clock gates, which keep their size.

================  ======================  ======================
margin            1.0 (run 114)           1.1 (run 130)
================  ======================  ======================
setup, slow       +0.352 ns               +0.217 ns
hold, functional  +0.050 ns               +0.040 ns
hold, shift       +0.038 ns               +0.040 ns
================  ======================  ======================

Still open: the 0.135 ns of setup margin that the leaf sizing cost (Run 130
above). A sizing bound that looks at the setup slack of the registers below
a leaf has not been tried.
