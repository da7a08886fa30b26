==============================================================================
16_mapping_for_area.rst    Mapping for area against the metric loop
==============================================================================

Columns are named c0 to c4 from west to east. Records 11 to 15 leave the
spine's cell area as the lever on routability that no run has yet used:
four points of density moved the overflow by a third (record 11), and the
spine is the only place for logic (records 08 and 15). Every run below
starts from the RTL and settings of commit 24e7d78 and changes only the
technology mapping of synthesis and, where named, one placement option.
Runs 78 to 82 and 87 place and stop at or before global routing; runs 83
to 86 are synthesis only. Yosys runs on one thread; the flow stages ran at six
threads (runs 78 to 80), three (run 81) and eight (runs 82 and 87).
Their rows in ``runs/runs.rst`` give the synthesized standard-cell area.

The trial mappings are in ``flow/trials/synth_mapping.tcl`` (not in the
flow), which reproduced the netlists of runs 79, 83, 85 and 86 to the
cell and the square micron; runs 78 and 80 are ``ABC_AREA`` = 0 with the
flow's own script.

1 What the flow's mapping costs
===============================

The flow maps for the least delay: ``ABC_AREA`` = 1, whose ABC script maps
with ``map`` and no required time, an empty ``ADDER_MAP_FILE`` and
``-noabc`` (``doc/flow.rst``). The tool's notes give 9% of area and 1.8
times the cells for that choice on a pipeline. The add-compare-select of
the two recursions (``rtl/tdec_acs.sv``) is merged into its worker, and
its metric loop has to keep 0.5 ns at ss with maximum RC and the kit
update on routed wires (``scripts/loop_margin.tcl``; 0.854 ns on run 61's
final database, 1.614 ns at run 70's placement, which run 76 routes).

Each mapping was synthesized from the same RTL. The standard-cell area
leaves out the ten macros (284,538 um2 each); the worker is
``g_worker[0].u_siso``; the loop slack is that of
``scripts/loop_margin.tcl`` with ``LOOP_STAGE=netlist`` (new), which times
``1_synth.odb`` at ss with no wires, to compare mappings:

=====  ====================================  =======  =========  =======  ======
Run    Mapping                               Cells    Cell area  Worker   Loop
                                                      (um2)      (um2)    (ns)
=====  ====================================  =======  =========  =======  ======
70     the flow's (least delay)              105,324  743,422    148,873  4.953
78     ABC's speed script (``ABC_AREA`` 0)   69,804   702,350    139,322  -0.363
79     ``amap`` (area alone)                 83,911   654,189    129,559  2.553
83     ``map`` to 6.0 ns at tt               98,933   709,943    141,766  3.427
84     ``map`` to 4.5 ns at tt               104,199  728,505    146,512  3.366
85     the flow's for the add-compare-       111,201  758,137    155,574  5.728
       select, kept apart; ``amap`` else
86     the flow's, add-compare-select        123,219  800,846    162,720  5.725
       kept apart
=====  ====================================  =======  =========  =======  ======

Mapping for area alone takes 12.0% of the cell area and 20% of the cells
off, and the speed script 34% of the cells and 5.5% of the area. Both
cost the metric loop: ``amap`` leaves 2.553 ns of slack without wires
against 4.953 ns, and the speed script builds the loop's comparison as a
ripple of eight ``maj3_1`` (6.865 ns of the 12.748 ns path at run 78's
placement) and misses by 0.363 ns without wires. A required time for
``map`` (runs 83 and 84) buys 2% to 4.5% of area for 1.5 ns of the
loop.

With the flow's mapping the loop keeps 4.953 ns without wires, 1.614 ns
at run 70's placement (the placement of run 76) and 0.854 ns on run 61's
final database, so a mapping needs about 4.3 ns without wires to keep
0.5 ns on routed wires.
Only the flow's mapping and the two with the loop kept apart (runs 85 and
86) have that. Keeping the add-compare-select apart costs its worker
13,847 um2 (run 86 against 70): merged, the worker's other logic and the
add-compare-select are optimized together, which the boundary prevents
(which logic is shared was not traced). Mapping the rest of the worker
for area gives back 7,146 um2 (run 85 against 86). Kept apart, the worker is 6,701 um2 larger than the
flow's.

2 Placement of the smaller netlists
===================================

The placer diverged on both smaller netlists, where it converges on the
flow's. Its timing-driven repair (``-keep_resize_below_overflow`` at its
default) inserted 80,889 um2 (run 78) and 99,124 um2 (run 79) of buffers
in its first iteration, against 37,677 um2 in run 70, because the flow
removes the mapped buffers first (``remove_buffers``) and the larger
gates of these netlists drive more loads. Run 78's placer then stopped
itself::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.072285, HPWL increase: 30.0032%.
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  434 overflow: 0.195 HPWL: 3114267684

Run 79's did not detect it: its wire grew from 3.65e6 um at an overflow
of 0.19 to 1.206e7 um at 0.0987, and WNS at placement was -31.062 ns.
Runs 80 and 81 move the second timing-driven iteration to an overflow of
0.35 (``-timing_driven_net_reweight_overflow {64 35}``, as in run 75);
both diverged again near 0.2 and went back to iterations 430 and 441:

=====  ===================  ============  ============  =========  ========
Run    Netlist              Wire after    Overflow of   WNS at     Loop at
                            legalization  the placer    placement  placement
                            (um)                        (ns)       (ns)
=====  ===================  ============  ============  =========  ========
70     the flow's           3,738,327     0.099         -1.107     1.614
78     speed script         3,461,232     0.195         -2.157     -1.007
79     ``amap``             12,547,702    0.099         -31.062    -
80     speed, reweighting   3,385,150     0.210         -2.178     -2.143
81     ``amap``,            3,452,942     0.199         -5.872     -0.493
       reweighting
=====  ===================  ============  ============  =========  ========

The loop is measured with maximum RC and the kit update, as in the
sign-off script. Run 78's timing repair after the tree spent 40 minutes on
the loop's paths at -0.452 ns and was stopped by hand; run 80 was stopped
after placement. Neither netlist can keep the loop's 0.5 ns.

3 Run 81: the area-mapped netlist at global route
=================================================

Run 81 ran the tree and global routing of its placement at three
threads, and was stopped in global routing when run 82, the same stages
from run 81's placement at eight threads, had ended; the two trees came
out alike (WNS -3.891 ns, worst hold -0.029 ns, 1,299 hold buffers).
Run 82 against run 76, the flow's netlist on run 70's placement and tree:

==================================  ==========  ==========
Figure                              Run 76      Run 82
==================================  ==========  ==========
Placed cells                        109,839     93,804
WNS / TNS after the tree (ns)       0.000 /     -3.891 /
                                    0.000       -202.707
Worst hold after the tree (ns)      -0.010      -0.029
Hold buffers                        984         1,299
Router's wire (um)                  7,495,000   6,835,112
Router demand (edges)               767,534     696,024
Overflow met1 / met2                2,568 /     2,010 /
                                    2,509       987
Overflow met3 / met4                2,275 /     1,963 /
                                    616         364
Overflow                            7,968       5,324
Budget: spine                       2,906       2,396
Budget: spine c1 / c2 / c3          562 /       434 /
                                    1,524 /     1,711 /
                                    638         137
Budget: mouths (eight)              915         305
Budget: macros                      3,759       1,917
Budget: whole die                   7,632       4,715
Spine density, netlist / all (%)    62.4 /      58.0 /
                                    69.1        67.2
Spine density c0 to c4, all (%)     68.6 /      65.4 /
                                    70.1 /      72.9 /
                                    70.9 /      67.8 /
                                    69.5 /      67.0 /
                                    66.6        63.1
==================================  ==========  ==========

The netlist's 12% less area came back in part as repair: the flow's
buffers in the spine rose from 83,523 to 115,147 um2, so the spine's
density fell by 1.9 points where the netlist's fell by 4.4. The router's
wire fell by 8.8% and its overflow by a third, most of it on met2, at the
mouths and over the macros. Spine c3 lost four fifths of its overflow and
c2 none: c2 rose from 1,524 to 1,711, nearly all on met3. The congestion
map (``doc/tdec_congestion_run82.png``, 3,799 overflowed tiles against
6,180 for run 76) keeps one band across the spine just east of the c1|c2
mouth, where the channel buffer's logic and the worker that the placer
put in c2 (96,600 um2 of its cells) meet the wires of the four channel
memories of columns c1 and c2, and a thin band at the c0|c1 mouth. WNS
after the tree is a clock gate's enable in the register file
(``u_regs``), whose logic the area mapping made slower.

With less cell area and fewer nets, the overflow away from c2 nearly
goes, and what stays is c2's. The nets whose global route guides cross a
vertical line through the spine on met1 or met3, counted once each and
classed by the units of their pins, name what meets there
(``scripts/cut_nets.tcl``, new; the routing budget gives 627.6 usable
tracks on met1 and 684.9 on met3 across such a line, 1,312.5 in all):

=======================  ==============  ==============  ==============  ==============
Nets crossing            Run 76,         Run 76,         Run 82,         Run 82,
                         x = 1,050 um    x = 1,650 um    x = 1,050 um    x = 1,650 um
=======================  ==============  ==============  ==============  ==============
All                      1,226           1,084           1,384           1,001
Inside one worker        w3 325, w1 59,  w0 379, w2 238  w2 452, w3 76,  w3 568, w0 48
                         w0 37                           w0 48, w1 13
Channel buffer           86              0               147             0
Clock                    119             105             116             79
Crossbar                 99              131             97              153
Output unit              37              49              65              33
=======================  ==============  ==============  ==============  ==============

The same count every 100 um along the spine (``CUT_LINES`` 100 to 2400)
puts the lines over 1,312.5 at 500 and 1,300 um in run 76, near the c0|c1
mouth and west of the c2|c3 mouth, and at 1,000 and 1,100 um in run 82,
east of the c1|c2 mouth, where the congestion maps have their bands:

