==============================================================================
12_route_rounds.rst    Detailed routing beyond three passes, and two trees
==============================================================================

Every run below starts from run 56's work folder (record 11, commit
6122c40): its placement, its clock tree (``4_cts.odb``), its global route
(6,617 of overflow) or its routed database after three passes (70,214
violations). Columns are named c0 to c4 from west to east.

1 Why the route comes first
===========================

Run 56's base sign-off fails seven checks: routing, antenna, drc, lvs,
slack, clocks and electrical. Read for this record:

- The router's report after its third pass (``5_route_drc.rpt``, a sample
  of 20,422 of the 70,214 violations) holds 8,216 met1 shorts and 7,262
  met1 spacing violations, nearly all between two signal nets, spread over
  the whole spine at 350 to 450 a 100 um strip and up to 1,469 in the strips
  of the four overflow bands. The log's own table after pass 2 gives 40,057
  shorts and 10,956 spacing violations on met1 of the 70,214.
- The worst hold path of the base's sign-off (shift, tt, -0.638 ns) is
  captured by ``u_chan2/p0_rdata[30]`` through the leaf net of
  ``clkbuf_0_u_chan2/_04_``, which the extraction gives 1.13 pF and 1.03 ns
  of slew for eight loads: a clock net that the unfinished route has
  detoured or shorted. The launch clock reaches its register at 2.69 ns and
  the capture clock at 4.11 ns.
- The worst setup path is a clock gate's enable on a net with 12 ns of slew
  (record 11, section 7).

Timing, clocks and the electrical limits are therefore measured on wires
that the router has not finished, and the route is the first thing to
close.

2 Run 57: twenty passes from the global route
=============================================

Run 57 asked ORFS's detailed routing stage for forty passes
(``DETAILED_ROUTE_END_ITERATION=40``) on a copy of run 56's global route,
at ten threads. Its first three passes repeated run 56's, which ran at
twelve threads, to the violation::

    pass 0   114,978
    pass 1    75,524
    pass 2    70,214

The run was stopped in its fourth pass, since a router that runs its
schedule in one call writes nothing until it ends, and a stop of the
machine would lose every pass (section 4 gives the way used instead).

3 Run 59: the router on its own routed database
===============================================

Run 59 read run 56's routed database after three passes and called the
router again at four threads. Its code (``FlexDR::main``) treats a database
with wires as incremental: in passes 0 to 2 it routes only nets without
wires, and from pass 3 on it repairs the violations with the costs of its
schedule from pass 3. Passes 0 to 2 took about two minutes each and left
the count where it was::

    pass 0    70,281
    pass 1    70,261
    pass 2    70,284

So routing can go on from any saved database at the cost of three short
passes, though each call starts its schedule again at pass 3.

4 Run 61: rounds until the count stops falling
==============================================

Commit b94e24d splits detailed routing in two (``doc/flow.rst``, section
12): the flow's stage with three passes, as before, and rounds
(``flow/route_rounds.sh``) that route the best database again, have the
router write its database after every pass (its ``snapshot`` debug setting)
and stop it once three passes from pass 3 on have not taken 1% off the best
count. A stopped run resumes from its best pass. Run 61 is ``make
route-rounds`` on run 56's work folder, whose three passes count as round
0, at twelve threads::

    round 0  pass 2    70,214   (run 56)
    round 1  pass 0    70,281
             pass 1    70,261
             pass 2    70,284
             pass 3    37,625
             pass 4    23,176
             pass 5    16,519
             pass 6    13,123
             pass 7    11,469
             pass 8    10,025
             pass 9     9,115
             pass 10    7,185
             pass 11    6,584

Passes 3 to 9 took 6 to 15 minutes each; pass 10 took 16 and pass 11 29
minutes, with the router at 9.6 GB. After pass 11 the violations lay on
every layer (pass 10: met1 2,559, met2 1,452, met3 1,429 and met4 1,741,
of which 278 non-sufficient metal overlaps on met4 that no pass changed).
The round was stopped by hand in pass 12, after 1 hour 53 minutes, to
leave time for the sign-off run, and ``route_rounds/done`` was written by
hand, so that the flow took pass 11 as its best database.

A second round, started from pass 11 beside the sign-off run, stopped in
its first pass::

    [ERROR DRT-1231] Pin u_ilv/index_pos\[4\]$_DFFE_PN0P_/RESET_B does not
    have access point

which the router raises on a routed database for a pin whose access it
cannot build again; the round failed and the flow stopped. Commit 20568c6
lists such pins and removes the wires of their nets at the start of the
next round. Run 65 did that by hand for this pin on pass 11's database,
at three threads: the router's first pass then ran through and ended at
6,695 violations (the net routed anew among them).

5 Run 61: sign-off of the rounds' database
==========================================

