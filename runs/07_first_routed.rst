==============================================================================
07_first_routed.rst    Channels open to logic, and the first routed pass
==============================================================================

1 Runs
======

Run 22 is the committed flow of commit 8d3a0d9, rebuilt from synthesis in
an empty work folder at six threads. Runs 23 and 24 start from its
synthesized netlist at four threads and change only the settings named in
the table. All three ran side by side through the clock tree to a full
global route at the slow corner, twelve iterations, with 0.45 on met1 and
0.2 on met2 to met4. Spine and channel shares are netlist cells over the
region's area at the clock tree, with the flow's buffers in parentheses.

=====  ===================================  ===========  ===========  ========  =====  ==========
Run    Change                               Spine        Channels     Overflow  Usage  Wirelength
=====  ===================================  ===========  ===========  ========  =====  ==========
22     committed flow                       63.1 (74.3)  7 to 9       25,457    66.8%  7.56 m
23     channels open, density 0.60          53.6 (63.2)  21 to 44     54,166    71.3%  8.01 m
24     channels open, density 0.70          58.8 (68.9)  0 to 42      28,850    64.4%  7.24 m
=====  ===================================  ===========  ===========  ========  =====  ==========

Run 22 reproduces run 15's figures with the committed settings (26,409 in
the standalone route of section 10 of the previous record). Its clock tree
kept WNS at 0.000 ns and a worst hold of -0.060 ns at the fast corner.

2 Channels open to logic
========================

The plan lets each worker fill the halves of the channels beside its
column, at no more than 60% in any region. Runs 23 and 24 opened every
channel to logic up to its mouth (``CHANNEL_OPEN_DEPTH`` 700), and run 23
also set the placement density to the plan's 0.60. The spine then held
53.6% of its area in netlist cells, against 63.1%, and its horizontal
overflow fell from 9,454 to 621. The channels took the load instead. Their
cells sent nets along the channels to the spine, the vertical tracks there
ran out, and the router carried the rest over the macros, where met1 to
met4 have no capacity::

    met1   261059   216450   82.91%   5 / 1 / 19571     (run 23)
    met2   414862   321249   77.44%   1 / 6 / 21819

Run 24 kept the density at 0.70, so the placer filled the spine first and
put logic mostly into the channels of columns c1 to c4. It ended at 28,850,
still above run 22. Neither is adopted.

3 Where the overflow lies
=========================

The congestion report of run 22 was summed by region and by the capacity
of each tile:

=========================================  ========
Region                                     Overflow
=========================================  ========
Spine, horizontal                          9,454
Spine and channels, vertical               965
Over the macros, zero capacity, horizontal 5,112
Over the macros, zero capacity, vertical   5,524
Margins, horizontal                        197
=========================================  ========

The macros' obstructions cover met1 to met4 whole, so every route over a
macro is an overflow that no iteration can remove. Those routes belong to
nets whose legal path is full: macro data nets with their buffers at the
channel mouths, and long nets between units along the spine. Some
examples from the database::

    u_chan3/net27726    u_chan3/u_macro/din0[19]  <-  buf_4 at (1082, 737)
    u_xbar/net30593     inv_1 at (2132, 1107)     <-  buf_12 at (1137, 1107)
    net30856            buf_12 at (1412, 520)     <-  buf_12 at (1040, 767)

The spine's overflow lies between x = 400 and 1,900 um, heaviest from 500
to 600 um (beside the c0/c1 mouth), from 900 to 1,400 um (columns c1 and
c2, around the c1/c2 mouth) and from 1,800 to 1,900 um (the c3/c4 mouth).
The spine west of 400 um (demapper, combiner) and east of 2,100 um has
almost none (``doc/tdec_congestion.png``). Over the whole die the router
used 66.8% of the resource, so the shortage is local: the free tracks lie
in the west and east ends of the spine and in the outer parts of the
channels, where the nets of columns c1 to c3 cannot use them. A fix needs
less wire across those columns or more routing area there, not a
different spread of the same cells.

4 Detailed routing
==================

Run 22 went on from its global route, overflow and all, with two passes of
detailed routing at twelve threads (commit 547817e). Unlike run 19, whose
global route had met1 at 0.2, the passes removed a good share of the
violations::

    pass 0   171,205 violations   24 min
    pass 1   123,812              28 min

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0  14933      0   4344      0   5523      0   2158
    Short                0  62238     30  17833    123  10277    143   5703

Two thirds of what is left is met1, in the bands of section 3. The routed
database was then filled, extracted and streamed to GDS (``finish``, 5
minutes).

