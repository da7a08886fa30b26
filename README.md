# tdec: HomePlug AV2 demapper and turbo decoder

`tdec` is the demapper and turbo decoder of a HomePlug AV2 powerline modem
receiver. It takes equalized OFDM carriers on a 46-bit stream, computes 3-bit
max-log LLRs from the active tone map, deinterleaves and combines them into a
two-slot channel buffer, and decodes 520-byte FEC blocks of the duo-binary
8-state turbo code with four max-log-MAP workers over parallel windows. Decoded
blocks leave on a 32-bit stream with a status word, and software controls the
block over APB3. The block is hardened flat in sky130hd at 80 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout of run 41](doc/tdec_routed.png)

The picture shows run 41, the last run taken to GDS (flow of commit
c123c2d, finished by 42049dd), after three passes of detailed routing: two
rows of five SRAMs turned by 90 degrees, the logic spine between them, and
the channels between the columns, which hold logic only in a strip beside
each mouth.

## Status

**Not signed off.** RTL is frozen, and so is the outline (core 2437.54 x
1912.16 um, die 4.705 mm2). The route is the open work: global routing
still ends with overflow, and detailed routing does not finish clean, so
routing, DRC, LVS, antennas, routed slack and hold, clock slew and port
skew, and electrical limits stay open, each with its figure in
`signoff/pending`.

The last whole sign-off run is run 41 (commit 42049dd, `make signoff
SIGNOFF_FLAGS=--record`, record `runs/09_routed_base.rst`): SIGNOFF OPEN
for `tdec-base`, with 21 checks and the goals passing, among them
gate-level simulation, equivalence, crossings, placement, macros, the power
grid, static IR drop, parasitics and corners, and SIGNOFF OPEN for
`tdec-eco` with 22. Its stages through global routing were reused from run
40 by their stamps, so it was not a clean checkout. Since run 22, the
previous sign-off run:

- A routing budget by region and layer (`scripts/routing_budget.tcl`,
  `runs/08_routing_budget.rst`) showed the spine short on met3 under
  columns c1 to c3 and half the overflow over the macros. Less capacity
  held back on met3 and met4 and a clock tree built as a trunk along the
  spine took global routing from 25,457 to 11,570 of overflow (run 40), and
  three passes of detailed routing from 115,287 to 86,372 violations (run
  41). Against run 22, the trunk tree lowers the clock slew at tt from
  1,338 to 855 ps and the worst shift-mode hold miss from -3.599 to -1.054
  ns, and its insertion is 4.6 to 6.9 ns against 6.7 to 9.0.
- The kit update is a script (`flow/kit_update.tcl`) and the ECO a set of
  stages in `eco/` with its own sign-off configuration. On run 41 it
  replaced all 1,262 banned instances, changed 6.4% of the cells and
  cleared the hold misses of functional mode but for two endpoints. Its one
  pass of detailed routing left the route dirtier than the base's, so its
  sign-off is OPEN on the same checks, with setup lost on detoured nets.
- The placement's repair for the former design-wide transition limit of
  0.75 ns cost about 51,000 um2 of cells. With the kit's 1.5 ns and the
  SRAM pins held to 0.75 ns by the flow's view, global routing ends at
  7,482 of overflow on run 40's floorplan, with slack met after the tree,
  and three passes of detailed routing leave 76,247 violations against
  86,372 (run 43). Commit a1736da takes this into the flow; no full run of
  it has been made, so the figures below are from the flow before it.
- `make views` writes the hand-off views, and built them for the base and
  the ECO of run 41 (512 s and 578 s at two threads); `doc/integration.rst`
  gives the integration notes. No release is tagged, since no clean-checkout
  `make signoff` has given the figures below.

