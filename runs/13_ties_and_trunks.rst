==============================================================================
13_ties_and_trunks.rst    Tie cells beside their SRAM pins, and the trunk nets
==============================================================================

Columns are named c0 to c4 from west to east. Run 64 (record 12) ran on
a machine that was replaced before its results were saved: its work folder,
its routing rounds and the databases that the diagnostics of section 1
read are gone. The figures of section 1 were read from that run's logs and
databases while they existed; the scripts that read them were not
committed and are not in the repository. Run 66 is a new run of the flow
from synthesis, on commit 7b7a784, in a new work folder.

1 Run 64: the rounds after pass 5, and the trunk nets
=====================================================

Run 64's rounds went on from round 1's best pass (16,502 violations after
pass 5). Rounds 2, 3 and 4 each stopped in their first pass on a pin
without access (DRT-1231), each time on an SRAM pin:
``u_chan0/u_macro/dout1[10]``, ``u_ext0/u_macro/din0[18]`` and
``u_chan0/u_macro/dout0[10]``. The rounds removed the wires of each of
those nets in turn (commit 20568c6) and used up their three retries.
Round 5 ran with the three nets unrouted and counted 16,611, 16,590 and
16,604 after passes 0 to 2, so the best stayed at 16,502; the run was cut
off with the machine during round 5's pass 3, before it reached GDS.

None of the 1,230 SRAM pins in run 64's databases had a preferred access
point stored in the database, neither after the flow's three passes nor
after round 1. A round that starts on a routed database therefore builds
the SRAM pins' access again, and where the wires already around a pin
leave no access, the router stops. With three retries per run, a fourth
such pin stops the rounds (R48 in ``doc/design_review.rst``).

The three trunk nets (``clk_buffered``, ``clk_trunk_west`` and
``clk_trunk_east``, which carry the ``clock_trunk`` rule) were counted in
connected pieces of wire and pin shapes:

========================================  ==========================
Database of run 64                        Pieces (buffered, W, E)
========================================  ==========================
flow's stage, three passes, written by    1, 1, 1
the stage at its end
round 1, pass 5, the router's snapshot    3, 2, 4
========================================  ==========================

The OpenROAD source read for R46 shows two ways of writing the routed
database: the flow's stage ends the router (``FlexDR::end``) and then
writes the nets, while the snapshot after each pass writes the nets
without that end. Whether the snapshot or the rerouting in the rounds
breaks the trunks is therefore still open. A one-pass round on the stage's
database with the snapshot on, whose snapshot and final database are then
counted alike, decides it; it was prepared and not run before the
machine was replaced. R46 stays open.

2 Run 66: the tie cells of the SRAMs' constant pins
===================================================

Each constant input of an SRAM has a tie cell of its own, and the global
placer leaves these cells in the open strip beside the mouth, up to 544 um
from their pins (survey of run 64's global route). Commit 7b7a784 moves each
tie cell that drives one SRAM pin and nothing else to the row site nearest
that pin before the detailed placement (``flow/tie_place.tcl``, through
``flow/detail_place.tcl``), and adds the sign-off's ratio margin of 30% to
the antenna repair after global routing.

Run 66 is ``make grt`` of that commit from synthesis in a new work folder,
at eight threads, with ``SKIP_ANTENNA_REPAIR = 0`` and
``MAX_REPAIR_ANTENNAS_ITER_GRT = 5``:

- Stage times: synthesis 105 s, floorplan 19 s, global placement 256 s,
  detailed placement 63 s, clock tree 548 s, global routing 21 minutes up
  to the antenna repair.
- The detailed placement moved 50 tie cells and legalized without a
  violation. 41 now stand within 100 um of their pins (median 6.2 um).
  Eight stay 404 to 422 um away: those of the port-1 pins ``clk1``,
  ``csb1``, ``addr1[0]`` and ``addr1[1]`` of ``u_tone`` and ``u_bnd``,
  which lie on the west edge of c0's macros (x = 20.3 and 40.4 um), where
  the margin has no rows; the nearest row is in the c0|c1 channel at
  x = 439 um. ``addr1[2]`` of ``u_tone`` stays 101.7 um away.
- The clock tree repeats run 64's to the figure: WNS -0.030 ns after the
  tree, worst hold +0.018 ns, 59 buffers in 67 nets and 684 hold buffers.
- Global routing ended with 6,766 of overflow (met1 2,110, met2 2,228,
  met3 1,918, met4 510), against run 64's 6,930. The tree's figures
  repeat run 64's, so the 164 fewer are most likely the tie cells'; the
  congestion map was not compared. The global router
  dropped the trunk rule from ``clk_buffered``, ``clk_trunk_east`` and
  ``clk_trunk_west`` (GRT-0273) to reduce congestion.
- The antenna repair found 1,840 violations, inserted 441 jumpers on 410
  nets, found 1,509 left, inserted diodes and stopped in legalization on
  eleven of them (``ANTENNA_4240`` to ``ANTENNA_4250``, DPL-0036), after
  GRT-0243 ("Unable to repair antennas on net with diodes"). The stage
  failed and wrote no database.

Run 67 repeated the repair alone on run 66's global route (made again
with the repair off, the same 6,766 of overflow), at four threads, to name
the net: 1,840 violations, 481 jumpers on 448 nets, 1,464 left, and again
DPL-0036 on eleven diodes, ``ANTENNA_4240`` to ``ANTENNA_4250``, all on
``u_ext2/_01_``, the net from ``u_ext2/_07_`` to the write enable
``web0`` of ``u_ext2``'s SRAM, placed at about (2,330, 1,200) um. That is a
logic net and not a tie net: the tie cells no longer stop the repair, and
the net that does was not studied further. The jumper count differs from
run 66's (441 on 410 nets), so run 67 shows the net of its own repair;
that run 66 stopped on the same net is likely and not shown.

The flow keeps the tie placement, which shortens 41 of the 50 tie nets to
a few um, and leaves antenna repair off
(``flow/route.mk``). Run 66's global route was then made again with the
repair off, for the work folder of the next routing run.

3 What is next
==============

- R45: find why the diodes of ``u_ext2/_01_`` cannot be legalized; the
  port-1 pins on the west edge of c0's macros keep ties 404 to 422 um
  away, beyond the legalizer's reach, should their diodes be needed.
- R46: the one-pass test of section 1 on a new routed database.
- R48: the rounds' retries on pins without access are used up by SRAM pins
  after three rounds on a routed database.
- Run 66 goes on to detailed routing and rounds from its global route.
