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

![placed layout](runs/layout.png)

## Targets and results

Figures come from the closing pass (`runs/29_closing_pass.rst`): `make
signoff` in a fresh clone at commit `578c673`, with the RTL frozen at commit
`16160f0` and `DEADLINE_ENTRIES` = 16, on 20 December 2026. Its stages up to
detailed routing were built in that clone by the same command at commit
`a161ae8`, whose files for those stages are identical, so the build folder
was not empty when the final make started. The whole sign-off run is
recorded in `runs/signoff.csv`. Setup slack is at the slow corner (1.08 V,
125 C) with extracted parasitics, 5% OCV and 3% setup uncertainty, and hold
is judged at every corner in both modes.

| target | limit | measured | |
| --- | --- | --- | --- |
| clk_core at 120 MHz, setup | slack >= 0 | +0.315 ns (worst endpoint) | met |
| hold, both modes, every corner | slack >= 0 | +0.014 ns (func, fast), +0.023 ns (shift, fast) | met |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | no pin over | met |
| clock-pin slew at typical | <= 150 ps | 280 ps on 27 of 8,681 register clock pins (worst u_deadline.g_entry[6].index_q[6]) | open |
| insertion delay at every sink | <= 2.7 ns | clk_core 2.568 ns, clk_cfg 2.187 ns, clk_pe 2.077 ns | met |
| skew outside scheduled groups | <= 0.6 ns | clk_core 0.561 ns, clk_cfg 0.214 ns, clk_pe 0.389 ns | met |
| scheduled groups at slow | within 150 ps of plan | `sram_early` 1.270 to 1.402 ns (plan 1.4), loop groups 2.277 to 2.360 ns (plan 2.35) | met |
| hold buffers | < 8% of cell area | 1.50% | met |
| static IR drop per rail | <= 3% | 0.09% VDD, 0.23% VSS (static, fed at the 78 TopMetal1 pin shapes of each rail) | met |
| receive-to-transmit latency, 64 words | <= 70 cycles | 68 | met |
| copy, 64 words, banks free | <= 66 cycles | 66 | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (2 more proved equivalent) | met |
| coverage | 90% of lines and branches | coverage check passed (3 of 3 items; bench of `5c626aa` reads 96.57% of lines, 94.83% of branches) | met |
| placed instances | about 32,000 (estimate) | 49,575 placed; plan corrected to about 48,500 at 16 entries (`doc/spec.rst`, Placed size) | estimate |
| synthesized cells | <= 96,000 | 44,282 | met |
| die area (outline of the RTL freeze) | <= 2,655,000 um2 | 2,654,803 um2 | met |
| DRC (kit deck, main and extra rules), LVS | clean | no marker, LVS clean | met |
| power, workload run | reported | 20.31 mW (clock 13.18 mW) | - |

The whole run ended `SIGNOFF FAIL frgw (not signed off): 28 passed; failed: clocks`, on clock-pin slew alone, since `signoff/pending` held no row when it started. The clock-tree rows come from `scripts/check_clock_tree.tcl`
on the final database with its extracted slow-corner parasitics, and the
hold-buffer row from `scripts/check_hold_area.tcl`. The other rows are the
sign-off command's.

The outline of the frozen RTL is a 1.5:1 core of 1,969.44 x 1,311.66 um
(die 1,989.60 x 1,334.34 um, 2,654,803 um2), 60.49% utilized after routing
(1,007,863 um2 of standard cells plus the macros). The requirements'
estimate of about 32,000 placed instances is not a limit. The design
places about 48,500 to 49,600 instances at `DEADLINE_ENTRIES` = 16, its
lowest accepted value, mostly because the logic beside the flops came out
about twice its planned size. `doc/spec.rst` (Placed size) corrects the
plan with the count of each unit.

## Closed and open

The design is **not signed off**: the closing pass failed clock-pin slew at
typical, and every other check passed. From commit `4804efb` on, the tree
stage moves register-only leaf buffers to their registers; a full pass from
an empty build folder on that flow is the next run, so `signoff/pending`
holds no row and a slew miss there fails the run.

Closed:

- Specification, interface, review table (both reviews) and integration
  notes in `doc/`, the two Murphi models and the reference model. The
  configuration after a protocol-engine reset is settled in the
  specification and the model, and tested.
- RTL of every unit, frozen at commit `16160f0` with the outline above, and
  the testbench: all nine runs pass on the RTL and on the synthesized and
  final netlists, and every mutant survivor has a test or a written
  argument in `tb/notes.rst`, except one listed miss (95, a codec timing
  case the specification leaves open).
- Flow from ORFS synthesis through placement with long nets buffered,
  wire estimates fitted to extraction, clock tree with the skew schedule
  (`skew/frgw_skew_schedule.csv`), repair, shift-mode hold repair, routing,
  ECO rounds on fresh extractions until setup and hold meet 0.02 ns in both
  modes, fill, GDS and hand-off views.
- Setup, hold in both modes, electrical limits, and every clock-tree target
  of the requirements except clock-pin slew.
- Own checks on the final database, each also run on a bad input that must
  fail: TMR copies counted in the final netlist, TMR upset, four-state
  reset, scan shift through all eight chains, clock tree, hold-buffer area.

Open:

- Clock-pin slew at typical: eleven leaf nets on sg13g2_buf_16 in the
  crowded area of the deadline entries and the route unit reach 152 to
  280 ps (limit 150) in the closing pass. Their leaf buffers stand
  390 to 650 um from their registers, and routing took those nets to about
  0.27 pF. The tree stage now moves each register-only leaf buffer to its
  registers (commit `4804efb`). Routed from the closing pass's placed
  database, that left one register clock net over about 150 ps at typical,
  on a driver the ECO strengthens, against eleven
  (`runs/26_clock_slew_at_the_tree.rst`). No full pass has run with it.
- The closing pass was not one make from an empty build folder: the final
  make continued the stages of the commit before it (see above).
- The test added for mutant 103 (`tb/frgw_tb.sv`) landed after the closing
  pass and is not in its mutants figure.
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
CI passed on the landing of commit `13fc55c` (1,792 s, before the bench ran beside the flow). The same command passed in a fresh clone with an empty HOME at commit `5c626aa` in 31.5 minutes, on a machine that was also running the closing sign-off.
Other targets:

| target | what it does |
| --- | --- |
| `make place` | ORFS synthesis, then our own openroad stages to `build/flow/6_place.odb` |
| `make backend` | clock tree with the skew schedule, repair, routing, ECO, fill, GDS and hand-off views |
| `make signoff` | everything to GDS, the own checks on the final database, and the whole sign-off run |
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
| `skew/` | the skew schedule hand-off file |
| `signoff/` | sign-off configuration, locked limits and `signoff/pending` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
