==============================================================================
20_repair_at_global_route.rst    Rebuild of release 1.1, and the repair after global routing
==============================================================================

Runs 89 and 93 were made on a machine whose work folders did not carry
over: their databases are gone, and only their records and
``runs/signoff.csv`` remain. Run 94 rebuilds release 1.1 from committed
files (commit c9c9dad, the flow of run 89 with the repair of record 19
off). Run 95 takes run 94's clock tree and runs the global routing stage
with the stock repair after it (commit 2d40249). Stages before detailed
routing ran at four threads, detailed routing at twelve.

1 Run 94: the rebuild
=====================

From an empty build folder, run 94 repeats run 89 wherever the two can be
compared:

==============================================  ==========================  ========================
Figure                                          Run 89                      Run 94
==============================================  ==========================  ========================
Flow's WNS, TNS and hold after the tree (ns)    -0.121, -0.443, -0.012      -0.121, -0.443, -0.012
Global-route overflow                           6,971                       6,971
Overflow on met1, met2, met3, met4              2,135, 2,858, 1,144, 834    2,135, 2,858, 1,144, 834
Violations after the flow's three passes        79,476                      79,476
==============================================  ==========================  ========================

The stages took 188 s (synthesis), 368 s (global placement), 91 s
(detailed placement), 1,119 s (tree) and 2,627 s (global routing); the
three passes of detailed routing took 5,261 s (119,078, 84,210 and 79,476
violations), against 2,346 s in run 89, with the global routing of run 95
(section 3) running beside them on three threads. Run 94 was stopped in
round 1 of the routing rounds once run 95's global route was judged; its
tree database (``4_cts.odb``) is run 95's start.

2 Timing on the global route
============================

Run 89's sign-off read -5.719 ns of setup at ss, where the flow read
-0.121 ns after the tree (record 18). The flow's repair after the tree
times the placement's estimate of the wires, and ``SKIP_INCREMENTAL_REPAIR``
1 left out the stock repair after global routing. Timing on run 94's
global route, with the platform's RC and the slow Liberty, reads the
sign-off's misses already:

- setup -5.95 ns at ss, TNS -100.19 ns; the worst path runs inside worker
  1 from ``llr4_b0[3]`` to ``out_eb[1]`` (sign-off of run 89: ``llr4_b0[3]``
  to ``out_eb[2]``, -5.719 ns);
- hold -0.25 ns at ss (sign-off of run 89: -0.569 ns in func at ss);
- 1,072 pins over the slew or capacitance limit, the worst
  ``u_chan3/_11_/GATE`` at 10.15 ns (sign-off of run 89: the same pin at
  12.37 ns).

The global route already detours the nets that sign-off finds long:
worker 1's ``_00245_``, whose two cells lie 610 um apart by half
perimeter, has 151 guide boxes whose widths and heights add up to 5.3 mm,
against 3 to 15 boxes for the same net in the other workers.

These figures were read by hand on run 94's ``5_1_grt.odb`` with the
commands that ``scripts/grt_timing.tcl`` now holds (``make grt-timing``,
commit b351d39); that database was then replaced by run 95's, and the
script reads run 95's figures below exactly as the hand commands did. A
pin over both limits counts twice.

3 Run 95: the repair after global routing
=========================================

