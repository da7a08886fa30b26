# tdec: HomePlug AV2 demapper and turbo decoder

`tdec` is the demapper and turbo decoder of a HomePlug AV2 powerline modem
receiver. It takes equalized OFDM carriers on a 46-bit stream, computes 3-bit
max-log LLRs from the active tone map, deinterleaves and combines them into a
two-slot channel buffer, and decodes 520-byte FEC blocks of the duo-binary
8-state turbo code with four max-log-MAP workers over parallel windows. Decoded
blocks leave on a 32-bit stream with a status word, and software controls the
block over APB3. The block is hardened flat in sky130hd at 80 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout of run 61](doc/tdec_routed.png)

The picture shows run 61: run 56's placement, clock tree and global route
(commit 6122c40, from a clean checkout) with detailed routing carried on
in the routing rounds of commit b94e24d to 6,584 router violations. Two
rows of five SRAMs turned by 90 degrees, the logic spine between them, and
the channels between the columns, which hold logic only in a strip beside
each mouth. Signal wires only; the router's markers are left out
(`flow/routed_view.tcl`).

## Status

**Not signed off.** The last clean-checkout `make signoff` (run 56, commit
6122c40) gives SIGNOFF OPEN for `tdec-base` and `tdec-eco`, with seven
checks open on both: routing, antenna, DRC, LVS, slack, clocks and
electrical. Run 61 continued run 56's routing in the flow's new routing
rounds (commit b94e24d) and signed off that base with `make signoff-base`:
SIGNOFF FAIL, 22 checks pass, the same seven open, and `parasitics` fails
because the rounds left the three clock trunk nets in pieces (record
`runs/12_route_rounds.rst`). RTL is frozen, and so is the outline (core
2437.54 x 1912.16 um, die 4.705 mm2).

What the last runs show:

- **Detailed routing converges when it is allowed to go on.** Three passes
  leave 70,214 violations; the rounds (every pass saved, resumable, stop
  when three passes take less than 1% off) took them to 6,584 after 12
  more passes, still falling by 8% a pass when stopped by hand to leave
  time for sign-off. The routing check's shorts fell from 23,052 to 794,
  DRC markers from 15,607 to 2,028, LVS shorts from 3,541 to 142.
- **Timing did not move with the route.** The worst setup path (-3.599 ns)
  and the worst of the 1,657 slew misses are clock-gate enables that the tree
  builder moved away from their logic, on nets that nothing after the tree
  repaired. Commit d6e3505 repairs slew, capacitance and fanout after the
  tree: at the tree of run 56's placement that leaves no such miss (140
  slew and 63 capacitance misses before). Run 64 routes it
  from the tree on; its rounds track run 61's (16,502 violations after
  pass 5) and resume from their best pass.
- **Open at the route:** global routing still ends with 6,617 of overflow in
  four bands across the spine (68.9% dense), the rounds break the trunk
  nets of the `clock_trunk` rule, and the clock tree's spread (2.66 ns)
  keeps hold and port skew open. Run 64's work folder was lost with its
  machine before it reached GDS (record `runs/13_ties_and_trunks.rst`).
- **Ties and antennas (commits 7b7a784, c1077a8, 96d7935 and 530032a,
  runs 66 to 70 and 76):** each SRAM tie cell stands beside its pin, and
  row segments at the west corners of the margins give column c0's port-1
  pins sites within 100 um. The antenna repair after global routing then
  ended (run 70: 9,441 diodes, 15 nets left), but it put 20 to 55 diodes
  on 92 nets and its routes added 23% to the routing budget's overflow on
  the same tree (9,403 against 7,632 in run 76), so the flow no longer runs
  it there (commit 530032a); the repair after the routing rounds is open
  (record `runs/15_repair_and_spread.rst`).
