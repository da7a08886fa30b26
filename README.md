# tdec: HomePlug AV2 demapper and turbo decoder

`tdec` is the demapper and turbo decoder of a HomePlug AV2 powerline modem
receiver. It takes equalized OFDM carriers on a 46-bit stream, computes 3-bit
max-log LLRs from the active tone map, deinterleaves and combines them into a
two-slot channel buffer, and decodes 520-byte FEC blocks of the duo-binary
8-state turbo code with four max-log-MAP workers over parallel windows. Decoded
blocks leave on a 32-bit stream with a status word, and software controls the
block over APB3. The block is hardened flat in sky130hd at 80 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout of run 88](doc/tdec_routed.png)

The picture shows run 88, the release run of the RTL with the max-log
demapper: `make signoff` on the flow's inputs of commit 0cf5be0, stopped
after the flow's three passes of detailed routing and resumed with the
routing rounds ending at pass 4 (record 17). Two rows of five SRAMs turned
by 90 degrees, the logic spine between them, and the channels between the
columns, which hold logic only in a strip beside each mouth. Signal wires only; the router's markers are
left out (`flow/routed_view.tcl`).

## Status

**Release 1.1, not signed off.** Run 88 gives SIGNOFF OPEN for `tdec-base`
(21 checks pass; routing, antenna, DRC, LVS, parasitics, slack, clocks and
electrical open) and SIGNOFF OPEN for `tdec-eco` (22 checks and the
goals pass, with `frozen`; the same eight open). The own scripts
`scripts/loop_margin.tcl`, `scripts/clock_report.tcl` and
`scripts/sram_slew.tcl` fail on the base; on the ECO the loop keeps
0.950 ns. Every figure below is from run 88 unless the row says otherwise; records `runs/01` to `runs/16` hold the
runs of the RTL before the max-log demapper (release 1.0, run 61 and
earlier). The outline is frozen (core 2437.54 x 1912.16 um, die 4.705 mm2).

Release 1.1 mends three defects of the RTL of commit d71be47, each with a
test that fails on that RTL (`doc/design_review.rst`, R54 to R56):

- A tone-map write that met a block mark on its map waited for the frame
  to close, which may be never. The write now ends with PSLVERR when the
  frame opens (interface, sections 5.1 and 5.3); the tone-map test after
  the `rates` case hung on the old RTL.
- STATUS bit 0 read "core in reset" for about three `pclk` cycles after an
  APB reset alone. It now comes from a copy of the core reset that the APB
  reset does not clear (the STATUS checks after the `apb_reset` case).
- The demapper computed the linear metrics. It now gives the exact max-log
  LLR of specification section 4.2 (blocks 4 to 6 of the `early_cap` case).
  The demapper grew from 40,853 to 82,771 um2, the netlist to 784,990 um2,
  and the utilization by the specification's rule to 47.29% of the frozen
  outline.

What run 88 shows (record `runs/17_maxlog_release.rst`):

- **Routability is worse than in release 1.0.** Global routing ends with
  18,242 of overflow against 7,968 (run 76) and 6,617 (run 56). The
  demapper's own column, c0, stays nearly clear; the shared units and the
  workers moved east, the spine's density with the flow's cells rose from
  69.1 to 73.3%, and the bands lie across c1|c2 and c3 with detours over
  the macros (`doc/tdec_congestion_run88.png`). Three passes of detailed
  routing leave 114,101 violations and two passes of the rounds 58,656.
- **The metric loop misses its margin (R57).** Timed as its limit states
  (signal wires on met1 with maximum RC and the kit update, clocks
  propagated), the loop keeps 0.301 ns on the final base against 0.5 ns.
  The ECO keeps 0.950 ns under the same condition; what it changed on
  the loop's paths was not traced. On the base the capacitance of met1
  and the clock skew between the launching and capturing registers take
  the margin (record 17).
- **Setup at ss** misses by 5.452 ns in the interleaver
  (`u_ilv/back_pos` to `back_index`, 426 endpoints), on a route that is
  not clean.
- Still open from release 1.0: the routing rounds leave the three clock
  trunk nets in pieces (`parasitics`, LVS opens), the SRAM pins' single
  access points (R48), the antenna repair after routing, hold at every
  corner, the clock spread and port skew, and the workers' layout along
  the spine as the next cause of the overflow (record 16).

