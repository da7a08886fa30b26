==============================================================================
04_channel_keepouts.rst    Where global routing overflows, and the keep-outs
==============================================================================

1 Runs
======

Runs 6 to 8 placed the netlist with the default adder map (105,327
synthesized cells, 743,435 um2 before scan) and routed each placement
globally for five extra iterations only, at four threads, with the layer
adjustments of ``flow/global_route.tcl`` (met1 0.45, met2 0.35, met3 and met4
0.10). A short route of this kind takes under three minutes and shows where
the overflow sits, so each idea was judged there. The table of runs marks
these as "global route 5". Runs 6 and 7 took their netlist from the RTL while
the register file change of commit 2ac9d70 was still being made, and run 8
from that commit's RTL. Runs 7 and 8 used the keep-outs that this record's
commit adds.

=====  ===========================================  ========  =========  ===========
Run    Placement                                    Overflow  Wire (m)   clk WNS (ns)
=====  ===========================================  ========  =========  ===========
6      channels open, density 0.56                  79,944    6.60       0.000
7      channels and margins kept out, density 0.72  47,586    5.84       0.000
8      as run 7, 120 um of each channel open        45,982    5.84       0.000
=====  ===========================================  ========  =========  ===========

2 Cause
=======

The overflow of run 6 sat in the macro rows, not in the spine. Binned over
the die, four fifths of it lay on tiles of zero capacity, that is on nets
pushed across the SRAMs, whose obstructions cover met1 to met4 entirely. The
placer had filled the 70 um channels with worker logic, as the plan allows,
and every such cell needs a vertical track in its channel back to the spine.
A channel has about 150 of them after the adjustments, and the macro's own
data and control nets need most of those.

::

    met1    137476   124761   90.75%   7 / 1 / 31450     (run 6)
    met2    301836   254910   84.45%   1 / 6 / 32071
    met1    154276    88028   57.06%   5 / 1 / 18105     (run 8)
    met2    301836   213318   70.67%   1 / 7 /  8743

3 Fix
=====

Soft blockages now cover every channel and the margins around the macro rows,
except a strip of 120 um beside each mouth, so the placer keeps logic in the
spine and next to it (``CHANNEL_OPEN_DEPTH``). The spine then holds about
two thirds of its area in cells, and the placement density rose to 0.70.
Total overflow fell by 42% and the wire by 12%. The remainder lies along the
two edges of the spine, where macro pins and channel nets turn into it, and
around the channel buffer and the crossbar between columns c1 and c2. Run 8
goes on to the clock tree and a full global route.

4 Not checked
=============

The short routes stop after five iterations, so their overflow is not what a
full route ends with. The clock gate enables were not timed here: an earlier
try that moved the unit gates onto the centre line of the spine left their
enables 2.1 ns short after the tree, and was dropped.
