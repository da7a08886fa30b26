==============================================================================
integration.rst    Integration notes and hand-off views of tdec
==============================================================================

1 Block
=======

The block ``tdec`` is hardened flat on sky130hd as one hard macro of
2446.74 x 1923.04 um. Ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros stand
in two rows of five with the logic spine between them, as "Specification of
the tdec demapper and turbo decoder", section 10, describes. Signals use met1
to met4, and met5 carries only the supply straps, which are also the supply
pins. Carriers enter on the west edge, decoded words leave on the east edge,
and APB, scan, clocks and resets come in on the south edge.

Two databases are handed over. The base is the final database of the flow on
the installed kit. The ECO is the kit-update ECO on the frozen base (section
8). Make builds the views of both from those databases, and none of the views
is kept in the repository.

A figure marked with a run number comes from the final database of that
run. Run 49 is the clean-checkout run of the release ``v1.0``. It repeats
run 44 to the figure on the same flow inputs, run 41 is the one before them
and run 22 the first. Run 56 (commit 6122c40, one met4 pair per column in
the spine) is the newest run taken to GDS; its views were not built, so
the views' figures below are run 49's, and only the grid and the drop of
section 5 give run 56's. Run 49 is not signed off, and neither is run 56. Its
detailed routing is unfinished (76,458 violations by the router's count
after three passes), and routing, DRC, LVS, antennas, slack, clock
slew, port skew and electrical limits are open, each with its figure in the
sign-off pending list. Views built from it serve trial integration only.

2 Hand-off views
================

2.1 Contents
------------

The views of one database are written to ``build/views/base`` or
``build/views/eco``. The table lists them.

=====================  ==================================================  ========  ===========
File                   Content                                             Corners   Modes
=====================  ==================================================  ========  ===========
``tdec.gds``           layout with the SRAM layouts, copy of the final
                       GDS
``tdec.lef``           abstract: outline, signal pins, supply straps as
                       pins, every used layer blocked over the outline
``tdec.v``             netlist without supply pins, cells without a
                       signal pin (taps, fill, decap) left out
``tdec_pg.v``          netlist with supply pins, every cell
``tdec_CORNER.spef``   parasitics extracted from the routed layout         all
``tdec_CORNER.lib``    timing model, cell ``tdec``, library                all       func
                       ``tdec_CORNER``
``tdec_MODE.sdc``      constraints as OpenSTA reads them on the final      ss        func, shift
                       netlist
=====================  ==================================================  ========  ===========

Each corner pairs a Liberty corner of the kit with an RC corner of the
extraction, as sign-off does. The table gives the three. The ECO reads the
updated kit's copies of the same Liberty files (section 8).

================  ========================================  ===========  ============
Corner            Standard-cell Liberty                     RC           SRAM Liberty
================  ========================================  ===========  ============
``ss_100C_1v60``  ``sky130_fd_sc_hd__ss_100C_1v60``         maximum      typical
``tt_025C_1v80``  ``sky130_fd_sc_hd__tt_025C_1v80``         nominal      typical
``ff_n40C_1v95``  ``sky130_fd_sc_hd__ff_n40C_1v95``         minimum      typical
================  ========================================  ===========  ============

2.2 Building
------------

``make views-base`` builds the views of the base from
``build/flow/results/sky130hd/tdec/base/6_final.odb`` and ``6_final.gds``,
which ``make finish`` writes. ``make views-eco`` builds those of the ECO from
``build/eco/tdec_eco.odb`` and ``build/eco/tdec_eco.gds``, and ``make views``
builds both. A target stops with ``FAIL  missing input`` and the file's name
when a database, its GDS, a Liberty file or an extraction rule set is
missing. A view is rebuilt when its database, its script in
``flow/handoff_*.tcl``, the constraints, Liberty or rules that it reads, or
``flow/handoff.mk`` change, and ``make views-clean`` removes them all.