With ``SKIP_INCREMENTAL_REPAIR`` 0 (``flow/route.mk``, commit 2d40249),
ORFS's global routing stage runs ``repair_design`` and then
``repair_timing`` (setup, then hold with the flow's 0.05 ns margin) on the
global route's parasitics, each followed by legalization and an
incremental global route. On run 94's tree:

- ``repair_design`` found 288 slew and 51 capacitance misses, inserted
  294 buffers on 291 nets and resized 182 cells (271 s);
- ``repair_timing`` worked on 114 setup endpoints, resized 2,234 cells,
  inserted 149 buffers, cloned 21 cells and swapped pins on 332, and
  ended at -0.082 ns by its own count (both corners loaded), then inserted
  97 hold buffers for 348 hold endpoints (1,468 s);
- the global route before the repair ended at 6,971, as in run 94.

``scripts/grt_timing.tcl`` on the result (run 95's ``5_1_grt.odb``):

=============================================  ================  ======
Figure on the global route, ss                 Run 94            Run 95
=============================================  ================  ======
Setup WNS (ns)                                 -5.95             -0.344
Setup TNS (ns)                                 -100.19           -5.53
Hold WNS (ns)                                  -0.25             +0.184
Pins over slew or capacitance limit            1,072             61
Overflow summed over the congestion report     6,699             7,283
Routing budget (scripts/routing_budget.tcl)    6,900 (run 89)    7,445
=============================================  ================  ======

The worst setup endpoints are now the demapper's LLR registers
(``u_demap/li_q[0][*]``, ``lq_q[0][*]``); the worst slew pin is
``apb_prdata[17]`` at 2.87 ns. The overflow grew by 8.7% in the
congestion report and by 7.9% in the routing budget (spine 1,296 against
1,265, macros 4,882 against 4,355), most of it in the routing over the
macros. The congestion map (``doc/tdec_congestion_run95.png``, ``make
congestion-image``, 6,033 overflowed tiles) shows it at the south mouth of
channel c1|c2 and over the macros south of it, as in run 89.

The stage ran in a folder of its own at three threads, beside run 94's
detailed routing, with ``SKIP_INCREMENTAL_REPAIR=0`` on make's command
line and otherwise the flow's inputs of commit c9c9dad; it took 5,443 s
(pin access 2,089 s, global routing 1,294 s). Its database, report and
log were then put in the flow's folder with the stage's stamp of commit
2d40249, whose only change to the stage's inputs is that setting. The
global route before the repair repeated run 94's at four threads exactly;
a rebuild at four threads is expected to repeat the repair too, which was
not run.

4 Detailed routing of run 95
============================

Run 95's detailed routing started from that database (commit 2d40249,
``make signoff SIGNOFF_FLAGS=--record``). The flow's three passes
left 121,140, 86,572 and 81,529 violations, against 119,078, 84,210 and
79,476 in run 94, about 3% more, as the overflow's growth leads one to
expect; they took 5,505 s. The routing rounds then ran at twelve threads
(``route_rounds/passes.txt``):

=====  =====  ==========  ===========================
Round  Pass   Run 95      Run 89, round 2 (record 18)
=====  =====  ==========  ===========================
1      0      81,559      -
1      1      81,545      -
1      2      81,586      79,538
1      3      45,928      43,794
2      0      45,951      -
3      0-2    45,959 to   -
              45,919
4      0-2    45,971 to   -
              45,892
4      3      35,586      -
4      4      24,341      27,990 (pass 4)
4      5      20,067      21,920 (pass 5)
4      6      17,394      18,350 (pass 6)
4      7      16,686      16,089 (pass 7)
=====  =====  ==========  ===========================

Round 1 was cut by the end of the working session during its pass 4;
the next ``make signoff`` resumed from its pass 3 with a new round, which
starts the router's schedule again: passes 0 to 2 keep the wires and
route only the nets without them, and pass 3 on repairs. Round 2 stopped
twice on a pin without access (DRT-1231): before pass 0 on
``u_out/status_word[7]$_DFFE_PN0P_/RESET_B`` and in pass 1 on
``u_chan0/u_macro/din0[18]``. Round 3 stopped after pass 3 on the trunk nets
``clk_trunk_west`` and ``clk_trunk_east``, whose wires no longer reached
four and five of their pins (DRT-0206); each time the rounds removed the
wires of those nets and started again (``route_rounds/unroute.txt``),
which cost pass 3 of round 3 (about 25 minutes). Round 4 routed the
trunk nets from scratch. Its passes 3 to 7 took 25, 20, 16, 15 and 15
minutes.

The count fell by 4.1% in pass 7, against 7.6% in run 89's pass 8. The
rounds were stopped by hand after pass 7 (``route_rounds/done``), so that
the sign-off of the base and the ECO ended within the working session,
and the flow took pass 7 (16,686) as its best database. Finish took
237 s.

5 Sign-off of run 95
====================

The base's sign-off (``make signoff SIGNOFF_FLAGS=--record``, four
threads) is SIGNOFF OPEN, with 21 checks passing and routing, antenna,
DRC, LVS, parasitics, slack, clocks and electrical open, as in run 89.
The figures that release 1.1's first layout had lost against release 1.0
(records 17 and 18):

