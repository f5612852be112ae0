# Suricate-FRGW

Suricate-FRGW (`frgw`) is a dual-channel FlexRay gateway controller with
autonomous PDU routing, in IHP SG13G2 at 120 MHz. A protocol core runs
channels A and B at 10 Mbit/s. Received frames cross to the core clock, are
looked up in a two-way routing table, and are copied into a transmit message
buffer within the same communication cycle and timestamped, or sent to the
Ethernet switch over a 32-bit valid/ready PDU port. PDUs from the switch are
routed the same way. A deadline unit retires PDUs that miss their slot. The
host reaches registers and memories over AXI4-Lite. The block is one flat
level with seven SRAM macros.

![frgw routed, cells coloured by unit](runs/layout.png)

The routed block, 1,989.60 x 1,334.34 um, with the seven SRAM macros in dark
grey and the standard cells coloured by unit (channel B in the lighter tint
of its unit). Synthesis flattens the design, so a gate without a unit in its
name takes the unit of most of its neighbours, and region edges are
approximate. Buffers, clock tree and ties are light grey, and the thin lines
are the TopMetal1 supply straps. The picture is drawn by
`scripts/unit_picture.py` (`make views`) from the final database of
release 1.1's flow (run 129, the make of commit `1ce6d2f` from an empty
build folder, `runs/36_clock_power.rst`), which release 1.1's release
run (run 131) drew again byte for byte. Placement is release 1.0's, so the
units lie where they did in 1.0.

## Releases

| release | commit | release run | verdict |
| --- | --- | --- | --- |
| 1.0 | `04ba196` | run 114, 21 December 2026, `make signoff SIGNOFF_FLAGS=--release` from an empty build folder (`runs/34_release_run.rst`) | `SIGNOFF PASS frgw: 31 passed` |
| 1.1 (clock power) | `26e3f66` | run 131, 22 December 2026, `make signoff SIGNOFF_FLAGS=--release` from an empty build folder (`runs/36_clock_power.rst`) | `SIGNOFF PASS frgw: 31 passed`, power goal met |

A release is named by its commit: a clone of the repository carries no
tags. Release 1.0 stays buildable from its commit. The current release is
1.1; the commits after `26e3f66` change only documents.

## Targets and results

Two columns of figures. Release 1.0's come from its release run (run 114,
`runs/34_release_run.rst`): `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit `04ba196` with `build/` on an empty folder, on
21 December 2026 from 19:48 to 22:23, which ended
`SIGNOFF PASS frgw: 31 passed` with the release bars. Its databases,
netlists and views equal those of the closing run (`runs/33_closing_run.rst`,
make of commit `2d9ec89`) byte for byte. Release 1.1's come from run 130
(`runs/36_clock_power.rst`): `make signoff` with `--record` on a clean
checkout of commit `33add7c` on 22 December 2026, 17:34 to 18:05, on the
build folder of run 129 (the make of commit `1ce6d2f`, whose flow and
inputs are the same, from an empty build folder), which every stage found
up to date; it passed every own check and ended
`SIGNOFF PASS frgw: 30 passed` (the record check is not applicable when a
run records), and its figures are in `runs/signoff.csv`. The release run
of 1.1 (run 131), `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit `26e3f66` with `build/` on an empty folder, from 18:28
to 19:24, passed every own check and ended `SIGNOFF PASS frgw: 31 passed`
with the release bars; its figures equal run 130's (its record check
compared all 17 with `runs/signoff.csv`), and its final database, netlist,
views and picture equal run 129's byte for byte. Both releases have the RTL
frozen at commit `16160f0`, `DEADLINE_ENTRIES` = 16, and the same
synthesized netlist and placement.

Setup slack is at the slow corner (1.08 V, 125 C) with extracted parasitics,
5% OCV and 3% setup uncertainty, and hold is judged at every corner in both
modes.

