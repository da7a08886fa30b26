==============================================================================
06_routability.rst    Global route overflow, its causes, and the routed pass
==============================================================================

1 Runs
======

Runs 12 to 21 start from the netlist of the frozen RTL with the gate-enable
change of commit 3f77b1b (105,324 synthesized cells), except run 14, and
each goes through the clock tree to a full global route at the slow corner.
Placement, tree and global route ran at four to eight threads, so a run took
35 to 45 minutes, and up to three ran side by side. Run 12 is the committed
flow of commit e161e11. Each later run changes the settings named in its row
and keeps those of the run it names. Overflow is the router's final count
after layer assignment, usage its share of the routing resource.

=====  ============================================================  ========  =====
Run    Change                                                        Overflow  Usage
=====  ============================================================  ========  =====
12     committed flow, ten iterations                                26,017    68.0%
13     run 12's tree, layer adjustment 0.2 on met1 to met4           10,896    60.4%
14     run 12 with the generic ABC pass before mapping               54,046    72.1%
15     run 13 with a met4 strap pair every 54.28 um, 20 iterations   32,238    65.3%
16     run 15 with 60 um of each channel open to logic               39,285    66.0%
17     run 16 with mouth plazas, ports shared out, channel reserve    -         -
18     run 15, 12 iterations, plazas 27.2 um deep, ports shared       10,170    59.9%
19     run 15, 12 iterations, no logic in channels, plazas 13.6 um    9,243     60.7%
20     run 18's placement, tree of clkbuf_4 and clkbuf_8 only        6,893     58.6%
21     run 15's placement, tree of clkbuf_4 and clkbuf_8 only        7,583     57.3%
=====  ============================================================  ========  =====

Run 19 held the settings of commit 04e5c9b and went on to detailed
routing. Section 10 shows why its channel and port settings were then taken
back.

2 Layer adjustments
===================

The adjustments of 0.45, 0.35, 0.10 and 0.10 held back almost half of met1
and a third of met2 in every tile. On the same tree the kit's own 0.2 on all
four layers left 58% less overflow for a demand that rose by 0.5%::

    met1   261707   178418   68.17%   4 / 1 / 8136     (run 12)
    met2   301836   232926   77.17%   1 / 7 / 7798
    met1   395348   237608   60.10%   5 / 1 / 2646     (run 13)
    met2   376459   264735   70.32%   1 / 7 / 4872

Sections 9 and 10 show that the detailed router does not bear this out on
met1.

3 Cell count
============

Keeping the generic ABC pass of ``synth`` before mapping (``SYNTH_ARGS``
empty) gave 93,769 cells in place of 105,324 and 1.2% less area, but the
placed netlist asked 6% more of the router and left twice the overflow, and
after the tree the extrinsic maximum of worker 1 missed by 0.405 ns. Two
delay targets in the mapping script (4 and 6 ns) gave 93,320 and 92,979
cells. The mapping stays as it was.

4 Power grid
============

Each met4 strap takes its vias down to every met1 rail, so with a pair every
27.14 um the grid held back four met2 tracks out of every fifteen over the
rows and the channels. A pair every 54.28 um raised the met2 resource from
376,459 to 414,862 and met4 from 173,772 to 189,982. The rails between two
straps of one net now span 54 um, which adds a few microvolts of drop.

Run 15 also showed a fault of the router. Its congestion reports gave
6,527 of overflow after ten iterations and 6,236 after twenty, but the layer
assignment after twenty iterations ended at 32,238, mostly over the south
SRAMs. Global routes of the same tree alone gave::

    iterations    8     12     16     20
    overflow    8,484  8,709  8,783  32,238

so the flow now stops after twelve.


5 Channel mouths
================

The congestion maps of runs 12 to 15 put most of the overflow at the
mouths of channels c0/c1 to c2/c3 on the south side, and in the tiles over
the SRAMs beside them. Every inner channel carries about 110 macro nets on
each side: the data of the macro to its west (din0, dout0, wmask0 and two
address bits on met4) and the second read port of the macro to its east.
The south ports added up to 34 more to three of those mouths. Three changes
aimed there:

* the south ports are shared over all five channels, the east channel
  included, so no mouth takes more than about 130 nets;
* a cell-free plaza of 13.6 um, 20 um wider than the channel on each side,
  at every mouth;
* no logic in the channels (``CHANNEL_OPEN_DEPTH`` 0), where runs 12 to 18
  kept 60 or 120 um beside each mouth open. Cells there sent their own nets
  through the mouth.

None of them moved the total. Runs 18 and 19 ended at 10,170 and 9,243,
against 8,709 for run 15's placement at the same iterations, and the spine
now holds 66.2% of its area in netlist cells and 71.3% with the flow's
buffers (run 19), against 63.0% and 68.0% before. Commit 04e5c9b kept the
three, since the maps of runs 18 and 19 no longer show overflow inside the
channels. What remains lies in the spine: in bands through its height
below the mouths of channels c0/c1 and c1/c2, around the channel buffer and
the crossbar between columns c1 and c2, and in detours over the SRAMs beside
those mouths (``doc/tdec_congestion.png``, run 19).