=====================================  ==================  ==================  ==================
Figure                                 Release 1.0         Run 89              Run 95
=====================================  ==================  ==================  ==================
Setup, func, ss (ns, endpoints)        -3.599, 210         -5.719, 167         -1.221, 59
Routing check, shorts                  6,368, 794          14,246, 2,692       15,227, 3,130
DRC markers                            2,028               3,665               4,431
LVS shorts                             142                 239                 239
Clock slew, tt (ps)                    177                 194.4               198.2
``pclk`` port skew, ss (ns)            0.873               1.203               1.223
SRAM address and mask slew (ns, pins)  2.685, 34           2.572, 41           0.952, 24
Slew and capacitance misses (pins)     1,657, 392          1,645, 423          780, 194
Global-route overflow                  7,968               6,971               6,971 (7,283 after
                                                                               the repair)
=====================================  ==================  ==================  ==================

Other figures of the base: setup TNS -19.01 ns at ss, +3.338 ns at tt and
+4.135 ns at ff, shift +15.883, +17.263 and +17.885 ns; hold in func
-0.092 ns at ss (4 endpoints), -0.081 ns at tt (5) and +0.008 ns at ff,
in shift -0.842, -0.498 and -0.300 ns (16, 22 and 14 endpoints, the
register file's read data); recovery +2.095 ns at ss (run 89: -0.574
ns); removal -0.062 ns at tt (2 endpoints, ``u_regs/apb_prdata[10]``);
``clk`` port skew 0.523 ns at ss (1 of 93; run 89: 0.676 ns at 10);
clock skew 2.345 ns; antenna 1,059 nets; static IR drop 0.845%; 118,800
placed cells, 977,011 um2 and 177.58 mW at tt. The router's
``router_violations`` figure is 15,227. Of the trunk nets only
``clk_buffered`` is left in two pieces (``parasitics``, LVS open); the
rounds routed ``clk_trunk_west`` and ``clk_trunk_east`` anew in round 4,
and both are whole. ``port_buffers`` passes: the repair buffered
``scan_in[5]``. DRC by rule: m1.2 2,047, m2.2 779, m4.1 540, m3.2 465,
m1.7 259, m4.2 203 and 138 more.

The worst setup path is now the APB read, from ``apb_paddr[8]`` to
``u_regs/apb_prdata[25]``; worker 1's path of run 89 no longer appears
among the misses. Own scripts on the final database: scan shift, the
half-iteration bound, the four-state reset test and the routing-round
test pass, and so do the floorplan check, gated flops (99.55%), idle
power (0.98%, 1.852 mW), the banned families (1,350 instances, 1.136%,
with 1,081 ``dlygate4sd3_1`` of the hold repair) and the utilization
(47.63%). ``scripts/loop_margin.tcl`` now passes with 0.631 ns against
0.5 ns (run 89: 0.368). ``scripts/sram_slew.tcl`` fails on 24 of 220
pins, worst 0.952 ns at ``u_chan0/u_macro/addr1[2]``.
``scripts/clock_report.tcl`` fails on the gates of worker 0 (-0.103 ns)
and the channel buffer (-0.320 ns), against -2.169 and -1.614 ns in run
89; the front end's gate meets (+0.275 ns). The ``clk`` registers'
insertion runs from 4.280 to 6.436 ns (spread 2.156 ns, run 89: 2.243),
and ``pclk``'s from 6.038 to 7.728 ns.

