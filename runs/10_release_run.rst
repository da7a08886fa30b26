==============================================================================
10_release_run.rst    Release runs 44 and 49, trials at global and detailed route
==============================================================================

1 Run 44: a clean checkout to GDS
=================================

Run 44 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit e4d8fa5, with an empty work folder and the thread counts that the
makefiles pin (eight for the flow, twelve for detailed routing and the ECO,
four for the sign-off runs). It is the first full run of the kit's 1.5 ns
transition limit (commit a1736da) and of the clock input buffers returned to
their pins after the tree builder (commit cb5ae64). The stage times were:

=================  ========  ==============================================
Stage              Time (s)  Result
=================  ========  ==============================================
Synthesis          134       105,314 cells, 100,429 logic cells
Floorplan          30        outline and macros as frozen
Global placement   259
Detailed place     59
Clock tree         521       WNS 0.000 ns after the tree's repair
Global route       1,240     7,444 of overflow
Detailed route     3,999     three passes, 76,458 violations left
Finish             225       GDS, 96 nets renamed
=================  ========  ==============================================

Its placement repeats run 43's, region for region (spine 68.9%, column c2
at 70.4%), since the placement stage's inputs did not change after commit
a1736da. Global routing ended as run 43 did, within half a percent::

    met1   268095   177564   66.23%   4 / 1 / 2152
    met2   427495   301731   70.58%   1 / 7 / 2303
    met3   329848   203689   61.75%   5 / 1 / 2476
    met4   229251    78768   34.36%   1 / 3 / 513
    Total 1254689   761752   60.71%  11 / 12 / 7444

The routing budget (``make routing-budget``) puts 3,444 of it in the spine,
1,718 of that under column c3, nearly all on met3, and 3,356 over the
macros. The congestion map is ``doc/tdec_congestion_run49.png``, drawn from
run 49, which repeats run 44 (section 6); ``make congestion-image`` on run
44 gave the same file byte for byte. The cell density by region, the same
at global route and at the final database (``BUDGET_SECTIONS=density`` on
``6_final.odb``)::

    Region          Free  Netlist  Inserted  Netlist %  All %
    spine        1244608   775768     81872       62.3   68.9
    spine c1      238226   149549     13606       62.8   68.5
    spine c2      248381   154669     18139       62.3   69.6
    spine c3      248381   156621     18142       63.1   70.4
    spine c4      248381   156126     17164       62.9   69.8
    spine c5      261238   158803     14820       60.8   66.5
    c2|c3 south    47913     4442      2230        9.3   13.9
    east north     41000     3074       448        7.5    8.6
    south edge     39147       66       151        0.2    0.6

The other channel halves lie between 11.2 and 12.8%, and the west margins
and the north edge hold no cells. Overflow by region, from the same report::

    Region       met1  met2  met3  met4  Total
    spine         347    68  2859   170   3444
    spine c2       58    21   308    53    440
    spine c3      224    35  1395    64   1718
    spine c4       55    10   819    17    901
    macros       1228  1626   346   156   3356
    whole die    1637  2051  3255   822   7765