| target | limit | 1.0 (run 114) | 1.1 (run 130) | 1.1 |
| --- | --- | --- | --- | --- |
| clk_core at 120 MHz, setup | slack >= 0 | +0.352 ns | +0.217 ns | met |
| hold, both modes, every corner | slack >= 0 | +0.050 ns (func, fast), +0.038 ns (shift, fast) | +0.040 ns (func, fast), +0.040 ns (shift, fast) | met |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | no pin over | no pin over | met |
| clock-pin slew at typical | <= 150 ps | 123 ps | 112 ps, 0 of 8,681 register clock pins over | met |
| port-register skew | <= 0.5 ns functional, <= 1.2 ns in shift | 0.128 ns functional, 0.295 ns in shift | 0.224 ns functional (clk_core, slow), 0.339 ns in shift | met |
| insertion delay at every sink | <= 2.7 ns | clk_core 2.446, clk_cfg 2.223, clk_pe 2.135 ns | clk_core 2.486, clk_cfg 2.440, clk_pe 2.226 ns | met |
| skew outside scheduled groups | <= 0.6 ns | 0.493, 0.244, 0.425 ns | 0.581, 0.321, 0.415 ns | met |
| scheduled groups at slow | within 150 ps of plan | `sram_early` 1.333 to 1.420 ns against 1.4, loop groups 2.300 to 2.406 ns against 2.35 | `sram_early` 1.341 to 1.435 ns, `host_request` 2.353 to 2.396 ns, `copy_log_request` 2.486 ns | met |
| hold buffers | < 8% of cell area | 1.65% | 1.97% | met |
| static IR drop per rail | <= 3% | 0.090% VDD, 0.124% VSS | 0.079% VDD, 0.106% VSS | met |
| receive-to-transmit latency, 64 words | <= 70 cycles | 68 | 68 | met |
| copy, 64 words, banks free | <= 66 cycles | 66 | 66 | met |
| mutants | at least 85%, 70% in control | 90% (27 of 30), control 95% (19 of 20) | the same | met |
| coverage | 90% of lines and branches | 96.66% of lines, 94.92% of branches | the same | met |
| placed instances | about 32,000 (estimate) | 49,153 | 49,200 (fillers aside); plan corrected to about 48,500 at 16 entries (`doc/spec.rst`, Placed size) | estimate |
| synthesized cells | <= 96,000 | 44,282 | 44,282 | met |
| die area (outline of the RTL freeze) | <= 2,655,000 um2 | 2,654,803 um2 | 2,654,803 um2 | met |
| DRC (kit deck), LVS | clean | no marker, LVS clean | no marker (main and extra rules), LVS clean | met |
| power, workload run | 1.1 goal <= 15.5 mW | 19.47 mW | 15.28 mW | goal met |

The clock-tree rows come from `scripts/check_clock_tree.tcl` on the final
database with its extracted slow-corner parasitics, and the hold-buffer row
from `scripts/check_hold_area.tcl`. The other rows are the sign-off
command's. Release 1.0's DRC ran its main rules in the release run and its
extra rules, which a release of over 10,000 cells leaves out, in the
closing run on the same database. Release 1.1's ran both in run 130; its
release run (run 131) ran the main rules.

The outline of the frozen RTL is a 1.5:1 core of 1,969.44 x 1,311.66 um
(die 1,989.60 x 1,334.34 um, 2,654,803 um2). After routing, 1.1 uses
59.87% of the core (991,932 um2 of standard cells and 554,729 um2 of
macros; 1.0: 60.15%, 999,214 um2). The requirements' estimate of about
32,000 placed instances is not a limit. The design places about 48,500 to
49,600 instances at `DEADLINE_ENTRIES` = 16, its lowest accepted value,
mostly because the logic beside the flops came out about twice its planned
size. `doc/spec.rst` (Placed size) corrects the plan with the count of
each unit.

### Release 1.1: clock power

Release 1.0 spent 12.0 of its 19.47 mW in the clock network's buffers and
muxes: the tree builder took the kit's largest buffer, `sg13g2_buf_16`, for
almost every level and for every delay that it added, every leaf was an
`sg13g2_buf_8`, and the skew trim put 176 buffers on the leaf nets of
`clk_pe`. Release 1.1 sets a goal of 15.5 mW or less on the same workload
(a `[[goal]]` on `power_mw` in `signoff/frgw.toml`), with every target of
1.0 kept and the RTL, synthesized netlist and placement unchanged. Run 130
read **15.282 mW**, 21.5% below 1.0.

