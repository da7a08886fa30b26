# tdec: HomePlug AV2 demapper and turbo decoder

`tdec` is the demapper and turbo decoder of a HomePlug AV2 powerline modem
receiver. It takes equalized OFDM carriers on a 46-bit stream, computes 3-bit
max-log LLRs from the active tone map, deinterleaves and combines them into a
two-slot channel buffer, and decodes 520-byte FEC blocks of the duo-binary
8-state turbo code with four max-log-MAP workers over parallel windows. Decoded
blocks leave on a 32-bit stream with a status word, and software controls the
block over APB3. The block is hardened flat in sky130hd at 80 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Placed design, cells coloured by unit](doc/tdec_placed.png)

The picture shows run 15 after global placement, cells coloured by unit:
two rows of five SRAMs turned by 90 degrees, the logic spine between them
with the four workers as the largest areas, and the channels between the
columns, which hold logic only in a strip beside each mouth.

## Status

**Not signed off.** RTL is frozen (see below). The first full pass reached
detailed routing (run 19, settings of commit 04e5c9b), but the route does
not converge. Global routing ended with 9,243 of overflow, and three passes
of detailed routing left 225,565 violations, three quarters of them shorts
and spacing on met1, where the global router had been given too much
capacity. Routed again with met1 held at 0.45, the committed placement
settings (run 15's tree, commit 5dc4ac8) give 26,409 of overflow, mostly on
met1 and met3 in the spine, which holds two thirds of its area in cells
(`runs/06_routability.rst`, `doc/tdec_congestion.png`). No GDS has been
streamed and no whole sign-off run made, so DRC, LVS, IR drop and routed
timing are not measured. A sign-off run of selected checks on run 10's
clock-tree database passed gate-level simulation, equivalence, RTL checks,
crossings, placement, macros and size.

The table gives each target against the measured result. Bench figures come
from `signoff run --only lock,design,bench,mutants,coverage` in the CI
rehearsal of commit 5dc4ac8. Layout
figures come from the runs of `runs/runs.rst` named in the last column, all
at the slow corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Longest half-iteration | 580 cycles | 543 (W = 12), 555 (W = 24) | bench, `tests/halfiter_bound.sh` |
| Throughput, cap 4, early stop off | 71 Mbit/s | 77.15 Mbit/s | bench, workload run |
| Bench runs | all pass | 12 of 12 | sign-off `bench` |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 75% | sign-off `mutants` |
| Line and branch coverage | 90% | passes (3 of 3 items) | sign-off `coverage` |
| No unknown output after reset, and after a cap-1 block from unknown memories | none | none | `tests/xprop_reset.sh` |
| Synthesized cells | 120,000 (1.5 x 80,000) | 105,320 | run 10, sign-off `size` |
| Placed cells | about 40,000 (estimate) | 117,329 after the clock tree | run 15 |
| Utilization by the specification's rule | 46% | 45.24% (scan-inserted netlist) | run 10, `scripts/utilization.tcl` |
| Metric loop slack at placement | 0.5 ns | 2.571 ns (maximum RC), 2.300 ns with the kit update | run 8, `scripts/loop_margin.tcl` |
| Scan chains | 8, equal within one flop | 1,725 to 1,726 flops, one lockup latch | run 19, `scripts/check_floorplan.tcl` |
| Gated flops | 90% | 99.56% | run 11 clock tree, `scripts/gated_flops.tcl` |
| Idle standard-cell power against the workload's | 15% | 1.64% (3.22 of 195.94 mW, typical corner, placement parasitics) | run 11 clock tree, `scripts/idle_power.tcl` |
| Instances of the families the kit update bans | 5% (hold strategy revisited above) | 1,484 (1.27%) | run 11 clock tree, `scripts/banned_cells.tcl` |
| WNS on `clk` after the clock tree | 0 | 0.000 ns; the unit-gate enables missed by 0.083 to 1.501 ns in runs 18 to 20 | run 15 |
| Worst hold after the clock tree | 0 | -0.060 ns, fast corner | run 15 |
| Clock insertion at the registers | - | 6.0 to 7.5 ns | run 8, `scripts/clock_report.tcl` |
| Global route overflow | 0 | 26,409 after 12 iterations with met1 at 0.45 (usage 66.3%); 9,243 with met1 at 0.2 | run 15's tree alone; run 19 |
| Detailed routing violations | 0 | 225,565 after three passes | run 19 |
| Gate-level simulation, equivalence, crossings | pass | pass on the clock-tree database | run 10, sign-off `--only` |

RTL freeze is declared with this landing, on the RTL of commit 2ac9d70. One
change has followed with a reason from a report: the channel buffer's gate
enable no longer depends on `car_valid` (commit 3f77b1b, row `cts_gating` of
`signoff/pending`); runs 12 on include it. The scan-inserted netlist holds
821,315 um2 of standard cells, and the specification's rule at 46% gives a
core of 2437.54 x 1901.28 um (aspect 1.28, spine 503.20 um, channels
69.92 um). The flow sizes the core from the synthesized area with every flop
counted as a scan flop and builds 2437.54 x 1912.16 um, 45.24% by the rule.
From here on an RTL change needs a reason from a report, a review or a
failing test.

Open items, each with its figure in `signoff/pending`: routability (global
routing does not converge and detailed routing does not clean up, see
`runs/06_routability.rst`), the unit-gate enables after the tree, the
workers' placement by column, antennas, and every sign-off check that needs
a clean routed database or GDS. The specification's own turbo
permutation, puncture patterns and channel interleaver stand in for those of
IEEE 1901, which were not found, so decoding the standard's frames is open
too.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tdec` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | own tests and the generated bench cases (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings by stage and the project's Tcl hooks |
| `scripts/` | floorplan and scan check, loop margin, clock report, own figures |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, flow, test plan and design review |
| `runs/` | table of runs and their records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, `jq`, Python 3 with NumPy, and the sky130A
PDK in `$PDK_ROOT`.

## Test command

    make ci

This runs, side by side, the sign-off command's lock, design, bench, mutant
and coverage checks with the own tests (`make ci-function`, four threads),
and the flow through global placement and scan stitching with the early
sign-off run and the floorplan and scan check (`make ci-layout`, eight
threads). `.ci/run` installs what is missing and calls it. `make signoff`
rebuilds the design to GDS, runs the whole sign-off and then the own scripts
on the final database; it takes hours and runs outside CI. `make cases`
regenerates the bench cases from the model.