(the budget counts every edge over capacity from the guides, so its total
differs from the router's 7,444).

Detailed routing at twelve threads took 20 minutes a pass::

    pass 0   120,525 violations
    pass 1    80,902
    pass 2    76,458

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        141      0      4      0      4      0      2      0
    Metal Spacing        0  11318      0   2528      0   2287      0   1260
    Short                0  43468      7   9275      6   4504      6   1375

Against run 41 after the same passes (86,372) that is 11% fewer, and 72%
of the violations are met1 shorts in the spine. ``doc/tdec_routed.png``
shows the routed database with the router's markers.

2 Sign-off of runs 44 and 49
============================

The base's sign-off run took 44 minutes at four jobs::

    SIGNOFF OPEN tdec-base (not signed off): 21 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock,
    frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, since the locked limits are
compared only where their source is at hand; the limits file is the
committed one. The open checks, against run 41:

============================  ==================================  ===================
Check                         Run 44                              Run 41
============================  ==================================  ===================
Routing                       34,780 violations, 25,029 shorts    36,350 and 27,639
DRC                           17,265 markers (m1.2 11,652,        18,799
                              m2.2 2,558, m3.2 1,387)
LVS                           3,413 shorts, 1,586 wires on the    3,929 and 2,389
                              SRAMs' inner met1, no opens
Antenna                       1,290 nets                          1,267
Setup, func, ss               -3.496 ns (225 endpoints,           -2.490 ns (42)
                              TNS -163.8 ns)
Setup, func, tt / ff          +2.942 / +4.037 ns                  +2.545 / +3.969
Setup, shift, ss / tt / ff    +15.944 / +17.227 / +17.787 ns      +15.644 / +17.048 / +17.719
Hold, both modes, ss          -0.850 ns (323 endpoints,           -0.955 / -1.054
                              TNS -50.0 ns)
Hold, both modes, tt / ff     -0.629 (548) / -0.366 ns (571)      -0.628 / -0.429
Clock slew, tt                172 ps at 16 of 13,804 pins         855 ps at 65
Port skew, ss                 clk 1.397 ns (34 of 92), pclk       clk 0.556 ns, pclk
                              0.831 ns (21 of 81)                 0.639 ns
Slew, capacitance, ss         1,628 and 385 pins (limit 1.5 ns)   4,523 and 169 (0.75 ns)
Static IR drop                0.856% (15.4 mV), passes            0.863%
============================  ==================================  ===================

The same 21 checks pass as in run 41, among them gate-level simulation,
equivalence, crossings, placement, the power grid, parasitics and the bench
(16 of 16). The mean arrival of pclk at ss fell from 6.989 to 5.836 ns, so
the input buffer's return holds on the routed database, and pclk's port
skew passes at tt and ff. The port skew misses at ss come from the output
unit's registers (``u_out/dec_data[22]`` at 6.655 ns against a mean of
5.258 ns) and the register file's write holding registers, on clock nets
that the unfinished route detours. The worst setup path again ends at a
clock gate's enable in worker 2 (``_37281_/GATE``, 11.86 ns of slew), and
the worst hold path is a scan path into the crossbar. Figures of the run:
109,729 placed cells, 912,355 um2 of cell area (967,397 in run 41), 5.28 m
of wire, 179.39 mW for the bench's workload at tt.

3 Own scripts on runs 44 and 49
===============================

``make signoff`` ran the own scripts on the final database:

=======================================  ============================================
Script                                   Result
=======================================  ============================================
``tests/halfiter_bound.sh``              543 cycles (W = 12), 555 (W = 24), pass
``tests/xprop_reset.sh``                 pass
``tests/scan_shift.sh``                  8 of 8 chains on the routed netlist, pass
``scripts/check_floorplan.tcl``          all items pass
``scripts/clock_report.tcl``             fails: six unit-gate enables miss
``scripts/sram_slew.tcl``                fails: 33 of 220 pins over 0.75 ns
``scripts/gated_flops.tcl``              99.56%, pass
``scripts/banned_cells.tcl``             1,221 instances (1.113%), pass
``scripts/utilization.tcl``              44.86% by the rule, pass
``scripts/idle_power.tcl``               0.87% (1.656 of 190.890 mW), pass
``scripts/loop_margin.tcl``              0.854 ns, pass
=======================================  ============================================

The clock report, at ss on the flow's extraction: insertion 4.332 to 6.938
ns at the registers, a spread of 2.606 ns (run 41: 4.638 to 6.919 ns),
2,016 tree buffers and inverters and 240 clock gates. The unit-gate enables
of workers 0 and 2 miss by 0.626 and 0.917 ns, and those of the channel
buffer, front end, output unit and crossbar by 0.553, 0.491, 1.146 and
1.625 ns. The SRAM pins' worst slew is 2.699 ns at ``u_ext0`` ``wmask0[0]``
(run 41: 4.882 ns, 43 pins). The metric loop keeps 0.854 ns with maximum RC,
the kit update and wires from the placement (run 41: 1.772 ns): with half
the placement's slew repair, the recursion's cells stay smaller.

4 Kit-update ECO on run 49
==========================

Run 44's ECO had finished its edit stage when the machine stopped, with
the same counts as below. Run 49's ECO ran its stages beside the base's
sign-off (43 minutes from the base's final database to the ECO's GDS), then
its sign-off run (about 45 minutes at four jobs) and figures. The edit stage, on
the updated kit with the sign-off's extraction of the base::

    edit: base      slow  setup   -4.848 ns  tns   -352.168 ns  hold   -0.976 ns
    edit: base      fast  setup    4.008 ns  tns      0.000 ns  hold   -0.390 ns
    edit: 1221 banned instances replaced, 194 cells added
    edit: replaced  slow  setup   -4.848 ns  tns   -330.674 ns  hold   -2.063 ns
    edit: repaired  slow  setup   -0.088 ns  tns     -0.173 ns  hold    0.074 ns
    edit: repaired  fast  setup    4.008 ns  tns      0.000 ns  hold    0.050 ns
    edit: repaired  violations: slew 720  capacitance 103
    edit: changed cells added 4542 resized 1954 moved 0 removed 0

