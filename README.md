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

**Not signed off.** RTL is frozen (see below). The first full pass has
reached GDS and a whole sign-off run: run 22, the committed flow of commit
547817e rebuilt from synthesis, with two passes of detailed routing on a
global route that still had 25,457 of overflow. The sign-off verdict on it is
SIGNOFF OPEN: 23 checks pass, and routing, DRC, LVS, antennas, slack,
clocks and electrical checks are open, each with its figure in
`signoff/pending`. The checks that do not wait for a clean route pass,
among them gate-level simulation, equivalence, crossings, placement,
macros, the power grid, static IR drop (0.856%), parasitics and corners.
The route is the open work. Global routing leaves
overflow in the spine and over the macros beside columns c1 to c3 (runs 22
to 24, `runs/07_first_routed.rst`, `doc/tdec_congestion.png`), and two
passes of detailed routing left 25,727 DRC markers and 3,774 LVS shorts
(`doc/tdec_routed.png`).

The table gives each target against the measured result. Bench figures come
from the whole sign-off run of run 22. Layout figures come from the runs of
`runs/runs.rst` named in the last column, at the slow corner unless stated.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Longest half-iteration | 580 cycles | 543 (W = 12), 555 (W = 24) | bench, `tests/halfiter_bound.sh` |
| Throughput, cap 4, early stop off | 71 Mbit/s | 77.15 Mbit/s | bench, workload run |
| Bench runs | all pass | 16 of 16 items | sign-off `bench`, run 22 |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 75% | sign-off `mutants`, run 22 |
| Line and branch coverage | 90% | passes (3 of 3 items) | sign-off `coverage`, run 22 |
| No unknown output after reset, and after a cap-1 block from unknown memories | none | none | `tests/xprop_reset.sh` |
| Synthesized cells, buffers and ties aside | 120,000 (1.5 x 80,000) | 100,430 | sign-off `size`, run 22 |
| Placed cells | about 40,000 (estimate) | 117,329 after the clock tree | run 22 |
| Utilization by the specification's rule | 46% | 45.48% (scan-inserted netlist) | run 22, `scripts/utilization.tcl` |
| Metric loop slack | 0.5 ns | 1.877 ns (maximum RC with the kit update, wires from the placement) | run 22 final database, `scripts/loop_margin.tcl` |
| Scan chains | 8, equal within one flop | 1,725 to 1,726 flops, one lockup latch; shift passes on the routed netlist | run 22, `tests/scan_shift.sh` |
| Gated flops | 90% | 99.56% | run 22, `scripts/gated_flops.tcl` |
| Idle standard-cell power against the workload's | 15% | 1.47% (3.132 of 212.742 mW, typical corner) | run 22, `scripts/idle_power.tcl` |
| Instances of the families the kit update bans | 5% (hold strategy revisited above) | 1,446 (1.232%) | run 22, `scripts/banned_cells.tcl` |
| Setup WNS, func | 0 | -2.681 ns at ss (+2.479 tt, +4.102 ff) | sign-off `slack`, run 22 |
| Hold, func and shift | 0 | -0.996 and -3.599 ns at ss, misses at every corner | sign-off `slack`, run 22 |
| Static IR drop | 2% | 0.856% (15.4 mV) | sign-off `ir`, run 22 |
| Global route overflow | 0 | 25,457 after 12 iterations with met1 at 0.45 | run 22 |
| Detailed routing violations | 0 | 123,812 after two passes (router), 34,986 (sign-off `routing`) | run 22 |
| DRC markers | 0 | 25,727 | sign-off `drc`, run 22 |
| LVS | clean | 3,774 shorts, no opens | sign-off `lvs`, run 22 |
| Antenna | 0 | 1,101 nets over the ratio | sign-off `antenna`, run 22 |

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
routing leaves overflow and two passes of detailed routing do not clean up,
see `runs/07_first_routed.rst`), and with it DRC, LVS, antennas, routed
slack, clock slew and port skew, and electrical limits; the unit-gate
enables, which miss by up to 0.850 ns on the routed database; port buffers
on the scan outputs, which the flow adds since commit 491a6bd but no routed
run has yet; the workers' placement by column; and the timing ECO
on the routed database, which waits for a clean route. The specification's
own turbo permutation, puncture patterns and channel interleaver stand in
for those of IEEE 1901, which were not found, so decoding the standard's
frames is open too.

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
on the final database. It took about two and a half hours for run 22 and
runs outside CI; `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. `make cases` regenerates the bench cases from the model.
