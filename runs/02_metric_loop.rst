==============================================================================
02_metric_loop.rst    Attempts on the worker's metric loop path
==============================================================================

1 Path
======

The worst ``clk`` path of run 2 starts at the worker's registered inputs and
ends at the forward metric register, 0.12 ns short of the 0.5 ns that the
specification asks at placement::

    g_worker[0].u_siso/alpha[72]$_DFFE_PP_/D   11.632   11.251   0.380 (MET)

The branch metrics already come from flops. Synthesis merges the single-term
metrics with the input copies that the alpha stack stores (``fwd_gamma[4]``
becomes ``fwd_sa``), so the path's first flop also drives the stack entries.
At placement that net carries 0.155 pF and takes 1.18 ns, and 1.66 ns pass
before the first gate of the recursion.

2 Carry-save comparison
=======================

A variant registered the six pairwise differences of the branch metrics next
to them, so that every comparison became a carry-save sum beside the branch
add. It stayed bit-exact on all twelve bench runs, with 543 and 555 cycles a
half-iteration at W = 12 and 24, and was discarded.

=========================================  ===============  ===============
Figure (``tdec_siso`` alone, slow corner)  Committed        Variant
=========================================  ===============  ===============
Into alpha, no wires (ns)                  6.274            6.107
Into beta, no wires (ns)                   6.319            6.237
Cell area (um2)                            184,555          195,962
Into alpha, placed alone (ns)              9.29 to 9.84     11.34 to 12.59
Into beta, placed alone (ns)               10.12 to 10.82   11.30 to 12.03
=========================================  ===============  ===============

ABC's area script already folds most of the adder into the comparator, so the
variant gains 0.1 to 0.2 ns without wires. Its comparators load the metric
registers directly, and placed alone it lost 2 ns in every setting tried. In
the full flow its global placement spread to an overflow of 0.098 and an HPWL
of 8.35e6 against 4.35e6, and failed by 21.5 ns in the demapper, which says
more about the placer than about the variant.

3 Placer
========

The global placement of run 2 hit the placer's divergence check and fell back
to its iteration 489 (overflow 0.130). Its 0.380 ns comes from that fallback,
so a small change of the netlist can move the result by more than the margin
in question. Two leads are left for the next runs: keep the stack's copies of
the inputs apart from the branch metrics, so that the loop's first net carries
only the recursion, and settle the placer's convergence on this floorplan
before loop changes are judged at placement.
