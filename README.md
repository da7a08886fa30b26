# tdec: HomePlug AV2 demapper and turbo decoder

`tdec` is the demapper and turbo decoder of a HomePlug AV2 powerline modem
receiver. It takes equalized OFDM carriers on a 46-bit stream, computes 3-bit
max-log LLRs from the active tone map, deinterleaves and combines them into a
two-slot channel buffer, and decodes 520-byte FEC blocks of the duo-binary
8-state turbo code with four max-log-MAP workers over parallel windows. Decoded
blocks leave on a 32-bit stream with a status word, and software controls the
block over APB3. The block is hardened flat in sky130hd at 80 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout of run 95](doc/tdec_routed.png)

The picture shows run 95, the release run of release 1.1: `make signoff`
on the flow's inputs of commit 2d40249, with the routing rounds stopped by
hand after round 4's pass 7 (record 20). Two rows of five SRAMs turned by
90 degrees, the logic spine between them, and the channels between the
columns, which hold logic only in a strip beside each mouth. Signal wires
only; the router's markers are left out (`flow/routed_view.tcl`).

## Status

**Release 1.1, not signed off.** Run 95 gives SIGNOFF OPEN for `tdec-base`
(21 checks pass; routing, antenna, DRC, LVS, parasitics, slack, clocks and
electrical open) and SIGNOFF OPEN for `tdec-eco` (22 checks and the
goals pass, with `frozen`; the same eight open). The own scripts `scripts/clock_report.tcl`
and `scripts/sram_slew.tcl` fail on the base; `scripts/loop_margin.tcl`
now passes. Every figure below is from run 95 (the base on the flow of
commit 2d40249, the ECO on that of commit 617ccbd) unless the row says
otherwise. Records `runs/01` to `runs/16` hold the runs of release 1.0
(run 61 and earlier), record 17 the first layout of release 1.1 (run 88),
record 18 run 89, record 19 run 93 and record 20 runs 94 and 95. The
outline is frozen (core 2437.54 x 1912.16 um, die 4.705 mm2).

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
core's centre, and its global route overflowed by 18,242. Since commit
8631227 the placer starts each worker in the stretch of the spine under a
column of its own (`flow/worker_seed.tcl`, `doc/flow.rst` section 4.4),
and the routing rounds again run until the count stops falling (run 89,
record 18: overflow 6,971). Run 89's sign-off still read -5.719 ns of
setup at ss, where the flow had read -0.121 ns after the tree; timing on
its global route (`scripts/grt_timing.tcl`) already read -5.95 ns, since
the flow left out the stock repair after global routing. Since commit
2d40249 that repair runs (`SKIP_INCREMENTAL_REPAIR` 0). What run 95 shows
(record `runs/20_repair_at_global_route.rst`):

- **Setup at ss is -1.221 ns at 59 endpoints** (run 89: -5.719 ns at 167;
  release 1.0: -3.599 ns at 210), the worst path now the APB read from
  `apb_paddr[8]` to `u_regs/apb_prdata[25]`. Hold in func is -0.092 ns at
  ss (run 89: -0.569), recovery is met, and slew and capacitance misses
  fell to 780 and 194 pins (release 1.0: 1,657 and 392). The SRAM pins
  over 0.75 ns fell to 24 (worst 0.952 ns; release 1.0: 34 and 2.685 ns).
- **The metric loop** keeps 0.631 ns against 0.5 ns, a pass (run 89:
  0.368 ns).
- **The route is not finished.** The rounds were stopped by hand after
  round 4's pass 7 at 16,686 violations, still falling by 4.1% a pass.
  The routing check (15,227 violations, 3,130 shorts), DRC (4,431
  markers), LVS (239 shorts), the clock slew at tt (198.2 ps) and the
  `pclk` port skew at ss (1.223 ns) stay short of release 1.0's (6,368
  and 794, 2,028, 142, 177 ps and 0.873 ns); all but the LVS shorts
  (equal) are also a little short of run 89's, on a route stopped one
  pass earlier.
