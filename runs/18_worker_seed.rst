==============================================================================
18_worker_seed.rst    Workers one to a column from the placer's start
==============================================================================

Columns are named c0 to c4 from west to east. Release 1.1 (run 88, record
17) lost the routability of release 1.0: global routing overflowed by
18,242 against 7,968 (run 76), and the route, timing, clock and DRC
figures fell with it. The routing rounds had also been cut to pass 4.
Runs 89 to 92 start from run 88's synthesis and floorplan, or from a
synthesis of their own (runs 90 and 91), and ran at four threads to
global routing. Run 89 then went on to sign-off as the release run, with
twelve threads from detailed routing on.

1 Where the room went
=====================

The demapper's 42,000 um2 took room from column c0, and the placer laid
the workers further east. In run 88 no worker kept more than 56% of its
placed area in one column, and columns c2 and c3 held parts of all four
(placed area by column after detailed placement, um2):

======  ===========================================  ===========================================
Unit    Run 88, c0 / c1 / c2 / c3 / c4                Run 89, c0 / c1 / c2 / c3 / c4
======  ===========================================  ===========================================
w0      0 / 0 / 14,639 / 66,526 / 84,016              57,199 / 100,561 / 6,218 / 115 / 0
w1      27,271 / 79,107 / 54,656 / 1,642 / 368        0 / 35,260 / 116,607 / 9,480 / 343
w2      0 / 0 / 1,385 / 71,997 / 89,981               0 / 0 / 1,508 / 5,857 / 155,364
w3      0 / 56,185 / 84,566 / 21,334 / 0              0 / 0 / 3,862 / 138,119 / 19,494
demap   100,262 / 1,044 / 0 / 0 / 0                   92,401 / 1,217 / 0 / 0 / 0
======  ===========================================  ===========================================

Record 16 found the overflow's peaks where two workers overlap along the
spine, since a worker's own nets cross a line through its middle 450 to
660 times against 1,312.5 usable horizontal tracks. The placer fixes that
layout in its quadratic start from the core's centre, before any
spreading (run 87), so no setting of the spreading moves it.

2 Two ways back
===============

Run 90 maps every unit but the workers for area (ABC's ``amap``), so
that the metric loop keeps the flow's mapping. The synthesized area fell
by 24,169 um2 (760,821 against 784,990), 15,240 of it in the demapper.
The demapper then missed by 9.229 ns at placement (``u_demap/li_q``), the
placer's timing repair put 58,881 um2 back (44,579 in run 88), and the
wire after global placement grew by 19% (3.994e6 against 3.363e6 um).
Run 90 was stopped in the clock tree, and run 91, the same synthesis with
the start of run 89, in global placement.

Run 89 keeps the flow's synthesis and starts the placer from a layout with
one worker to a column (``flow/worker_seed.tcl``, commit 8631227). The
placer's quadratic start runs alone; the workers, ordered west to east by
it, are moved into the stretches under columns c1 to c4 at 0.7 of their
size, keeping the order of their cells, and the other cells are scaled
from the quadratic start onto the spine. Then the flow's timing-driven
placement runs with ``-skip_initial_place``, with no cell held::

    [INFO FLW-0132] worker_seed: worker 0, 20593 cells at x 544 to 885 um
    [INFO FLW-0132] worker_seed: worker 1, 20448 cells at x 1031 to 1371 um
    [INFO FLW-0132] worker_seed: worker 3, 20369 cells at x 1517 to 1858 um
    [INFO FLW-0132] worker_seed: worker 2, 20620 cells at x 2007 to 2365 um

Run 92 also started the SRAM wrappers' cells at the middle of their macro
pins. Its placement came out within 0.1% of run 89's by unit and column,
and it was stopped there.

=====================================  ==========  ==========  ==========
Figure                                 Run 88      Run 90      Run 89
=====================================  ==========  ==========  ==========
Synthesized area (um2)                 784,990     760,821     784,990
Wire after global placement (um)       3.363e6     3.994e6     3.107e6
Placer's timing repair (um2)           44,579      58,881      32,153
WNS at placement, clk (ns)             -0.625      -9.229      -0.261
WNS / TNS after the tree (ns)          -0.181 /    -           -0.121 /
                                       -0.255                  -0.443
Worst hold after the tree (ns)         -0.020      -           -0.012
Hold buffers                           1,005       -           726
Metric loop on the tree (ns)           0.301       -           0.368
Global-route overflow                  18,242      -           6,971
Router demand (edges)                  811,661     -           744,839
=====================================  ==========  ==========  ==========

The metric loop is ``scripts/loop_margin.tcl`` on ``4_cts.odb`` (signal
wires on met1 from the placement, maximum RC with the kit update, clocks
propagated). At global placement, with ideal clocks, run 89 keeps
-1.734 ns against -1.122 ns. Run 89's worst path at placement is the
register file's read data on ``pclk`` (-4.646 ns), which the tree's repair
brings back to met.

3 Global route of run 89
========================

Global routing took 1,184 s and ended below release 1.0's 7,968::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            267140        169506           63.45%             3 /  1 / 2135
    met2            436245        301378           69.08%             1 /  7 / 2858
    met3            332244        185128           55.72%             3 /  1 / 1144
    met4            233850         88827           37.98%             2 /  4 / 834
    Total          1269479        744839           58.67%             9 / 13 / 6971

By ``scripts/routing_budget.tcl`` the budget is 6,900 (spine 1,265,
macros 4,355) against 16,718 in run 88 (spine 6,152, macros 9,062) and
7,632 in run 76. The spine's density with the flow's cells is 72.1% (c0
to c4: 67.9, 73.5, 74.9, 73.3 and 70.9%). What is left lies at the south
mouth of channel c1|c2 (``doc/tdec_congestion_run89.png``), where the
channel buffer, the four channel memories' nets and the ``clk``, ``rst_n``
and ``apb_pwdata`` pins meet, with detours over the south macros of c1
and c2; the spine under c2 has 678 of the spine's 1,265.

4 Detailed routing of run 89
============================

The flow's three passes took 2,346 s and left 79,476 violations (pass 0
119,078, against 165,816 in run 88). The routing rounds, back to the
setting of release 1.0 (``ROUTE_ROUND_END_ITERATION`` 40, commit
57809b6), stopped in round 1 after pass 3, at 44,061, in the router's
connectivity check::

    Error: apb_pwdata[15] 1 pin not visited #guides = 162
    Error: scan_in[5] 1 pin not visited #guides = 109
    [ERROR DRT-0206] checkConnectivity error.