- **The spine's overflow moves but does not fall (runs 72 to 77).**
  Leaf clock buffers sized to their nets took 8,452 um2 out of the tree
  and raised overflow from 7,968 to 8,496 on the same placement; not
  adopted. The placer's routability mode with the global router's
  congestion reads the spine short of horizontal tracks and asks for 45%
  more cell area to spread it; held to 5%, it takes 14% off the spine's
  overflow and adds as much over the macros (run 75), and with the stock
  tree it ends at 8,827 against 7,968 (run 77). Its
  timing-driven repair afterwards crashes the placer (signal 8) unless it
  runs first. Placements that differ by 0.8% of wire spread the overflow
  by a sixth (record 14). The routing rounds also stop on SRAM pins, which
  have one access point each (R48).
- **Less cell area does not clear c2, and the metric loop forbids it
  (runs 78 to 86, record 16).** Mapped for area alone, the netlist has
  12% less cell area and 20% fewer cells, and global routing ends at
  5,324 against 7,968 (run 82), but the band across c2 east of the c1|c2
  mouth stays, and the metric loop keeps -0.493 ns at placement with
  maximum RC and the kit update, against the 0.5 ns it needs. No mapping
  that keeps the loop's margin saves more than a few points of area, so
  the flow's mapping stays (R52). Counted by `scripts/cut_nets.tcl`, 906
  to 1,399 nets cross each line of the spine's middle against 1,312.5
  horizontal tracks, and the bands lie where two workers overlap along
  the spine (run 76) or a worker's middle meets the channel buffer (run
  82): the workers' layout along the spine is the next cause to change.
  Stopping the placer early does not move them (run 87).

