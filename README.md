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

Figures come from the second full pass, built from the RTL frozen at commit
`16160f0` with `DEADLINE_ENTRIES` = 16 and the flow of commit `a1e5af7`:
the final database of 15:32 on 20 December 2026, judged by a whole
`signoff run signoff/frgw.toml` recorded in `runs/signoff.csv` and
`runs/24_signoff_runs.rst`. Setup slack is at the slow corner (1.08 V,
125 C) with extracted parasitics, 5% OCV and 3% setup uncertainty, and hold
is judged at every corner in both modes.

| target | limit | measured | |
| --- | --- | --- | --- |
| clk_core at 120 MHz, setup | slack >= 0 | -0.094 ns on 2 of 18,221 endpoints (TNS -0.127 ns) | open |
| hold, both modes, every corner | slack >= 0 | +0.001 ns (func, fast) | met |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | no pin over | met |
| clock-pin slew at typical | <= 150 ps | 285 ps on 97 of 8,681 register clock pins | open |
| insertion delay at every sink | <= 2.7 ns | clk_core 2.452 ns, clk_cfg 2.054 ns, clk_pe 2.222 ns | met |
| skew outside scheduled groups | <= 0.6 ns | clk_core 0.494 ns, clk_cfg 0.294 ns, clk_pe 0.411 ns | met |
| scheduled groups at slow | within 150 ps of plan | `sram_early` 1.329 to 1.453 ns (plan 1.4), loop groups 2.296 to 2.452 ns (plan 2.35) | met |
| hold buffers | < 8% of cell area | 1.86% (1,123 cells) | met |
| static IR drop per rail | <= 3% | 0.20% VDD, 0.25% VSS (static, fed at the 78 TopMetal1 pin shapes of each rail) | met |
| receive-to-transmit latency, 64 words | <= 70 cycles | 68 | met |
| copy, 64 words, banks free | <= 66 cycles | 66 | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | met |
| coverage | 90% of lines and branches | 96.57% of lines, 94.74% of branches | met |
| placed instances | about 32,000 | 48,524 with `DEADLINE_ENTRIES` = 16 | open |
| synthesized cells | <= 96,000 | 44,282 | met |
| DRC (kit deck, main and extra rules), LVS | clean | no marker, LVS clean | met |
| power, workload run | reported | 18.06 mW | - |

The whole run ended `SIGNOFF OPEN frgw (not signed off): 27 passed; open:
slack, clocks`. The clock-tree rows come from `scripts/check_clock_tree.tcl` on the final
database with its extracted slow-corner parasitics, and the hold-buffer row
from `scripts/check_hold_area.tcl`. The other rows are the sign-off
command's.

The outline of the frozen RTL is a 1.5:1 core of 1,969.44 x 1,311.66 um
(die 1,989.60 x 1,334.34 um, 2,654,803 um2) at 53.05% utilization on the
scan-replaced cells plus macros. `DEADLINE_ENTRIES` is at 16, its lowest
accepted value, because the design came out larger than planned (8,681
flops against about 8,000, with the receive descriptors three times their
estimate), so no value from 16 to 48 reaches 32,000 placed instances.

## Closed and open

The design is **not signed off**. Every miss is listed with its figure in
`signoff/pending`.

Closed:

- Specification, interface, review table (both reviews) and integration
  notes in `doc/`, the two Murphi models and the reference model.
- RTL of every unit, frozen at commit `16160f0` with the outline above, and
  the testbench: all nine runs pass on the RTL and on the synthesized and
  final netlists, reach 90% line and branch coverage, and catch 26 of 30
  mutants.
- Flow from ORFS synthesis through placement, clock tree with the skew
  schedule (`skew/frgw_skew_schedule.csv`), repair, shift-mode hold repair,
  routing, a three-round ECO, fill, GDS and hand-off views.
- Hold in both modes, electrical limits, and every clock-tree target of the
  requirements except clock-pin slew.
- Own checks on the final database, each also run on a bad input that must
  fail: TMR copies counted in the final netlist, TMR upset, four-state
  reset, scan shift through all eight chains, clock tree, hold-buffer area.

Open:

- Setup at slow misses by 0.094 ns on 2 endpoints. The last ECO round sizes
  on the parasitics from before its own reroute, and the rerouted nets come
  back slower. A further sizing round on the routed database is the next
  step.
- Clock-pin slew at typical is 285 ps on 97 register clock pins, on leaf
  nets whose registers lie apart. The tree stage bounds slew at 0.15 ns at
  slow on placement estimates, which routing exceeds.
- Size: 48,524 placed instances against about 32,000 planned.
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
CI passed on the landing of commit `69043ad` (`.ci/run`, 948 s).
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