========  ========  ========
x (um)    Run 76    Run 82
========  ========  ========
100       811       586
200       780       791
300       791       746
400       1,016     1,156
500       1,346     1,249
600       1,166     1,050
700       1,051     974
800       1,187     1,068
900       1,092     1,224
1,000     1,234     1,379
1,100     1,143     1,370
1,200     1,167     1,250
1,300     1,399     1,161
1,400     1,193     966
1,500     1,232     1,118
1,600     1,075     1,145
1,700     1,140     981
1,800     1,209     1,047
1,900     1,303     950
2,000     1,262     1,047
2,100     1,140     957
2,200     1,112     1,038
2,300     1,066     906
2,400     819       497
========  ========  ========

At run 76's peaks two workers overlap: 592 nets of worker 3 and 301 of
worker 0 cross x = 1,300 um, 612 of worker 2 and 387 of worker 0 cross
x = 1,900 um, and worker 1's 664 with the register file's 134 cross
x = 500 um. In run 82 each worker lies in about one column (its cells by
column: worker 0 in c4, 1 in c0 and c1, 2 in c1 and c2, 3 in c3), and
only the line at the channel buffer peaks.

A worker's own nets cross a line through its middle some 450 to 660
times. Where that line meets the channel buffer, its memories' nets, the
clock and the crossbar, as x = 1,050 um does in c2, the crossings exceed
the line's tracks; where a worker stands alone, as in c3 of run 82, they
do not. In run 76, two workers overlap at x = 1,650 um (617 nets of their
own) and c3 overflows there too. The cause named for the next run is the
workers' layout along the spine, not its density: one worker to each
stretch of the spine, with no two overlapping and no middle at the
channel buffer. The fences of run 51 held the first and failed on the
shared units' nets across the workers' rectangles (record 11).

4 Run 87: the flow's netlist stopped at an overflow of 0.2
==========================================================

In runs 78, 80 and 81 the placer went back to a snapshot near an
overflow of 0.2, and in run 82 each worker lay in about one column. Run
87 asks whether that comes from the early stop: the flow's netlist of
commit 24e7d78, placed from run 70's floorplan at eight threads with
``GLOBAL_PLACEMENT_ARGS`` set to ``-timing_driven_net_reweight_overflow
{64 35} -overflow 0.2``. The placer ended at iteration 438 (overflow
0.199, 3.419e6 um) without diverging. The workers' cells by
column after legalization (um2):

======  ================================  ================================
Worker  Run 70, c0 / c1 / c2 / c3 / c4    Run 87, c0 / c1 / c2 / c3 / c4
======  ================================  ================================
w0      0 / 0 / 36,131 / 53,957 / 61,459  0 / 0 / 32,929 / 53,739 / 65,190
w1      80,193 / 68,000 / 6,867 / 0 / 0   76,070 / 68,605 / 10,334 / 0 / 0
w2      0 / 0 / 4,071 / 58,559 / 87,754   0 / 0 / 3,073 / 63,138 / 84,599
w3      0 / 37,541 / 89,074 / 26,205 /    0 / 41,177 / 89,646 / 22,165 /
        342                               342
======  ================================  ================================

The layout is the same: workers 0 and 2 still share c3 and c4, and the
wire after legalization is 3.8% longer (3,879,206 against 3,738,327 um,
WNS at placement -3.642 ns against -1.107 ns). The early stop does not
separate the workers, so the run was stopped after detailed placement.
The placer sets the workers' layout before an overflow of 0.2.

5 Findings and what is open
===========================

- The mapping is not a lever on the spine's area while the metric loop
  holds its margin: the add-compare-select is most of a worker's logic
  beside its registers, its loop needs the least-delay mapping, and a
  boundary around it costs more than mapping the rest for area gives back
  (R52 in ``doc/design_review.rst``). The flow's mapping stays.
- The placer diverges near an overflow of 0.2 on both smaller netlists
  and goes back to a snapshot, or runs off without noticing (run 79); a
  later reweighting does not prevent it (R53).
- Mapped for area, the netlist's 12% less area and 20% fewer cells take
  a third off the overflow (7,968 to 5,324, run 82) but leave c2's band
  east of the c1|c2 mouth, on met3, as it was. The cell area is a lever
  on the rest of the spine and not on c2, and it is closed by the loop.
- In run 76 the peaks lie where two workers overlap along the spine
  (893 and 999 of their own nets at 1,300 and 1,900 um); in run 82, with
  one worker to a column, the band lies where a worker's middle meets the
  channel buffer and the nets of the four channel memories: 1,384 nets cross x = 1,050 um
  against 1,312.5 usable tracks, and 1,001 cross x = 1,650 um, where
  worker 3 stands alone. Between 400 and 2,300 um, 906 to 1,399 nets
  cross each line in the two runs, so the spine runs at 69% to 107% of its
  horizontal tracks at the cuts, and the bands lie at the peaks.
- Stopping the placer at an overflow of 0.2 leaves the flow's workers
  where they were (run 87); their layout is set earlier.
- No detailed routing and no sign-off ran.