Both are port nets whose wires no longer reached their port pins. The
rounds now route such nets anew, as they do for pins without access
(commit f7974f3, ``tests/route_rounds.sh``). Round 1's passes 0 to 2 were
kept in ``passes.txt``, the two nets were written into ``unroute.txt`` and
the stamp renewed by hand, as the new script would have done, and round 2
started from the flow's three passes with the two nets unrouted. Its
passes took 6 minutes for 0 to 2 and 9 to 17 minutes each from pass 3:

=====  ==========  ==========
Pass   Run 88      Run 89
=====  ==========  ==========
2      114,132     79,538
3      77,441      43,794
4      58,656      27,990
5      -           21,920
6      -           18,350
7      -           16,089
8      -           14,869
=====  ==========  ==========

The count still fell by 7.6% a pass when the round was stopped by hand
after pass 8, so that the sign-off of the base and the ECO
ended within the working session; the flow took pass 8 as its best
database. Finish took 223 s.

5 Sign-off of run 89
====================

The base's sign-off is SIGNOFF OPEN, with 21 checks passing and routing,
antenna, DRC, LVS, parasitics, slack, clocks and electrical open. The
table sets each figure that release 1.1 had lost beside release 1.0
(base run 61, ECO run 56, global route of run 76) and run 88:

=====================================  ==================  ==================  ==================
Figure                                 Release 1.0         Run 88              Run 89
=====================================  ==================  ==================  ==================
Setup, func, ss (ns, endpoints)        -3.599, 210         -5.452, 426         -5.719, 167
Routing check, shorts                  6,368, 794          33,546, 12,411      14,246, 2,692
DRC markers                            2,028               13,780              3,665
LVS shorts                             142                 1,239               239
Clock slew, tt (ps)                    177                 826.5               194.4
``pclk`` port skew, ss (ns)            0.873               1.340               1.203
SRAM address and mask slew (ns, pins)  2.685, 34           3.669, 42           2.572, 41
Slew and capacitance misses (pins)     1,657, 392          1,688, 413          1,645, 423
Global-route overflow                  7,968               18,242              6,971
=====================================  ==================  ==================  ==================