- **The kit-update ECO** on run 95 leaves 9,445 DRC markers (release
  1.0: 23,155) and +0.052 ns of hold at ss (release 1.0: +0.103 ns), but
  -17.6 ns of setup, 214.5 ps of clock slew and 1.335 ns of `pclk` port
  skew: its edit reached -0.202 ns on the base's wires, and its one
  routing pass over a base that is not clean detours and shorts the
  rerouted nets (28,145 violations).
- Two of the three trunk nets come out whole; `clk_buffered` is still in
  two pieces (`parasitics`, one LVS open). Still open from release 1.0:
  the SRAM pins' single access points (R48), the antenna repair after
  routing, hold at every corner and the clock spread.

Run 93 (record `runs/19_routed_repair.rst`, commit 40f627d) repaired run
89's routed database at pass 8 with the kit-update ECO's edit and routed
on; its sign-off fell below run 89's on every timing and routing figure.
The repair of the routed base is off since commit c9c9dad
(`ROUTE_REPAIR_BELOW` 0, `doc/flow.rst` section 12.1) and stays in the
tree with its test. Run 94 rebuilt run 89 from committed files in an
empty build folder and repeated it exactly to the third routing pass.

The table gives each target against the measured result, at the slow
corner unless stated. Base figures come from run 95's sign-off and own
scripts, ECO figures from run 95's ECO; runs are those of `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Longest half-iteration | 580 cycles | 543 (W = 12), 555 (W = 24) | bench and `tests/halfiter_bound.sh` |
| Throughput, cap 4, early stop off | 71 Mbit/s | 77.15 Mbit/s | bench, workload run |
| Bench runs | all pass | 16 of 16 items (12 runs) | sign-off `bench` |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 75% | sign-off `mutants` |
| Line and branch coverage | 90% | 99.6%, 99.1% | sign-off `coverage` |
| No unknown output after reset, and after a cap-1 block from unknown memories | none | none | `tests/xprop_reset.sh` |
| Synthesized cells, buffers and ties aside | 120,000 (1.5 x 80,000) | 108,452 | sign-off `size` |
| Placed cells | about 40,000 (estimate) | 118,800 at the final database; planned size corrected in the specification, section 13.2 | sign-off |
| Outline | die 4.67 to 4.706 mm2 | 4.705 mm2, frozen | sign-off goal `die_area_um2` |
| Utilization by the specification's rule | 46% within 2 at RTL freeze | 47.18% at the netlist of RTL freeze; 47.63% with the scan-inserted netlist of run 95 in the frozen outline | `scripts/utilization.tcl` |
| Density by region (cells over free area) | about 65% | spine 73.4% (columns c0 to c4: 72.3, 73.9, 75.3, 73.5, 71.8%) on run 95's global route after the repair; run 89: 72.1% | `scripts/routing_budget.tcl` on the global route |
| Metric loop slack | 0.5 ns | 0.631 ns (signal wires on met1 from the placement with maximum RC and the kit update, clocks propagated); run 89: 0.368 ns | `scripts/loop_margin.tcl` on the final database |
| Scan chains | 8, equal within one flop | 1,756 to 1,757 flops, one lockup latch; shift passes on the routed netlist | `tests/scan_shift.sh` |
| Gated flops | 90% | 99.55% | `scripts/gated_flops.tcl` |
| Idle standard-cell power against the workload's | 15% | 0.98% (1.852 mW, typical corner) | `scripts/idle_power.tcl` |
| Instances of the families the kit update bans | 5% | 1,350 (1.136%; 1,081 of them `dlygate4sd3_1` of the hold repair) | `scripts/banned_cells.tcl` |
| Setup WNS, func | 0 | -1.221 ns at ss (59 endpoints, TNS -19.01 ns; `apb_paddr[8]` to `u_regs/apb_prdata[25]`); +3.338 tt, +4.135 ff; run 89: -5.719 ns; release 1.0: -3.599 ns at 210 endpoints | sign-off `slack` |
| Setup WNS, shift | 0 | +15.883 ss, +17.263 tt, +17.885 ff | sign-off `slack` |
| Hold, func and shift | 0 | func -0.092 ns at ss (4 endpoints), -0.081 tt (5), +0.008 ff; shift -0.842, -0.498, -0.300 ns (the register file's read data); recovery +2.095 ns at ss; removal -0.062 ns at tt (2) | sign-off `slack` |
| Static IR drop | 2% | 0.845% (15.22 mV) | sign-off `ir` |
| Clock slew, tt | 150 ps | 198.2 ps at 7 of 14,054 pins (worker 2's `read_window`); run 89: 194.4 ps; release 1.0: 177 ps | sign-off `clocks` |
| Port skew, ss | clk 0.5 ns, pclk 0.6 ns, shift 1.2 ns | clk 0.523 ns (1 of 93), pclk 1.223 ns (28 of 81), shift pclk 1.223 ns (2 of 81); run 89: pclk 1.203 ns; release 1.0: pclk 0.873 ns | sign-off `clocks` |
| Clock insertion and spread, ss | about half of run 22's 6.7 to 9.0 ns | 4.280 to 6.436 ns at the `clk` registers (spread 2.156 ns); clock skew 2.345 ns (`clk_buffered` open) | `scripts/clock_report.tcl` and sign-off |
| Unit-gate enable slack, ss | 0 or more | workers 1 to 3, front end, output and crossbar +0.275 to +2.611 ns; worker 0 -0.103, channel buffer -0.320 ns | `scripts/clock_report.tcl` |
| SRAM address and mask pin slew, ss | 0.75 ns (the flow's) | 0.952 ns, 24 of 220 pins over; release 1.0: 2.685 ns, 34 pins | `scripts/sram_slew.tcl` |
| Slew and capacitance, ss | kit limits, 1.5 ns | 780 and 194 pins over (worst the port `apb_prdata[17]` at 4.965 ns); release 1.0: 1,657 and 392 | sign-off `electrical` |
| Global route overflow | 0 | 6,971 before the repair (met1 2,135, met2 2,858, met3 1,144, met4 834), 7,283 summed over the congestion report after it; routing budget 7,445 (spine 1,296, macros 4,882); release 1.0: 7,968 (run 76) | run 95 |
| Detailed routing violations | 0 | 16,686 by the router after round 4's pass 7; the routing check 15,227, 3,130 shorts and 1 open (`clk_buffered`); run 89: 14,246 and 2,692; release 1.0: 6,368 and 794 | run 95 |
| DRC markers | 0 | 4,431 (m1.2 2,047, m2.2 779, m4.1 540, m3.2 465); run 89: 3,665; release 1.0: 2,028 | sign-off `drc` |
| LVS | clean | 239 shorts, 1 open (`clk_buffered`), 2,821 wires on the SRAMs' inner met1; release 1.0: 142 shorts | sign-off `lvs` |
| Parasitics | every net | `clk_buffered` partial | sign-off `parasitics` |
| Antenna | 0 | 1,059 nets over the ratio with no repair | sign-off `antenna` |
| Cell area, wire, power | - | 977,011 um2, 5.23 m, 177.58 mW for the bench's workload at tt | sign-off |
| Kit-update ECO: sign-off | SIGNOFF PASS | SIGNOFF OPEN, 22 checks and the goals pass (`frozen`: ports, pins, outline, clock tree and the grid's met5 and via4 unchanged); routing, antenna, DRC, LVS, parasitics, slack, clocks and electrical open | `make signoff`, `tdec-eco` |
| Changed instances in the kit-update ECO | 8% | 3,923 (3.302% of 118,800 by `scripts/changed_cells.tcl`; 1,350 banned instances replaced) | ECO of run 95 |
| Banned instances after the ECO | 0 | 0 | `scripts/banned_cells.tcl`, ECO of run 95 |
| ECO: gated flops, idle power | 90%, 15% | 99.55%; 0.97% (1.891 mW, typical corner) | own scripts, ECO of run 95 |
| ECO: metric loop slack | 0.5 ns | 0.888 ns (signal wires on met1 from the placement with maximum RC and the kit update, clocks propagated) | `scripts/loop_margin.tcl` in `make eco-figures`, ECO of run 95 |
| ECO: setup, updated kit | 0 | func -17.603 ns at ss (212 endpoints; `u_bnd/p0_rdata[14]` to worker 2's `fwd_fetch_row[14]`), -3.410 ns at tt (10), +2.981 ns at ff; shift +9.897, +17.143, +17.798 ns; recovery -1.306 ns at ss (194); the edit itself ended at -0.202 ns on the base's wires; run 89's ECO: -13.299 ns | sign-off `slack`, ECO of run 95 |
| ECO: hold, updated kit | 0 | func +0.052 ns at ss, -0.013 ns at tt (1 endpoint), -0.00007 ns at ff (1); shift -0.996, -0.580, -0.354 ns; run 89's ECO: -0.153 ns at ss; release 1.0: +0.103 ns at ss | sign-off `slack`, ECO of run 95 |
| ECO: routing, DRC, LVS, antenna | 0, 0, clean, 0 | routing check 28,145 (16,003 shorts, 1 open) after the ECO's one pass; 9,445 markers (run 89's ECO: 12,850; release 1.0: 23,155); 1,006 shorts, 1 open and 4,102 wires on the SRAMs' inner met1; 1,037 nets | sign-off, ECO of run 95 |
| ECO: static IR drop | 2% | 0.855% (15.40 mV) | sign-off `ir`, ECO of run 95 |
| ECO: clocks, electrical | 150 ps; 0.5, 0.6 ns; 1.5 ns | clock slew 214.5 ps at tt (117 pins; release 1.0: 196 ps); port skew clk 0.526 ns, pclk 1.335 ns (release 1.0: 0.934 ns); slew 676 and capacitance 114 pins over (worst 23.66 ns at `g_worker[1].u_siso/place12883/A`) | sign-off, ECO of run 95 |

The RTL is frozen at commit 8d8cf5d: the RTL of commit 2ac9d70 with the
channel buffer's gate enable freed from `car_valid` (commit 3f77b1b) and
the three mends above (commits d379044 and 8d8cf5d). A further change
needs a reason from a report, a review or a failing test.

Open items, each with its figure and cause in `signoff/pending`: the
unfinished route, and with it DRC, LVS, antennas, routed slack and hold,
clock slew and port skew, and electrical limits, for the base and the
ECO; the ECO's one routing pass, which on a base that is not clean leaves
28,145 violations and -17.6 ns of setup where its edit had reached
-0.202 ns; the trunk net `clk_buffered`, which the routing rounds leave in
two pieces (`parasitics`); the unit-gate enables of worker 0 and the
channel buffer and the SRAM pin slew; and the workers, which start one to
a column but are not held there. Of the figures that release 1.1's first
layout had lost against release 1.0, run 95 restores base setup, the SRAM
pin slew, the slew and capacitance misses, the overflow and the ECO's DRC;
the base's routing check, DRC, LVS shorts, clock slew and `pclk` port
skew, and the ECO's hold at ss, clock slew and `pclk` port skew, stay
below release 1.0's. The specification's own turbo permutation, puncture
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
clone with an empty HOME it took 915 s on commit 9b7b6e3 on an otherwise
idle machine, 1,791 s on commit b351d39 at a lower priority beside a
detailed routing run at twelve threads, and 917 s on commit c9c9dad
beside the clock tree stage. `make signoff` rebuilds the design to GDS, then runs the base's
sign-off and own scripts on the final database (`make signoff-base`)
beside the kit-update ECO's stages (`make eco`), and then the ECO's
sign-off and figures (`make eco-signoff`). Detailed routing goes on in
rounds after the flow's three passes (`doc/flow.rst`, section 12), which
end when three passes in a row take less than 1% off the best count. In
runs 94 and 95, from an empty build folder, the stages to the tree took
29 minutes at four threads and global routing with its repair 91 minutes
at three; the flow's three passes took 92 minutes at twelve threads, and
each pass of the rounds from pass 3 on 15 to 25 minutes; a stopped run
resumes from its best pass with a new round. It
runs outside CI; `make signoff SIGNOFF_FLAGS=--record` also
renews `runs/signoff.csv`. `make kit` derives the updated kit, `make eco`
builds the ECO database, `make views` the hand-off views of both, and `make
cases` regenerates the bench cases from the model.
