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
build folder, `runs/36_clock_power.rst`). Placement is release 1.0's, so
the units lie where they did in 1.0.

## Releases

| release | commit | release run | verdict |
| --- | --- | --- | --- |
| 1.0 | `04ba196` | run 114, 21 December 2026, `make signoff SIGNOFF_FLAGS=--release` from an empty build folder (`runs/34_release_run.rst`) | `SIGNOFF PASS frgw: 31 passed` |
| 1.1 (clock power) | not released | not made | in progress, not signed off (below) |

A release is named by its commit: a clone of the repository carries no
tags. Release 1.0 stays buildable from its commit.

## Targets and results

Figures come from the release run of 1.0 (run 114,
`runs/34_release_run.rst`): `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit `04ba196` with `build/` on an empty
folder, on 21 December 2026 from 19:48 to 22:23, with the RTL frozen at
commit `16160f0` and `DEADLINE_ENTRIES` = 16. It built every stage, passed
every own check and ended `SIGNOFF PASS frgw: 31 passed` with the release
bars and exit status 0. Its databases, netlists and views equal those of
the closing run (`runs/33_closing_run.rst`, make of commit `2d9ec89`, runs
99 to 107, recorded in `runs/signoff.csv`) byte for byte, so every layout
figure below is the same in both; the bench figures are the release
run's.

Setup slack is at the slow corner (1.08 V, 125 C) with extracted parasitics,
5% OCV and 3% setup uncertainty, and hold is judged at every corner in both
modes.

| target | limit | measured | |
| --- | --- | --- | --- |
| clk_core at 120 MHz, setup | slack >= 0 | +0.352 ns (worst endpoint) | met |
| hold, both modes, every corner | slack >= 0 | +0.050 ns (func, fast), +0.038 ns (shift, fast) | met |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | no pin over | met |
| clock-pin slew at typical | <= 150 ps | 123 ps, 0 of 8,681 register clock pins over | met |
| port-register skew | <= 0.5 ns | 0.128 ns functional (clk_core, slow), 0.295 ns in shift | met |
| insertion delay at every sink | <= 2.7 ns | clk_core 2.446 ns, clk_cfg 2.223 ns, clk_pe 2.135 ns | met |
| skew outside scheduled groups | <= 0.6 ns | clk_core 0.493 ns, clk_cfg 0.244 ns, clk_pe 0.425 ns | met |
| scheduled groups at slow | within 150 ps of plan | `sram_early` 1.333 to 1.420 ns against 1.4, loop groups 2.300 to 2.406 ns against 2.35 | met |
| hold buffers | < 8% of cell area | 1.65% | met |
| static IR drop per rail | <= 3% | 0.090% VDD, 0.124% VSS (static, fed at the 78 TopMetal1 pin shapes of each rail) | met |
| receive-to-transmit latency, 64 words | <= 70 cycles | 68 | met |
| copy, 64 words, banks free | <= 66 cycles | 66 | met |
| mutants | at least 85%, 70% in control | 90% (27 of 30), control 95% (19 of 20) | met |
| coverage | 90% of lines and branches | 96.66% of lines, 94.92% of branches | met |
| placed instances | about 32,000 (estimate) | 49,153 placed; plan corrected to about 48,500 at 16 entries (`doc/spec.rst`, Placed size) | estimate |
| synthesized cells | <= 96,000 | 44,282 | met |
| die area (outline of the RTL freeze) | <= 2,655,000 um2 | 2,654,803 um2 | met |
| DRC (kit deck), LVS | clean | no marker (main rules in the release run; the extra rules, which a release of over 10,000 cells leaves out, in the closing run on the same database), LVS clean | met |
| power, workload run | reported | 19.47 mW | - |

The clock-tree rows come from `scripts/check_clock_tree.tcl` on the final
database with its extracted slow-corner parasitics, and the hold-buffer row
from `scripts/check_hold_area.tcl`. The other rows are the sign-off
command's.

The outline of the frozen RTL is a 1.5:1 core of 1,969.44 x 1,311.66 um
(die 1,989.60 x 1,334.34 um, 2,654,803 um2), 60.15% utilized after routing
(999,214 um2 of standard cells plus the macros). The requirements'
estimate of about 32,000 placed instances is not a limit. The design
places about 48,500 to 49,600 instances at `DEADLINE_ENTRIES` = 16, its
lowest accepted value, mostly because the logic beside the flops came out
about twice its planned size. `doc/spec.rst` (Placed size) corrects the
plan with the count of each unit.

### Release 1.1 in progress: clock power

Release 1.0 spent 12.0 of its 19.47 mW in the clock network's buffers and
muxes: the tree builder took the kit's largest buffer, `sg13g2_buf_16`, for
almost every level and for every delay that it added, every leaf was an
`sg13g2_buf_8`, and the skew trim put 176 buffers on the leaf nets of
`clk_pe`. Release 1.1 aims at 15.5 mW or less on the same workload (a
`[[goal]]` on `power_mw` in `signoff/frgw.toml`), with every target of 1.0
kept and the RTL, synthesized netlist and placement unchanged.

Its flow builds the tree as before, then takes every tree, leaf and delay
buffer outside the gated subtrees down one size where its output edge at
slow is faster than a bound (0.07 ns at the leaves, 0.09 ns above), and trims skew by delaying a whole
early subtree at its highest net. The record (`runs/36_clock_power.rst`,
runs 115 to 124) has the probes, the trials judged at the tree stage and at
global route, and the one given up (delays rebuilt from `sg13g2_buf_4`,
which broke the skew once globally routed). Power by part on
`scripts/stage_power.tcl`'s estimate (the stage's database and wires at
typical, with release 1.0's workload activity; on 1.0's final database it
reads 19.473 mW against the sign-off's 19.474 mW), in mW:

| part | 1.0, sign-off (run 114) | run 120, tree stage | run 120, global route | run 120, routed, ECO round 4 | run 124 (this commit's tree), global route | run 126 (same tree), routed, before the ECO |
| --- | --- | --- | --- | --- | --- | --- |
| tree buffers above the leaves | 3.991 | 2.683 | 2.716 | 2.903 | 2.808 | 2.835 |
| leaf buffers | 3.911 | 3.003 | 2.984 | 2.962 | 2.969 | 2.987 |
| balancing delays | 1.998 | 0.912 | 0.949 | 0.966 | 0.929 | 0.923 |
| skew trim buffers | 1.327 | 0.091 | 0.093 | 0.555 | 0.118 | 0.116 |
| muxes, trunk, root delays, clones, groups | 0.736 | 0.594 | 0.601 | 0.586 | 0.601 | 0.599 |
| flops | 7.034 | 6.989 | 6.993 | 6.993 | 6.993 | 6.992 |
| clock gates | 0.353 | 0.349 | 0.350 | 0.350 | 0.350 | 0.350 |
| all other cells | 0.124 | 0.118 | 0.127 | 0.125 | 0.125 | 0.123 |
| all instances | 19.474 | 14.738 | 14.814 | 15.440 | 14.894 | 14.923 |

State at this commit: run 124 kept every buffer behind a clock gate at its
size, since those toggle only with the gate's enable: slowed down, they had
pushed the gated registers late, and the delays taken out above the gates
to mend that had made the gates' clock early against the registers that
drive their enables, which had cost run 120 its setup margin. At global
route it met every clock target (skew outside the groups 0.555, 0.253 and
0.492 ns, groups within their plans), with setup +0.499 ns and hold
+0.042 ns at fast (release 1.0 at the same stage: +0.429 and +0.033 ns)
and 14.894 mW on the estimate. The ECO now also copies the driver of a
clock net over the kit's fanout limit, and regroups, in every functional
round, any scheduled branch that arrives more than 0.08 ns before its
plan; a round is not met while one does.

Run 126 made that flow from release 1.0's placement: global route as in
run 124, detailed routing with no violation, and 14.923 mW on the routed
database before the ECO (clock network 7.459 mW, release 1.0: 11.963 mW).
Its ECO regrouped one `sram_early` and three `host_request` branches and
met setup and hold in its third round (+0.217 ns and +0.040 ns on that
round's extraction, against 1.0's +0.352 ns and +0.038 ns at sign-off),
then stopped on a variable name, now mended; its second try was lost with
the machine, build folder included. Run 127, the make of commit `7131463`
from an empty build folder, rebuilt the same tree and global route
(563 buffers sized down; setup +0.499 ns, hold +0.042 ns, no overflow)
and went on to its final database at 14:54: routing with no violation,
the same ECO rounds as run 126 (met in round 3, setup +0.217 ns and hold
+0.040 ns functional, hold +0.033 ns in shift) and the GDS. Its clock
targets, power and views have not been read from that database yet.

Run 129 made the same flow again from an empty build folder (make of
commit `1ce6d2f`, 16:35 to 17:21, after the machine was replaced): the
same global route, ECO rounds and met figures as run 127, then the views.
On its final database with the slow extraction, the clock-tree check
passed (insertion at most 2.486, 2.440 and 2.226 ns on `clk_core`,
`clk_cfg` and `clk_pe`; skew outside the groups 0.581, 0.321 and
0.415 ns; `sram_early` 1.341 to 1.435 ns, `copy_log_request` 2.486 ns,
`host_request` 2.353 to 2.396 ns) and the hold-area check passed (1.97%).
`views/` and `runs/layout.png` are now run 129's. Release 1.1 has no
sign-off run and no release run yet, and the targets table above is
release 1.0's. The record of every run is in `runs/36_clock_power.rst`.

## Closed and open

The design is **signed off** at the requirements' targets and **released
as 1.0** on commit `04ba196`. One `make signoff` on a clean checkout of
commit `2d9ec89` printed `SIGNOFF PASS frgw` and passed every own check
(the closing run), and one `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of the release commit rebuilt the same final database byte
for byte, passed every own check and printed `SIGNOFF PASS frgw` with the
release bars, which leave nothing open (the release run). The commits of
1.0 after its release commit changed only documents. Release 1.1, below,
is in progress and not signed off: its flow (`flow/`) differs from 1.0's
in the clock tree and the ECO, so a `make signoff` of the current commit
builds 1.1's tree, not 1.0's.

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
  (`skew/frgw_skew_schedule.csv`, with the latencies measured in the
  closing run, whose tree the release run rebuilt unchanged), SRAM clock
  repeaters and leaf buffers moved to their registers, repair, shift-mode hold repair, routing, ECO rounds on fresh
  extractions until setup and hold meet 0.02 ns in both modes and no
  register clock pin is on a weak or distant driver, fill, GDS and the
  hand-off views (`make views`).