Other figures of the base: setup +2.194 ns at tt and +3.277 ns at ff,
shift +14.102, +15.968 and +17.027 ns; hold -0.569, -0.364 and -0.229 ns
in func and -1.046, -0.598 and -0.365 ns in shift; recovery -0.574 ns at
ss (53 endpoints, from the core reset's synchronizer); ``clk`` port skew
0.676 ns at ss (10 of 93); antenna 1,091 nets (run 88: 1,377); static IR
drop 0.845%; 117,980 placed cells, 955,903 um2 and 176.96 mW at tt. The
three trunk nets are again in pieces (``parasitics``, LVS opens). A new
electrical miss is ``port_buffers``: ``scan_in[5]`` drives the first flop
of its chain directly, since its chain now starts beside its pin and no
repair buffer was put on the net; the stitching does not buffer the scan
inputs itself.

The worst setup path lies inside worker 1 (``llr4_b0[3]`` to
``out_eb[2]``) and the worst hold in the shift mode at the register file's
read data; both lie on a route that still holds 14,869 violations by the
router's count. Own scripts on the final database: the half-iteration
bound (543 and 555 cycles), scan shift, the four-state reset test, the
floorplan check (47.18%), gated flops (99.55%), idle power (0.95%) and the
banned families (1,003 instances, 0.850%) pass; ``scripts/clock_report.tcl``
fails on the gates of worker 0 (-2.169 ns), the channel buffer (-1.614)
and the front end (-0.544), with the ``clk`` registers' insertion at 3.907
to 6.149 ns (spread 2.243 ns against 2.578); ``scripts/sram_slew.tcl``
fails on 41 of 220 pins (worst 2.572 ns); and ``scripts/loop_margin.tcl``
gives 0.368 ns against 0.5 ns (run 88: 0.301).

6 Kit-update ECO on run 89
==========================

The kit-update ECO on run 89's final database (``make eco``, one pass of
its own routing) replaced 1,003 banned instances, added 2,698 cells and
resized 2,033, 4,731 changed instances in all (4.010% of 117,980), with
the frozen pins, grid and outline unchanged and no banned instance left.
Its sign-off is SIGNOFF OPEN, with 22 checks and ``frozen`` passing and
the same eight open:

=====================================  ==================  ==================  ==================
Figure of the ECO                      Release 1.0         Run 88              Run 89
=====================================  ==================  ==================  ==================
DRC markers                            23,155              29,298              12,850
Hold, func, ss (ns)                    +0.103              -0.224              -0.153
Clock slew, tt (ps)                    196                 938.6               211.1
``pclk`` port skew, ss (ns)            0.934               1.457               1.255
=====================================  ==================  ==================  ==================

Setup misses by 13.299 ns at ss (344 endpoints, ``u_bnd/p0_rdata[31]`` to
the output unit's FIFO) and by 1.265 ns at tt, and meets +3.639 ns at ff;
the router's one pass leaves 30,737 violations by the routing check with
20,909 shorts, as the ECO reroutes its own nets over a route that is not
clean. LVS has 998 shorts, antenna 1,049 nets and the static IR drop is
0.855%. Gated flops 99.55% and idle power 0.95% pass, and the metric loop
keeps 0.888 ns under the condition of section 2.

7 Findings and what is open
===========================

- The workers' layout along the spine was the cause that record 16
  named. Started one to a column, they keep 61% to 95% of their area
  there without a fence, the wire falls by 7.6%, and the overflow falls
  below release 1.0's on a netlist with 42,000 um2 more cells. The
  placer keeps a layout that its quadratic start is given.
- Mapping the units other than the workers for area saves 24,169 um2 of
  synthesis but costs the demapper 9 ns at placement and more repair
  than it saves; it is not kept.
- The router can break a port net's connection after a pass (DRT-0206);
  the rounds now route such nets anew.
- The route is the open item. The rounds were stopped after pass 8 at
  14,869 violations while still falling; the next run resumes them from
  pass 8 (``make route`` after removing ``route_rounds/done``), and the
  figures that still fall short of release 1.0 (setup at ss, routing
  check, DRC, LVS shorts, clock slew, ``pclk`` port skew, SRAM pin slew
  count, capacitance misses) are to be judged on that route.
- The overflow left lies at the south mouth of channel c1|c2, where the
  channel buffer and the ``clk``, ``rst_n`` and ``apb_pwdata`` pins meet.
- Scan stitching leaves a scan input unbuffered when its chain starts
  beside the pin (``scan_in[5]``); the stitching should buffer the scan
  inputs.
- Not run: the antenna repair after routing, any ECO of the base's
  violations, and the loop on routed wires.