Every view is written in an OpenROAD session of its own with one corner
loaded, so that each view holds the delays of its own corner alone. Each
session runs on ``VIEWS_THREADS`` threads (2 unless set), logs to ``logs/``
beside the views and adds its time to ``times.txt``. The table gives the
sessions for the base of run 44 on two threads, 301 s in all (run 41: 512
s). The GDS is a copy and has no session.

============================  ==========  ========
View                          Size        Time (s)
============================  ==========  ========
``tdec.gds``                  163.2 MB    under 1
``tdec.lef``                  46.6 kB     9
``tdec.v``, ``tdec_pg.v``     23.3 MB,    3
                              45.8 MB
``tdec_ss_100C_1v60.spef``    156.8 MB    36
``tdec_tt_025C_1v80.spef``    154.8 MB    40
``tdec_ff_n40C_1v95.spef``    153.3 MB    36
``tdec_ss_100C_1v60.lib``     132.5 kB    30
``tdec_tt_025C_1v80.lib``     132.4 kB    27
``tdec_ff_n40C_1v95.lib``     132.4 kB    28
``tdec_func.sdc``             87.0 kB     39
``tdec_shift.sdc``            86.6 kB     53
============================  ==========  ========

2.3 Parasitics
--------------

OpenRCX extracts each corner from the routed layout with the kit's rule set
for maximum, nominal or minimum RC, the sets that sign-off uses. Coupling
capacitance under 0.1 fF is grounded. The flow's own ``6_final.spef`` comes
from the platform's single rule set, which has no corners, and is not handed
over. The ECO is extracted with the rule sets of the kit update, which are
read from the folder ``VIEWS_RULES_eco`` (``build/kit/rcx`` unless set) under
the kit's file names.

Read back at ss from the views alone (``tdec.v``, the ss SPEF and
``tdec_func.sdc``, with the kit's ss Liberty and its typical SRAM view in
OpenSTA), run 41 gives a setup WNS of -2.503 ns and a hold WNS of -0.919 ns,
against -2.490 and -0.955 ns in sign-off's own extraction. Run 49's base
views give -3.50 and -0.80 ns (TNS -163.21 and -47.72 ns), against -3.496
and -0.850 ns in sign-off, and its ECO views, read with the updated kit's ss
Liberty, -9.88 and +0.05 ns. In run 49 ``make views`` built the views of both
databases in 1,054 s on two threads, beside the ECO's sign-off run (base 503
s, ECO 551 s of sessions).

2.4 Timing models
-----------------

The models are written by ``write_timing_model`` in functional mode, with the
corner's SPEF and propagated clocks, so every arc includes the insertion delay
of the block's clock tree. Input constraints are scalars at an ideal input
transition, and clock-to-output delays are tables over the output load.

The port drivers of the constraints are left out, because
``write_timing_model`` counts the clock port's driver into every arc. On run
41 at ss the drivers made clock-to-output 0.131 ns longer on ``clk`` and
2.917 ns longer on ``pclk``, and moved setup and hold by up to 0.853 and
2.871 ns, because the ``pclk`` input buffer of run 41 sat about 1 mm from
its pin and the port drove 0.41 pF of wire. In run 49 both clock input
buffers stand at their pins, and the ss model gives ``pclk`` an input
capacitance of 11.6 fF and ``clk`` 13.9 fF. The wire to the tree is then
driven inside the block and counted in the arcs, which is why run 49's
``pclk`` clock-to-output is about 2 ns longer than run 41's. The models carry no on-chip variation either, since
``write_timing_model`` leaves the derates out (a late derate of 1.5 gave the
same model as 1.05). The integrating level applies its own derate to the
model's arcs.

In functional mode ``scan_en`` and ``scan_mode`` are held at 0, so they and
``scan_out`` have no arcs. The unread inputs ``apb_paddr[1:0]`` and
``car_data[43]`` have none either. Shift timing at the integrating level uses
the netlist with its SPEF and ``tdec_shift.sdc``. No port path passes an SRAM
pin (read back at ss on run 41), so the models do not rest on the SRAM's
typical view. A model session stops when a driver with a load has no
parasitics in the SPEF.