The table gives each target against the measured result, at the slow
corner unless stated. Base figures come from run 88's sign-off and own
scripts, ECO figures from run 88's ECO; runs are those of `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Longest half-iteration | 580 cycles | 543 (W = 12), 555 (W = 24) | bench and `tests/halfiter_bound.sh` |
| Throughput, cap 4, early stop off | 71 Mbit/s | 77.15 Mbit/s | bench, workload run |
| Bench runs | all pass | 16 of 16 items (12 runs) | sign-off `bench` |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 75% | sign-off `mutants` |
| Line and branch coverage | 90% | 99.6%, 99.1% | sign-off `coverage` |
| No unknown output after reset, and after a cap-1 block from unknown memories | none | none | `tests/xprop_reset.sh` |
| Synthesized cells, buffers and ties aside | 120,000 (1.5 x 80,000) | 108,452 | sign-off `size` |
| Placed cells | about 40,000 (estimate) | 120,242 at the final database; planned size corrected in the specification, section 13.2 | sign-off |
| Outline | die 4.67 to 4.706 mm2 | 4.705 mm2, frozen | sign-off goal `die_area_um2` |
| Utilization by the specification's rule | 46% within 2 at RTL freeze | 47.29% in the frozen outline | `scripts/utilization.tcl` |
| Density by region (cells over free area) | about 65% | spine 73.3% (columns c0 to c4: 70.3, 76.7, 73.4, 74.5, 71.8%) at global routing | `scripts/routing_budget.tcl` on the global route |
| Metric loop slack | 0.5 ns | **0.301 ns**, a miss (signal wires on met1 from the placement with maximum RC and the kit update, clocks propagated) | `scripts/loop_margin.tcl` on the final database |
| Scan chains | 8, equal within one flop | 1,756 to 1,757 flops, one lockup latch; shift passes on the routed netlist | `tests/scan_shift.sh` |
| Gated flops | 90% | 99.55% | `scripts/gated_flops.tcl` |
| Idle standard-cell power against the workload's | 15% | 0.86% (1.709 of 198.057 mW, typical corner) | `scripts/idle_power.tcl` |
| Instances of the families the kit update bans | 5% | 1,281 (1.065%) | `scripts/banned_cells.tcl` |
| Setup WNS, func | 0 | -5.452 ns at ss (426 endpoints, TNS -360.7 ns); +2.496 tt, +4.085 ff | sign-off `slack` |
| Setup WNS, shift | 0 | +16.114 ss, +17.487 tt, +17.985 ff | sign-off `slack` |
| Hold, func and shift | 0 | -0.565 ns at ss (130 endpoints), -0.364 tt (263), -0.205 ff (297) | sign-off `slack` |
| Static IR drop | 2% | 0.843% (15.18 mV) | sign-off `ir` |
| Clock slew, tt | 150 ps | 826.5 ps at 83 of 14,054 pins (the `pclk` port registers of `u_regs`) | sign-off `clocks` |
| Port skew, ss | clk 0.5 ns, pclk 0.6 ns, shift 1.2 ns | clk 0.555 ns (36 of 93), pclk 1.340 ns (81 of 81), shift clk 1.349 ns (1 of 100) and pclk 1.340 ns (7 of 81) | sign-off `clocks` |
| Clock insertion and spread, ss | about half of run 22's 6.7 to 9.0 ns | 3.688 to 6.266 ns at the `clk` registers (spread 2.578 ns), `pclk` 5.314 to 7.562 ns; clock skew 2.549 ns (trunk nets open) | `scripts/clock_report.tcl` and sign-off |
| Unit-gate enable slack, ss | 0 or more | workers +1.119 to +1.892 ns; channel buffer -0.911, front end -0.231, output -0.247, crossbar -0.971 ns | `scripts/clock_report.tcl` |
| SRAM address and mask pin slew, ss | 0.75 ns (the flow's) | 3.669 ns, 42 of 220 pins over | `scripts/sram_slew.tcl` |
| Slew and capacitance, ss | kit limits, 1.5 ns | 1,688 and 413 pins over (worst `u_bnd` din0[14] at 7.61 ns) | sign-off `electrical` |
| Global route overflow | 0 | 18,242 (met1 7,079, met2 5,129, met3 5,054, met4 980); routing budget 16,718 (spine 6,152, macros 9,062); release 1.0: 7,968 (run 76) | run 88 |
| Detailed routing violations | 0 | 58,656 by the router after the rounds' pass 4; the routing check 33,546, 12,411 shorts and 3 opens (the trunk nets) | run 88 |
| DRC markers | 0 | 13,780 (m1.2 8,418, m2.2 2,484, m3.2 1,015, m4.1 548, m1.7 498) | sign-off `drc` |
| LVS | clean | 1,239 shorts, 2 opens (the trunk nets), 5,382 wires on the SRAMs' inner met1 | sign-off `lvs` |
| Parasitics | every net | 3 trunk nets partial | sign-off `parasitics` |
| Antenna | 0 | 1,377 nets over the ratio with no repair | sign-off `antenna` |
| Cell area, wire, power | - | 971,028 um2, 5.61 m, 180.97 mW for the bench's workload at tt | sign-off |
| Kit-update ECO: sign-off | SIGNOFF PASS | SIGNOFF OPEN, 22 checks and the goals pass (`frozen`: ports, pins, outline, clock tree and the grid's met5 and via4 unchanged); routing, antenna, DRC, LVS, parasitics, slack, clocks and electrical open | `make signoff`, `tdec-eco` |
| Changed instances in the kit-update ECO | 8% | 6,798 (5.654% of 120,242 by `scripts/changed_cells.tcl`) | ECO of run 88 |
| Banned instances after the ECO | 0 | 0 | `scripts/banned_cells.tcl`, ECO of run 88 |
| ECO: gated flops, idle power | 90%, 15% | 99.55%; 1.01% (2.111 of 208.613 mW, typical corner) | own scripts, ECO of run 88 |
| ECO: metric loop slack | 0.5 ns | 0.950 ns (signal wires on met1 from the placement with maximum RC and the kit update, clocks propagated) | `scripts/loop_margin.tcl` in `make eco-figures`, ECO of run 88 |
| ECO: setup, updated kit | 0 | func -8.639 ns at ss (479 endpoints, TNS -528.6 ns; `dec_ready` to the output unit's clock gate), -1.375 ns at tt (4), +1.932 ns at ff; shift +14.461, +17.520, +18.008 ns | sign-off `slack`, ECO of run 88 |
| ECO: hold, updated kit | 0 | -0.224 ns at ss (2 endpoints), -0.252 ns at tt (2), -0.214 ns at ff (3); shift up to 9 endpoints | sign-off `slack`, ECO of run 88 |
| ECO: routing, DRC, LVS, antenna | 0, 0, clean, 0 | routing check 36,357 (36,873 shorts, 3 opens); 29,298 markers; 1,672 shorts, 1 open and 18,270 wires on the SRAMs' inner met1; 1,263 nets | sign-off, ECO of run 88 |
| ECO: static IR drop | 2% | 0.853% (15.35 mV) | sign-off `ir`, ECO of run 88 |
| ECO: clocks, electrical | 150 ps; 0.5, 0.6 ns; 1.5 ns | clock slew 938.6 ps at tt (352 pins); port skew clk 0.587 ns, pclk 1.457 ns; slew 1,262 and capacitance 217 pins over | sign-off, ECO of run 88 |

The RTL is frozen at commit 8d8cf5d: the RTL of commit 2ac9d70 with the
channel buffer's gate enable freed from `car_valid` (commit 3f77b1b) and
the three mends above (commits d379044 and 8d8cf5d). A further change
needs a reason from a report, a review or a failing test.

Open items, each with its figure and cause in `signoff/pending`:
routability, and with it DRC, LVS, antennas, routed slack and hold, clock
slew and port skew, and electrical limits, for the base and the ECO; the
trunk nets that the routing rounds break (`parasitics`); the metric loop's
margin; the unit-gate enables and the SRAM pin slew; and the workers'
placement in rectangles of their own, which the placer holds but which
raised global-route overflow to 54,510 and 42,522 (runs 51 and 52). The
specification's own turbo permutation, puncture patterns and channel
interleaver stand in for those of IEEE 1901, which were not found, so
decoding the standard's frames is open too.

`flow/trials/` holds trial settings of earlier records outside the build
and CI; they apply to the RTL and flow of commit d71be47.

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
| `scripts/` | floorplan and scan check, routing budget, nets across a line of the spine, antenna diodes, loop margin, clock report, changed cells, own figures |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, flow, integration notes, test plan and design review |
| `runs/` | table of runs and their records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, `jq`, `pgrep` (procps), Python 3 with NumPy, and the sky130A
PDK in `$PDK_ROOT`.

## Test command

    make ci

This runs, side by side, the sign-off command's lock, design, bench, mutant
and coverage checks with the own tests (`make ci-function`, four threads),
and the flow through global placement and scan stitching with the early
sign-off run and the floorplan and scan check (`make ci-layout`, eight
threads). `.ci/run` installs what is missing and calls it; on a clean
clone with an empty HOME it took 11 minutes on commit ad73aed, beside a
flow run. `make signoff` rebuilds the design to GDS, then runs the base's
sign-off and own scripts on the final database (`make signoff-base`)
beside the kit-update ECO's stages (`make eco`), and then the ECO's
sign-off and figures (`make eco-signoff`). Detailed routing goes on in
rounds after the flow's three passes (`doc/flow.rst`, section 12), which
end when three passes in a row take less than 1% off the best count. In run 88 the flow took
1 hour 39 minutes to the end of the flow's three passes,
and the rounds 66 minutes; a stopped run resumes from its best pass. It
runs outside CI; `make signoff SIGNOFF_FLAGS=--record` also
renews `runs/signoff.csv`. `make kit` derives the updated kit, `make eco`
builds the ECO database, `make views` the hand-off views of both, and `make
cases` regenerates the bench cases from the model.