Its flow builds the tree as before, then takes every tree, leaf and delay
buffer outside the gated subtrees down one size where its output edge at
slow is faster than a bound (0.07 ns at the leaves, 0.09 ns above), keeps
the buffers behind a clock gate at their size, since those toggle only
with the gate's enable, and trims skew by delaying a whole early subtree
at its highest net. The ECO copies the driver of a clock net over the
kit's fanout limit and regroups, in every functional round, any scheduled
branch that arrives more than 0.08 ns before its plan. The record
(`runs/36_clock_power.rst`, runs 115 to 130) has the probes, the trials
judged at the tree stage and at global route, and the one given up (delays
rebuilt from `sg13g2_buf_4`, which broke the skew once globally routed).

Power by part in mW, from the sign-off's per-instance power report
(`make power-breakdown`, `scripts/power_breakdown.py`) for the two
sign-off runs, and from `scripts/stage_power.tcl`'s estimate (the stage's
database and wires at typical, with release 1.0's workload activity; on
1.0's final database it reads 19.473 mW against the sign-off's 19.474 mW)
for the trials:

| part | 1.0, sign-off (run 114) | run 124 (1.1's tree), global route | run 126 (same tree), routed, before the ECO | 1.1, sign-off (run 130) |
| --- | --- | --- | --- | --- |
| tree buffers above the leaves | 3.991 | 2.808 | 2.835 | 3.013 |
| leaf buffers | 3.911 | 2.969 | 2.987 | 3.010 |
| balancing delays | 1.998 | 0.929 | 0.923 | 0.959 |
| skew trim buffers | 1.327 | 0.118 | 0.116 | 0.203 |
| muxes, trunk, root delays, clones, groups | 0.736 | 0.601 | 0.599 | 0.632 |
| flops | 7.034 | 6.993 | 6.992 | 6.993 |
| clock gates | 0.353 | 0.350 | 0.350 | 0.350 |
| all other cells | 0.124 | 0.125 | 0.123 | 0.123 |
| all instances | 19.474 | 14.894 | 14.923 | 15.282 |

The clock network's buffers and muxes fell from 11.963 to 7.816 mW. The
ECO added 0.36 mW over the routed database (larger clock drivers for slew,
a copied clock driver, regrouped branches and their trim), which leaves the
goal 0.22 mW of room. 331 of the 349 leaves are now `sg13g2_buf_4`, and 58
of the 62 balancing delays `sg13g2_buf_8`. 1,808 of the 1,895 tree buffers
above the leaves are still `sg13g2_buf_16`: most lie in the subtrees behind
the 210 clock gates, which were kept at size.

Margins against 1.0: setup +0.217 ns against +0.352 ns, hold +0.040 ns
against +0.050 ns (functional) and +0.038 ns (shift). The setup margin
lost 0.135 ns, and its cause was read on 1.1's final database at slow
(`runs/36_clock_power.rst`, run 130):

- 1.0's limiting path (`u_tx_sched_a.state[1]` to the enable of
  `u_fab_in.g_counter[1].u_counter_gate`) now reads +0.249 ns. Its logic
  is nearly unchanged (an `sg13g2_buf_1` on 162 fF and an `sg13g2_nand2_1`
  on 110 fF with 1.37 ns of delay at its end; 1.0: 158 fF, 105 fF and
  1.35 ns), so the loss lies in the clock. Its launch register's leaf,
  `clkbuf_leaf_145_clk_core_m_regs`, was sized from `sg13g2_buf_8` to
  `sg13g2_buf_4` (83 ps edge and 0.245 ns, where 1.0 had a 52 ps edge) and
  the branch above it from `sg13g2_buf_16` to `sg13g2_buf_8`, and the
  launch clock arrives at 2.338 ns while the clock gate's clock, on the
  ungated tree, arrives at 1.506 ns. 1.0's arrivals on this path were not
  read, so the split of the loss between the two sides is not measured.
- The new limiting path, +0.217 ns, runs from
  `u_deadline.g_entry[14].state[1]` to `u_tx_sched_b.receive_left[5]`:
  7.0 ns of logic with an `sg13g2_nor4_1` on 77 fF (2.03 ns edge, 1.73 ns)
  and an `sg13g2_nand3b_1` on 56 fF (1.34 ns). Launch and capture sit on
  `sg13g2_buf_4` leaves of two branches that part at
  `clkbuf_1_1_0_clk_core_m_regs`; their nominal arrivals below that point
  differ by 8 ps, and the path loses 0.08 ns to the 5% OCV on 0.75 ns of
  unshared tree on each side. Its slack in 1.0 was not read, since 1.0's
  database was not rebuilt in this work, so the share of the clock sizing
  in it is not separated.