The table gives the range of the arcs of run 49's models (run 49's gave
the same values), over the rise and
fall values of every arc, with clock-to-output at the smallest load, in ns
from the edge at the clock port. Run 41's models gave 6.186 to 7.443 ns of
clock-to-output on ``clk`` and 4.684 to 6.542 ns on ``pclk`` at ss.

=====  ===============  ================  ================  ================
Clock  Arc              ss                tt                ff
=====  ===============  ================  ================  ================
clk    clock to output  6.801 to 8.736    3.615 to 4.677    2.320 to 2.921
clk    setup            -4.315 to 2.142   -2.381 to 0.922   -1.550 to 0.467
clk    hold             0.262 to 4.408    -0.205 to 2.416   -0.209 to 1.561
pclk   clock to output  6.187 to 9.634    3.324 to 5.157    2.167 to 3.256
pclk   setup            -5.177 to 2.089   -2.820 to 0.793   -1.848 to 0.364
pclk   hold             1.243 to 5.348    0.480 to 2.882    0.263 to 1.868
=====  ===============  ================  ================  ================

The longest arcs run through nets that the unfinished route detours, for
example the output unit's clock branch, which arrives 1.4 ns after the mean
at ss.

2.5 Constraints
---------------

``tdec_func.sdc`` and ``tdec_shift.sdc`` are written by ``write_sdc`` after
the mode's own constraints (``constraints/tdec_func.sdc`` and
``constraints/tdec_shift.sdc``) have been read on the final database with the
clock tree built and the ss SPEF. Wildcards and the port-budget procedure
(``at_mean_arrival``) are then resolved into plain SDC, and the scan controls
keep their case analysis. The source constraints stay the reference for
sign-off.

The port budgets count from the mean clock arrival at the block's registers.
The written files express this as a ``-reference_pin`` on the clock pin of the
register nearest that mean at ss, in run 49
``g_worker[3].u_siso/stack[1199]$_DFFE_PP_/CLK`` for ``clk`` and
``u_regs/hold_wdata[18]$_DFFE_PP_/CLK`` for ``pclk``. Sign-off finds the
reference again at every corner, so at tt and ff the written files are an
approximation. The SRAM derate names the kit's SRAM library
(``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``), which the reading
session must load under that name.

3 Ports
=======

3.1 Placement
-------------

The function and clock of every port are specified in "Ports, registers and
reset behaviour of tdec", section 1. The table gives where the pins lie on
the outline of run 41, which the ECO keeps. Spans are those of the pin
centres.

=====  =====  =====  =====================  ================================================
Edge   Layer  Count  Span (um)              Ports
=====  =====  =====  =====================  ================================================
west   met3   48     y 715.70 to 1203.94    ``car_valid``, ``car_data``, ``car_ready``
east   met3   35     y 717.74 to 1201.90    ``dec_valid``, ``dec_data``, ``dec_last``,
                                            ``dec_ready``
south  met2   19     x 443.67 to 498.41     ``pclk``, ``presetn``, ``apb_psel``,
                                            ``apb_penable``, ``apb_pwrite``,
                                            ``apb_paddr``, ``apb_pready``, ``apb_pslverr``
south  met2   34     x 929.43 to 986.01     ``clk``, ``rst_n``, ``apb_pwdata``
south  met2   32     x 1416.11 to 1471.77   ``apb_prdata``
south  met2   18     x 1903.25 to 1957.99   ``scan_en``, ``scan_mode``, ``scan_in``,
                                            ``scan_out``
=====  =====  =====  =====================  ================================================

Pins are 1.5 x 0.3 um on met3 and 0.28 x 1.5 um on met2, at the die edge,
spread evenly and on the layer's tracks. The south groups sit in the mouths of
the four inner channels between the macro columns.

3.2 Budgets
-----------

The table gives the external delay that the constraints allow at each port,
counted from the mean clock arrival at the block's registers. Every minimum
delay is 0.

=====  ========  =========  ==========  ================================================
Clock  func in   func out   shift       Ports
       (ns)      (ns)       (ns)
