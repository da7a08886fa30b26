==============================================================================
17_maxlog_release.rst    Release run of the max-log demapper
==============================================================================

Columns are named c0 to c4 from west to east. The RTL of commit d71be47
had three defects, mended in one change (commits d379044 and 8d8cf5d,
findings R54 to R56 in ``doc/design_review.rst``): a tone-map write that
met a block mark on its map could hold ``apb_pready`` low without bound,
STATUS bit 0 read "core in reset" after an APB reset alone, and the
demapper computed the linear metrics instead of max-log LLRs. Run 88 is
``make signoff SIGNOFF_FLAGS=--record`` of the new RTL in a work folder
that held only its own synthesis and floorplan of the same inputs, at the
pinned thread counts (eight for the stages to global routing, twelve from
detailed routing on). It was stopped and resumed once (section 4). The metric loop's own script
now takes the condition it names (R57, commit b072952).

1 Size of the max-log demapper
==============================

The max-log metric of specification section 4.2 weights each bit's linear
metric by j + 1 beyond its level offset j d g, so every bit but the last
of an axis needs an offset product and a weight product. The first form
computed the level index from a 12-bit fold chain and shifted by the
loading at run time. The flow's synthesis gave it 115,039 um2 against
40,853 for the linear demapper, and the scan netlist then filled 48.80%
of the core less the macros, over the floorplan check's 46% within 2
(``scripts/check_floorplan.tcl`` in the continuous integration)::

    check_floorplan: FAIL  utilization 48.80 % of the core less macros, target 46 % within 2

The second form (commit 8d8cf5d) reads j from the folded bits of y in
one's complement and cuts every product to the width that its bit reaches
at 4096-QAM. An emulation of its arithmetic in Python matched the model's
metrics for every y and loading at gains 1, 7 and 255 (not committed), and
all twelve bench runs pass on it. A third form, with partial products cut to 16
bits and an overflow flag, came out 1.8% larger in a plain synthesis and
was not kept.

=====================================  ==========  ==========  ==========
Figure                                 Linear      First form  Second form
=====================================  ==========  ==========  ==========
Demapper, flow's synthesis (um2)       40,853      115,039     82,771
Demapper cells                         5,730       20,777      14,003
Netlist cells, buffers and ties in     105,314     120,394     113,440
Netlist area (um2)                     743,422     818,267     784,990
Floorplan check utilization            44.86%      48.80%      47.61%
Demapper slack without wires, ss (ns)  -           0.224       1.333
=====================================  ==========  ==========  ==========

2 Run 88 to global routing
==========================

The stage times were: synthesis 126 s, floorplan 28, global placement
259, detailed placement 58, clock tree 672 and global route 1,492. After
the tree the flow's estimate gives WNS -0.181 ns (TNS -0.255 ns) and hold
-0.020 ns at ss. Global routing ends with more than twice run 76's
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            266986        187435           70.20%             5 /  1 / 7079
    met2            436245        324392           74.36%             1 /  6 / 5129
    met3            332244        212640           64.00%             6 /  1 / 5054
    met4            233850         87194           37.29%             1 /  4 / 980
    Total          1269325        811661           63.94%            13 / 12 / 18242

By ``scripts/routing_budget.tcl`` the budget is 16,718 against run 76's
7,632: the macros 9,062 against 3,759, the spine 6,152 (c0 45, c1 1,688,
c2 2,532, c3 1,219, c4 668). The spine's density with the inserted cells
is 73.3% (c0 to c4: 70.3, 76.7, 73.4, 74.5 and 71.8%) against 69.1%. The
demapper's own column, c0, is nearly free of overflow: the 42,000 um2 it
gained pushed the shared units and the workers east, and the bands now
lie across c1|c2 and c3, where the spine is densest, with wide detours of
spine nets over the macros north and south of the c1|c2 channel
(``doc/tdec_congestion_run88.png``).

3 Metric loop under the condition it names
==========================================

``scripts/loop_margin.tcl`` took every signal wire on met2 and the clocks
ideal. With the flow's signal layer, met1, at maximum RC and the kit
update, and the clocks propagated on a database with a clock tree, the
loop loses most of its margin on run 88's tree (``4_cts.odb``, wires from
the placement):

=============================================  ==========
Condition                                      Slack (ns)
=============================================  ==========
Signal wires on met2, ideal clocks (before)    1.537
Signal wires on met1, ideal clocks             0.633
Signal wires on met1, propagated clocks        0.301
=============================================  ==========

At global placement (``3_3_place_gp.odb``, before the flow's repair and
with ideal clocks) the loop keeps -1.122 ns. The worst path runs from
``step_ly[1]`` of worker 3 to ``beta[24]``. Its launch register's clock
passes the worker's inner gate ``_37048_`` and the clone ``clkclone_28``
and arrives 0.48 ns after the capture register's (0.30 ns after
reconvergence), and the register's output takes 1.436 ns into the larger
met1 capacitance. The flow times its repair with nominal RC, where the
loop meets, so nothing repairs it for the condition of the limit.