Against release 1.0, run 95 is better on setup, the SRAM pin slew, the
slew and capacitance misses and the overflow, and still short on the
routing check, DRC, LVS shorts, the clock slew and the ``pclk`` port
skew. Against run 89 it is better on every timing, clock-gate and
electrical figure and on the metric loop, equal on LVS shorts, and worse
on the routing check (+981 violations), DRC (+766 markers), the clock
slew (+3.8 ps) and the ``pclk`` port skew (+0.020 ns), on a route
stopped one pass earlier.

6 Kit-update ECO on run 95
==========================

The ECO's one routing pass stopped 6 minutes in on a pin without access,
``u_out/status_word[7]$_DFFE_PN0P_/RESET_B`` (DRT-1231), the pin on which
round 2 of the base's rounds had stopped first. Since commit 617ccbd the
stage starts again with that pin's net unrouted; the second try routed,
at 65,784 violations by the router's count (the base: 16,686). The edit
replaced 1,350 banned instances (1,081 of them the base's hold delay
cells) and, on the base's extraction with the updated kit, ended at
-0.202 ns of setup and +0.053 ns of hold at ss, with 246 slew and 45
capacitance misses; it destroyed the wires of 4,919 nets for rerouting.

The ECO's sign-off (``make eco-signoff SIGNOFF_FLAGS=--record``, four
threads) is SIGNOFF OPEN, with 22 checks and ``frozen`` passing and the
same eight open as the base:

=====================================  ==================  ==================  ==================
Figure                                 Release 1.0         Run 89's ECO        Run 95's ECO
=====================================  ==================  ==================  ==================
DRC markers                            23,155              12,850              9,445
Hold, func, ss (ns)                    +0.103              -0.153              +0.052
Clock slew, tt (ps)                    196                 211.1               214.5
``pclk`` port skew, ss (ns)            0.934               1.255               1.335
=====================================  ==================  ==================  ==================

Other figures: setup -17.603 ns at ss (212 endpoints, ``u_bnd/p0_rdata[14]``
to worker 2's ``fwd_fetch_row[14]``), -3.410 ns at tt and +2.981 ns at
ff; hold -0.013 ns at tt and -0.00007 ns at ff, in shift -0.996, -0.580
and -0.354 ns; recovery -1.306 ns at ss (194 endpoints); the routing
check 28,145 violations, 16,003 shorts and one open (``clk_buffered``);
LVS 1,006 shorts, one open and 4,102 wires on the SRAMs' inner met1;
1,037 antenna nets; 676 slew and 114 capacitance pins over at ss, the
worst ``g_worker[1].u_siso/place12883/A`` at 23.66 ns; static IR drop
0.855%; 120,933 placed cells, 982,287 um2 and 181.72 mW at tt. Own
figures (``make eco-figures``): 3,923 changed instances (3.302%), no
banned instance, gated flops 99.55%, idle power 0.97% and the metric
loop 0.888 ns, all passing.

The ECO's misses come from its routing, not its edit: the edit left
-0.202 ns, and one pass over a base that still holds 16,686 violations
leaves the rerouted nets with detours and shorts, as in run 89's ECO
(record 18). More passes of the ECO's route, or a cleaner base, are
what is left to try; neither fitted in the working session.

7 What is open
==============

1. The base's route was stopped by hand at 16,686 violations, still
   falling by 4.1% a pass. The routing check, DRC, LVS shorts, the
   clock slew and the ``pclk`` port skew stay short of release 1.0's,
   and on the ECO the hold at ss, the clock slew and the ``pclk`` port
   skew.
2. ``clk_buffered`` is still in two pieces after the rounds.
3. The ECO routes one pass; on this base that costs 17.4 ns of setup
   against its edit's own figure.
4. The rounds' resume restarts the router's schedule and its retries
   cost about 40 minutes here (section 4); a resume that continued the
   schedule from the stopped pass would save that.

