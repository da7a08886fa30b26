==============================================================================
15_repair_and_spread.rst    Antenna repair, leaf buffers and the spread
==============================================================================

Columns are named c0 to c4 from west to east. Every run below stops at
global routing or before, and each is judged by the router's overflow and
by the routing budget (``make routing-budget``). Run 72 starts from run
70's placement and run 76 from its clock tree, copied from its work
folder, so that they differ from it only in the stages named. Runs 71, 73,
74, 75 and 77 place again from run 70's floorplan. Runs 71 and 77 ran at
eight threads, runs 72 to 76 at six. Run 76 repeats run 70's global route
to the figure at six threads, where run 70 ran at eight. Runs 71 to 75 ran
settings of the working tree that were not committed, and run 77 those of
commit 530032a with the placement options of section 4 beside them.

1 What run 70's repair put in
=============================

``make antenna-diodes`` (``scripts/antenna_diodes.tcl``, new) on run 70's
global route, after its five iterations of repair::

    antenna_diodes: 140773 standard cells, 9441 diodes on 1678 nets
    antenna_diodes: nets with 1          diodes    729
    antenna_diodes: nets with 2 to 10    diodes    615
    antenna_diodes: nets with 11 to 19   diodes    242
    antenna_diodes: nets with 20 or more diodes     92
    antenna_diodes: pins spread under 200    um     273 nets    344 diodes
    antenna_diodes: pins spread 200 to 400   um     660 nets   2718 diodes
    antenna_diodes: pins spread 400 to 1000  um     689 nets   5628 diodes
    antenna_diodes: pins spread 1000 or more um      56 nets    751 diodes
    antenna_diodes: 174 nets into SRAM pins carry 1610 diodes
    antenna_diodes:  55 diodes,    759 um  u_ext2/net15073
    antenna_diodes:  55 diodes,    588 um  u_chan3/clk_delay16728
    antenna_diodes:  52 diodes,   1116 um  pclk_buffered

The repair puts diodes beside the gate that breaks the ratio, eleven at a
time on the worst nets, and adds eleven more in each later iteration
while the net still breaks it. Most of the 92 nets with 20 to 55 diodes
have one sink at the end of a long wire: ``u_ext2/net15073`` runs from a
wire buffer in the spine to ``addr1[5]`` on the north edge of ``u_ext2``,
where the margin has no row, so its 55 diodes stand 80 to 115 um away in
the east channel's corner; ``pclk_buffered`` runs 1.1 mm from the port's
buffer on the south edge to one ``clkbuf_4`` in the spine. Nets whose pins
spread over 200 um or more carry 96% of the diodes.

2 Run 76: the same tree without the repair
==========================================

Run 76 is the global routing stage of commit 530032a (the repair off) on
run 70's clock tree. The router ends at 7,968, as run 70 did before its
repair, in 2,301 s against run 70's 2,884 s with the repair. By the routing
budget:

==============  ============  ============  ============
Region          Run 68        Run 70        Run 76
                (no repair)   (repair)      (no repair)
==============  ============  ============  ============
spine           2,444         3,272         2,906
spine c2        1,303         1,716         1,524
macros          3,286         5,200         3,759
whole die       6,612         9,403         7,632
==============  ============  ============  ============

On the same placement and tree, the repair's diodes and routes add 1,771
to the budget's count (23%), 1,441 of it over the macros, where the
repair's routes cross with overflow allowed. Commit 530032a turns the
repair after global routing off. After detailed routing the ratio is
measured on the wires, and run 62 (record 12) needed 2,197 diodes there
with a margin of 10, a quarter of run 70's. The repair after the routing
rounds is not yet a stage of the flow, so the antenna check stays open.

3 Run 72: leaf clock buffers sized to their nets
================================================

The tree builder is given no buffer list, so every buffer it makes is a
``clkbuf_16`` (25.0 um2). On run 70's finished tree, after the balance and
the slew clones, 1,454 leaf buffers drive registers only, on a median net
of 117 um; the tree builder itself leaves 1,325. The slew at their loads at ss with
the placement's parasitics, for each size put in their place:

==========  =======  ===========  ===========  ===========  =======
Size        < 0.10   0.10 - 0.15  0.15 - 0.18  0.18 - 0.25  > 0.25
==========  =======  ===========  ===========  ===========  =======
clkbuf_16   656      617          181          0            0
clkbuf_8    190      565          234          367          98
clkbuf_4    74       129          165          431          655
==========  =======  ===========  ===========  ===========  =======

The leaf nets are long more than they are heavy, so only half the leaves
can be smaller within 0.15 ns. Run 72 took a step before the balance in
the tree stage that gives each such leaf the smallest of ``clkbuf_4`` and
``clkbuf_8`` within 0.15 ns, and keeps ``clkbuf_16`` otherwise (not kept
in the flow; the script is not committed), on run 70's placement, with the
antenna repair off:

==================================  ==========  ==========
Figure                              Run 76      Run 72
==================================  ==========  ==========
Leaf buffers clkbuf_4 / 8 / 16      0 / 0 /     163 / 497 /
                                    1,325       665
Leaf buffer area (um2)              33,157      24,705
Hold buffers                        984         931
WNS after the tree (ns)             0.000       0.000
Worst hold after the tree (ns)      -0.010      +0.017
Overflow met1 / met2                2,568 /     2,763 /
                                    2,509       2,609
Overflow met3 / met4                2,275 /     2,475 /
                                    616         649
Overflow                            7,968       8,496
Budget: spine / c2 / macros         2,906 /     3,039 /
                                    1,524 /     1,551 /
                                    3,759       4,166
Budget: whole die                   7,632       8,153
Spine density (%)                   69.1        68.4
==================================  ==========  ==========

The tree lost 8,452 um2 and 53 hold buffers, and the spine 0.7 points,
but the global route ended 528 higher on every layer. The smaller
buffers moved cells in legalization and so the router's result, and 0.7
points of density is below what the placement's spread hides (record 14).
Judged at global route, the sizing is worse and is not adopted.

4 Runs 71 and 73 to 75: the placer's routability mode
=====================================================

The placer runs without its routability mode, because with its own
estimate it reads the tiles over the macros as overflowed (record 08).
The placer can instead ask the global router for the congestion
(``-routability_use_grt``), which knows the macros' obstructions. Each run
adds the routing adjustments of the global routing stage in a hook before
placement and the options named:

=====  =====================================================  ===========================
Run    Options                                                Result
=====  =====================================================  ===========================
71     routability mode, router's congestion, density up to   reverted, crash
       0.76
73     as 71, inflation at most 1.1, density up to 0.78,      reverted to iteration 2,
       routing layers met1 to met4                            crash
74     as 73, target congestion 1.6                           ended at iteration 2, crash
75     as 74, timing-driven reweighting at overflow 0.64      placed, routed globally
       and 0.35
=====  =====================================================  ===========================

The placer's router read the spine as short of horizontal tracks, as the
budget does::

    [INFO GPL-0064] TotalRouteOverflowH2: 2596.5646
    [INFO GPL-0065] TotalRouteOverflowV2: 202.0500
    [INFO GPL-0066] OverflowTileCnt2: 11331
    [INFO GPL-0075] Final routing congestion: 1.6799499
    [INFO GPL-0051] Inflated area:              414893.438 um^2 (+45.17%)
    [INFO GPL-0079] New target density: 1.0470098

To clear that congestion by spreading, the mode asked for 45% more cell
area, a target density above 1, so run 71 went back to its placement
without inflation. The placer's log gives six routing layers in every
run; ``set_routing_layers`` in the hook (run 73) did not change the first
reading, so whether it counted li1 and met5 was not settled. With the
inflation held to 10% (run 73), the second iteration read 1,973 and 132
(congestion 1.572) at a target density of 0.7655, and the third wanted
0.808 and went back to the second.

