==============================================================================
05_first_pass.rst    Scan, clock tree and the first route of the full design
==============================================================================

1 Runs
======

Run 8 continued the placement of ``04_channel_keepouts.rst`` without scan
through the clock tree and a full global route. Runs 9 and 10 are the
committed flow from synthesis, with the chains stitched after global
placement: run 9 with the first clock tree hook, run 10 with the clock input
buffers and the scan controls left untimed in the flow. Run 10 then went on
toward GDS with the global route's overflow allowed, and run 11 repeated its
clock tree with two fixes that a sign-off run on run 10's tree had found. All ran at the slow corner
with eight to ten threads. The stages of run 10 before the clock tree were
built while the constraints still timed the scan controls; the repair that
they caused at placement stayed in the database.

2 Scan
======

The stitch placed 13,803 flops on eight chains of 1,725 and 1,726, with one
lockup latch where chain 0 passes from its 90 pclk flops to clk, 671 buffers
for ``scan_en`` and 168.6 mm of chain wire. Global placement read -2.35 ns
right after stitching, on boundary metric paths whose first flops now also
drive a chain wire of up to 1 mm; the repair of detailed placement removed it.

::

    scan_stitch: 13803 flops in 8 chains of 1725 to 1726, 1 lockup latches, 0 moved off a synchronizer
    scan_stitch: 232 of 240 clock gates moved to scan_en, 240 tie cells removed, 671 enable buffers in 4 levels

3 Clock tree
============

The tree builder balanced the gated branches, which run through a unit gate
and an enable gate each, against the free ones, and added 271 delay buffers
to do so. Insertion delay at the clk registers is 6.0 to 7.5 ns at the slow
corner (``scripts/clock_report.tcl``). After the tree, run 9 read -1.64 ns on
scan enable pins of pclk flops, which the flow timed as crossings from a
clk-referenced input, and the port driver of ``clk`` saw 1.7 ns of slew on a
millimetre of wire to the root buffer. Run 10 fixed both.

================================  =========  =========  =========
Figure (slow corner, after tree)  Run 8      Run 9      Run 10
================================  =========  =========  =========
WNS on clk (ns)                   -0.464     -1.642     -0.456
Worst hold (ns)                   0.046      0.043      0.045
Root insertion at ``clk`` (ns)    1.29       1.29       buffered
================================  =========  =========  =========

The remaining miss is the clock gating check of the channel buffer's unit
gate. Its enable depends on ``car_valid`` through the demapper, and that
input's 5.0 ns count from the mean clock arrival at the registers (6.66 ns),
while the gate, near the root, is clocked at 2.29 ns::

    6.664   clock network delay (propagated)
    5.000   11.664 v input external delay
            14.433   data arrival time at u_clkrst/u_chbuf_gate/u_cell/GATE
    2.285   14.785   clock network delay (propagated)
            -0.455   slack (VIOLATED)

The input term of that enable is to be registered, which the RTL allows
after freeze with this report as the reason.

4 Global route
==============

Neither placement routes globally. Run 8 (no scan) stalled near 30,700 of
overflow from iteration 15 on, and run 10 (with the chains, their enable
tree and 1,139 hold buffers) reached 59,441 after ten iterations::

    congestion-10.rpt   run 8    17,823 after 10, 30,723 after 15, 30,702 after 25
    congestion-10.rpt   run 10   89,424 after 5, 59,441 after 10

Most of the difference between the runs was the clock tree's double-spacing
rule. Whenever a round ended with overflow, the router dropped the rule from
a batch of clock nets and began another round, and run 10 spent over 40
iterations that way. With the rule taken off all 633 nets before routing,
run 10 ended its ten iterations in six minutes at 26,540::

    met1            261250        177215           67.83%             6 /  1 / 8507
    met2            301836        231776           76.79%             1 /  6 / 7600
    met3            314963        211940           67.29%             6 /  1 / 8192
    met4            202079        109075           53.98%             1 /  5 / 2241
    Total          1080128        730006           67.59%            14 / 13 / 26540

The congestion map of run 10 (``doc/tdec_congestion.png``, made by ``make
congestion-image`` from the report of that route) shows the overflow in
vertical stripes through the whole height of the spine, each below a channel,
and in the tiles over the SRAMs on either side of each mouth. The nets that
leave a channel, macro data and address nets of both rows, run vertically in
the spine near the channel's x position to the logic that uses them, and the
cells of the 120 um strips sit in the same place. The spine between channels
and its west end are clear. Moving the consumers of each macro's data away
from below its channel, or spreading those vertical runs, is the next step.

The congestion map of run 8 shows the overflow in the middle of the spine,
under columns c1 to c3, where the four workers, the crossbar and the channel
buffer meet, and on the tiles over the SRAMs next to the spine, where the
router pushes wires that the spine cannot hold. The channels themselves and
the west end of the spine are clear. The spine holds 62.7% of its area in
cells before repair and 67.7% after, above the plan's 60% for any region,
because the channels carry only the macros' nets.

5 Antennas
==========

On run 10's global route the stock antenna repair inserted 2,172 diodes and
then rerouted their nets on one thread for more than half an hour without
another line of output, after reporting nets it could not repair::

    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 2172 diodes.

The run was stopped there, and the first pass now leaves antennas to the
sign-off check.

6 Sign-off on the clock tree
============================

A sign-off run of selected checks on run 10's clock-tree database
(``--only``, six threads) gave these results. Checks that need routed wires
stopped at extraction, which found no routed net.

===========  ========================================================
Check        Result on the clock-tree database of run 10
===========  ========================================================
gatesim      passes, 24 of 25 items (the 25th is its pending row)
equiv        passes, scan controls at 0, ``scan_out`` not compared
rtl          passes
crossings    passes in both modes
placement    passes
macros       passes
size         passes, 105,320 synthesized cells
structure    ``clk`` and ``pclk`` each with two drivers
grid         24,500 supply pins on no net
===========  ========================================================

Both failures came from the flow. The clock input buffers had moved each port
onto a new net, so a netlist written from the database gave the port's name
to the buffer's output as well, and the cells that the clock tree added had
no supply connections. Run 11 moves the loads instead of the port and
connects supplies after the tree. Its tree gave -0.455 ns and +0.045 ns, as
run 10's, and its global route ended ten iterations at 26,465 of overflow
(usage 67.7%), from where detailed routing started.

7 Own figures on the clock tree
===============================

The own scripts ran on run 11's clock-tree database, at the typical corner
for power, with parasitics estimated from the placement.

==============================  ==========  =========================
Figure                          Target      Run 11, after the tree
==============================  ==========  =========================
Gated flops                     90%         99.56%
Idle against workload power     15%         1.64% (3.22 of 195.94 mW)
Banned-family instances         5%          1,484 (1.27%)
Utilization by the rule         46%         45.52%
==============================  ==========  =========================

Of the idle 3.22 mW, 2.80 mW is clock power in the tree up to the closed
gates.

8 Detailed routing
==================

Detailed routing of run 11 started from the overflowed global route. Its
first pass stood at 80% after about 35 minutes, with 126,974 violations,
when this record was written, and it was not carried to the end::

    Completing 30% with 42521 violations.
    Completing 80% with 126974 violations. There
is no routed database, GDS or whole sign-off run yet, so DRC, LVS, IR drop,
routed timing, the chain shift on a routed netlist and the own figures on a
routed database are not measured.