So the margin lost is a price of the leaf sizing, which does not look at
the setup slack of the registers below a leaf. A sizing bound that keeps
the leaves of launch registers on paths within about 0.4 ns of failing
would likely win most of it back; it was not tried, and stays open below.

## Closed and open

The design is **signed off** at the requirements' targets and **released
as 1.0** on commit `04ba196`. One `make signoff` on a clean checkout of
commit `2d9ec89` printed `SIGNOFF PASS frgw` and passed every own check
(the closing run), and one `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of the release commit rebuilt the same final database byte
for byte, passed every own check and printed `SIGNOFF PASS frgw` with the
release bars, which leave nothing open (the release run). The commits of
1.0 after its release commit changed only documents.

Release 1.1 (clock power) is **signed off and released** on commit
`26e3f66`: one `make signoff` of commit `33add7c` (run 130) printed
`SIGNOFF PASS frgw: 30 passed` with the power goal met at 15.282 mW and
passed every own check, and one `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of the release commit with an empty build folder (run
131) rebuilt the same final database byte for byte, passed every own
check and printed `SIGNOFF PASS frgw: 31 passed` with the release bars.
Its flow (`flow/`)
differs from 1.0's in the clock tree and the ECO, so a `make signoff` of
the current commit builds 1.1's tree, not 1.0's.

Closed:

- Specification, interface, review table (both reviews) and integration
  notes in `doc/`, the two Murphi models (rerun by `make model` at commit
  `c8c213a`, no error, `runs/32_model_run.rst`) and the reference model.
  The configuration after a protocol-engine reset is settled in the
  specification and the model, and tested. `doc/spec.rst` (Placement as
  built) describes where the placer put each unit, against the plan.
- RTL of every unit, frozen at commit `16160f0` with the outline above, and
  the testbench: all nine runs pass on the RTL and on the synthesized and
  final netlists, and every mutant survivor has a test or a written
  argument in `tb/notes.rst`. Every case of the test plan in
  `doc/spec.rst` names the run that exercises it, except the TMR upset
  below.
- Flow from ORFS synthesis through placement with long nets buffered,
  wire estimates fitted to extraction, clock tree with the skew schedule
  (`skew/frgw_skew_schedule.csv`, with the latencies measured on 1.1's
  final database of runs 129 and 130; 1.0's are in the file at its
  commit), clock buffers sized by their edge outside the gated subtrees, SRAM clock
  repeaters and leaf buffers moved to their registers, repair, shift-mode hold repair, routing, ECO rounds on fresh
  extractions until setup and hold meet 0.02 ns in both modes and no
  register clock pin is on a weak or distant driver, fill, GDS and the
  hand-off views (`make views`).
- Release 1.0's closing run and release run: every row of its column in
  the table above, each from an empty build folder.
- Release 1.1's sign-off run (run 130) and release run (run 131): every
  row of its column, with the power goal, each on a database made from an
  empty build folder (runs 129 and 131), the two equal byte for byte. Synthesis, placement, routing, the ECO and the
  views repeat byte for byte from one clean clone to another at the same
  thread counts (SPEF and GDS up to their time stamps).
- Own checks on the final database, each also run on a bad input that must
  fail: TMR copies counted in the final netlist, TMR upset, four-state
  reset, scan shift through all eight chains, clock tree, hold-buffer area.
- Hand-off views: the LEF and the slow, typical and fast Liberty views of
  release 1.1 (run 129) are committed in `views/` and named under
  `[[rebuilt]]` in `signoff/frgw.toml`; the sign-off command's rebuilt
  check passed on them in run 130. Release 1.0's views, which passed the
  same check in its closing and release runs (runs 108, 111 and 114), are
  those of its commit. `doc/integration.rst` gives pins, supply, clocks,
  port budgets, resets, scan and the views with 1.1's figures from run 130
  beside 1.0's.

- CI time: the landing of commit `1ce6d2f` passed CI in 388 s (the
  landings of `7c10ce2` in 813 s and of `218f141` in 695 s), within the aim
  of about 20 minutes, with the bench built as one process for each test
  (`runs/35_bench_processes.rst`).

Open:

- Release 1.1 keeps +0.217 ns of setup slack against 1.0's +0.352 ns. The
  loss is a price of the leaf sizing, which does not look at the setup
  slack of the registers below a leaf (Release 1.1 above); a slack-aware
  bound was not tried.