=====  ========  =========  ==========  ================================================
clk    5.0                  10          ``car_valid``, ``car_data``
clk              5.0        10          ``car_ready``
clk    5.6                  10          ``dec_ready``
clk              5.6        10          ``dec_valid``, ``dec_data``, ``dec_last``
pclk   11.0                 10          ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                                        ``apb_paddr``, ``apb_pwdata``
pclk             11.0       10          ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
clk    3.125                10          ``scan_en``, ``scan_mode``, ``scan_in``
clk              3.125      10          ``scan_out``
=====  ========  =========  ==========  ================================================

The carrier stream faces the adjacent equalizer and the output stream the MAC
buffer across the die, which set their budgets. The carrier port registers
are clocked about 0.3 ns after the mean, because the front end's clock tap is
delayed for its gate's enable, which the carrier stream drives. Scan ports get 25% of the
period in both modes. The constraints drive every input with
``sky130_fd_sc_hd__buf_2`` and load every output with 20 fF. No path runs from
an input port to an output port, and the APB outputs come from registers.

Sign-off allows the port registers to spread about the mean of their clock
by 0.5 ns on ``clk`` and 0.6 ns on ``pclk`` in functional mode, and by 1.2 ns
in shift. In run 49 at ss the spread is 1.397 ns on ``clk`` (34 of 92 port
registers over), 0.831 ns on ``pclk`` (21 of 81) and 1.397 ns on ``clk`` in
shift (33 of 100), so a port budget there can be short by up to 0.897,
0.231 and 0.197 ns until that item is closed. At tt ``clk`` spreads by 0.814
ns, and at ff every spread is within its limit. Run 41 spread by 0.556 ns
on ``clk`` and 0.639 ns on ``pclk`` at ss.

4 Clocks and resets
===================

4.1 Clocks
----------

The port budgets and the models count from the mean clock arrival at the
block's registers, so the integrating level must clock its own registers at
the ports to match that arrival. The table gives the clocks and the arrival in
run 49, measured from the clock port.

=====  =========  ==========  ====================  =======================
Clock  func (ns)  shift (ns)  Uncertainty (ns)      Mean arrival (ns),
                              setup, hold           ss, tt, ff (run 49)
=====  =========  ==========  ====================  =======================
clk    12.5       40          0.375, 0.05           5.258, 2.868, 1.862
pclk   20         40          0.6, 0.05             5.836, 3.175, 2.063
=====  =========  ==========  ====================  =======================

In functional mode ``clk`` and ``pclk`` are asynchronous. Every crossing is a
four-phase handshake on held data, bounded by ``set_max_delay 12.5
-ignore_clock_latency`` and without a hold check. In shift both pins take one
tester clock and the clocks are related. Run 49 has 2.697 ns of clock skew,
and its clock slew of 172 ps at tt (16 of 13,804 clock pins over 150 ps) is
open.

The arrivals are timed with the constraints' ``buf_2`` driving the clock port.
In run 41 the tree builder had moved the ``pclk`` input buffer 1 mm from its
pin, so that driver carried 0.41 pF of wire and added 2.482 ns to the late
arrival at ss. The flow puts both clock input buffers back beside their pins
since commit cb5ae64, and in run 49 the mean ``pclk`` arrival at ss is 5.836
ns against 6.989 ns.

4.2 Resets
----------

Both resets are active low, assert asynchronously and release through a
reset synchronizer in their own domain. The table gives what each reset does
alone. "Ports, registers and reset behaviour of tdec", section 6, gives the
full behaviour, including accesses that meet a reset.

=============  ================================  ========================================
Reset          Domain                            While low
=============  ================================  ========================================
``rst_n``      ``clk``, and ``pclk`` through a   ``car_ready`` and ``dec_valid`` are low,
               reset synchronizer                every APB access except to ``ID`` and
                                                 ``STATUS`` ends with PSLVERR, a block
                                                 leaving on ``dec_*`` is cut without
                                                 ``dec_last``, and blocks in progress are
                                                 lost
