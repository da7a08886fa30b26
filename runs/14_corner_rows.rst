==============================================================================
14_corner_rows.rst    Rows at the west corners, and antenna repair
==============================================================================

Columns are named c0 to c4 from west to east. The machine was replaced
again before this record, and every run below starts from a new work
folder. The stage times are about 1.75 times those of record 13 on the
same commit, since this machine is slower.

1 Run 68: the flow again from synthesis
=======================================

Run 68 is ``make grt`` of commit b781b60 (the flow of 7b7a784) at eight
threads. It repeats run 66 to the figure:

==============================  ===========  ===========
Figure                          Run 66       Run 68
==============================  ===========  ===========
Tie cells moved, farthest       50, 422 um   50, 422 um
WNS after the tree (ns)         -0.030       -0.030
Worst hold after the tree (ns)  +0.018       +0.018
Overflow met1 / met2            2,110 /      2,110 /
                                2,228        2,228
Overflow met3 / met4            1,918 / 510  1,918 / 510
Overflow                        6,766        6,766
Global route wire (um)          7,443,830    7,443,830
==============================  ===========  ===========

The stages took 193, 40, 449, 86, 956 and 2,084 s from synthesis to
global routing. The global router again dropped the trunk rule from
``clk_buffered``, ``clk_trunk_east`` and ``clk_trunk_west`` (GRT-0273).
The routing budget (``make routing-budget``) gives the same picture as
record 11. Of its 6,612 of overflow, 2,444 lie in the spine (met3 1,900,
and 1,303 under c2) and 3,286 over the macros, and the channel mouths of
c1|c2 and c2|c3 hold 716. The workers carry 2.46 m of the 5.25 m of guide
wire and the clock 0.51 m. The spine is 69.0% full (c0 to c4: 68.5, 69.7,
70.5, 69.9 and 66.5%), and each cut between two columns still has 238 to
295 usable horizontal tracks to spare. The overflow is local, as record 11
found.

2 Why the antenna repair stops
==============================

Run 67 had named a logic net to ``u_ext2``'s ``web0`` as the one whose
diodes could not be legalized. Run 68's placement has rows up to 5 um
below that pin and a 40 x 43 um window under it half full, so a stop
there has no cause that could be found, and the script of run 67 was lost
with its machine.

The repair was run again on run 68's work, in two ways:

- On run 68's global route read back from its guides
  (``read_guides``), the checker found 64 violations, against 1,840 in the
  stage itself. Guides read back are therefore no base for the repair,
  and this way was dropped.
