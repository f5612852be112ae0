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

Figures come from the first full pass: the routed and streamed database
`build/flow/12_final.odb` of 20 December 2026, 08:37, built from the RTL of
commit `ae164f1`, and judged by `signoff run signoff/frgw.toml` (group runs
and a whole run on that database, recorded in `runs/signoff.csv`: 25 checks
pass, and mutants, slack, clocks and electrical fail). Setup slack is at the
slow corner (1.08 V, 125 C) with extracted parasitics, 5% OCV and 3% setup
uncertainty; hold is judged at every corner. The mutant figures below are
those of the bench at commit `5f008f1`.

| target | limit | measured | |
| --- | --- | --- | --- |
| clk_core at 120 MHz, setup | slack >= 0 | -0.515 ns on 12 of 17,968 endpoints | open |
| hold, every mode and corner | slack >= 0 | -0.005 ns (func, fast, 1 endpoint); -0.204 ns (shift, 78 endpoints) | open |
| insertion delay at every sink | <= 2.7 ns | clk_core 2.703 ns (8 sinks over), clk_cfg 2.036 ns, clk_pe 2.057 ns | open |
| skew outside scheduled groups | <= 0.6 ns | clk_core 0.876 ns, clk_cfg 0.279 ns, clk_pe 0.323 ns | open |
| scheduled groups at slow | within 150 ps of plan | `sram_early` 1.284 to 1.775 ns against 1.400 ns | open |
| hold buffers | < 8% of cell area | 2.07% (1,236 cells) | met |
| static IR drop per rail | <= 3% | 0.39% (4.7 mV at 17.9 mW, workload run) | met |
| receive-to-transmit latency, 64 words | <= 70 cycles | 68 | met |
| copy, 64 words, banks free | <= 66 cycles | 66 | met |
| placed instances | about 32,000 | 48,567 with `DEADLINE_ENTRIES` = 16 | open |
| synthesized cells | <= 96,000 | 44,115 | met |
| LVS, routing, antennas, grid, placement, macros | clean | clean | met |
| DRC (kit deck, main and extra rules) | no marker | no marker | met |

The outline is a 1.5:1 core of 1,962.72 x 1,307.88 um (die 1,982.88 x
1,330.56 um, 2,638,300 um2) at 53.0% utilization on the scan-replaced cells
plus macros; the routed design reads 59.6% with tree, repair and hold
buffers. `DEADLINE_ENTRIES` is at 16, its lowest accepted value, because the
design came out larger than planned (8,551 flops against about 8,000, with
the receive descriptors three times their estimate); no value from 16 to 48
reaches 32,000 placed instances.

## Closed and open

The design is **not signed off**. Every miss of the first full pass is
listed with its figure in `signoff/pending` and `tb/pending`.

Closed:

- Specification, interface, review table (both reviews) and integration
  notes in `doc/`, the two Murphi models and the reference model.
- RTL of every unit, and the testbench: all nine runs pass on the RTL and on
  the synthesized and final netlists (gate-level from random and all-ones
  starts, run with the bench of commit `ae164f1`), and reach 90% line and
  branch coverage. The control-logic mutant
  bar is met (15 of 20 caught).
- Flow from ORFS synthesis through routing, ECO, fill and GDS, with the
  skew schedule in `skew/frgw_skew_schedule.csv`.
- Sign-off checks that pass on the first full pass: lock, design, bench,
  coverage, gatesim, size, structure, equivalence, RTL match, crossings,
  placement, macros, grid, routing, antennas, power, IR drop, DRC, LVS,
  corners, parasitics, constraints, SDC, exceptions, goals.
- Own checks: TMR copies counted in the final netlist, TMR upset, four-state
  reset, scan shift through all eight chains of the final netlist, hold-buffer
  area; each is also run on a bad input that must fail.

Open:

- Setup at slow misses by 0.515 ns on host reads of the routing ways: their
  raw read data runs to the host bridge register in the east column. The fix
  is a capture register beside the ways, an RTL change, so RTL freeze is not
  declared yet.
- Hold misses in shift mode (hold repair ran with the functional constraints
  only) and one functional hold miss of 5 ps at the fast corner.
- Clock tree: clk_core skew 0.876 ns, 8 sinks 3 ps over 2.7 ns, the SRAM
  clocks 1.284 to 1.775 ns against the planned 1.4 ns, clock-pin slew of
  470 ps at typical on the deadline-entry gates, and slew, capacitance and
  fanout misses on 11 clock buffers and about 60 signal pins.
- Mutants: 24 of 30 caught against 26 needed (control mutants 15 of 20, met).
- Size: 48,567 placed instances against about 32,000 planned.
- The design is one flat level, so flat timing across a hierarchy does not
  apply.

## Using it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the flow through detailed placement with the floorplan,
scan and constraint checks (each also on a bad input that must fail), the
early sign-off run on the placed database, and the own TMR and reset checks.
CI on a clean clone of commit `547b411` passed (`.ci/run`, 36 minutes on a loaded machine).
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
| `tb/` | the self-checking top-level testbench, and `tb/pending` |
| `tests/` | own checks (scan shift, four-state reset, TMR upset) and their bad inputs |
| `model/` | Murphi models and the reference model |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and our own Tcl stages |
| `scripts/` | floorplan, clock-tree, hold-area and TMR checks |
| `skew/` | the skew schedule hand-off file |
| `signoff/` | sign-off configuration, locked limits and `signoff/pending` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
