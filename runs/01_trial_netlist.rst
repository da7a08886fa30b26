==============================================================================
01_trial_netlist.rst    First synthesis and placement of the full design
==============================================================================

1 Integration
=============

The first integrated RTL passed every bench check except the output stream,
which repeated the previous word in place of every second word of some blocks.
A trace showed the clock of the crossbar and boundary store stopping between
two back-to-back reads of the output buffer, so the second read was captured
one gate-opening late. That gate followed the decoder and its own requests
only. Its enable now includes the output unit's clock request, which covers
reads in flight, and all twelve bench runs pass.

==========================  ==========  ===========
Figure (bench, RTL)         Before      After
==========================  ==========  ===========
Runs passing                0 of 12     12 of 12
``throughput_mbps``         -           77.15
``halfiter_cycles``         543         543
==========================  ==========  ===========

The own test of the bound gives 543 cycles at ``WINDOW`` = 12 and 555 at 24,
against 580.

2 Cell count and window length
==============================

The first synthesis at ``WINDOW`` = 12 counted cells by unit. The table gives
the counts with the flow's mapping (ABC for delay, Kogge-Stone adders).

=================  =======  ======  ==========
Unit               Cells    Flops   Area (um2)
=================  =======  ======  ==========
tdec_siso (each)   25,273   2,699   164,439
tdec_demap         6,913    869     46,077
tdec_xbar          2,641    292     17,031
tdec_combine       1,683    181     11,057
tdec_chbuf         1,668    95      9,691
tdec_ilv           1,660    212     11,994
tdec_regs          1,569    421     16,133
tdec_out           1,501    532     16,147
tdec_nii           1,009    71      6,329
tdec_iter          403      126     4,512
others             1,002    578     13,082
Total              121,105  14,276  812,060
=================  =======  ======  ==========

A worker alone came to 25,000 cells at ``WINDOW`` = 12 and 28,500 at 24, so
the smallest window gives the count nearest 40,000, and ``WINDOW`` stays at
12. No value comes near 40,000. The mapping for area gave 70,031 cells but
missed timing at global placement by 2.39 ns, with the worker's systematic and
boundary paths as ripple chains, so the mapping for delay stays. The count
exceeds the size bar of 120,000 by 1.5%, which is listed as open.

3 Placement
===========

The outline follows from 903,522 um2 of standard cells with scan flops at 46%
by the specification's rule: a core of 2437.54 x 1974.72 um (aspect 1.23),
inner channels of 69.92 um and a spine of 578.52 um. Two global placements of
the same netlist differed in the placer's routability mode.

==============================  ==============  ==============
Figure (slow corner, ideal)     Routability on  Routability off
==============================  ==============  ==============
WNS on clk (ns)                 0.000           0.000
Worst clk path slack (ns)       1.075           0.380
Worst hold slack (ns)           0.056           0.086
Global placement time (min)     15              8
==============================  ==============  ==============

The worst ``clk`` path is the forward metric update of a worker, from its
registered inputs through the branch metric to the metric register. The
routability mode is kept, because without it the workers are packed tighter
and the loop falls below the 0.5 ns that the specification asks at placement.

With maximum RC and the kit update's capacitance (``scripts/loop_margin.tcl``
on the routability-on database, wires from the placement) the loop keeps
1.123 ns. A global route of the same database with those values did not remove
its overflow within 45 minutes and was stopped, so the loop at global route is
not measured yet.

The early sign-off run on the placed database passed lock, placement (taps),
sdc, constrained and exceptions.

4 Open
======

The workers are not held under their own columns, the chains are not
stitched, and the count of placed cells (130,396) is three times the estimate
of 40,000. These stand in ``signoff/pending``.