The table gives each target against the measured result, at the slow corner
unless stated. Sources name the run of `runs/runs.rst` and its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Longest half-iteration | 580 cycles | 543 (W = 12), 555 (W = 24) | bench and `tests/halfiter_bound.sh`, run 41 (42049dd) |
| Throughput, cap 4, early stop off | 71 Mbit/s | 77.15 Mbit/s | bench, workload run, run 41 (42049dd) |
| Bench runs | all pass | 16 of 16 items | sign-off `bench`, run 41 (42049dd) |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 75% | sign-off `mutants`, run 41 (42049dd) |
| Line and branch coverage | 90% | 99.6%, 99.1% | sign-off `coverage`, run 41 (42049dd) |
| No unknown output after reset, and after a cap-1 block from unknown memories | none | none | `tests/xprop_reset.sh`, run 41 (42049dd) |
| Synthesized cells, buffers and ties aside | 120,000 (1.5 x 80,000) | 100,429 | sign-off `size`, run 41 (42049dd) |
| Placed cells | about 40,000 (estimate) | 116,131 at the final database; planned size corrected in the specification, section 13.3 | sign-off, run 41 (42049dd) |
| Outline | die 4.67 to 4.706 mm2 | 4.705 mm2, frozen | sign-off goal `die_area_um2`, run 41 (42049dd) |
| Utilization by the specification's rule | 46% at RTL freeze | 45.71% in the frozen outline | `scripts/utilization.tcl`, run 41 (42049dd) |
| Metric loop slack | 0.5 ns | 1.772 ns (maximum RC with the kit update, wires from the placement) | `scripts/loop_margin.tcl`, run 41 (42049dd) |
| Scan chains | 8, equal within one flop | 1,725 to 1,726 flops, one lockup latch; shift passes on the routed netlist | `tests/scan_shift.sh`, run 41 (42049dd) |
| Gated flops | 90% | 99.56% | `scripts/gated_flops.tcl`, run 41 (42049dd) |
| Idle standard-cell power against the workload's | 15% | 0.76% (1.557 of 204.555 mW, typical corner) | `scripts/idle_power.tcl`, run 41 (42049dd) |
| Instances of the families the kit update bans | 5% | 1,262 (1.087%) | `scripts/banned_cells.tcl`, run 41 (42049dd) |
| Setup WNS, func | 0 | -2.490 ns at ss (+2.545 tt, +3.969 ff) | sign-off `slack`, run 41 (42049dd) |
| Hold, func and shift | 0 | -0.955 and -1.054 ns at ss, misses at every corner | sign-off `slack`, run 41 (42049dd) |
| Static IR drop | 2% | 0.863% (15.5 mV) | sign-off `ir`, run 41 (42049dd) |
| Clock slew, tt | 150 ps | 855 ps at 65 of 13,804 pins | sign-off `clocks`, run 41 (42049dd) |
| Port skew, ss | clk 0.5 ns, pclk 0.6 ns | clk 0.556 ns, pclk 0.639 ns | sign-off `clocks`, run 41 (42049dd) |
| Unit-gate enable slack, ss | 0 or more | workers +0.720 to +4.458 ns; channel buffer -1.024, front end -0.235, output -0.664, crossbar -1.635 ns | `scripts/clock_report.tcl`, run 41 (42049dd) |
| SRAM address and mask pin slew, ss | 0.75 ns (the flow's) | 4.882 ns, 43 of 220 pins over | `scripts/sram_slew.tcl` on run 41 (a1736da) |
| Global route overflow | 0 | 11,570 (run 41); 7,482 with the kit's slew limit (run 43, a1736da) | run 40 (c123c2d), run 43 |
| Detailed routing violations | 0 | 86,372 after three passes (router); 36,350 by the sign-off's routing check | run 41 (42049dd) |
| DRC markers | 0 | 18,799 | sign-off `drc`, run 41 (42049dd) |
| LVS | clean | 3,929 shorts, no opens; 2,389 wires on the SRAMs' inner met1 | sign-off `lvs`, run 41 (42049dd) |
| Antenna | 0 | 1,267 nets over the ratio | sign-off `antenna`, run 41 (42049dd) |
| Kit-update ECO: sign-off | SIGNOFF PASS | SIGNOFF OPEN, 22 checks and the goals pass (frozen floorplan, pins, clock tree and grid among them); routing, antenna, DRC, LVS, slack, clocks and electrical open | `make signoff`, `tdec-eco`, run 41 (42049dd) |
| Changed instances in the kit-update ECO | 8% | 7,393 (6.366% by `scripts/changed_cells.tcl`; 7.107% by the sign-off goal, which counts a moved resized cell twice) | run 41's ECO (42049dd) |
| Banned instances after the ECO | 0 | 0 | `scripts/banned_cells.tcl`, run 41's ECO (42049dd) |
| ECO: gated flops, idle power | 90%, 15% | 99.56%; 0.75% (1.607 of 213.893 mW) | own scripts, run 41's ECO (42049dd) |
| ECO: metric loop slack | 0.5 ns | 1.922 ns (wires from the placement) | `scripts/loop_margin.tcl`, run 41's ECO (42049dd) |
| ECO: setup and hold, ss | 0 | setup -10.004 ns at 208 endpoints after one pass of rerouting; hold -0.142 ns (func, 2 endpoints), -1.095 ns (shift) | sign-off `slack`, run 41's ECO (42049dd) |
| ECO: static IR drop | 2% | 0.877% | sign-off `ir`, run 41's ECO (42049dd) |

RTL freeze stands on the RTL of commit 2ac9d70, with one change for a reason
from a report: the channel buffer's gate enable no longer depends on
`car_valid` (commit 3f77b1b). From here on an RTL change needs a reason from
a report, a review or a failing test.

Open items, each with its figure in `signoff/pending`: routability, and with
it DRC, LVS, antennas, routed slack and hold, clock slew and port skew, and
electrical limits; the unit-gate enables and the SRAM pin slew on a routed
database; the pclk input buffer, which the tree builder moved 1 mm from its
pin in run 41 and which the flow puts back since commit cb5ae64, not yet in
a routed run; the workers' placement by column, which the placer's fences
could not hold and which the measured cell area does not fit; and a
clean-checkout `make signoff` and the `v1.0` tag. The specification's own
turbo permutation, puncture patterns and channel interleaver stand in for
those of IEEE 1901, which were not found, so decoding the standard's frames
is open too.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `tdec` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | own tests and the generated bench cases (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings by stage, the project's Tcl hooks, the kit-update script and the hand-off views |
| `eco/` | stages of the kit-update ECO on the frozen database |
| `scripts/` | floorplan and scan check, routing budget, loop margin, clock report, changed cells, own figures |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, flow, integration notes, test plan and design review |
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
on the final database, and then the same for the kit-update ECO on it
(`make eco-signoff`). From an empty work folder the flow takes about two
hours to GDS. On run 41 the base's sign-off run and own scripts then took
about 50 minutes, and the ECO's stages, sign-off run and figures about 1
hour 50 minutes. It runs outside CI; `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`. `make kit` derives the updated kit, `make eco` builds the
ECO database, `make views` the hand-off views of both, and `make cases`
regenerates the bench cases from the model.
