Repeater flow to its final database
===================================

The repeater flow is the flow of commit ``d63706a``, whose tree stage runs
each SRAM's first clock stages from its tap with an sg13g2_buf_8 every
250 um (``30_clean_pass.rst``, The SRAM clock stages). Runs 94 and 95 take
its trial to a final database, run 96 times that database with the sign-off
command, and run 97 tries the fix for what run 96 found.

Runs 94 and 95: ECO to views on run 92
--------------------------------------

The repeater trial (runs 90 to 93) had been stopped in its third ECO round.
On 2026-12-21 from 05:50, ``make views`` took its routed database (run 92,
``build/flow/10_route.odb`` of the trial's folder, flow unchanged) through
the ECO stage, the final stage and the views, at 12 threads. Its first two
rounds printed the same lines as in runs 92 and 93, and the third met::

    11_eco_3_func eco: 0 pins over an electrical limit, 0 clock nets on a weak driver over 0.160 ns of slew at a register or macro
    11_eco_3_func eco: setup 0.332 ns, hold 0.051 ns, floors 0.020 and 0.020 ns
    11_eco_3_func eco: met on the extracted parasitics
    11_eco_3_shift eco: setup 18.466 ns, hold 0.025 ns, floors 0.020 and 0.020 ns
    11_eco_3_shift eco: met on the extracted parasitics
    eco: met in round 3

The ECO ended at 06:52 and the views at 06:56. The final database holds
49,147 instances without fill, 999,130 um2 of standard cells, 60.15% of the
core with the macros.

The clock-tree check on the final database, on its extracted slow-corner
parasitics (``scripts/check_clock_tree.tcl``)::

    group        members     min     max  planned
    sram_early         7   1.333   1.420    1.400
    copy_log_request       1   2.406   2.406    2.350
    host_request       7   2.300   2.367    2.350
    clock      sinks     min    mean     max    skew
    clk_core    5966   1.333   2.135   2.446   0.493
    clk_cfg      685   1.979   2.145   2.223   0.244
    clk_pe      2037   1.711   1.917   2.135   0.425
    PASS: clock tree: every sink at most 2.7 ns, skew at most 0.6 ns, groups within 0.15 ns

Every SRAM clock pin lies within 67 ps of its planned 1.4 ns, against one
pin 195 ps early in the clean pass, so the repeaters close the miss of the
clean pass. The same check on the database after the second round, before
the third round's extraction, read the same group figures.

Its views were built (``make views``), and nothing of them is committed,
since the flow changed after run 96. The other own checks were not run on
this database.

Run 96: sign-off timing on the final database
---------------------------------------------

``signoff run signoff/frgw.toml --only slack,clocks,electrical -j 3`` on the
final database of run 95 (07:03 to 07:11)::

    PASS  electrical   19 of 19 items passed, 223 s
    PASS  slack        36 of 36 items passed, 224 s
    FAIL  clocks       14 of 16 items passed, 483 s
            fail slew/func/typ_1p20V_25C: 156.31 ps (at most 150), u_copy.cl_slot[6]$_DFF_PN0_/CLK; 1 of 8681 pins over
            fail slew/shift/typ_1p20V_25C: 156.31 ps (at most 150), u_copy.cl_slot[6]$_DFF_PN0_/CLK; 1 of 8681 pins over
    figures: period_ns=8.333 setup_slack_ns=0.33222 hold_slack_ns=0.037461

Setup read +0.332 ns at slow and hold +0.037 ns at fast (shift), and port
skew at most 0.295 ns (scan_clk, slow). One register clock pin was 6 ps over
the 150 ps bar at typical, where the clean pass had read 136 ps on the same
pin.

A clean run of this flow had been started from a fresh clone at 07:00. It
was stopped in its tree stage at 07:22, since it rebuilds the same
database and would have failed the same check.

We read the cause on the final database with its extracted parasitics at
typical. The leaf net ``clknet_4_12__leaf_u_copy.job_clk`` has an
sg13g2_buf_16 at (1513.4, 415.8) um, beside four of its registers
(``u_copy.cl_slot[1,2,7,10]``, all within 52 um of it), and a fifth,
``u_copy.cl_slot[6]``, at (1561.9, 234.4) um, which placement put next to
its data logic. The net holds 0.241 pF. The edge leaves the buffer at 58 ps
and reaches the far register at 156 ps (202 ps at slow), so the wire to one
register sets the slew, and no stronger driver mends it. The ECO's clock
slew rule (0.16 ns at slow) listed the net but left it, because its driver
was already an sg13g2_buf_16, and the round counted only nets whose driver
could still be strengthened.

Fix (``flow/eco.tcl``): a leaf net on sg13g2_buf_16 with a register over the
bound whose registers lie more than 100 um apart (``clock_load_groups``,
``eco_clock_group_span``) keeps the group nearest its driver, and each
further group gets an sg13g2_buf_8 beside it, fed from the driver's input,
so that the branch keeps its depth. The input net must stay within the
fanout limit of 8. Such a net also counts against the round until it is
split, and the net that lost registers is rerouted with the new ones.
Nets between tree levels are left as built. The earlier rule against
splitting nets in the ECO stays for every other case: it came from a trial
that split many nets at once.

Run 97: the split on the trial's database
-----------------------------------------

The new rule ran as one functional ECO step (07:20 to 07:28, 12 threads) on
the trial's database before its third round (``11_eco_2``, with the
extraction that round had read)::

    eco: 0 pins over an electrical limit, 1 clock nets on a weak driver or with registers apart, over 0.160 ns of slew at a register or macro
    eco: setup 0.332 ns, hold 0.051 ns, floors 0.020 and 0.020 ns
    eco: 1 clock drivers added beside registers apart from their net
    eco: 13 nets rerouted

The reroute ended with 0 violations. On a fresh extraction of its output, an
OpenROAD session at typical read the clock pin of ``u_copy.cl_slot[6]`` at
33 ps, on its own sg13g2_buf_8, and the four registers left on the leaf
net at 31 ps. The worst register clock pin of the block read 123 ps
(``u_deadline.g_entry[12].index_q[7]``). These are our own session's
figures, not the sign-off command's. The clock-tree check on that
extraction passed with the same group figures as run 95 (``clk_core``
latest sink 2.445 ns, skew 0.492 ns).

The wire to the far register now hangs on the level above. The new
buffer's input, on ``clknet_2_3_0_u_copy.job_clk`` (five loads, 451 um
across), reads 360 ps at typical and 425 ps at slow. That is inside the
electrical limit of 0.595 ns at slow, and no register clock pin sees it,
but a buffer placed between the leaf driver and the far register would
halve both wires. This was not tried.