- The closing run and the release run: every row of the table above, each
  from an empty build folder. Synthesis, placement, routing, the ECO and the
  views repeat byte for byte from one clean clone to another at the same
  thread counts (SPEF and GDS up to their time stamps).
- Own checks on the final database, each also run on a bad input that must
  fail: TMR copies counted in the final netlist, TMR upset, four-state
  reset, scan shift through all eight chains, clock tree, hold-buffer area.
- Hand-off views: the LEF and the slow, typical and fast Liberty views of
  the closing run are committed in `views/` and named under `[[rebuilt]]`
  in `signoff/frgw.toml`. The sign-off command's rebuilt check passed on
  them against the closing run's own views (`signoff run --only rebuilt`,
  run 108), and again in the release runs (runs 111 and 114).
  `doc/integration.rst` gives pins, supply, clocks, port budgets, resets,
  scan and the views with the closing run's figures, which the release run
  repeats.

- CI time: the landing of commit `1ce6d2f` passed CI in 388 s (the
  landings of `7c10ce2` in 813 s and of `218f141` in 695 s), within the aim
  of about 20 minutes, with the bench built as one process for each test
  (`runs/35_bench_processes.rst`).

Open:

- Release 1.1 (clock power) is not finished: its flow has not yet given a
  final database, and it has had no sign-off and no release run (below).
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
landing of commit `1ce6d2f` in 388 s, and in 348 s on a clean clone of
`7131463` on a quiet machine (run 128). The bench's simulations took 77 s in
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