Of the 1,221 banned instances, 982 delay cells became ``buf_1``, 45
``clkinv_1`` became ``inv_1``, and the 194 of the 2111 families became a
two-input gate and a four-input gate with an inverted input. The repair
with allowed cells added 4,542 cells, 4,252 of them ``clkbuf_2``. The single
pass of detailed routing (``-droute_end_iter 0``, 20 minutes at twelve
threads) ended at 152,068 violations, since it works on all of the base's
violations as well as the ECO's nets, and 1,249 nets break the antenna
rule, with the antenna rounds left out while the base is not clean.

``make eco-signoff``::

    SIGNOFF OPEN tdec-eco (not signed off): 22 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock,
    rebuilt, levels, faults, record

``frozen`` passes: floorplan, macros, pins and grid are the base's.

============================  ===============================================
Check                         ECO of run 49, updated kit
============================  ===============================================
Setup, func, ss / tt / ff     -9.864 ns (390 endpoints, TNS -329.1 ns) /
                              -1.143 ns (1) / +2.865 ns
Output setup, func, ss        -1.716 ns at ``apb_prdata[18]``
Setup, shift, ss / tt / ff    +11.136 / +17.196 / +17.760 ns
Hold, both modes, ss          +0.061 ns
Hold, both modes, tt / ff     -0.174 / -0.077 ns (2 endpoints, a scan path
                              from ``u_chan3`` into ``u_chan2``)
Routing                       36,541 violations, 42,500 shorts
DRC                           26,753 markers (m1.2 15,421, m2.2 5,561,
                              m3.2 2,897)
LVS                           3,048 shorts, 9,683 wires on the SRAMs' inner
                              met1, no opens
Antenna                       1,249 nets
Clock slew, tt                214 ps at 68 of 13,804 pins
Port skew, ss                 clk 1.501 ns (34 of 92), pclk 0.961 ns (35 of
                              81), shift 1.501 ns (33 of 100)
Slew, capacitance, ss         1,542 and 239 pins (worst 17.52 ns at
                              ``u_out/dec_last``)
Static IR drop                0.867% (15.6 mV), passes
Cells, area, wire, power      114,271 placed, 931,830 um2, 5.61 m,
                              185.24 mW for the bench's workload at tt
============================  ===============================================

The worst setup path runs from ``apb_pwdata[14]`` into the register file's
write holding register on a net that the one pass detours. The ECO clears
hold at ss (the base missed by 0.850 ns at 323 endpoints) and leaves two
endpoints at tt and ff. The own figures on the ECO database:

=======================================  ============================================
Script                                   Result
=======================================  ============================================
``scripts/changed_cells.tcl``            6,496 changed (4,542 added, 1,954 resized,
                                         none moved or removed), 5.920% of 109,729;
                                         frozen macros, pins, grid and outline
                                         unchanged; pass (limit 8%)
sign-off goal ``changed_cells_pct``      6.341%, pass (limit 8%)
``scripts/banned_cells.tcl``             0 banned instances, pass
``scripts/gated_flops.tcl``              99.56%, pass
``scripts/utilization.tcl``              45.00%, pass
``scripts/idle_power.tcl``               0.85% (1.701 of 200.540 mW), pass
``scripts/loop_margin.tcl``              1.250 ns, pass (``make loop-margin-final
                                         FINAL_ODB=build/eco/tdec_eco.odb``, run
                                         by hand after ``make signoff``)
=======================================  ============================================

The sign-off goal counts by its own rule and reads 0.42 points higher than
the script (about 460 instances); the difference was not traced. Against the ECO on run 41 (7,393 changed, 6.366%),
the base of run 49 holds 41 fewer banned instances.

5 Three trials at global route
==============================

Each trial changes one setting of the committed flow and is judged at
global route against run 43, whose placement it reuses. The global routes
ran at three threads beside run 44.

=====  ========================================  ========  ========  ===========================
Run    Change from run 43                        WNS at    Overflow  met1 / met2 / met3 / met4
                                                 the tree
=====  ========================================  ========  ========  ===========================
43     none                                      0.000     7,482     2,282 / 2,315 / 2,357 / 528
45     clock nets on met1 to met4                0.000     7,325     2,374 / 2,460 / 2,168 / 323
46     leaf buffers ``clkbuf_8``                 0.000     7,348     2,325 / 2,265 / 2,205 / 553
47     every buffer below the root               -0.073    -         -
       ``clkbuf_8``