The table gives each target against the measured result, at the slow corner
unless stated. Base figures come from run 61's `make signoff-base` unless
the source says otherwise, and the ECO's from run 56 (commit 6122c40); runs
are those of `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Longest half-iteration | 580 cycles | 543 (W = 12), 555 (W = 24) | bench and `tests/halfiter_bound.sh`, run 61 |
| Throughput, cap 4, early stop off | 71 Mbit/s | 77.15 Mbit/s | bench, workload run, run 61 |
| Bench runs | all pass | 16 of 16 items | sign-off `bench`, run 61 |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 75% | sign-off `mutants`, run 61 |
| Line and branch coverage | 90% | 99.6%, 99.1% | sign-off `coverage`, run 61 |
| No unknown output after reset, and after a cap-1 block from unknown memories | none | none | `tests/xprop_reset.sh`, run 61 |
| Synthesized cells, buffers and ties aside | 120,000 (1.5 x 80,000) | 100,429 | sign-off `size`, run 61 |
| Placed cells | about 40,000 (estimate) | 109,729 at the final database; planned size corrected in the specification, section 13.2 | sign-off, run 61 |
| Outline | die 4.67 to 4.706 mm2 | 4.705 mm2, frozen | sign-off goal `die_area_um2`, run 61 |
| Utilization by the specification's rule | 46% at RTL freeze | 44.86% in the frozen outline | `scripts/utilization.tcl`, run 61 |
| Final density by region (cells over free area) | about 65% | spine 68.9% (columns c0 to c4: 68.5, 69.6, 70.4, 69.8, 66.5%), channels 11.2 to 13.9%, east margin 8.6 and 9.5% | `scripts/routing_budget.tcl` on the final database of run 49, whose placement runs 56 and 61 repeat |
| Metric loop slack | 0.5 ns | 0.854 ns (maximum RC with the kit update, wires from the placement) | `scripts/loop_margin.tcl`, run 61 |
| Scan chains | 8, equal within one flop | 1,725 to 1,726 flops, one lockup latch; shift passes on the routed netlist | `tests/scan_shift.sh`, run 61 |
| Gated flops | 90% | 99.56% | `scripts/gated_flops.tcl`, run 61 |
| Idle standard-cell power against the workload's | 15% | 0.78% (1.479 of 190.695 mW, typical corner) | `scripts/idle_power.tcl`, run 61 |
| Instances of the families the kit update bans | 5% | 1,221 (1.113%) | `scripts/banned_cells.tcl`, run 61 |
| Setup WNS, func | 0 | -3.599 ns at ss (210 endpoints, a clock gate's enable at 11.99 ns of slew); +3.120 tt, +4.002 ff | sign-off `slack`, run 61 |
| Setup WNS, shift | 0 | +15.587 ss, +17.027 tt, +17.752 ff | sign-off `slack`, run 61 |
| Hold, func and shift | 0 | -0.859 ns at ss (227 endpoints), -0.642 tt (485), -0.378 ff (521), the same in both modes | sign-off `slack`, run 61 |
| Static IR drop | 2% | 0.854% (15.37 mV) | sign-off `ir`, run 61 |
| Clock slew, tt | 150 ps | 177 ps at 41 of 13,804 pins | sign-off `clocks`, run 61 |
| Port skew, ss | clk 0.5 ns, pclk 0.6 ns, shift 1.2 ns | clk 1.230 ns (34 of 92), pclk 0.873 ns (21 of 81), shift 1.230 ns (19 of 100) | sign-off `clocks`, run 61 |
| Clock insertion and spread, ss | about half of run 22's 6.7 to 9.0 ns | up to 6.149 ns at the registers, spread 2.661 ns; clock skew 2.836 ns (trunk nets open) | `scripts/clock_report.tcl` and sign-off, run 61 |
| Unit-gate enable slack, ss | 0 or more | workers 1 and 3 +4.439, +2.983 ns, output +0.835; workers 0 and 2 -0.724, -1.181; channel buffer -0.611, front end -0.128, crossbar -1.571 ns | `scripts/clock_report.tcl`, run 61 |
| SRAM address and mask pin slew, ss | 0.75 ns (the flow's) | 2.685 ns, 34 of 220 pins over | `scripts/sram_slew.tcl`, run 61 |
| Slew and capacitance, ss | kit limits, 1.5 ns | 1,657 and 392 pins over; none at the tree with commit d6e3505 (run 63) | sign-off `electrical`, run 61 |
| Global route overflow | 0 | 6,617 (met1 2,062, met2 2,110, met3 1,896, met4 549); 6,766 with the tree repaired and the ties moved (met1 2,110, met2 2,228, met3 1,918, met4 510); 7,968 with the corner rows (met1 2,568, met2 2,509, met3 2,275, met4 616), routing budget 7,632 without the antenna repair and 9,403 with it; 5,324 with the netlist mapped for area (not adopted, metric loop) | runs 56 and 61; runs 66 and 68, commits 7b7a784 and b781b60; runs 70 and 76, commits 96d7935 and 530032a; run 82 (record 16) |
| Detailed routing violations | 0 | 6,584 by the router after the rounds' pass 11; the routing check 6,368, 794 shorts and 3 opens (the trunk nets) | run 61 |
| DRC markers | 0 | 2,028 | sign-off `drc`, run 61 |
| LVS | clean | 142 shorts, 3 opens (the trunk nets); 1,094 wires on the SRAMs' inner met1 | sign-off `lvs`, run 61 |
| Parasitics | every net | 3 trunk nets partial | sign-off `parasitics`, run 61 |
| Antenna | 0 | 1,369 nets over the ratio with no repair; the repair after global routing left 15 nets on the global route (9,441 diodes) and is off since commit 530032a; the repair after routing is open | sign-off `antenna`, run 61; run 70, commit 96d7935 |
| Cell area, wire, power | - | 912,355 um2, 5.26 m, 179.07 mW for the bench's workload at tt | sign-off, run 61 |
| Kit-update ECO: sign-off | SIGNOFF PASS | SIGNOFF OPEN, 22 checks and the goals pass (`frozen`: ports, pins, outline, clock tree and the grid's met5 and via4 unchanged); routing, antenna, DRC, LVS, slack, clocks and electrical open | `make signoff`, `tdec-eco`, run 56 |
| Changed instances in the kit-update ECO | 8% | 6,372 (5.807% by `scripts/changed_cells.tcl`: 4,454 added, 1,918 resized; 6.205% by the sign-off goal) | ECO of run 56 |
| Banned instances after the ECO | 0 | 0 | `scripts/banned_cells.tcl`, ECO of run 56 |
| ECO: gated flops, idle power | 90%, 15% | 99.56%; 0.84% (1.669 of 199.898 mW, typical corner, clock tree counted) | own scripts, ECO of run 56 |
| ECO: metric loop slack | 0.5 ns | 1.246 ns (maximum RC with the kit update, wires from the placement) | `make loop-margin-final FINAL_ODB=build/eco/tdec_eco.odb`, ECO of run 56 |
| ECO: setup, updated kit | 0 | func -9.809 ns at ss (308 endpoints, TNS -284.4 ns), -1.165 ns at tt (1), +2.852 ns at ff; shift +11.191, +16.918, +17.662 ns | sign-off `slack`, ECO of run 56 |
| ECO: hold, updated kit | 0 | +0.103 ns at ss; -0.049 ns at tt and -0.092 ns at ff (2 endpoints each, TNS -0.081 and -0.092 ns), the same in both modes | sign-off `slack`, ECO of run 56 |
| ECO: routing, DRC, LVS, antenna | 0, 0, clean, 0 | 36,915 violations (39,105 shorts); 23,155 markers; 3,216 shorts and 7,416 wires on the SRAMs' inner met1; 1,316 nets | sign-off, ECO of run 56 |
| ECO: static IR drop | 2% | 0.865% (15.58 mV) | sign-off `ir`, ECO of run 56 |

RTL freeze stands on the RTL of commit 2ac9d70, with one change for a reason
from a report: the channel buffer's gate enable no longer depends on
`car_valid` (commit 3f77b1b). From here on an RTL change needs a reason from
a report, a review or a failing test.

Open items, each with its figure and cause in `signoff/pending`:
routability, and with it DRC, LVS, antennas, routed slack and hold, clock
slew and port skew, and electrical limits, for the base and the ECO; the
trunk nets that the routing rounds break (`parasitics`); the unit-gate
enables and the SRAM pin slew on a routed database; the metric loop on
routed wires; and the workers' placement in rectangles of their own, which
the placer holds but which raised global-route overflow to 54,510 and
42,522 (runs 51 and 52). The own scripts `scripts/clock_report.tcl` and
`scripts/sram_slew.tcl` fail on run 61 and are listed as `cts_gating` and
`sram_slew`. The specification's own turbo permutation, puncture patterns
and channel interleaver stand in for those of IEEE 1901, which were not
found, so decoding the standard's frames is open too.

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
clone with an empty HOME it took 9 minutes on commit 7d53c92, 11 on commit 20568c6 and 10 on commit 7b7a784, each beside a flow run, and 15 on commit c1077a8, 16 on commit 87c224b and 14 on commit 8c68958 on a slower machine. `make signoff` rebuilds the
design to GDS, then runs the base's sign-off and own scripts on the final
database (`make signoff-base`) beside the kit-update ECO's stages (`make
eco`), and then the ECO's sign-off and figures (`make eco-signoff`). In run
56, with three passes of detailed routing, the flow took 1 hour 30 minutes
to GDS and the whole `make signoff` 2 hours 31 minutes. Detailed routing
now goes on in rounds as long as the count falls (`doc/flow.rst`, section
12): run 61's first round took 1 hour 53 minutes for 12 passes and was
stopped by hand, and a stopped run resumes from its best pass. It runs
outside CI; `make signoff SIGNOFF_FLAGS=--record` also
renews `runs/signoff.csv`. `make kit` derives the updated kit, `make eco`
builds the ECO database, `make views` the hand-off views of both, and `make
cases` regenerates the bench cases from the model.
