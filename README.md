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
`scripts/unit_picture.py` (`make views`) from the final database of the
closing run (run 106, `runs/33_closing_run.rst`), which the release run
rebuilt byte for byte (run 114, `runs/34_release_run.rst`).

## Targets and results

Figures come from the release run of 1.0 (run 114,
`runs/34_release_run.rst`): `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit `04ba196` (tag `v1.0`) with `build/` on an empty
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

## Closed and open

The design is **signed off** at the requirements' targets and **released
as 1.0**, tag `v1.0` on commit `04ba196`. One `make signoff` on a clean
checkout of commit `2d9ec89` printed `SIGNOFF PASS frgw` and passed every
own check (the closing run), and one `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of the tagged commit rebuilt
the same final database byte for byte, passed every own check and printed
`SIGNOFF PASS frgw` with the release bars, which leave nothing open (the
release run). Commits after the tag change only documents.

Closed:

- Specification, interface, review table (both reviews) and integration
  notes in `doc/`, the two Murphi models (rerun by `make model` at commit
  `c8c213a`, no error, `runs/32_model_run.rst`) and the reference model.
  The configuration after a protocol-engine reset is settled in the
  specification and the model, and tested.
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

Open:

- The TMR upset is checked only by the own `make tmr-upset` simulation of
  the POC, not by a bench run.
- CI took 1,468 to 1,691 s on its landings before commit `5421716`,
  against an aim of about 20 minutes. Its longest part, the sign-off
  command's bench group, then took 723 s instead of 1,473 s, once the bench
  ran each test in a process of its own (run 112,
  `runs/35_bench_processes.rst`), and a whole CI run on this machine 869 s
  instead of 1,567 s (run 113). The landings' CI has not yet run this
  bench, so the item stays open until it does. The bench's simulations
  take 77 to 92 s against 40 s.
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
landing of commit `ea0d808` in 1,468 s, over the aim of about 20 minutes,
with the bench group as its longest part. That group now takes 723 s
instead of 1,473 s (run 112), and CI on this machine 869 s (run 113). The
bench's simulations took 77 s in the release run's sign-off and 92 s in
run 112, against an aim of 40 s.

Other targets:

| target | what it does |
| --- | --- |
| `make place` | ORFS synthesis, then our own openroad stages to `build/flow/6_place.odb` |
| `make backend` | clock tree with the skew schedule, repair, routing, ECO, fill, GDS and hand-off views |
| `make views` | the hand-off views in `build/views/`: LEF, Liberty per corner, SDC per mode, GDS, netlist, SPEF and the picture above |
| `make signoff` | everything to GDS and the views, the own checks on the final database, and the whole sign-off run, recorded in `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` adds the release bars and compares the figures with that file instead of rewriting it |
| `make update-views` | copies the LEF and Liberty views into `views/` and the picture into `runs/` after a whole run |
| `make update-schedule` | writes the measured latencies of the final database into `skew/frgw_skew_schedule.csv` |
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
| `scripts/` | floorplan, clock-tree, hold-area and TMR checks |
| `skew/` | the skew schedule hand-off file, with planned latency per group and columns for the measured latency, which `make update-schedule` fills |
| `views/` | the block's LEF and Liberty views (slow, typical, fast) of the closing run and release 1.0, generated by `make views` and copied by `make update-views` |
| `signoff/` | sign-off configuration, locked limits and `signoff/pending` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
