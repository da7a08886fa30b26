# tdec: HomePlug AV2 demapper and turbo decoder

`tdec` is the demapper and turbo decoder of a HomePlug AV2 powerline modem
receiver. It takes equalized OFDM carriers on a 46-bit stream, computes 3-bit
max-log LLRs from the active tone map, deinterleaves and combines them into a
two-slot channel buffer, and decodes 520-byte FEC blocks of the duo-binary
8-state turbo code with four max-log-MAP workers over parallel windows. Decoded
blocks leave on a 32-bit stream with a status word, and software controls the
block over APB3. The block is hardened flat in sky130hd at 80 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout of run 89](doc/tdec_routed.png)

The picture shows run 89, the release run of release 1.1: `make signoff` on
the flow's inputs of commit f7974f3, with the routing rounds stopped by hand
after round 2's pass 8 (record 18). Two rows of five SRAMs turned by 90
degrees, the logic spine between them, and the channels between the
columns, which hold logic only in a strip beside each mouth. Signal wires
only; the router's markers are left out (`flow/routed_view.tcl`).

## Status

**Release 1.1, not signed off.** Run 89 gives SIGNOFF OPEN for `tdec-base`
(21 checks pass; routing, antenna, DRC, LVS, parasitics, slack, clocks and
electrical open) and SIGNOFF OPEN for `tdec-eco` (22 checks and the goals pass, with `frozen`; the same eight open). The own
scripts `scripts/loop_margin.tcl`, `scripts/clock_report.tcl` and
`scripts/sram_slew.tcl` fail on the base. Every figure below is from run 89
unless the row says otherwise. Records `runs/01` to `runs/16` hold the runs
of release 1.0 (run 61 and earlier), record 17 the first layout of
release 1.1 (run 88), record 18 run 89, record 19 run 93 and record 20
runs 94 and 95. The outline is frozen (core
2437.54 x 1912.16 um, die 4.705 mm2).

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
  and the utilization by the specification's rule to 47.18% of the frozen
  outline.

Run 88, the first layout of release 1.1, placed the workers from the
core's centre, as the flow always had, and its global route overflowed by
18,242. Since commit 8631227 the placer starts each worker in the stretch
of the spine under a column of its own (`flow/worker_seed.tcl`,
`doc/flow.rst` section 4.4), and the routing rounds again run until the
count stops falling. What run 89 shows (record `runs/18_worker_seed.rst`):

- **Routability is back at release 1.0's level.** Global routing ends with
  6,971 of overflow (run 88: 18,242; run 76: 7,968), the wire after global
  placement is 7.6% shorter, and what is left lies at the south mouth of
  channel c1|c2 (`doc/tdec_congestion_run89.png`). Three passes of detailed
  routing leave 79,476 violations (run 88: 114,101).
- **The route is not finished.** The rounds were stopped by hand after
  round 2's pass 8 at 14,869 violations, still falling by 7.6% a pass,
  against release 1.0's 6,584 at pass 11. Several sign-off figures still
  fall short of release 1.0's (the table below and record 18, section 5):
  setup at ss (-5.719 against -3.599 ns), the routing check, DRC, LVS
  shorts, the clock slew, the `pclk` port skew, the SRAM pins over their
  slew and the capacitance misses, and on the ECO the hold at ss, the
  clock slew and the `pclk` port skew. The ECO's DRC count is back below
  release 1.0's (12,850 against 23,155).
- **The metric loop** keeps 0.368 ns against 0.5 ns (run 88: 0.301 ns).
- Still open from release 1.0: the routing rounds leave the three clock
  trunk nets in pieces (`parasitics`, LVS opens), the SRAM pins' single
  access points (R48), the antenna repair after routing, hold at every
  corner and the clock spread. New in run 89: `scan_in[5]` drives its
  chain's first flop with no buffer (`port_buffers`).

