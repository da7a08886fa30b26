==============================================================================
03_trial_route.rst    Trial global route of the placed netlist
==============================================================================

1 Run
=====

Run 5 took the global placement of run 2, with maximum RC and the kit update's
capacitance, through a global route on met1 to met4 with a layer adjustment of
0.3 (``LOOP_STAGE=route scripts/loop_margin.tcl``, four threads). It ran all
50 extra iterations in 82 minutes and ended congested::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            192347        215395          111.98%            24 /  3 / 67275
    met2            348162        369170          106.03%             4 / 49 / 74135
    met3            260280        225010           86.45%            30 /  2 / 26641
    met4            161784        104244           64.43%             3 / 10 / 7112
    Total           962573        913819           94.94%            61 / 64 / 175163

With wires from that route, the metric loop misses by 7.804 ns, because its
nets detour around the overflow. The figure judges the routing, not the loop.

2 Cause
=======

The SRAMs cover 59% of the core and block met1 to met3 over their area, and
signals may not use met5, so every horizontal wire of the spine and the
channels runs on met1 and met3 between the macro rows. About 130,000 cells
sit in the spine and channels at 50% by the specification's rule, which is
more than these layers carry. The review's estimate of a final 68% that routes
on met1 to met4 assumed the cell count of the plan.

3 Next
======

Detailed routing cannot start from this placement. The next runs must bring
the overflow to zero before the clock tree is judged: fewer cells in the spine
(the synthesized count is three times the estimate), the workers held under
their own columns so that their nets stay short, and the channel mouths kept
for the nets that cross between the macro rows. The outline follows from the
specification's 46% and is not a free choice.