Run 17 also tried a smaller reserve in the channels by
``set_global_routing_region_adjustment``. The router then reported 21.1
million of met2 resource and 28.6 million of met4, so the region setting
overflows the capacity of tiles at the macros' edges, and it is not used.

6 Clock tree buffers
====================

The tree builder chose sky130_fd_sc_hd__clkbuf_16 for every buffer: 2,143
of them in run 18, with 212 delay buffers, or 53,600 um2, 4.3% of the
spine. Restricted to clkbuf_4 and clkbuf_8, the tree of run 18's placement
left 6,893 of overflow in place of 10,170 and that of run 15's placement
7,583 in place of 8,709. The smaller buffers lengthen the tree, though. Run
20's insertion delay reached 9.32 ns, and the clock gating checks of the
channel buffer's and front end's unit gates failed by 0.699 and 0.207 ns,
since their enables come from registers at the leaves. Run 21 kept WNS at
0.000 ns. This change is not in the committed flow yet.

7 Unit gate enables
===================

In runs 12, 18, 19 and 20 the worst setup paths after the tree end at the
enables of the unit clock gates of the channel buffer and the front end.
The gates sit near the root, at 1.7 ns of insertion, and their enables come
from registers at the leaves, at 6 to 7 ns, so the enable logic has about
6.5 ns where a register path has 12. How far the gate lies from that logic
decides the slack, which ranged from -0.083 ns (run 19) to -1.501 ns (run
18) with the same netlist::

    u_clkrst/u_front_gate/u_cell/GATE   15.086   16.587   -1.501   (run 18)
    u_clkrst/u_chbuf_gate/u_cell/GATE   14.196   14.279   -0.083   (run 19)

8 Antennas
==========

With run 19's route the stock antenna repair inserted 3,767 diodes and
then rerouted their nets on one thread for over ten minutes, as in run 10,
and was stopped. Antennas are now repaired after detailed routing.

9 Detailed routing
==================

Run 19 went on to detailed routing at 14 threads from its global route,
with the overflow left in place. Each pass took half an hour and removed
few violations::

    pass 0   242,032 violations   30 min
    pass 1   233,372              33 min
    pass 2   225,565              34 min

The violations of pass 2 are mostly shorts and spacing on met1::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0  29601      0   9545      0   3897      0   1056
    Short                0 137825    111  33753      4   7436      3   1637

Three quarters of them lie on met1, where the global router, with the
kit's adjustment of 0.2, saw 59.4% usage and 3,334 of overflow. Pin access
through mcon to met1 takes more of that layer in the spine than the
adjustment holds back, so the drop from 26,017 to 9,243 in sections 2 to 5
overstates the gain on met1. The met2 gain of the sparser grid is real
capacity. A route of this density does not clean up in passes, and the
placement has to give the router room first.

The end iteration of 3 gives four passes, not three. Pass 3 covered a
fifth of the die in its first 13 minutes and had not finished when this
record was written, so there is no routed database, GDS or whole sign-off
run from this pass.

10 Global route with met1 at 0.45
=================================

After the detailed routing of section 9, the trees of runs 15, 19, 20 and
21 were routed globally again with 0.45 on met1 and 0.2 on the other
layers, twelve iterations, each alone on three threads without the pin
access step of the flow:

=====  ==========================================  ========  =====
Tree   Placement                                   Overflow  Usage
=====  ==========================================  ========  =====
15     120 um of each channel open                 26,409    66.3%
21     as run 15, clkbuf_4 and clkbuf_8 tree       25,224    66.2%
20     as run 18, clkbuf_4 and clkbuf_8 tree       31,875    68.7%
19     no logic in channels, plazas, ports shared  39,787    70.3%
=====  ==========================================  ========  =====

Met1 and met3 now carry most of the overflow (run 19: 16,573 and 15,356),
so the spine runs short of horizontal tracks, and every change that moved
logic from the channels into the spine made that worse. The flow goes back
to run 15's placement settings, with the ports in the four inner mouths,
and keeps 0.45 on met1 so that global routing shows what the detailed
router will meet (commit 5dc4ac8). The sparser met4 grid and the twelve
iterations stay.

11 Next steps
=============

* Lower the cell density of the spine with a tree of clkbuf_4 and clkbuf_8
  (section 6; the clkbuf_16 tree of run 18 took 53,600 um2), once the two
  unit-gate enables are given their own margin (section 7).
* Give the spine more horizontal tracks: the channels and margins hold a
  third of the free core area and almost no logic, so the workers' outer
  parts could move there if their nets leave the macros' data tracks free.
* Place the workers under their own columns (R8), so that each worker's
  macro nets leave by its own mouth.
* Try the placer's routability mode again on the current floorplan. A run
  with it and the smaller clock buffers was stopped before its global
  route to free the cores for detailed routing.