- Crosstalk was not analyzed: no tool of the flow or the sign-off computes
  coupling delay or glitches, and the clock trees are routed on the default
  rule with no spacing or shielding. `doc/integration.rst` (Signal
  integrity) gives the slack that the block leaves and what the chip's own
  analysis must cover.
- The sign-off's equivalence of the synthesized netlist with the RTL
  proves 27,630 of its 27,631 compare points; `u_time_xfer.status_hold[3]`
  rests on 64 random runs of 20,000 cycles with no difference
  (`doc/integration.rst`, What rests on estimates).
- The protocol core lies along the north band, away from its `fr_*` and
  `clk_pe` pins at the west edge, so the `clk_pe` tree spans the whole core
  (`doc/spec.rst`, Placement as built). A placement region for it was not
  tried.
- The TMR upset is checked only by the own `make tmr-upset` simulation of
  the POC, not by a bench run.
- The bench's simulations take 77 to 92 s against an aim of 40 s.
- Mutant 18, a flipped bit in a synchronizer of receive FIFO B, is a listed
  miss: it only delays a word by a few cycles, which no bench written from
  the specification can judge (`tb/notes.rst`). A design in which a counted
  event wins over `COUNTER_CLEAR` in the same cycle would also pass the
  bench, since the ports cannot show the cycle in which the clear acts.
- Density rules were not run at block level and the GDS holds no metal
  fill. DRC treats the SRAM macros as black boxes of the kit.
- The design is one flat level, so flat timing across a hierarchy does not
  apply.

## Using it

The test command, which CI runs (`.ci/run`), is

    make synth && make -j 5 --output-sync=target ci

Synthesis goes first on its own, since the flow's synthesis writes two files
from one recipe. The rest then runs side by side: the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL, the flow
through detailed placement with the floorplan, scan and constraint checks
(each also on a bad input that must fail), the early sign-off run on the
placed database, and the own TMR and reset checks. CI passed on the
landing of commit `1ce6d2f` in 388 s, and in 341 s on a clean clone of
`48c95bf` on a quiet machine (run 132). The bench's simulations took 77 s in
release 1.0's release run and 92 s in run 112, against an aim of 40 s.

Other targets:

| target | what it does |
| --- | --- |
| `make place` | ORFS synthesis, then our own openroad stages to `build/flow/6_place.odb` |
| `make backend` | clock tree with the skew schedule, repair, routing, ECO, fill, GDS and hand-off views |
| `make views` | the hand-off views in `build/views/`: LEF, Liberty per corner, SDC per mode, GDS, netlist, SPEF and the picture above |
| `make signoff` | everything to GDS and the views, the own checks on the final database, the whole sign-off run, recorded in `runs/signoff.csv`, and the power by part; `SIGNOFF_FLAGS=--release` adds the release bars and compares the figures with that file instead of rewriting it |
| `make update-views` | copies the LEF and Liberty views into `views/` and the picture into `runs/` after a whole run |
| `make update-schedule` | writes the measured latencies of the final database into `skew/frgw_skew_schedule.csv` |
| `make power-breakdown` | the power by part from the last sign-off run's per-instance report (`scripts/power_breakdown.py`) |
| `make own-checks` | TMR count and upset, four-state reset, scan shift, clock tree and hold area, each with its bad input |
| `make model` | the two Murphi models and the reference model's self-test (needs Debian's `rumur`) |

Every stage writes its database under `build/flow/` and reruns only when the
content of its inputs changes. `build/` may be a link to a scratch disk.

Required tools: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD, Yosys with its built-in slang front
end, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus Verilog,
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs
`rumur`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `frgw.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `tests/` | own checks (scan shift, four-state reset, TMR upset) and their bad inputs |
| `model/` | Murphi models and the reference model |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and our own Tcl stages |
| `scripts/` | floorplan, clock-tree, hold-area and TMR checks; power by part, power of a stage database, clock wire and integration timing figures; `probes/` holds the two probes of the clock-power record |
| `skew/` | the skew schedule hand-off file, with planned latency per group and columns for the measured latency, which `make update-schedule` fills |
| `views/` | the block's LEF and Liberty views (slow, typical, fast) of release 1.1's flow (run 129), generated by `make views` and copied by `make update-views`; release 1.0's are those of its commit |
| `signoff/` | sign-off configuration, locked limits and `signoff/pending` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
