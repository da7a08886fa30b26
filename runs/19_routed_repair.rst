==============================================================================
19_routed_repair.rst    Repair of the routed base, and routing from it
==============================================================================

Run 93 takes run 89's database after round 2's pass 8 of the routing
rounds (14,869 violations, record 18), with run 89's synthesis,
placement, tree and global route, and goes on with the flow of commit
40f627d: one repair of the routed database, then further rounds. Detailed
routing and the stages after it ran at twelve threads.

1 Why the routed base is repaired
=================================

Run 89's sign-off read -5.719 ns of setup at the slow corner, where the
flow had -0.121 ns after the tree. The worst paths run through nets that
routing around the congestion made several times longer than their pins'
spread (run 89's final database)::

    net (worker 1)              pins   routed length   driver's load at ss
    _00245_ (to out_eb[2])      2      3,131 um        557 fF
    llr4_b0[3]                  4      1,742 um        280 fF
    net10276                    4      1,841 um        331 fF

The first runs 3.1 mm between pins 0.6 mm apart. Clock nets grew the same
way: ``clknet_0_u_regs/_1441_``, the root of the APB registers' gated
clock, drove 5,065 um of wire to eleven buffers, which saw 1.8 ns of slew
at the slow corner, and the registers behind it, the read data among
them, came up to 1.2 ns after the mean of the ``pclk`` port registers
(sign-off ``port_skew``, 1.203 ns). Worker 2's ``read_window[0]``, 500 um
from the other sinks of its leaf, gave the clock slew miss at tt
(194.4 ps).

2 The repair (commit 40f627d)
=============================

The rounds now stop once a pass first leaves fewer than 15,000
violations (``ROUTE_REPAIR_BELOW``), and ``flow/route_repair.sh`` repairs
the best database once (``doc/flow.rst``, section 12.1): extraction at
both corners with the kit's rules, then ``eco/edit.tcl`` with the flow's
own kit. On run 89's pass 8 the edit read the same timing as sign-off
(-5.723 ns setup and -0.539 ns hold at ss, 1,692 slew and 428
capacitance misses, against sign-off's -5.719, -0.569, 1,645 and 423).
It then buffered ``scan_in[5]``, split 327 clock nets whose sinks were
slower than 0.18 ns at the slow corner (among them the ``u_regs/_1441_``
root at 2.067 ns and the ``pclk`` delay chain's last buffer at 1.129 ns),
and repaired slew, capacitance, setup and hold::

    edit: repaired  slow  setup   -0.111 ns  tns     -0.124 ns  hold    0.099 ns
    edit: repaired  fast  setup    3.071 ns  tns      0.000 ns  hold    0.050 ns
    edit: repaired  violations: slew 541  capacitance 85
    edit: changed cells added 1677 resized 644 moved 0 removed 0
    edit: wires of 3184 nets destroyed for rerouting

The edit times the new nets without wires, so these figures are
optimistic on them. The stage took 614 s at twelve threads. Before the
repair, round 3 of the old script had started from pass 8 and stopped
after its pass 2 on the connectivity check of the clock trunk nets
``clk_trunk_west`` and ``clk_trunk_east`` (DRT-0206); those passes were
taken out of ``passes.txt``, as the new script would not have run them,
and the two nets stayed in ``unroute.txt``, so that the next round routed
them anew.

3 Routing after the repair
==========================

Round 3 started from the repaired database, with 4,861 nets to route
again. Its passes took 5 to 42 minutes, and the count fell by 4 to 12% a
pass from pass 3:

=====  ==========  ==============
Pass   Violations  Elapsed (min)
=====  ==========  ==============
0      90,307      9.2
1      48,782      5.4
2      45,255      4.9
3      37,244      16.3
4      32,587      15.0
5      29,976      10.4
6      27,638      9.6
7      25,555      11.9
8      24,445      17.9
9      23,464      42.2
=====  ==========  ==============

Pass 9 spent most of its time on one thread, and pass 10 did the same for
27 minutes at 40% of its work, so the round was stopped by hand; pass 9 became the flow's best database. The
wire grew from 5.217 m (run 89, pass 8) to 5.414 m. The count stays above
run 89's 14,869: the repair's new cells and the rerouted nets lie in the
spine, which was already 72% dense, and the new round starts the router's
schedule again from its first costs.

4 Sign-off of run 93
====================

The base's sign-off is SIGNOFF OPEN, with 21 checks passing and routing,
antenna, DRC, LVS, parasitics, slack, clocks and electrical open, the same
eight as run 89. Beside run 89 (record 18):

=====================================  ==================  ==================
Figure                                 Run 89              Run 93
=====================================  ==================  ==================
Setup, func, ss (ns, endpoints)        -5.719, 167         -13.067, 220
Setup, func, tt and ff (ns)            +2.194, +3.277      -1.201, +3.591
Hold, func, ss, tt, ff (ns)            -0.569, -0.364,     -2.100, -1.252,
                                       -0.229              -0.735
Recovery, ss (ns)                      -0.574              -0.908
Routing check, shorts                  14,246, 2,692       16,794, 3,409
Opens (routing check)                  3 trunk nets        1 (``clk_buffered``)
DRC markers                            3,665               7,659
LVS shorts, opens                      239, 3              232, 1
Antenna (nets)                         1,091               1,097
Clock slew, tt (ps)                    194.4               377.1
``clk``, ``pclk`` port skew, ss (ns)   0.676, 1.203        0.860, 2.017
Clock skew (ns)                        2.321               4.137
Slew and capacitance misses (pins)     1,645, 423          792, 152
Placed cells, cell area (um2)          117,980, 955,903    119,657, 979,889
Wire (m), power at tt (mW)             5.22, 176.96        5.41, 180.82
=====================================  ==================  ==================

Shift meets at every corner (+14.433, +16.482 and +17.341 ns at ss, tt
and ff). The DRC deck's markers are mostly spacing on met1 to met3 (m1.2
3,385, m2.2 1,763, m3.2 972) and met4 (m4.1 550, m4.2 310). LVS also
finds 8,762 wires on the SRAMs' inner met1 (run 89: 2,746). Static IR
drop is 0.857% and 0.849%. The hold miss at ss lies between the output
unit and the crossbar (``out_ha`` to ``u_xbar`` port 0 write data), the
removal check misses by 1.327 ns at ss at ``apb_prdata[13]``'s
register. ``scan_in[5]`` now has its
port buffer, and the two trunk nets ``clk_trunk_west`` and
``clk_trunk_east``, routed anew in round 3, are whole; ``clk_buffered``
stays open, so parasitics stay partial on that net alone.

The worst setup path runs from ``u_bnd/p0_rdata[3]`` into worker 2
(``fwd_fetch_row[3]``) through ``wire16921``, a ``clkbuf_1`` that the
repair put on a long net: routed again in round 3, its net loaded it with
1,081 fF, and its output slewed at 19.8 ns at ss. The net is not in run
89's database. The repair had timed it on the placement's estimate of the
unrouted net.

Own scripts on the final database: the half-iteration bound (543 and 555
cycles), scan shift, the utilization (47.72%), gated flops, idle power
and the metric loop (0.600 ns against 0.5 ns; run 89: 0.368 ns) pass;
``scripts/clock_report.tcl`` fails on six unit gates' enables and
``scripts/sram_slew.tcl`` on 46 pins (worst 3.933 ns; run 89: 41 pins,
2.572 ns); the banned families count 2,014 instances, mostly the delay
cells of the hold repair.

5 Kit-update ECO on run 93
==========================

The kit-update ECO started on run 93's final database (``make eco``).
Its edit read -15.319 ns of setup and -2.299 ns of hold at ss on the
updated kit, replaced 2,329 banned instances, and repaired to -1.678 ns
and +0.053 ns by its own estimate, with 6,639 cells added and 3,029
resized by the edit's own count, together more than 8% of the base's
119,657 placed cells. It was stopped during its routing, since the base
was already worse than run 89's on every timing and routing figure;
there is no sign-off of an ECO on run 93.

6 Findings and what is open
===========================

1. The repair of the routed base, as built, makes the result worse. Its
   estimate of the repaired nets is optimistic, since they are timed
   without wires: a wire buffer of one drive (``clkbuf_1``) on a long net
   passed in the edit and drove 1,081 fF once routed. The 4,861 nets that
   lost their wires were routed again from the router's first costs, in
   a spine that was already 72% dense, and the count after nine passes
   stayed above the 14,869 it started from.
2. It mended what it aimed at where no rerouting was needed: the slew
   and capacitance misses fell from 1,645 and 423 to 792 and 152 pins,
   ``scan_in[5]`` got its port buffer, the two trunk nets that round 3
   routed anew are whole, and the metric loop keeps 0.600 ns.
3. Its clock split moved the clock figures the wrong way: clock slew 377.1
   ps at tt, ``pclk`` port skew 2.017 ns and clock skew 4.137 ns, against
   194.4 ps, 1.203 and 2.321 ns.
4. The repair is therefore off (commit c9c9dad, ``ROUTE_REPAIR_BELOW``
   0); its scripts and their test stay in the tree and in CI. Release 1.1
   stays on run 89's figures. A later try would repair only after the
   rounds converge, without the weakest wire buffers, and with the clock
   split limited to the nets that miss the clock slew.
5. Run 89's and run 93's work folders were lost with the machine that
   held them; only their records and ``runs/signoff.csv`` remain. Run 94
   rebuilds the release from committed files (record 20).