- With the global route made again in the same session on run 68's final
  global-route database (eight threads, 7,201 of overflow) and the repair
  with its margin, as the stage runs it::

      [INFO GRT-0012] Found 2041 antenna violations.
      [INFO GRT-0302] Inserted 459 jumpers for 425 nets.
      [INFO GRT-0012] Found 1701 antenna violations.
      [WARNING GRT-0243] Unable to repair antennas on net with diodes.
      [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
      [INFO DPL-0034] Detailed placement failed on the following 11 instances:
      [ERROR DPL-0036] Detailed placement failed.

The eleven diodes all stand at (51.69, 1897.49) um on the net from
``u_tone/u_macro_294`` (a ``conb_1`` at (439.38, 1891.38) um in the c0|c1
channel) to ``u_tone``'s unused ``csb1``. That pin lies on the macro's
north edge at x = 40.2 um, where the north margin has no row. The
nearest row at that height starts at x = 439.30 um, 388 um away, and the
legalizer reaches 500 sites (230 um). This is the stop that run 40 found
(record 09), and run 66's tie placement could not cure it, since the tie
cell has no nearer site either.

Column c0's macros carry port 1's ``clk1``, ``addr1[0]`` and ``addr1[1]``
on their west edge (x = 19.8 um) and ``csb1`` on their margin edge. The
west margin is 15 um wide, too narrow for a tapped row after the halo, and
the north and south margins lost their rows so that no repair buffer
lands there (record 08). These eight pins are the only SRAM pins of the
block without a row within the legalizer's reach.

3 Corner rows
=============

The tap cell step now keeps a segment of each margin row from the core's
west edge, ``CORNER_ROW_LENGTH`` = 75 um long (``flow/tapcell.tcl``). That
gives ten rows of 75 um at the two west corners, four south and six
north, with 35 taps. Their rails reach the west margin's met4 strap pair,
and no tap is left without a supply at the floorplan
(``check_power_grid``). The antenna repair after global routing is on in
the flow (``flow/route.mk``).

Run 69 is ``make grt`` of commit c1077a8 with the repair on, from the
floorplan, at eight threads. A review of the change, made apart from it
on run 69's floorplan, placement and tree, is in ``doc/design_review.rst``
(section 3). Against run 68:

==================================  ===========  ===========
Figure                              Run 68       Run 69
==================================  ===========  ===========
Farthest SRAM tie from its pin      422 um       101.5 um
c0 port-1 ties from their pins      404-422 um   5-99 um
Global placement HPWL (um)          3.256e6      3.283e6
Spine density c1 / c2 (%)           69.7 / 70.5  70.1 / 70.9
WNS after the tree (ns)             -0.030       0.000
Worst hold after the tree (ns)      +0.018       -0.010
Overflow met1 / met2                2,110 /      2,568 /
                                    2,228        2,509
Overflow met3 / met4                1,918 / 510  2,275 / 616
Overflow                            6,766        7,968
Antenna violations, then after      1,840,       1,802,
jumpers                             1,464        1,503
Diodes legalized                    none (stop)  5,612
==================================  ===========  ===========

The corner rows hold only the eight ties and 35 taps after the tree. The
global placer saw ten more rows at the corners, which it keeps free of
logic, and its result moved: 0.8% more wire, and 0.4 points more cells
under c1 and c2, where the overflow gathers. Global routing ended at
7,968 of overflow, 18% above run 68's. No cell of the corners lies on a
spine net, so the rise is the placer's different result and not the
rows' own demand; a placement that differs this little and routes this
differently shows how close to its limit the spine is.

The repair then legalized all 5,612 diodes of its first iteration, where
every earlier repair had stopped. Its next step, the global route of the
diodes' nets, ran for 46 minutes at about two cores without a line of
output, and the run was stopped. The repair routes those nets without
``-allow_congestion`` unless asked, and most likely spent that time trying
to clear the spine's overflow. ``flow/global_route.tcl`` now adds that flag to the repair as
it does to the incremental routes.

Run 70 is ``make grt`` of commit 96d7935, which adds that flag. The
tap cell step of that commit counts its rows differently, so the
floorplan ran again, gave the same database, and the placement and tree
were taken as they were. The global route repeats run 69's to the figure
(7,968), and the repair now runs all five iterations::

    [INFO FLW-0142] global_route: repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
    [INFO GRT-0012] Found 1802 antenna violations.
    [INFO GRT-0015] Inserted 5612 diodes.
    [INFO GRT-0012] Found 522 antenna violations.
    [INFO GRT-0015] Inserted 2275 diodes.
    [INFO GRT-0012] Found 190 antenna violations.
    [INFO GRT-0015] Inserted 789 diodes.
    [INFO GRT-0012] Found 76 antenna violations.
    [INFO GRT-0015] Inserted 436 diodes.
    [INFO GRT-0012] Found 50 antenna violations.
    [INFO GRT-0015] Inserted 329 diodes.
    [INFO ANT-0002] Found 15 net violations.

========================  ======  ======  ======  ======  ======
Iteration                 1       2       3       4       5
========================  ======  ======  ======  ======  ======
Violations found          1,802   522     190     76      50
Jumpers (nets)            396     88      34      12      3
                          (359)   (77)    (29)    (10)    (3)
Diodes inserted           5,612   2,275   789     436     329
========================  ======  ======  ======  ======  ======

Every diode legalized, and the stage took 48 minutes, 14 more than run
68's. The checker leaves 15 nets over the ratio on the global route
(``grt_antennas.log``): clock, scan enable and logic nets of the workers,
the combiner, the channel buffer and the SRAM wrappers, none a tie net.
The 9,441 diodes (``diode_2``, 2.5 um2 each) add about 23,600 um2 of
cells, nearly two points of the spine's density if most stand there, on
top of the 109,788 cells placed. Whether the routed database keeps the rule was not
measured, since no detailed routing ran.

4 SRAM access points
====================

R48 said that no SRAM pin has a preferred access point stored in the
database. Read on run 68's global route, which the stage's pin access
precedes, that holds for the instance terminals (0 of 1,212 SRAM pins,
against every one of 351,954 standard-cell pins), but the access points
of a macro are kept on its master's pins. There every one of the 121
signal pins of the SRAM master has exactly one access point, in one
pattern class for all ten macros. A round that starts on a routed
database therefore has a single access point a pin, and where the wires
around it block that point, it stops (DRT-1231).

Pin access asked for at least four access points a pin
(``pin_access -min_access_points 4``, 67 minutes at two threads on run
68's global route) still gives one on each of the 121 SRAM pins, so the
option does not reach macro pins. R48 stays open.

5 Not run, and next
===================

No detailed routing ran in this record. The global route still overflows,
and detailed routing starts only on a clean one, so R46 (the trunk nets
in the rounds) and the rounds' stops on SRAM pins stay as record 13 left
them. No sign-off ran.

The routing budget of run 70's final global route, after the repair,
counts 9,403 of overflow by its own rule, against 6,612 for run 68's:

============  ========  ========
Region        Run 68    Run 70
============  ========  ========
spine         2,444     3,272
spine c2      1,303     1,716
macros        3,286     5,200
whole die     6,612     9,403
============  ========  ========

Part of the rise is run 69's placement (7,968 against 6,766 by the router
before the repair). The rest, most of it over the macros, comes from the
repair's own routing of the diode and jumper nets with overflow allowed,
which was not separated from the placement's share.

The flow now keeps the corner rows and repairs antennas after global
routing. Two things follow from run 69 and 70. The placer's result moves
the overflow by a sixth for a change that leaves the spine alone, so a
structural attempt must be judged against that spread and not against a
single run. And the diodes and the repair's routes take cell area and
tracks from the spine, the one lever that record 11 left, so the repair
costs routability that a clean global route would have to make up.
