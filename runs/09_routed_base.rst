==============================================================================
09_routed_base.rst    Run 41 to GDS and sign-off, its ECO, placement repair
==============================================================================

1 Run 41: the committed flow to GDS
===================================

Run 41 takes the flow of commit c123c2d, unchanged up to commit 42049dd but
for the finish step of section 2, to GDS. Its stages up to global routing
are run 40's: the stamps hold the hash of every stage's
inputs, and they matched, so ``make`` reused them. Detailed routing ran
three passes at twelve threads, as ``flow/detail_route.mk`` sets, and the
first two repeated run 40's counts exactly::

    pass 0   136,896 violations   22 min
    pass 1    93,028              18 min
    pass 2    86,372              19 min

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        115      0      3      0      6      0      9      0
    Metal Spacing        0  11786      0   2806      0   3100      0   1591
    Short                0  46817      8  11068     12   6362     20   2398

The route stage took 65 minutes and the finish stage 4. Against run 22
after the same passes (115,287 after pass 2, record 07), the trunk clock
tree and the layer adjustments leave a quarter fewer violations; the route
is still far from clean, with 84% of the violations on met1 and met2.
``doc/tdec_routed_run41.png`` shows the routed database with the router's
markers: they gather in the spine under columns c0 to c2 and at the mouths
of the channels.

2 Net names
===========

