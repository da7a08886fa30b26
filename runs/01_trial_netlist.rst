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
inner channels of 69.92 um and a spine of 578.52 um. Three global placements
of the same netlist decided the placer's routability mode. Run 1 used an
earlier floorplan, runs 2 and 3 the committed one.

==============================  ======  ======  ======
Figure (slow corner, ideal)     Run 1   Run 2   Run 3
==============================  ======  ======  ======
Routability mode                on      off     on
WNS on clk (ns)                 0.000   0.000   -0.475
Worst clk path slack (ns)       1.075   0.380   -0.475
Worst hold slack (ns)           0.056   0.086   0.098
Global placement time (min)     15      8       15
==============================  ======  ======  ======

On the committed floorplan the routability mode spread the cells by 65% of
their area and lost 0.855 ns on the worst path, so it is off. The worst
``clk`` path of run 2 is the forward metric update of worker 0, from its
registered inputs through the branch metrics, the four sums, the comparisons
and the select into the metric register::

    g_worker[0].u_siso/alpha[72]$_DFFE_PP_/D   11.632   11.251   0.380 (MET)
    g_worker[0].u_siso/alpha[68]$_DFFE_PP_/D   11.640   11.241   0.399 (MET)

That is 0.12 ns short of the 0.5 ns that the specification asks at placement.
The branch metrics are computed in the same cycle as the recursion, which the
specification does not require, so the next step moves them into a register
stage of their own.

With maximum RC and the kit update's capacitance (``scripts/loop_margin.tcl``,
wires from the placement) the same path keeps 0.451 ns on run 2 and 1.123 ns
on run 1. A global route of run 1 with those values did not remove its
overflow within 45 minutes and was stopped, so the loop at global route is not
measured yet.

Run 2 places 130,396 cells (981,225 um2 with the placer's buffers). By the
specification's rule utilization is 45.50% (49.86% with the flow's buffers),
the spine holds 49.9% and every channel at most 43%. The early sign-off run on
the placed database passed placement (taps), sdc, constrained and exceptions,
and the floorplan check passed.

Run 4 continued run 2 with the flow's repair of slew and capacitance, which
inserted 1,205 buffers in 491 nets and left WNS at 0.000 ns and the metric
loop at 0.34 ns. Its detailed placement then stopped::

    [INFO DPL-0312] Found 1741 edge spacing violations and 16 padding violations.
    [WARNING DPL-0201] Placement check failure during legalization.
    Error: detail_place.tcl, 38 bad optional access

The legalizer itself placed every cell, and the stop came from the
placement improver that follows it. With that step off (``ENABLE_DPO = 0``)
detailed placement finished with no placement violation, WNS 0.000 ns and the
metric loop at 0.20 ns, so the improver is left off for the next stage.

A CI run of commit 3e63bc1 from a clean checkout wrote a placed database
equal to run 2's byte for byte, at eight threads, and took 26 minutes in all
with the function checks beside the flow.

4 Open
======

The metric loop is 0.12 ns short at placement, the workers are not held under
their own columns, the chains are not stitched, the synthesized count is 1.5%
over the size bar, and the count of placed cells is three times the estimate
of 40,000. These stand in ``signoff/pending``.
