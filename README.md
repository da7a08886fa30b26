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

The picture shows the trial netlist after global placement: two rows of five
SRAMs turned by 90 degrees, the logic spine between them and the channels
between the columns.

## Status

**Not signed off.** The trial netlist is complete at full size and placed on
its floorplan. Clock tree, routing, GDS and the whole sign-off run are not done
yet, and `signoff/pending` lists every check that cannot pass before them.

The table gives each target against the measured result. Bench figures come
from `signoff run --only lock,design,bench,mutants` in a CI run of commit
815124f, whose RTL, bench and cases equal those of c766421. Placement figures
come from run 2 of `runs/runs.rst`, at commit c766421 (`make place`, eight
threads).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Longest half-iteration | 580 cycles | 543 (W = 12), 555 (W = 24) | bench, `tests/halfiter_bound.sh` |
| Throughput, cap 4, early stop off | 71 Mbit/s | 77.15 Mbit/s | bench, workload run |
| Bench runs | all pass | 12 of 12 | sign-off `bench` |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 75% | sign-off `mutants` |
| No unknown control output after reset | none | none | `tests/xprop_reset.sh` |
| Line and branch coverage | 90% | 99.6% of lines, 99.1% of branches | sign-off `coverage`, commit 815124f |
| WNS on `clk` at global placement | -0.625 ns | 0.000 ns | run 2 |
| Metric loop slack at placement | 0.5 ns | 0.380 ns at global placement, 0.20 ns after detailed placement (missed by 0.12 and 0.30 ns) | runs 2 and 4 |
| Metric loop, maximum RC and kit update | 0.5 ns | 0.451 ns from placement (missed by 0.05 ns); -7.804 ns from a congested global route | runs 2 and 5, `scripts/loop_margin.tcl` |
| Global route overflow | 0 | 175,163 (met1 112%, met2 106% of capacity) | run 5 |
| Utilization by the specification's rule | 46% | 45.50% (49.86% with the flow's buffers) | run 2, `scripts/check_floorplan.tcl` |
| Synthesized cells | 120,000 (1.5 x 80,000) | 121,782 (missed by 1.5%) | run 2 |
| Placed cells | about 40,000 (estimate) | 130,396 | run 2 |
| Standard-cell area at placement | - | 981,225 um2 | run 2 |

The placed trial netlist does not route: its global route ends with an
overflow of 175,163, because about 130,000 cells share the spine and channels
while the macros block met1 to met3 over 59% of the core. That is the first
item of the next stage (`runs/03_trial_route.rst`).

Open items, each with its figure in `signoff/pending`: the metric loop at
placement (0.12 ns short at global placement, 0.30 ns after detailed
placement) and at global route, the synthesized cell count,
the workers' placement by column, scan stitching, and every check
that needs a routed database. The specification's own turbo permutation,
puncture patterns and channel interleaver stand in for those of IEEE 1901,
which were not found, so decoding the standard's frames is open too.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tdec` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | own tests and the generated bench cases (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | floorplan check and metric loop margin |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, flow and design review |
| `runs/` | table of runs and their records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, `jq`, Python 3 with NumPy, and the sky130A
PDK in `$PDK_ROOT`.

## Test command

    make ci

This runs, side by side, the sign-off command's lock, design, bench and
mutant checks with the own tests (`make ci-function`, four threads), and the
flow through global placement with the early sign-off run and the floorplan
check (`make ci-layout`, eight threads). `.ci/run` installs what is missing
and calls it. `make place`, `make early` and `make loop-margin` run parts of
it, and `make cases` regenerates the bench cases from the model.