``make finish`` and ``make signoff-base THREADS=3`` on run 61's work folder
(pass 11 as ``5_2_route.odb``, the flow's filler, extraction and GDS), with
run 56 for comparison (same placement, tree and global route):

=================================  =======================  =======================
Figure                             Run 56                   Run 61
=================================  =======================  =======================
Verdict                            SIGNOFF OPEN, 21 pass    SIGNOFF FAIL, 22 pass
Router's count                     70,214 (3 passes)        6,584 (round 1, pass 11)
Routing check: rules, shorts       33,669, 23,052           6,368, 794
Routing check: opens               0                        3 (the trunk nets)
DRC markers                        15,607                   2,028
LVS shorts, SRAM inner met1        3,541, 1,044             142, 1,094
LVS opens                          0                        3 (the trunk nets)
Antenna nets                       1,342                    1,369
Parasitics                         pass                     fail (the trunk nets)
Setup func ss (endpoints)          -3.642 (211)             -3.599 (210)
Setup func tt, ff                  +2.980, +4.069           +3.120, +4.002
Setup shift ss                     +15.824                  +15.587
Hold ss, tt, ff                    -0.853, -0.638, -0.375   -0.859, -0.642, -0.378
Clock slew tt                      180 ps at 41 pins        177 ps at 41 pins
Port skew ss clk, pclk             1.289, 0.871             1.230, 0.873
Slew, capacitance over at ss       1,640, 389 pins          1,657, 392 pins
Static IR drop                     0.854%                   0.854%
=================================  =======================  =======================

The rounds take the routing check from 33,669 violations to 6,368, its
shorts from 23,052 to 794, DRC markers from 15,607 to 2,028 (m1.2 747, m4.1
554, m3.2 251, m2.2 231, m4.2 158) and LVS shorts from 3,541 to 142. They
leave timing, clocks and the electrical limits where they were, and they
break the three trunk nets, which carry the ``clock_trunk`` rule of double
width and spacing: the routing check, LVS and the parasitics check find
each of them in pieces (``clk_trunk_east`` in four), where run 56 had
them whole. The rounds rerouted them (their wire records grew from 204,
182 and 406 to 296, 195 and 434), and the sign-off verdict becomes FAIL on
the parasitics check.

The own scripts on run 61's final database: half-iteration, x-propagation,
the rounds' test, scan shift through all eight chains, the floorplan check,
gated flops (99.56%), banned instances (1,221), utilization (44.86%), idle
power (0.78%, 1.479 of 190.695 mW) and the metric loop (0.854 ns, wires
from the placement) pass; ``clock_report`` fails on five unit-gate enables
(workers 0 and 2 -0.724 and -1.181 ns, channel buffer -0.611, front end
-0.128, crossbar -1.571) with insertion up to 6.149 ns and a spread of
2.661 ns, and ``sram_slew`` on 34 of 220 pins (worst 2.685 ns).

6 Why timing did not move
=========================

The worst setup path at ss, -3.599 ns, ends at the enable of a clock gate
in worker 2 (``g_worker[2].u_siso/_37276_/GATE``), driven by a ``nor2_1``
(``_20361_``) over a net whose pins lie 575 x 201 um apart, with 420.6 fF
and 11.99 ns of slew. The tree builder moves each gate it is given to the
middle of its registers (``flow/cts.tcl``, section on the clock input
buffers), away from the logic of the gate's enable, and nothing after the
tree repairs slew and capacitance: ``flow/cts.tcl`` repairs timing only,
and ``SKIP_INCREMENTAL_REPAIR`` leaves the repair after global routing out.
The worst of the 1,657 slew and 392 capacitance misses of the electrical
check are of that kind: on run 56's tree database, with the placement's
parasitics, 140 slew and 63 capacitance misses already stand, led by the
enables of worker 2's gates at 3.4 to 3.9 ns. A finished route cannot remove
them.

7 Run 58: smaller leaf buffers in the clock tree
================================================

Run 56's tree holds 1,879 ``clkbuf_16`` (47,020 um2 of its 53,454 um2 of
clock cells, which are 5.7% of the standard-cell area at the tree), 1,429
of them as leaf buffers
that drive 9.7 registers on average, since each gated net's registers are
spread over up to a millimetre of the spine. ``CTS_ARGS`` replaces the
platform's buffer list, so the tree builder chose ``clkbuf_16`` everywhere.
Run 58 gave it ``-buf_list {clkbuf_4 clkbuf_8}``, ``-root_buf clkbuf_16``
and ``-sink_clustering_buffer clkbuf_4`` (added to ``CTS_ARGS`` in
``flow/clock_trunk.tcl`` for the run and not kept), from run 56's placement at four
threads. Figures at the tree, with the placement's parasitics:

==========================================  ===============  ===============
Figure                                      Run 56           Run 58
==========================================  ===============  ===============
Buffers the tree builder made               1,693            1,775
Clock buffers and inverters                 2,016            2,450
Clock cells (um2)                           53,454           50,198
Hold delay cells (um2)                      9,829 (982)      14,724 (1,471)
Register insertion, max (ns)                5.772            6.771
Register spread (ns)                        1.561            2.362
Port skew clk, pclk (ns)                    0.718, 0.397     0.859, 0.313
SRAM clock pin slew (ps)                    171.7            316.0
Channel buffer gate enable (ns)             +0.293           -0.098
WNS / worst hold after the tree (ns)        0.000 / +0.018   -0.098 / -0.008
Global route overflow                       6,617            6,810
Spine overflow (routing budget)             2,487            2,407
==========================================  ===============  ===============

Smaller buffers made a deeper tree with more of them: the clock area fell
by 6% only, the balance needed half as many delay cells again, and the
spread grew by 0.8 ns. Run 58 is not adopted.

8 Run 60: larger leaf clusters
==============================

Run 60 kept the buffers and asked the tree builder for clusters of up to 30
registers within 100 um (``-sink_clustering_size 30
-sink_clustering_max_diameter 100`` in ``CTS_ARGS``, not kept). The builder reported::

    [INFO CTS-0204] A clustering solution was found from clustering size of 4
    and clustering diameter of 1366.

and made 1,661 buffers against 1,693; timing after the tree repeated run
56's (WNS 0.000 ns, worst hold +0.018 ns), and global routing ended at 6,594
against 6,617. The gated nets are too small and too spread for larger
clusters to take buffers out, so the leaf count follows from where the
placer puts each gate's registers. Run 60 is not adopted.

9 Run 62: antenna repair after detailed routing
===============================================

Run 62 took the database of run 61's pass 4 (23,176 violations) and ran the
checker and ``repair_antennas -ratio_margin 10`` at three threads. The
checker found 1,377 nets and 1,683 pins over the ratio in 29 s; the repair
made 2,197 diodes and then stopped in its legalization::

    [INFO DPL-0034] Detailed placement failed on the following 11 instances:
    [INFO DPL-0035]  ANTENNA_3838
    ...
    [ERROR DPL-0036] Detailed placement failed.

All eleven sit on one net, ``net293``, which ties ``u_tone``'s unused
port-1 chip select (``csb1``, at x = 51.6 um on the north margin) to a
tie cell at x = 439.3 um in the c0|c1 channel. The margin has no rows, so
the diodes cannot stand near the pin. Run 40 met the same net after global
routing (record 09). Antenna repair stays out of the flow until such pins
get a tie within reach (R45 in ``doc/design_review.rst``).

10 Run 63: repair after the tree
================================

Commit d6e3505 adds ``repair_design`` to ``flow/cts.tcl``, after the
constraints are read again with the tree built and before timing repair
(R47). Run 63 ran the clock tree stage and global routing of that commit on
run 56's placement at six threads. The repair found 66 slew and 1
capacitance misses with the placement's parasitics, resized 65 instances
and inserted 59 buffers in 67 nets; timing repair then inserted 684 hold
buffers where run 56's inserted 983. Figures at the tree, the placement's
parasitics at ss:

=========================================  ===============  ===============
Figure                                     Run 56           Run 63
=========================================  ===============  ===============
Slew, capacitance misses                   140, 63          0, 0
Slew at worker 2's gate ``_37276_`` (ns)    3.852            0.163
WNS / worst hold after the tree (ns)       0.000 / +0.018   -0.030 / +0.018
Hold buffers                               983              684
Global route overflow                      6,617            6,930
met1 / met2 / met3 / met4                  2,062 / 2,110 /  2,140 / 2,208 /
                                           1,896 / 549      1,950 / 632
=========================================  ===============  ===============

Overflow rises by 5%, as legalization moves cells around the new buffers;
the repair is kept, since without it no route closes the enables.

Run 64 is ``make route-rounds`` of the commits after d6e3505 in run 56's
work folder, so that placement stays run 56's and the flow runs again from
the tree on, at the pinned thread counts. Its tree and global route repeat
run 63's to the figure (WNS -0.030 ns after the tree, 6,930 of overflow),
and its three passes of detailed routing left 115,688, 75,375 and 70,887
violations, against run 56's 114,978, 75,524 and 70,214. Its rounds then
went on::

    round 0  pass 2    70,887
    round 1  pass 0    70,960
             pass 1    70,971
             pass 2    70,981
             pass 3    39,124   (run 61: 37,625)
             pass 4    22,646   (run 61: 23,176)
             pass 5    16,502   (run 61: 16,519)

The run was still in its rounds when this record was written; a stop
leaves its passes saved, and the next ``make route`` resumes from the best
one.

11 What is next
===============

- Finish the rounds of run 64 (they resume from their best pass), then
  decide R46 on a round that ends by itself, and sign off the routed base
  with the enables repaired.
- Antenna repair needs a tie within reach of the unused SRAM pins on the
  margins (R45) before it can go into the flow.
- The overflow and the clock spread are where record 11 left them: four
  bands across the spine at 68.9% density, and 2.66 ns of spread at the
  registers.
- The ECO was not run on run 61's base; its one pass of routing would
  measure the old route, so it waits for a routed base from the rounds.