The first sign-off run of this database, from commit ea66dc9, was stopped
once it had shown three checks failing that run 22 had passed::

    FAIL  parasitics   23 of 116677 loaded nets have no or partial
                       parasitics (unrouted or open?): clk_delay32584, ...
    ERROR power        yosys exited with 1: final.v:116776: ERROR: Cannot
                       add cell `\clk_delay32576' because a signal with the
                       same name was already created
    ERROR gatesim      (the same)

The clock balancing inserts its delay buffers with ``insert_buffer
-buffer_name clk_delay -net_name clk_delay``, and 96 of the 148 nets came
out with the name of a buffer. In SPEF a node ``net:index`` then reads as
the pin of the buffer of that name, and Yosys refuses a netlist whose cell
and wire share a name. ``flow/finish.tcl`` now renames any net that shares
an instance's name with the suffix ``_net`` after the fill step of the
finish stage (96 nets on run 41), and the ECO's edit stage does the same.
It is an input of the finish stage only, so the routed stages of run 40
stand. The second sign-off run passed all three.

3 Sign-off of run 41
====================

``make signoff SIGNOFF_FLAGS=--record`` of commit 42049dd, six jobs, from
the routed database above (``runs/signoff.csv``)::

    SIGNOFF OPEN tdec-base (not signed off): 21 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock,
    frozen, rebuilt, levels, faults, record

The whole run took 38 minutes. Passing: design, size, bench (16 of 16),
structure, crossings, coverage, equiv, placement, grid, macros, parasitics,
corners, exceptions, constrained, sdc, gatesim, power, ir, rtl, mutants and
the goals. The open checks, against run 22:

============================  ==================================  ===================
Check                         Run 41                              Run 22
============================  ==================================  ===================
Routing                       36,350 violations, 27,639 shorts    34,986 and 35,329
DRC                           18,799 markers (m1.2 12,299,        25,727
                              m2.2 2,846, m3.2 1,773)
LVS                           3,929 shorts, 2,389 wires on the    3,774 and 6,106
                              SRAMs' inner met1, no opens
Antenna                       1,267 nets                          1,101
Setup, func, ss               -2.490 ns (42 endpoints)            -2.681 ns
Setup, func, tt / ff          +2.545 / +3.969 ns                  +2.479 / +4.102
Setup, shift, ss / tt / ff    +15.644 / +17.048 / +17.719 ns      +15.764 / +17.312 / +17.852
Hold, func, ss / tt / ff      -0.955 / -0.628 / -0.429 ns         -0.996 / -0.616 / -0.396
Hold, shift, ss / tt / ff     -1.054 / -0.628 / -0.429 ns         -3.599 / -2.057 / -1.426
Clock slew, tt                855 ps at 65 of 13,804 pins         1,338 ps at 860
Port skew, ss                 clk 0.556 ns (2 of 92), pclk        clk 0.655 ns (45)
                              0.639 ns (7 of 81), shift clk
                              1.422 ns (1 of 100)
Slew, capacitance, ss         4,523 and 169 pins                  3,263 and 98
Static IR drop                0.863% (15.5 mV), passes            0.856%
============================  ==================================  ===================

The worst setup path ends at the gate enable of a clock gate in worker 2
(``_37281_/GATE``) whose net runs with 11.5 ns of slew through the
unfinished route; the worst shift hold path is the APB acknowledge into its
synchronizer (``u_regs/ack`` to ``u_ack_sync/stage1``). Nothing of the
route's count is meaningful for timing until the route is clean. The eight
``scan_out`` port buffers are in this run, and the port check of
``electrical`` passes.

Figures of the run: 116,131 placed cells, 967,397 um2 of cell area, 5.37 m
of wire, 182.65 mW for the bench's workload (typical), and clock
arrival means of 5.415 ns (clk) and 6.989 ns (pclk) at ss.

4 Own scripts on run 41
=======================

``make signoff`` ran the own scripts on the final database after the
sign-off run:

=======================================  ============================================
Script                                   Result
=======================================  ============================================
``tests/halfiter_bound.sh``              543 cycles (W = 12), 555 (W = 24), pass
``tests/xprop_reset.sh``                 pass
``tests/scan_shift.sh``                  8 of 8 chains on the routed netlist, pass
``scripts/check_floorplan.tcl``          all items pass
``scripts/clock_report.tcl``             fails: four unit-gate enables miss
``scripts/gated_flops.tcl``              99.56%, pass
``scripts/banned_cells.tcl``             1,262 instances (1.087%), pass
``scripts/utilization.tcl``              45.71% by the rule, pass
``scripts/idle_power.tcl``               0.76% (1.557 of 204.555 mW), pass
``scripts/loop_margin.tcl``              1.772 ns, pass
=======================================  ============================================

The clock report, at ss on the flow's extraction: insertion 4.638 to
6.919 ns at the registers (run 22: 6.665 to 9.011), a spread of 2.282 ns,
the SRAM clock pins at 4.860 to 6.370 ns and within 0.56 ns of their
capture registers, port skew 0.522 ns on clk and 0.571 ns on pclk, 1,997
tree buffers and inverters and 240 clock gates. The four worker gates meet
their enables by 0.720 to 4.458 ns; the channel buffer's, front end's,
output unit's and crossbar's miss by 1.024, 0.235, 0.664 and 1.635 ns, on
enables that come through the unfinished route. Register clock slew at ss
is 1,005 ps at ``u_chan2/p0_read`` (4,020 of 13,803 pins over 150 ps at
ss; the sign-off's limit is at tt).

``scripts/sram_slew.tcl``, written after this run, reads 43 of the 220
SRAM address and mask pins over 0.75 ns on this database, worst 4.882 ns
at ``u_ext3`` ``addr0[7]``, with the slow Liberty on the flow's extraction.

5 Kit-update ECO on run 41
==========================

``make signoff`` went on from the base's sign-off to the ECO of
``eco/eco.mk`` on run 41's final database, with the kit update of
``flow/kit_update.tcl``. The edit stage (``eco/edit.tcl``, twelve threads)
read the base with the updated RC and extraction rules, replaced every
banned instance, and repaired with allowed cells only::

    edit: base  slow  setup   -3.693 ns  tns    -60.511 ns  hold   -1.045 ns
    edit: base  fast  setup    3.910 ns  tns      0.000 ns  hold   -0.451 ns
    edit: base  violations: slew 6084  capacitance 224
    edit:   dlygate4sd3_1 -> buf_1                         1029
    edit:   o2111ai_1 -> nor2_1 + nand4b_1                  165
    edit: 1262 banned instances replaced, 194 cells added
    edit: repaired  slow  setup   -0.081 ns  tns     -0.096 ns  hold    0.111 ns
    edit: repaired  fast  setup    3.928 ns  tns      0.000 ns  hold    0.050 ns
    edit: repaired  violations: slew 1093  capacitance 61
    edit: changed cells added 4958 resized 2435 moved 0 removed 0
    edit: wires of 7123 nets destroyed for rerouting

Those slacks rest on the base's extraction for unchanged nets and on wire
load models for the changed ones. The incremental global route took about
20 minutes on one thread and ended with congestion (GRT-0115). The route stage
then ran one pass of detailed routing, which left 243,887 violations
against the base's 86,372: rerouting 7,123 nets through a spine that is
already short multiplied the shorts on every layer, and the wire grew from
5.37 to 5.89 m. No antenna round ran (1,144 nets over the ratio after the
route), as ``eco/eco.mk`` sets while the base is not clean.

The ECO's sign-off run (``signoff run -D variant=eco``, the updated kit's
Liberty and extraction rules, six jobs, 47 minutes)::

    SIGNOFF OPEN tdec-eco (not signed off): 22 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock,
    rebuilt, levels, faults, record

Beside the checks that pass on the base, ``frozen`` passes (ports, pins,
pin order, outline, clock tree, met5 and via4 unchanged) and so do the
ECO's goals, among them ``changed_cells_pct`` at 7.107% (limit 8%, a
resized cell that also moved counting twice). The open checks against the
base they start from:

============================  ==================================  ==================
Check                         ECO of run 41                       Run 41
============================  ==================================  ==================
Router violations             243,887 after one pass              86,372
Routing check                 36,272 violations, 57,174 shorts    36,350 and 27,639
DRC                           36,488 markers                      18,799
LVS                           3,287 shorts, 21,159 wires on the   3,929 and 2,389
                              SRAMs' inner met1
Antenna                       1,144 nets                          1,267
Setup, func, ss / tt / ff     -10.004 / -2.067 / +2.077 ns        -2.490 / +2.545 / +3.969
Hold, func, ss                -0.142 ns (2 endpoints)             -0.955 ns (554)
Hold, shift, ss               -1.095 ns (30 endpoints)            -1.054 ns (583)
Clock slew, tt                236 ps at 219 pins                  855 ps at 65
Port skew, ss                 clk 0.689, pclk 0.698 ns            clk 0.556, pclk 0.639
Slew, capacitance, ss         3,356 and 187 pins                  4,523 and 169
Static IR drop                0.877% (15.8 mV), passes            0.863%
============================  ==================================  ==================

The hold repair with allowed cells worked: hold misses fell from 554 to 2
endpoints in func at ss. Setup did not survive the reroute: the worst path
runs from ``apb_pwdata[13]`` to ``u_regs/hold_wdata[13]`` through a net with
17 ns of slew, one of the nets that the single pass left detoured, and 208
endpoints miss at ss. The ECO's route needs the clean base that closure has
not delivered, and more passes than one.

The own scripts on the ECO database (``make eco-figures``, and
``scripts/loop_margin.tcl`` run by hand on the same database):

==============================  ===============================================
Figure                          ECO of run 41
==============================  ===============================================
Changed instances               7,393 (4,958 added, 2,435 resized, none moved
                                or removed): 6.366% of 116,131, limit 8%
Banned instances                0
Gated flops                     99.56%
Idle power against workload's   0.75% (1.607 of 213.893 mW, typical corner)
Utilization by the rule         45.90%
Metric loop slack               1.922 ns (maximum RC with the kit update,
                                wires from the placement)
==============================  ===============================================

The added cells are 4,479 ``clkbuf_2`` hold buffers in place of the 1,029
delay cells, which became ``buf_1`` in place, and the two gates of each
split 2111 gate.

6 The placement's repair and the transition limit
==================================================

The spine's cells fill 72.9% of it at run 40's global route, 63.4% from the
netlist and 9.5 points from the flow's own cells (118,301 um2, routing
budget). Most of those are made during timing-driven global placement,
which in this OpenROAD keeps the repair that it runs between its
iterations (``keep resizer changes at: 1``)::

    run 40   Timing-driven iteration 1/2, virtual: false   overflow 0.633
             Found 4115 slew violations.  Found 612 capacitance violations.
             Resized 4096 instances.  Inserted 4720 buffers in 4400 nets.
             Timing-driven iteration 2/2, virtual: false   overflow 0.194
             Resized 1340 instances.  Inserted 2337 buffers in 1891 nets.
             Total timing-driven delta area: 84843.77 (+9.63%)
             new target density: 0.7686

The slew violations are against the constraints' design-wide limit of
0.75 ns, half the kit's 1.5 ns, which was set there to hold the SRAM's
address and mask pins. Two runs from run 40's floorplan, each judged at
global route, at three threads:

=====  ===============================  =========  ========  ========  ========
Run    Change from run 40               Repair at  WNS at    Overflow  Wire (m)
                                        placement  the tree
=====  ===============================  =========  ========  ========  ========
40     none                             +84,844    0.000     11,570    7.631
42     placement's repair kept off      0          -0.621    9,909     7.689
       (``GPL_KEEP_OVERFLOW = 0``)
43     design-wide limit 1.5 ns, SRAM   +33,280    0.000     7,482     7.457
       pins held to 0.75 ns in the
       flow's view
=====  ===============================  =========  ========  ========  ========

Run 42 only moved the same repair to after placement: ``repair_design``
then found 5,539 slew violations and inserted 6,354 buffers, and the slack
after the tree fell by 0.621 ns. Run 43 needed a quarter of run 40's slew
repair (1,135 and 476 violations in the two iterations, 2,327 and 1,717
buffers), kept slack met after the tree (worst hold +0.018 ns), and ended
global routing 35% lower::

    run 43   met1   268094   177917   66.36%   4 / 1 / 2282
             met2   427495   301833   70.61%   1 / 5 / 2315
             met3   329848   203494   61.69%   4 / 1 / 2357
             met4   229251    78778   34.36%   1 / 3 / 528
             Total 1254688   762022   60.73%  10 / 10 / 7482

The congestion map of run 43 (``doc/tdec_congestion_run43.png``) keeps the
bands through the spine at the mouths of columns c1 to c3 and the detours
over the macros beside them, and loses the knot south of the c0|c1 mouth
that run 40 had (``doc/tdec_congestion.png``). The routing budget of run 43
puts the spine at 68.9% (62.3% netlist, 81,835
um2 of the flow's cells) against 72.9%, its overflow at 3,411 against
4,416, and the overflow over the macros at 3,436 against 5,747. met3 under
column c2 is still at 96%. The SRAM pins stay within 0.75 ns at the tree
(``scripts/sram_slew.tcl``: 0.723 ns worst, against 0.906 ns in run 40).
Commit a1736da takes the change into the flow: the constraints set the
kit's 1.5 ns, ``flow/views.tcl`` writes 0.75 ns for the SRAM pins into the
run-time view, and ``make sram-slew`` checks them. It changes synthesis's
inputs, so the next full run starts from synthesis; run 41's figures are
from the flow before it.

Run 43 went on into detailed routing at four threads (section 10).

7 Antenna repair after global routing
=====================================

The repair that ORFS runs after global routing stalled in run 19, while it
rerouted the nets of 3,767 diodes on one thread. It was tried again on run
40's global route, in a session of its own at two threads, with the margin
that the sign-off's rule needs (``repair_antennas -iterations 5
-ratio_margin 30``):

- ``check_antennas`` on the global route: 1,136 nets and 1,370 pins over the
  ratio (81 s).
- The repair moved 363 nets to a higher layer (386 jumpers), left 1,460
  violations to diodes and inserted 3,233 diodes, in 250 s in all.
- Legalization then failed (DPL-0036) on 11 diodes, all on one net: the tie
  of ``u_tone``'s port 1 select ``csb1``, a ``conb_1`` at (439.3, 1765.3) um
  in the c0|c1 channel, whose pin lies at the macro's far end, at (51.6,
  1897.2) um, in the north margin that has no rows.

The repair is fast now, and only the tie nets of the unused port-1 pins,
which the margins carry to cells far from their pins, keep it from
finishing. The 3,233 diodes would go into a spine that global routing
already fills to 73%, so the repair waits for a global route without
overflow, and antennas stay open.

8 Workers under their own columns, by area
==========================================

The plan puts each worker in the spine under its own column, c1 to c4, and
the carrier path and the other units under c0. Run 40's global placement
gives the areas that this needs, by the cells' names, with the placer's
timing buffers counted to their unit and taps left out:

=============  ==========  ==================================  ===================
Cells          Area (um2)  Placed (2% to 98%, um)              Column of the plan
=============  ==========  ==================================  ===================
Worker 0       176,567     x 1,146 to 2,424, y 997 to 1,285    c1: 248,381 free
Worker 1       172,816     x 32 to 1,010, y 886 to 1,206       c2: 248,381 free
Worker 2       172,435     x 1,535 to 2,419, y 644 to 1,022    c3: 248,381 free
Worker 3       171,102     x 704 to 1,593, y 664 to 1,030      c4: 261,238 free
All others     197,384     x 23 to 2,180, y 622 to 1,266       c0: 238,226 free
=============  ==========  ==================================  ===================

Each worker would fill 66 to 71% of its column, at the placer's target of
0.70, and the other units 83% of column c0. With c0 and the ten channel
strips beside the mouths (about 81,600 um2, 120 um deep) both at 0.70, the
others just fit, so the split relieves no region's density: it only changes
the shape of the wiring. The placer lays each worker in a band about 1,000
um long and a quarter of the spine high; held in one column, a band's
horizontal wire halves and its vertical wire doubles, where met2 is already
at 77 to 86% in the spine (run 40's budget).

A fourth way of holding the workers was tried on run 40's global placement,
in a session of its own (``worker_columns.tcl``, not committed): each
worker's cells were mapped, in order, from their band into the spine under
their column and held there, and the other cells were to be placed again
around them. The placer's incremental mode skips a design whose cells are
all placed (GPL-0156), and a full placement from those positions counts
4,995,484 um2 of fixed cells and blockages against a core of 4,660,966 um2,
a utilization of -62% (GPL-0019), which is the divergence of run 26 again.
It was stopped there, and the workers stay in bands.

9 Overflow over the macros
==========================

Half of run 40's overflow (5,747 of 11,492 in the budget's count) lies over
the macros, where met1 to met4 have no capacity. A walk over the route
guides of run 40 (guides whose centre lies more than 7 um inside a macro)
finds 247 nets with 2,070 such guides and 54.9 mm of length: 66% of the
guides on met1, 29% on met2, and 84% within 107 um of the macro's north or
south edge. They
belong to every class: the SRAM wrappers' capture logic (u_chan*, u_bnd,
u_ext*: 22.3 mm), the workers (8.5 mm), the crossbar, the channel buffer
and the register file. They are the horizontal detours of spine nets around
the full met3 of the spine, not pin access, so the overflow over the macros
is the spine's horizontal shortage seen elsewhere.

10 Not run and still open
=========================

Run 43's detailed routing went on at four threads beside the sign-off
runs, so its counts are not comparable pass for pass with run 41's twelve
threads: pass 0 left 121,078 violations (run 41: 136,896) in 59 minutes,
pass 1 left 80,902 (run 41: 93,028) in 61 minutes, and pass 2 left 76,247
(run 41: 86,372) in 57 minutes, 11 to 13% fewer after each pass. The run
was stopped after its third pass, before the finish stage.

Not run: a full run of commit a1736da from synthesis, antenna repair in any
routed run, a timing ECO for setup on the base, the metric loop on routed
wires, a clean-checkout ``make signoff``, and the ``v1.0`` tag. The ECO's
views were built (``make views-eco``) but not read back.

The pclk input buffer of run 41 sits 1 mm from its pin, so the port drives
0.41 pF, which adds 2.48 ns to pclk's arrival at ss (integration notes,
section 4.1). A session of its own on run 40's placement found the cause:
``flow/clock_root.tcl`` places the buffer at (495.65, 5.44) um, and
``clock_tree_synthesis`` moves the driver of each net in ``-clk_nets`` to the
middle of its sinks, here to (681.60, 798.20) um. ``flow/cts.tcl`` now puts
both clock input buffers back at their pins before the balancing, and the
final detailed placement leaves pclk's at (494.04, 21.76) um (commit
cb5ae64). No routed run has it yet.