Detailed routing called again on the routed database, to add passes, first
replayed the route (123,642 violations) and then left it as it was (123,689
and 123,630 after two more passes, eight threads). Further passes therefore
have to come from one call with a later end iteration. A run with six
passes, from run 22's global route at ten threads, repeated the first two
passes exactly (171,205 and 123,812) and went on::

    pass 2   115,287 violations   29 min
    pass 3    74,905              47 min
    pass 4    55,435              32 min

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0   8034      0   2411      0   3114      0   1491
    Short                0  22189     12   9263     13   5235     18   3297

The count falls unevenly, by 7 to 35% a pass. At a quarter a pass the route
would need about fifteen more passes, seven hours or so, to come near zero,
and nothing shows that it would get there. More passes help, but the
overflow of section 3 has to go before the route can be clean. Pass 5 had
not finished when this record was written, and the run stops with the
session, so no database of it is kept.

5 Sign-off run
==============

``make signoff`` on run 22's GDS ran the whole sign-off with both modes at
the three corners (44 minutes at six jobs, ``--record``), then the own
scripts. Its verdict was FAIL: eleven rows of ``signoff/pending`` named
checks that now pass (gatesim, equiv, rtl, structure, placement, macros,
grid, power, ir, corners and parasitics) and one named the record, which
this run wrote. Those rows were removed. The open checks and their figures:

===========  ===============================================================
Check        Figure
===========  ===============================================================
routing      34,986 violations, 35,329 shorts, no opens
drc          25,727 markers in 19 rules (m1.2 15,489, m2.2 4,564, m3.2 3,042)
lvs          3,774 shorts, 6,106 wires touching the SRAMs' inner met1,
             no opens, ports and devices clean
antenna      1,101 nets over the ratio
slack        see the table below
clocks       clock slew 1,338 ps at 860 pins (tt); port skew on clk 0.655 ns
             at ss
electrical   slew at 3,263 pins and capacitance at 98 pins (ss); the eight
             ``scan_out`` ports have no buffer
===========  ===============================================================

Static IR drop passed at 0.856% (15.4 mV, at ``u_chan3``) with the 140 feed
points at the met5 strap ends. The worst setup and hold slack by mode and
corner, from the sign-off's own extraction, in ns:

=====  ======  ========  =======  ========
Mode   Corner  Setup     Hold     Removal
=====  ======  ========  =======  ========
func   ss      -2.681    -0.996   -0.046
func   tt      +2.479    -0.616   -0.045
func   ff      +4.102    -0.396   +0.041
shift  ss      +15.764   -3.599   -
shift  tt      +17.312   -2.057   -
shift  ff      +17.852   -1.426   -
=====  ======  ========  =======  ========

The worst setup path at ss runs from ``apb_paddr[5]`` to ``apb_prdata[21]``
in ``pclk``. On ``clk`` it is -2.257 ns, in worker 0's metric capture, and
132 endpoints miss in all. The shorts and the detours of section 4 stand
behind most of these misses, so they say little about the netlist's timing
until the route is clean.

6 Own figures on the routed database
====================================

The own scripts of ``make signoff`` ran on run 22's final database and its
extraction, and all passed:

=================================  =========================================
Script                             Result
=================================  =========================================
``tests/scan_shift.sh``            8 of 8 chains, 1,725 to 1,726 flops
``scripts/check_floorplan.tcl``    all items pass
``scripts/clock_report.tcl``       insertion 6.665 to 9.011 ns at ss,
                                   spread 2.346 ns over the clk registers
``scripts/gated_flops.tcl``        99.56% of 13,803 flops behind gates
``scripts/banned_cells.tcl``       1,446 instances, 1.232%
``scripts/utilization.tcl``        45.48% by the specification's rule
``scripts/idle_power.tcl``         1.47% (3.132 of 212.742 mW, tt)
``scripts/loop_margin.tcl``        1.877 ns, wires from the placement
``tests/halfiter_bound.sh``        543 cycles (W = 12), 555 (W = 24)
``tests/xprop_reset.sh``           no unknown output after reset
=================================  =========================================

The shift simulation reads the netlist of the database, so it does not see
the shorts of the layout. The enables of the front end's and the channel
buffer's unit gates missed by 0.850 and 0.231 ns at ss on the flow's own
extraction of the same database.

7 Not run
=========

Antenna repair, the timing ECO on the routed database and metal density
fill were not run in this pass. The scan outputs lacked port buffers
because the stitching script removed the port buffer together with the RTL
tie and drove each port from its hold-low gate. The script now puts a
``buf_4`` between gate and port (commit 491a6bd). On a new placement
with it the floorplan and scan check, the shift simulation of all eight
chains and the early sign-off run pass; it has not been through a routed
run or the electrical check yet.