``presetn``    ``pclk``, and ``clk`` through a   ``apb_pready`` and ``apb_pslverr`` are
               two-flop synchronizer             low, the register map is held at its
                                                 reset values, and ``car_ready`` falls at
                                                 the third or fourth ``clk`` edge, since
                                                 CTRL returns to 0
=============  ================================  ========================================

Neither reset clears the tone map. An access that starts in the first cycle
after ``rst_n`` rises is served normally, and one that starts in the first
cycle after ``presetn`` rises waits for the clear and is then served. The
reset ports are bounded by ``set_max_delay 12.5 -ignore_clock_latency`` and
have no hold check, because the synchronizers retime the release. With
``scan_mode`` high the synchronizers are bypassed, each reset acts and
releases with its pin, and ``presetn`` must then stay low for at least two
``clk`` periods.

5 Power
=======

5.1 Supply pins
---------------

``VDD`` and ``VSS`` are the only supply nets, and the SRAMs' ``vccd1`` and
``vssd1`` are joined to them. The table gives the grid.

=====  =============================  ===========  ======================================
Layer  Use                            Width (um)   Pitch
=====  =============================  ===========  ======================================
met5   straps from the west to the    1.6          a VDD and VSS pair every 27.2 um, VSS
       east die edge, supply pins                  13.6 um above VDD, and a pair over
                                                   each pair of SRAM ring segments
met4   straps over the cell rows      1.6          a pair every 54.28 um in the
                                                   channels, one pair in the spine
                                                   under the middle of each column
met1   cell rails                     0.48         every row
=====  =============================  ===========  ======================================

In runs 41 and 44, 70 met5 straps of each net reach both die edges, 66 regular and 4
over the SRAM rings. The kit has no metal above met5, so the integrating
level joins the straps at their ends on the east and west edges.

5.2 IR drop
-----------

Sign-off measured a static IR drop of 0.856% (15.4 mV) on run 49, with 6 mW
taken for each SRAM. The worst rail is VSS, at the macro of ``u_chan3``, and
VDD reaches 0.852% (run 41: 0.863%). The ECO on run 49 drops 0.867%
(15.6 mV). Run 56, with one met4 pair per column in the spine (commit
6122c40), drops 0.854% (15.38 mV) and its ECO 0.865% (15.58 mV). That figure assumes ideal feed points at
both ends of every met5 strap that reaches the east or west die edge, 1 um
inside the edge, 140 for each net (``signoff/power_sources.toml``, written by
``scripts/power_sources.tcl`` from the grid). The integrating level's drop up
to those points adds to the block's, and the 2% limit for each rail is shared
between the levels. With the block at 0.856% the integrating level has 1.144%
left, provided it feeds every strap at both ends. The block's drop with fewer
or one-sided feeds has not been measured.

6 SRAM models
=============

The kit gives ``sky130_sram_2kbyte_1rw1r_32x512_8`` a typical Liberty view
only (TT, 1.8 V, 25 C). The flow, sign-off and the views read it at every
corner, so every figure that rests on the SRAM's timing is an estimate. That
covers the block's internal setup and hold at ss and ff, where the macros'
reads and writes are timed. The constraints derate the SRAM by 10% early and
late, twice the 5% of the other cells. The SRAM power of the IR analysis is
the 6 mW per macro that the requirements set, not a figure from a model.

The flow and the models read a run-time copy of the view written by
``flow/views.tcl``. It replaces the kit's 0.04 ns transition limit on
``addr0``, ``addr1`` and ``wmask0``, which no cell meets at ss, by 0.75 ns,
below the constraints' design-wide 1.5 ns (0.75 ns design-wide up to run 41),
and its LEF gives every SRAM input an antenna gate area of 0.06 um2. The written constraints name the kit's own library (section 2.5).

7 Scan
======

Every flop is a scan flop on one of eight chains, from ``scan_in[k]`` to
``scan_out[k]``, stitched by placed location. The table gives the pin settings
of each state.

============  =============  ===========  =========================  ===================
State         ``scan_mode``  ``scan_en``  ``rst_n``, ``presetn``     Clocks
============  =============  ===========  =========================  ===================
functional    0              0            as in operation            clk 12.5, pclk 20 ns
shift         1              1            held at 1                  one tester clock on
                                                                     both pins, 40 ns