Run 93 (record `runs/19_routed_repair.rst`, commit 40f627d) repaired run
89's routed database at pass 8 with the kit-update ECO's edit and routed
on: after nine more passes the router's count stood at 23,464 and
sign-off read -13.067 ns of setup at ss, -2.100 ns of hold and 7,659 DRC
markers, worse than run 89 on every timing and routing figure, though
with fewer slew and capacitance misses (792 and 152 pins). The repair is
off since commit c9c9dad (`ROUTE_REPAIR_BELOW` 0, `doc/flow.rst`
section 12.1) and stays in the tree with its test.

Runs 94 and 95 (record `runs/20_repair_at_global_route.rst`). Run 89's
databases were lost with the machine that held them. Run 94 rebuilt
release 1.1 from commit c9c9dad in an empty build folder and
repeated run 89 exactly to the third pass of detailed routing (overflow
6,971, 79,476 violations). Timing on its global route at ss
(`scripts/grt_timing.tcl`) already held the sign-off's misses: -5.95 ns
of setup, -0.25 ns of hold and 1,072 pins over the slew or capacitance
limit. Since commit 2d40249 the stock repair after global routing runs
(`SKIP_INCREMENTAL_REPAIR` 0); on run 94's tree it leaves -0.344 ns of
setup, +0.184 ns of hold and 61 pins, for 7.9% more overflow by the
routing budget (7,445). Run 95 routes that database: the flow's three passes left 81,529 violations (run 94: 79,476) and round 1's pass 3 45,928 (run 89's round 2: 43,794), and the rounds were still running when this README was written. Its
sign-off is still to come, so the figures below stay those of run 89.

The table gives each target against the measured result, at the slow
corner unless stated. Base figures come from run 89's sign-off and own
scripts, ECO figures from run 89's ECO; runs are those of `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Longest half-iteration | 580 cycles | 543 (W = 12), 555 (W = 24) | bench and `tests/halfiter_bound.sh` |
| Throughput, cap 4, early stop off | 71 Mbit/s | 77.15 Mbit/s | bench, workload run |
| Bench runs | all pass | 16 of 16 items (12 runs) | sign-off `bench` |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 75% | sign-off `mutants` |
| Line and branch coverage | 90% | 99.6%, 99.1% | sign-off `coverage` |
| No unknown output after reset, and after a cap-1 block from unknown memories | none | none | `tests/xprop_reset.sh` |
| Synthesized cells, buffers and ties aside | 120,000 (1.5 x 80,000) | 108,452 | sign-off `size` |
| Placed cells | about 40,000 (estimate) | 117,980 at the final database; planned size corrected in the specification, section 13.2 | sign-off |
| Outline | die 4.67 to 4.706 mm2 | 4.705 mm2, frozen | sign-off goal `die_area_um2` |
| Utilization by the specification's rule | 46% within 2 at RTL freeze | 47.18% in the frozen outline | `scripts/utilization.tcl` |
| Density by region (cells over free area) | about 65% | spine 72.1% (columns c0 to c4: 67.9, 73.5, 74.9, 73.3, 70.9%) at global routing | `scripts/routing_budget.tcl` on the global route |
| Metric loop slack | 0.5 ns | **0.368 ns**, a miss (signal wires on met1 from the placement with maximum RC and the kit update, clocks propagated) | `scripts/loop_margin.tcl` on the final database |
| Scan chains | 8, equal within one flop | 1,756 to 1,757 flops, one lockup latch; shift passes on the routed netlist | `tests/scan_shift.sh` |
| Gated flops | 90% | 99.55% | `scripts/gated_flops.tcl` |
| Idle standard-cell power against the workload's | 15% | 0.95% (typical corner) | `scripts/idle_power.tcl` |
| Instances of the families the kit update bans | 5% | 1,003 (0.850%) | `scripts/banned_cells.tcl` |
| Setup WNS, func | 0 | -5.719 ns at ss (167 endpoints, TNS -113 ns); +2.194 tt, +3.277 ff; release 1.0: -3.599 ns at 210 endpoints | sign-off `slack` |
| Setup WNS, shift | 0 | +14.102 ss, +15.968 tt, +17.027 ff | sign-off `slack` |
| Hold, func and shift | 0 | func -0.569 ns at ss (91 endpoints), -0.364 tt (160), -0.229 ff (189); shift -1.046, -0.598, -0.365 ns; recovery -0.574 ns at ss (53) | sign-off `slack` |
| Static IR drop | 2% | 0.845% (15.21 mV) | sign-off `ir` |
| Clock slew, tt | 150 ps | 194.4 ps at 5 of 14,054 pins; release 1.0: 177 ps | sign-off `clocks` |
| Port skew, ss | clk 0.5 ns, pclk 0.6 ns, shift 1.2 ns | clk 0.676 ns (10 of 93), pclk 1.203 ns (24 of 81), shift pclk 1.203 ns (2 of 81); release 1.0: pclk 0.873 ns | sign-off `clocks` |
| Clock insertion and spread, ss | about half of run 22's 6.7 to 9.0 ns | 3.907 to 6.149 ns at the `clk` registers (spread 2.243 ns); clock skew 2.321 ns (trunk nets open) | `scripts/clock_report.tcl` and sign-off |
| Unit-gate enable slack, ss | 0 or more | workers 1 to 3, output and crossbar +0.152 to +1.363 ns; worker 0 -2.169, channel buffer -1.614, front end -0.544 ns | `scripts/clock_report.tcl` |
| SRAM address and mask pin slew, ss | 0.75 ns (the flow's) | 2.572 ns, 41 of 220 pins over; release 1.0: 2.685 ns, 34 pins | `scripts/sram_slew.tcl` |
| Slew and capacitance, ss | kit limits, 1.5 ns | 1,645 and 423 pins over (worst `u_chan3` read enable at 12.37 ns); `scan_in[5]` without a port buffer; release 1.0: 1,657 and 392 | sign-off `electrical` |
| Global route overflow | 0 | 6,971 (met1 2,135, met2 2,858, met3 1,144, met4 834); routing budget 6,900 (spine 1,265, macros 4,355); run 88: 18,242; release 1.0: 7,968 (run 76) | run 89 |
| Detailed routing violations | 0 | 14,869 by the router after round 2's pass 8; the routing check 14,246, 2,692 shorts and 3 opens (the trunk nets); release 1.0: 6,368 and 794 | run 89 |
| DRC markers | 0 | 3,665 (m1.2 1,535, m2.2 784, m4.1 536, m3.2 418); release 1.0: 2,028 | sign-off `drc` |
| LVS | clean | 239 shorts, 3 opens (the trunk nets), 2,746 wires on the SRAMs' inner met1; release 1.0: 142 shorts | sign-off `lvs` |
| Parasitics | every net | 3 trunk nets partial | sign-off `parasitics` |
| Antenna | 0 | 1,091 nets over the ratio with no repair | sign-off `antenna` |
| Cell area, wire, power | - | 955,903 um2, 5.22 m, 176.96 mW for the bench's workload at tt | sign-off |
| Kit-update ECO: sign-off | SIGNOFF PASS | SIGNOFF OPEN, 22 checks and the goals pass (`frozen`: ports, pins, outline, clock tree and the grid's met5 and via4 unchanged); routing, antenna, DRC, LVS, parasitics, slack, clocks and electrical open | `make signoff`, `tdec-eco` |
| Changed instances in the kit-update ECO | 8% | 4,731 (4.010% of 117,980 by `scripts/changed_cells.tcl`) | ECO of run 89 |
| Banned instances after the ECO | 0 | 0 | `scripts/banned_cells.tcl`, ECO of run 89 |
| ECO: gated flops, idle power | 90%, 15% | 99.55%; 0.95% (1.842 mW, typical corner) | own scripts, ECO of run 89 |
| ECO: metric loop slack | 0.5 ns | 0.888 ns (signal wires on met1 from the placement with maximum RC and the kit update, clocks propagated) | `scripts/loop_margin.tcl` in `make eco-figures`, ECO of run 89 |
| ECO: setup, updated kit | 0 | func -13.299 ns at ss (344 endpoints; `u_bnd/p0_rdata[31]` to the output unit), -1.265 ns at tt (18), +3.639 ns at ff; shift +14.201, +17.144, +17.811 ns | sign-off `slack`, ECO of run 89 |
| ECO: hold, updated kit | 0 | func -0.153 ns at ss (2 endpoints), -0.099 ns at tt (3), -0.056 ns at ff (3); shift -1.191, -0.666, -0.404 ns; release 1.0: +0.103 ns at ss | sign-off `slack`, ECO of run 89 |
| ECO: routing, DRC, LVS, antenna | 0, 0, clean, 0 | routing check 30,737 (20,909 shorts, 3 opens); 12,850 markers (release 1.0: 23,155); 998 shorts, 3 opens and 10,691 wires on the SRAMs' inner met1; 1,049 nets | sign-off, ECO of run 89 |
| ECO: static IR drop | 2% | 0.855% (15.38 mV) | sign-off `ir`, ECO of run 89 |
| ECO: clocks, electrical | 150 ps; 0.5, 0.6 ns; 1.5 ns | clock slew 211.1 ps at tt (78 pins; release 1.0: 196 ps); port skew clk 0.677 ns, pclk 1.255 ns (release 1.0: 0.934 ns); slew 1,046 and capacitance 230 pins over | sign-off, ECO of run 89 |

The RTL is frozen at commit 8d8cf5d: the RTL of commit 2ac9d70 with the
channel buffer's gate enable freed from `car_valid` (commit 3f77b1b) and
the three mends above (commits d379044 and 8d8cf5d). A further change
needs a reason from a report, a review or a failing test.

Open items, each with its figure and cause in `signoff/pending`: the
routing and sign-off of run 95, whose global route the repair brought
within 0.35 ns of setup at ss; the unfinished route, and with it DRC, LVS, antennas, routed slack and hold,
clock slew and port skew, and electrical limits, for the base and the
ECO; the trunk nets that the routing rounds break (`parasitics`); the
metric loop's margin; the unit-gate enables and the SRAM pin slew; the
unbuffered `scan_in[5]`; and the workers, which start one to a column but
are not held there. The specification's own turbo permutation, puncture
patterns and channel interleaver stand in for those of IEEE 1901, which
were not found, so decoding the standard's frames is open too.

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
| `eco/` | stages of the kit-update ECO on the frozen database; its edit also serves the repair of the routed base, off by default |
| `scripts/` | floorplan and scan check, routing budget, timing on the global route, nets across a line of the spine, antenna diodes, loop margin, clock report, changed cells, own figures |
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
clone with an empty HOME it took 1,791 s on commit b351d39, at a lower
priority beside a detailed routing run at twelve threads, and 917 s on
commit c9c9dad beside the clock tree stage. `make signoff` rebuilds the design to GDS, then runs the base's
sign-off and own scripts on the final database (`make signoff-base`)
beside the kit-update ECO's stages (`make eco`), and then the ECO's
sign-off and figures (`make eco-signoff`). Detailed routing goes on in
rounds after the flow's three passes (`doc/flow.rst`, section 12), which
end when three passes in a row take less than 1% off the best count. In run 89,
from run 88's synthesis and floorplan, the stages to global routing took
34 minutes at four threads, the flow's three passes 39 minutes and round
2's passes 0 to 8 92 minutes at twelve; a stopped run resumes from its
best pass. It
runs outside CI; `make signoff SIGNOFF_FLAGS=--record` also
renews `runs/signoff.csv`. `make kit` derives the updated kit, `make eco`
builds the ECO database, `make views` the hand-off views of both, and `make
cases` regenerates the bench cases from the model.
