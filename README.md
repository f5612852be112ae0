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
repeater flow's trial (run 95, `runs/31_repeater_flow.rst`).

## Targets and results

Figures come from the clean pass (`runs/30_clean_pass.rst`): `make signoff`
in a fresh clone of commit `a9d88b9` with `build/` on an empty folder, on
21 December 2026, with the RTL frozen at commit `16160f0` and
`DEADLINE_ENTRIES` = 16. Its whole sign-off run ended `SIGNOFF PASS frgw:
29 passed` and is recorded in `runs/signoff.csv`, but the make failed on
one own check, the clock-tree check's `sram_early` group (row marked open).
Setup slack is at the slow corner (1.08 V, 125 C) with extracted parasitics,
5% OCV and 3% setup uncertainty, and hold is judged at every corner in both
modes.

| target | limit | measured | |
| --- | --- | --- | --- |
| clk_core at 120 MHz, setup | slack >= 0 | +0.160 ns (worst endpoint) | met |
| hold, both modes, every corner | slack >= 0 | +0.051 ns (func, fast), +0.051 ns (shift, fast) | met |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | no pin over | met |
| clock-pin slew at typical | <= 150 ps | 136 ps, 0 of 8,681 register clock pins over | met |
| port-register skew | <= 0.5 ns | 0.182 ns functional (clk_cfg, slow), 0.285 ns in shift | met |
| insertion delay at every sink | <= 2.7 ns | clk_core 2.513 ns, clk_cfg 2.241 ns, clk_pe 2.121 ns | met |
| skew outside scheduled groups | <= 0.6 ns | clk_core 0.521 ns, clk_cfg 0.268 ns, clk_pe 0.405 ns | met |
| scheduled groups at slow | within 150 ps of plan | `sram_early` 1.205 to 1.387 ns against 1.4 (one pin 45 ps early), loop groups 2.290 to 2.415 ns against 2.35 | open |
| hold buffers | < 8% of cell area | 1.49% | met |
| static IR drop per rail | <= 3% | 0.09% VDD, 0.20% VSS (static, fed at the 78 TopMetal1 pin shapes of each rail) | met |
| receive-to-transmit latency, 64 words | <= 70 cycles | 68 | met |
| copy, 64 words, banks free | <= 66 cycles | 66 | met |
| mutants | at least 85%, 70% in control | 90% (27 of 30), control 90% (18 of 20) | met |
| coverage | 90% of lines and branches | 96.57% of lines, 94.83% of branches | met |
| placed instances | about 32,000 (estimate) | 49,073 placed; plan corrected to about 48,500 at 16 entries (`doc/spec.rst`, Placed size) | estimate |
| synthesized cells | <= 96,000 | 44,282 | met |
| die area (outline of the RTL freeze) | <= 2,655,000 um2 | 2,654,803 um2 | met |
| DRC (kit deck, main and extra rules), LVS | clean | no marker, LVS clean | met |
| power, workload run | reported | 19.64 mW (clock 12.52 mW) | - |

The clock-tree rows come from `scripts/check_clock_tree.tcl` on the final
database with its extracted slow-corner parasitics, and the hold-buffer row
from `scripts/check_hold_area.tcl`. The other rows are the sign-off
command's.