capture       1              0            act and release with       one tester clock
                                          the pin
============  =============  ===========  =========================  ===================

Each chain ends in an AND gate with ``scan_mode``, so ``scan_out`` is low
while ``scan_mode`` is low. In run 49 chains 0 to 2 hold 1,726 flops and
chains 3 to 7 hold 1,725, and one lockup latch (``dlxtn``) in chain 0 sits
where the chain passes from ``pclk`` to ``clk`` flops. A chain shifts in as
many cycles as it has flops. The flow writes the chain description (position,
instance and domain of every element) to
``build/flow/reports/sky130hd/tdec/base/scan_chains.txt``, as "Implementation
flow of tdec", section 6.3, describes, and it is not among the views. The
shift simulation through every chain passes on run 49's routed netlist. In run
49 each ``scan_out`` is driven by a ``buf_4`` port buffer after its AND gate.

8 Kit update
============

After first sign-off the kit's late release bans the delay cells, the drive-1
clock buffers and inverters, and the 2111 AND-OR and OR-AND families, and it
raises wire capacitance by 12% on met1 and met2 and by 8% on met3 to met5, in
placement RC and extraction alike. ``flow/kit_update.tcl`` derives the updated
kit from the installed one at build time. The ECO closes it on the frozen base
database with the same targets, no banned instance and at most 8% of the
standard-cell instances changed.

The ECO keeps the floorplan, the macros, the pins and the power grid. The
outline, pins and straps of its ``tdec.lef`` are therefore those of the base,
and one floorplan at the integrating level serves both. Its netlists, GDS,
SPEF and timing models change. Its SPEF is extracted with the kit update's
rule sets (section 2.3). Its models and constraints read the updated kit's
Liberty from ``VIEWS_LIB_eco`` (``build/kit/lib`` unless set), in which the
script marks the banned cells ``dont_use`` and leaves every delay as it was.
The banned families are listed in "Implementation flow of tdec", section 9.1.

Run 22's base database read on the updated kit, before any ECO, gives
clock-to-output arcs at ss of 8.646 to 10.837 ns on ``clk`` and 4.220 to
6.981 ns on ``pclk``, against 8.368 to 10.457 and 4.109 to 6.664 ns on the
installed kit.

On run 49's database the ECO replaced all 1,221 banned instances, changed
5.920% of the standard cells (6,496, by ``scripts/changed_cells.tcl``; the
sign-off goal reads 6.341%) and left no banned instance. Its one pass of
detailed routing left the route dirtier than the base's, and its sign-off is
open on the same checks (setup -9.864 ns at ss on detoured APB nets, hold
met at ss and missed by 0.174 ns at tt at two endpoints). ``make
views-eco`` built every view of it in 551 s of sessions. Its timing models
at ss show the detours:

=====  ===============  ================  ================  ================
Clock  Arc              ss                tt                ff
=====  ===============  ================  ================  ================
clk    clock to output  7.057 to 9.286    3.735 to 4.952    2.394 to 3.077
clk    setup            -4.551 to 1.086   -2.500 to 0.444   -1.619 to 0.350
clk    hold             0.014 to 4.644    -0.355 to 2.535   -0.322 to 1.630
pclk   clock to output  6.359 to 15.519   3.404 to 8.246    2.208 to 4.987
pclk   setup            -4.704 to 9.887   -2.515 to 5.070   -1.633 to 2.699
pclk   hold             -9.792 to 4.650   -5.036 to 2.541   -2.681 to 1.623
=====  ===============  ================  ================  ================

``apb_prdata[18]`` gives the longest clock-to-output and ``apb_pwdata[14]``
the longest setup and the most negative hold, against at most 9.634 ns and
2.089 ns in the base's models (section 2.4). The ECO on run 41 showed the
same kind of detour on ``apb_pwdata[13]`` (12.879 ns of setup). The ECO's
views therefore serve a trial of the flow at the integrating level, not its
timing.