Runs 71, 73 and 74 then stopped in the timing-driven repair that follows
the routability mode (signal 8 in ``dpl::Opendp::pointOffMacro``, called
from ``rsz::Resizer::replaceCell``), whether the mode had gone back
(runs 71 and 73) or ended at its target (run 74). Run 75 moved the second
reweighting ahead of the mode; that iteration then did not run, and the
placer ended at 3.339e6 um of wire (run 70: 3.283e6) with WNS -5.405 ns
(TNS -287.5 ns) against -1.107 ns. Timing repair after the tree took it
to -0.060 ns (TNS -0.085 ns, worst hold +0.008 ns). Run 75 also carries
run 72's leaf sizing and no antenna repair, so it compares with run 72:

==================================  ==========  ==========
Figure                              Run 72      Run 75
==================================  ==========  ==========
Router demand (edges)               765,921     784,459
Overflow met1 / met2                2,763 /     2,655 /
                                    2,609       2,974
Overflow met3 / met4                2,475 /     2,090 /
                                    649         764
Overflow                            8,496       8,483
Budget: spine                       3,039       2,619
Budget: spine c2                    1,551       1,183
Budget: macros                      4,166       4,398
Budget: whole die                   8,153       8,206
Spine density c0 / c2 / c4 (%)      67.8 /      69.7 /
                                    70.2 /      68.8 /
                                    66.2        66.7
==================================  ==========  ==========

The mode did what it was asked: it moved cells from c2 to c0, took a
quarter off c2's overflow and 14% off the spine's, and cut met3's
overflow by 16%. The wire grew by 2.4%, met2 and the macros took the
difference, and the total did not move. Run 77 repeats run 75's
placement options on commit 530032a, without the leaf sizing (section 5).

5 Run 77
========

Run 77 is ``make grt`` of commit 530032a with run 75's placement options
(section 4) at eight threads, from the floorplan: the placement repeats
run 75's (3.339e6 um of wire, WNS -5.405 ns), and the stock tree and no
antenna repair follow. It compares with run 76, which has run 70's
placement and the same tree and routing steps:

==================================  ==========  ==========
Figure                              Run 76      Run 77
==================================  ==========  ==========
WNS / TNS after the tree (ns)       0.000 /     -0.012 /
                                    0.000       -0.015
Worst hold after the tree (ns)      -0.010      +0.009
Hold buffers                        984         957
Router demand (edges)               767,534     788,097
Overflow met1 / met2                2,568 /     2,745 /
                                    2,509       2,997
Overflow met3 / met4                2,275 /     2,288 /
                                    616         797
Overflow                            7,968       8,827
Budget: spine / c2                  2,906 /     2,815 /
                                    1,524       1,282
Budget: macros                      3,759       4,582
Budget: whole die                   7,632       8,534
Spine density c0 / c2 / c4 (%)      68.6 /      70.6 /
                                    70.9 /      69.5 /
                                    66.6        67.1
==================================  ==========  ==========

Without the leaf sizing the result is the same as in run 75: c2 loses a
sixth of its overflow, the macros gain more than that, and the whole
rises by 11% on the router's count. The congestion maps of the two runs
(``doc/tdec_congestion_run76.png``, 6,180 overflowed tiles, and
``doc/tdec_congestion_run77.png``, 6,820, ``make congestion-image``) keep
the same four bands at the channel mouths; in run 77 the band in c2, west of
the c2|c3 mouth, is thinner, and more of the overflow sits along the spine's
south edge beside the c2|c3 mouth and in detours over the south macros.
The routability mode is not adopted.

6 Findings and what is open
===========================

- The repair after global routing costs 23% of the budget's overflow on
  the same tree and puts 20 to 55 diodes on 92 nets. It is off (commit
  530032a, R49 in ``doc/design_review.rst``); the repair after the
  routing rounds is open.
- Sized leaf buffers take 8,452 um2 and 53 hold buffers out of the tree
  and raise the global route's overflow by 528; not adopted (R51).
- The placer's own router confirms the budget: the spine is short of
  horizontal tracks, by an amount that spreading within any usable
  density cannot cover (45% of the cell area). Spreading by 5% moves the
  overflow from the spine to the macros and leaves the total (R50). The
  timing-driven repair after the routability mode stops the placer with
  signal 8 unless it runs before the mode.
- No detailed routing and no sign-off ran. Overflow stays between 7,968
  and 8,496 for the flow's structure, against zero.