4 Detailed routing and sign-off
===============================

Detailed routing took 3,279 s for its three passes and left 114,101
violations (pass 0 165,816 in 17 minutes, against 114,978 in run 56).
The rounds were first set to end at pass 10. Pass 0 and the overflow
showed that the run would then not reach its sign-off and the ECO in the
session, so the run was stopped after the flow's three passes and
restarted from them with the rounds ending at pass 4 (commit 0cf5be0).
The round took 3,983 s: passes 0 to 2 left the count at 114,097 to
114,132, pass 3 took 77,441 and pass 4 58,656, still falling by a quarter
a pass. Finish took 214 s.

The base's sign-off, against run 61 (release 1.0):

=================================  =======================  =======================
Figure                             Run 61                   Run 88
=================================  =======================  =======================
Verdict                            SIGNOFF FAIL, 22 pass    SIGNOFF OPEN, 21 pass
Routing check, shorts, opens       6,368, 794, 3            33,546, 12,411, 3
DRC markers                        2,028                    13,780
LVS shorts, SRAM inner met1        142, 1,094               1,239, 5,382
Antenna nets                       1,369                    1,377
Static IR drop                     0.854%                   0.843% (15.18 mV)
Setup func ss (endpoints)          -3.599 (210)             -5.452 (426)
Setup func tt, ff                  +3.120, +4.002           +2.496, +4.085
Setup shift ss                     +15.587                  +16.114
Hold ss, tt, ff                    -0.859, -0.642, -0.378   -0.565, -0.364, -0.205
Clock slew tt                      177 ps at 41 pins        826.5 ps at 83 pins
Port skew ss clk, pclk             1.230, 0.873             0.555, 1.340
Slew, capacitance over at ss       1,657, 392 pins          1,688, 413 pins
Placed cells, cell area (um2)      109,729, 912,355         120,242, 971,028
Power at tt (mW)                   179.07                   180.97
=================================  =======================  =======================

``parasitics`` is open again on the three trunk nets, which the rounds
left in pieces as in run 61 (R46). The worst setup path runs inside the
interleaver (``u_ilv/back_pos[1]`` to ``back_index[6]``), and the clock
slew and the ``pclk`` port skew come from the register file's
``hold_wdata`` registers (826.5 ps at tt, clocked 1.34 ns after the mean
at ss); why their leaf is slow was not traced. The own scripts on the final database: the bench's
half-iteration bound (543 and 555 cycles), scan shift on eight chains of
1,756 to 1,757 flops, the four-state reset test, the floorplan check
(47.29%), gated flops (99.55%), idle power (0.86%) and the banned
families (1,281 instances, 1.065%) pass; ``scripts/clock_report.tcl``
fails on four unit-gate enables (channel buffer -0.911, front end -0.231,
output -0.247 and crossbar -0.971 ns), ``scripts/sram_slew.tcl`` on 42 of
220 pins (worst 3.669 ns) and ``scripts/loop_margin.tcl`` on 0.301 ns.

The kit-update ECO on run 88's final database (``make eco``, one pass of
its own routing) changed 6,798 instances (5.654% of 120,242, with the
frozen pins, grid and outline unchanged) and left no banned instance.
Its sign-off is SIGNOFF OPEN, with 22 checks and ``frozen`` passing and
the same eight open: setup -8.639 ns at ss (479 endpoints, ``dec_ready``
to the output unit's clock gate), -1.375 ns at tt and +1.932 ns at ff,
hold -0.224, -0.252 and -0.214 ns at 2 to 9 endpoints, the routing check
36,357 with 36,873 shorts, 29,298 DRC markers, 1,672 LVS shorts and 1,263
antenna nets, static IR drop 0.853%. Gated flops 99.55% and idle power
1.01% pass, and the metric loop keeps 0.950 ns under the condition of
section 3; which of the ECO's changes gave the loop its 0.649 ns over the
base was not traced.

5 Findings and what is open
===========================

- The max-log demapper costs 42,000 um2 in its leanest form here, and
  the spine it joins was already short of horizontal tracks: the overflow
  more than doubles and moves with the shared units and the workers, not
  into the demapper's column. The next cause stays the workers' layout
  along the spine (record 16), now with less room.
- Under the condition its limit names, the metric loop misses 0.5 ns by
  0.199 ns on the base and keeps 0.950 ns on the ECO (R57). The flow's repair sees nominal RC; a repair
  of the loop's paths at maximum RC with the kit update, and the skew
  between the workers' inner gates, are the causes to change, in a run of
  their own.
- The routing rounds were cut at pass 4 and still took a quarter off a
  pass; DRC, LVS, antenna and the routed slack are those of an
  unfinished route.
- Weaknesses of the new tests: at gains 4 to 40 no LLR of the max-log
  blocks depends on the clamp of j, so the case does not check it; and
  the tone-map bound counts from the rising edge that samples the setup
  phase, which could be one cycle off the interface's meaning.
- Not run: the antenna repair after routing, any ECO of the base's
  violations, and the loop on routed wires.