The miss has a fix in the tree stage (commit `d63706a`): each SRAM's first
clock stages run from its tap to the pin with an sg13g2_buf_8 every 250 um.
That flow, run from the clean pass's placed database (runs 90 to 95,
`runs/30_clean_pass.rst` and `runs/31_repeater_flow.rst`), met its ECO
floors in round 3 (setup +0.332 ns, hold +0.051 ns functional and +0.025 ns
in shift, on the flow's own extraction), and on its final database the
clock-tree check passed with every SRAM clock pin at 1.333 to 1.420 ns
against 1.4. The sign-off command's timing checks on that database (run 96)
then found one register clock pin at 156 ps at typical, 6 ps over the bar.
That register lay 230 um from the other four of its leaf net and from their
sg13g2_buf_16, and the ECO now gives such registers a driver of their own.

The outline of the frozen RTL is a 1.5:1 core of 1,969.44 x 1,311.66 um
(die 1,989.60 x 1,334.34 um, 2,654,803 um2), 60.12% utilized after routing
(998,441 um2 of standard cells plus the macros). The requirements'
estimate of about 32,000 placed instances is not a limit. The design
places about 48,500 to 49,600 instances at `DEADLINE_ENTRIES` = 16, its
lowest accepted value, mostly because the logic beside the flops came out
about twice its planned size. `doc/spec.rst` (Placed size) corrects the
plan with the count of each unit.

## Closed and open

The design is **not signed off**, since a closing run must also pass every
own check on its final database. The clean pass from an empty build folder
ended `SIGNOFF PASS frgw` on all 29 checks, but the clock-tree check
found the SRAM clock of the second routing way 45 ps earlier than its group
allows. The repeater flow closes that check on a trial. The trial then missed the
clock-pin slew by 6 ps on one register apart from its leaf net, and one
ECO step with the new split brought that pin to 33 ps on our own timing
session (run 97). A clean `make signoff` of commit `b171d23`, which
carries that split, is the next closing run.

Closed:

- Specification, interface, review table (both reviews) and integration
  notes in `doc/`, the two Murphi models (rerun by `make model` at commit
  `c8c213a`, no error, `runs/32_model_run.rst`) and the reference model. The configuration after a
  protocol-engine reset is settled in the specification and the model, and
  tested.
- RTL of every unit, frozen at commit `16160f0` with the outline above, and
  the testbench: all nine runs pass on the RTL and on the synthesized and
  final netlists, and every mutant survivor has a test or a written
  argument in `tb/notes.rst`. Mutant 95 now has a check, which was seen to
  fail on the mutant built by hand and is not yet counted by a mutants run.
- Flow from ORFS synthesis through placement with long nets buffered,
  wire estimates fitted to extraction, clock tree with the skew schedule
  (`skew/frgw_skew_schedule.csv`) and leaf buffers moved to their
  registers, repair, shift-mode hold repair, routing, ECO rounds on fresh
  extractions until setup and hold meet 0.02 ns in both modes, fill, GDS
  and the hand-off views (`make views`).
- In the clean pass: setup, hold in both modes, electrical limits,
  clock-pin slew, port-register skew, insertion delay, skew, hold-buffer
  area, IR drop, latency, mutants, coverage, DRC and LVS, all as the table
  shows. Synthesis and placement repeat byte for byte from one clean clone
  to another.
- Own checks on the final database, each also run on a bad input that must
  fail: TMR copies counted in the final netlist, TMR upset, four-state
  reset, scan shift through all eight chains, clock tree, hold-buffer area.

Open:

- The `sram_early` group of the clock-tree check in the clean pass's table
  (see above).
- Release 1.0: `make views` builds the hand-off views, but no views are
  committed in `views/` yet and `signoff/frgw.toml` names none under
  `[[rebuilt]]`, since they must come from the flow that closes. The
  release run, `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout, has not run, so nothing is tagged.
- The figures in `doc/integration.rst` are the closing pass's.
- CI took 1,500 s on its last landing against an aim of about 20
  minutes, and the bench's simulations 76 s against 40 s.
- Cases of the test plan that no bench run exercises, each marked in
  `doc/spec.rst` (Test plan): the TMR upset (checked only by the own
  `make tmr-upset` simulation of the POC), the first access at the bus
  pins after any reset and at every port after `rst_pe_n`, and five
  collisions of `doc/interface.rst` (two pending entries for one slot, a
  claim with every entry in use, `COUNTER_CLEAR` against a counted event,
  a POC state change against a write of `IRQ_STATUS[2]`, a host table
  write in the cycle of a lookup). This list comes from reading the bench,
  not from a coverage report.
- Mutant 18, a flipped bit in a synchronizer of receive FIFO B, is a listed
  miss: it only delays a word by a few cycles, which no bench written from
  the specification can judge (`tb/notes.rst`).
- The design is one flat level, so flat timing across a hierarchy does not
  apply.

## Using it

The test command, which CI runs (`.ci/run`), is

    make synth && make -j 5 --output-sync=target ci

Synthesis goes first on its own, since the flow's synthesis writes two files
from one recipe. The rest then runs side by side. It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the flow through detailed placement with the floorplan,
scan and constraint checks (each also on a bad input that must fail), the
early sign-off run on the placed database, and the own TMR and reset checks.
CI passed on the landing of commit `27bed42` in 1,500 s, over the aim of
about 20 minutes. The bench's simulations took 76 s in the clean pass's
sign-off run, against an aim of 40 s.
Other targets:

| target | what it does |
| --- | --- |
| `make place` | ORFS synthesis, then our own openroad stages to `build/flow/6_place.odb` |
| `make backend` | clock tree with the skew schedule, repair, routing, ECO, fill, GDS and hand-off views |
| `make views` | the hand-off views in `build/views/`: LEF, Liberty per corner, SDC per mode, GDS, netlist, SPEF and the picture above |
| `make signoff` | everything to GDS and the views, the own checks on the final database, and the whole sign-off run, recorded in `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` adds the release bars |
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
| `views/` | the block's LEF and Liberty views (slow, typical, fast) from `make views`, once committed by `make update-views` |
| `signoff/` | sign-off configuration, locked limits and `signoff/pending` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