=====  ========================================  ========  ========  ===========================

Run 45 sets ``set_routing_layers -clock met1-met4`` before global routing,
where the platform keeps clock nets on met3 and met4 (the same setting on
make's command line does not reach the stage, since the floorplan stores
the layers). Clock wire moved mostly from met4 to met2: met3 demand fell by
0.7%, met2 demand rose by 2.4%, and overflow fell by 2%.

Run 46 gives the tree builder ``-sink_clustering_buffer
sky130_fd_sc_hd__clkbuf_8``, since a leaf of about seven registers needs
no drive-16 buffer. Only 224 leaf buffers became ``clkbuf_8`` and 1,717
``clkbuf_16`` stayed. Buffer and clock cell area went from 113,126 to
112,916 um2, and overflow fell by 1.8%.

Run 47 also gives ``-buf_list sky130_fd_sc_hd__clkbuf_8 -root_buf
sky130_fd_sc_hd__clkbuf_16``. The slew repair after the tree then cloned
434 buffers (157 in run 44), the balancing added 225 hold buffers, the
register arrivals rose by 0.39 ns and WNS fell to -0.073 ns, for 112,889
um2 of buffer and clock cells. It was stopped before global routing.

None of the three moves overflow by more than runs 43 and 44 differ by on
one placement, so none is taken into the flow. The spine's horizontal
shortage (record 09, section 9) follows its cell area and height, not the
clock's layers or buffers.

6 Detailed routing beyond three passes
======================================

Run 48 was to take run 44's global route through eleven passes of detailed
routing at seven threads (``DETAILED_ROUTE_END_ITERATION=11``), to see
whether the router's count keeps falling after the third pass. Its first
pass ended at 120,525 violations, the same count as at twelve threads; the
machine was then stopped, which ended every run, so it gives no figure past
the first pass, and run 44's work folder was lost with it (section 7 gives
the repeat).

Run 50 asked the same question of run 49's global route at twelve threads,
the flow's count, with ``DETAILED_ROUTE_END_ITERATION=7`` on ORFS's command
line in a copy of run 49's work folder (``do-5_2_route``). The first three
passes repeated run 49's counts, and the fourth pass, which the flow does
not run, nearly halved them::

    pass 0   120,525 violations
    pass 1    80,902
    pass 2    76,458
    pass 3    41,307

Each pass took 20 to 30 minutes, the first beside the continuous-integration
rehearsal. The run was stopped in its fifth pass to land this record, so
where the count settles, and whether it reaches the few hundred that an ECO
could take, is open. The flow's three passes (``flow/detail_route.mk``) were
set for the run time of a whole ``make signoff``; more passes are the next
step for the route, at 20 to 30 minutes each.

7 Run 49: the release run
=========================

The machine stop ended run 44 during its ECO route, and its work folder was
lost, so the release was run again from a clean clone: run 49 is ``make
signoff SIGNOFF_FLAGS=--record`` of commit 4e1e0eb with an empty work folder
and the same pinned thread counts. Commit 4e1e0eb changes only how ``make
signoff`` orders its steps: the ECO's stages run beside the base's sign-off
and own scripts, since they read only the base's final database, and the
ECO's sign-off follows. No input of a flow stage, of the ECO or of a
sign-off configuration changed from e4d8fa5.

=================  ========  ==============================================
Stage              Time (s)  Result
=================  ========  ==============================================
Synthesis          140       105,314 cells, 100,429 logic cells
Floorplan          29
Global placement   242
Detailed place     55
Clock tree         615       WNS 0.000 ns, hold 0.018 ns
Global route       1,686     7,444 of overflow, the same table as run 44
Detailed route     3,999     120,525, 80,902 and 76,458 violations
Finish             206
=================  ========  ==============================================

The stages took longer than in run 44 on the replaced machine (clock tree
and global route by 18% and 36%), with the same results. Run 49 repeats run
44 to the figure: the global route's congestion table, the router's count
after each pass, the routed picture and the congestion map (both the same
files byte for byte, ``make routed-image`` and ``make congestion-image``),
and every figure of the base's sign-off report, among them setup -3.496 ns
and hold -0.850 ns at ss, 34,780 routing violations, 17,265 DRC markers,
3,413 LVS shorts, 1,290 antenna nets, an IR drop of 0.8555% and 109,729
placed cells. Sections 2 and 3 therefore hold for run 49 as well, and the
README's figures cite run 49. The ECO of section 4 ran on run 49's
database.
