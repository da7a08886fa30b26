==============================================================================
flow.rst    Implementation flow of tdec
==============================================================================

1 Flow
======

The block is built with OpenROAD-flow-scripts on the sky130hd platform, with
the project's own synthesis script, floorplan, pin, tap, power grid and scan
hooks. The flow runs flat, at the slow corner (ss, 1.60 V, 100 C) and the fast
corner (ff, 1.95 V, -40 C) at once, and reads the typical SRAM view at both.
Every stage writes its database under ``build/flow/results/sky130hd/tdec/base``.

The make targets below are defined in ``flow/flow.mk`` and run from the
project's root with four threads. A stage runs again only when the content of
its inputs, the tools or the stage before it has changed, which a hash stamp in
``build/flow/stamps`` records.

=================  ==================================  =====================
Target             Work                                Database
=================  ==================================  =====================
``synth``          Yosys synthesis, clock gates        ``1_synth.odb``
``floorplan``      outline, macros, keep-outs, pins,   ``2_floorplan.odb``
                   scan flops, taps, power grid
``place``          port buffers, global placement,     ``3_3_place_gp.odb``
                   scan stitching
``detail-place``   repair of slew and load, detailed   ``3_place.odb``
                   placement
``cts``            clock tree, SDC read again, repair  ``4_cts.odb``
``grt``            global routing                      ``5_1_grt.odb``
``route-first``    detailed routing, three passes      ``route_round_0.odb``
``route-rounds``   detailed routing continued, every   ``5_2_route.odb``
                   pass saved, until the count stops
                   falling; a repair of the routed
                   database on the way, off by
                   default (section 12.1)
``route``          filler cells                        ``5_route.odb``
``finish``         extraction, final reports, GDS      ``6_final.gds``
``synth-units``    cells by unit (text table)          -
``place-image``    picture of the placed cells         ``build/flow/tdec_placed.png``
``routed-image``   the final routing, scaled, no       ``build/flow/tdec_routed.png``
                   markers
=================  ==================================  =====================

Each stage reads its settings from a file of its own (``flow/synth.mk`` to
``flow/route.mk``, included by ``flow/config.mk``), and its stamp hashes those
settings, its hooks and the database of the stage before, so that a change to
routing settings leaves synthesis and placement valid. The flow stops when the
constraints name an object that does not exist, and when any endpoint is
unconstrained after global placement. ``scripts/check_floorplan.tcl`` then
holds the placed database to the floorplan and scan targets of section 7.

2 Settings by stage
===================

The table gives the settings that differ from the platform's defaults.

==============  ==============================  ==================================
Stage           Setting                         Value and reason
==============  ==============================  ==================================
All             ``CORNERS``                     ``slow fast``, so that repair sees
                                                both corners
All             SRAM views                      run-time copies by
                                                ``flow/views.tcl`` (section 3.3)
Synthesis       ``SYNTH_SCRIPT``                ``flow/synth.tcl``, hierarchy kept
                                                for counts by unit
Synthesis       ``SYNTH_ARGS``, ``ABC_AREA``,   ``-noabc``, 1 and empty, so that
                ``ADDER_MAP_FILE``              ABC maps for delay; the default
                                                lookahead adders took 13% fewer
                                                cells than Kogge-Stone at the
                                                same loop depth; mapped for
                                                area, the metric loop loses
                                                2.4 ns (record 16)
Synthesis       ``CLOCK_GATE_CELL``             ``sky130_fd_sc_hd__sdlclkp_4``, on
                                                4 or more flops of one enable
Synthesis       ``DONT_USE_CELLS``              adds ``edfxtp_1``, ``edfxbp_1``,
                                                whose scan twins are slow
Floorplan       ``PRE_FLOORPLAN_TCL``           ``flow/floorplan.tcl``, outline
                                                from the cell area
Floorplan       ``FOOTPRINT_TCL``               ``flow/macros.tcl`` and
                                                ``flow/pins.tcl``
Floorplan       ``POST_FLOORPLAN_TCL``          ``flow/scan_replace.tcl``
Floorplan       ``TAPCELL_TCL``, ``PDN_TCL``    ``flow/tapcell.tcl``,
                                                ``flow/pdn.tcl``
Floorplan       ``MAX_ROUTING_LAYER``           ``met4``, with met5 for the grid
Floorplan       ``CORNER_ROW_LENGTH``           75 um of the margin rows kept
                                                at the west corners, for the
                                                ties and diodes of column c0's
                                                port 1 pins (run 69)
Floorplan       ``CHANNEL_OPEN_DEPTH``          120 um of each channel beside its
                                                mouth open to logic, the rest of
                                                the channels and margins kept
                                                out (``runs/04_channel_keepouts.rst``,
                                                ``runs/06_routability.rst``)
Placement       ``PLACE_DENSITY``               0.70, since the spine holds
                                                about two thirds of its area
Placement       ``BUFFER_PORTS_ARGS``           ``buf_4``, since the stock choice
                                                is a delay cell
Placement       ``GPL_ROUTABILITY_DRIVEN``      0, see section 8
Placement       ``PRE_GLOBAL_PLACE_TCL``        ``flow/worker_seed.tcl``: the
                                                workers start one to a column
                                                (section 4.4)
Placement       ``WORKER_SEED_SCALE``           0.7 of each worker's stretch
                                                of the spine at the start
Placement       ``POST_GLOBAL_PLACE_TCL``       ``flow/global_place.tcl``: scan
                                                stitching, then
                                                ``flow/place_report.tcl``, which
                                                connects new buffers and reports
                                                timing
Placement       ``ENABLE_DPO``                  0, since the placement improver
                                                stopped on this floorplan and
                                                detailed placement is clean
                                                without it
Legalizing      ``PRE_*_TCL``                   ``flow/padding.tcl``, one free
                                                site beside every tie cell
Placement       ``PRE_DETAIL_PLACE_TCL``        ``flow/detail_place.tcl``: the
                                                padding, and each tie cell
                                                that drives one SRAM pin and
                                                nothing else moved to the row
                                                site nearest that pin
                                                (``flow/tie_place.tcl``, R45)
Clock tree      ``PRE_CTS_TCL``                 ``flow/pre_cts.tcl``: padding, a
                                                clkbuf_16 at each clock pin, the
                                                trunk and its taps (section 10)
Clock tree      ``SKIP_CTS_REPAIR_TIMING``,     1 and ``flow/cts.tcl``, which
                ``POST_CTS_TCL``                puts the clock input buffers
                                                back at their pins (the tree
                                                builder moves them), balances
                                                the branches, repairs
                                                clock slew, puts the trunk rule
                                                on, reads the constraints again
                                                with the tree built, repairs
                                                slew, capacitance and fanout
                                                (the tree builder moves each
                                                clock gate away from its
                                                enable's logic; record 12) and
                                                then timing
Clock tree      ``HOLD_SLACK_MARGIN``           0.05 ns
Routing         ``PRE_GLOBAL_ROUTE_TCL``        ``flow/global_route.tcl``: layer
                                                adjustments 0.45, 0.2, 0.1 and
                                                0.1 on met1 to met4, no rule on
                                                clock nets but the trunk's
Routing         ``GLOBAL_ROUTE_ARGS``           twelve iterations, overflow
                                                allowed for the first pass
Routing         ``SKIP_INCREMENTAL_REPAIR``     0: the stock repair of slew,
                                                capacitance, setup and hold on
                                                the global route's parasitics,
                                                each followed by an incremental
                                                global route (record 20)
Routing         ``SKIP_ANTENNA_REPAIR``         1: its diodes and routes add
                                                23% to the routing budget's
                                                overflow (runs 70 and 76,
                                                record 15); if turned on, five
                                                iterations with the 30% ratio
                                                margin and ``-allow_congestion``
                                                added by
                                                ``flow/global_route.tcl``
Routing         antenna repair after routing    none in the first routed pass,
                                                which leaves antennas to
                                                sign-off
                                                (``SKIP_ANTENNA_REPAIR_POST_DRT``)
Routing         detailed routing passes         three in the flow's stage, up to
                                                the end iteration 2 of
                                                ``DETAILED_ROUTE_END_ITERATION``,
                                                then rounds (section 12)
Routing         ``ROUTE_PATIENCE``,             3 and 40 (``flow/route_rounds.mk``):
                ``ROUTE_ROUND_END_ITERATION``   a round stops after three passes
                                                without 1% off the best count, or
                                                at pass 40 of the router's
                                                schedule
Routing         ``ROUTE_REPAIR_BELOW``          0, off (``flow/route_rounds.mk``);
                                                above 0, the rounds stop for the
                                                repair of section 12.1 at the
                                                first pass under it
Routing         ``ROUTE_THREADS``,              12 threads from detailed routing
                ``FLOW_THREADS``                on, 4 before it
Finish          ``POST_DENSITY_FILL_TCL``       ``flow/finish.tcl``: a net named
                                                like an instance takes the suffix
                                                ``_net`` (``flow/net_names.tcl``),
                                                since SPEF and Yosys read such a
                                                pair wrongly (96 clock nets of
                                                run 41)
==============  ==============================  ==================================

ORFS sources ``FOOTPRINT_TCL`` right after it makes the outline, so macros and
pins are placed in one session. The macro placer of the next step then finds
every macro fixed, and the pin placer before global placement finds every pin
fixed.

3 Constraints
=============

3.1 Modes
---------

Each timing mode has its own file, and both read
``constraints/tdec_common.tcl`` for the port environment, the derates and the
transition limit.

=========  ===============================  ======================================
Mode       File                             Case analysis
=========  ===============================  ======================================
func       ``constraints/tdec_func.sdc``    ``scan_mode`` 0, ``scan_en`` 0
shift      ``constraints/tdec_shift.sdc``   ``scan_mode`` 1, ``scan_en`` 1,
                                            ``rst_n`` 1, ``presetn`` 1
=========  ===============================  ======================================

The flow reads ``constraints/tdec_func.sdc`` with ``TDEC_SCAN_FREE=1``, which
leaves out its two case analyses. Shift paths are then timed at the functional
periods and repaired for hold as well.

3.2 Clocks and ports
--------------------

The clocks are defined on their ports. In shift both come from one tester
clock and are timed as related clocks.

=====  ==========  ===========  ============  ===========
Clock  func (ns)   shift (ns)   Setup (ns)    Hold (ns)
=====  ==========  ===========  ============  ===========
clk    12.5        40           0.375         0.05
pclk   20          40           0.6           0.05
=====  ==========  ===========  ============  ===========

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). Every port is driven by ``sky130_fd_sc_hd__buf_2`` and
loaded with 20 fF. Derates are 5% early and late on cells and nets, and 10% on
the SRAM, which has a typical view only.

=============================  =====  ============  =============
Ports                          Clock  func (ns)     shift (ns)
=============================  =====  ============  =============
``car_*``                      clk    5.0           10
``dec_*``                      clk    5.6           10
``apb_*``                      pclk   11            10
``scan_*``                     clk    3.125         10
=============================  =====  ============  =============

3.3 Exceptions and limits
-------------------------

In func, every path between clk and pclk is bounded by ``set_max_delay 12.5
-ignore_clock_latency`` and has no hold check, because the crossings are
four-phase handshakes on held data. Paths from ``rst_n`` and ``presetn`` are
bounded the same way. The shift mode needs no exception beyond its case analysis.

The kit's SRAM Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns,
which no cell meets at the slow corner. The flow reads a copy that holds them
to 0.75 ns instead, and the constraints set the kit's own design-wide limit
of 1.5 ns. Up to run 41 the constraints set 0.75 ns for the whole design;
placement then inserted and upsized about 51,000 um2 of cells to meet it,
and global routing ended with 35% more overflow than with 1.5 ns (runs 40
and 43, record 09). ``scripts/sram_slew.tcl`` (``make sram-slew``, one of the
own scripts of ``make signoff``) checks the 0.75 ns at the slow corner on the
final database. For sign-off those pins are listed under
``[[timing.macro_pin]]`` with these patterns, and held to the constraints'
limit: ``*/u_macro/addr0[*]``, ``*/u_macro/addr1[*]`` and
``*/u_macro/wmask0[*]``. The LEF copy gives every
SRAM input an ``ANTENNAGATEAREA`` of 0.06 um2.

4 Floorplan
===========

4.1 Arrangement
---------------

The ten SRAMs stand in two rows of five columns, turned by 90 degrees, with a
logic spine between the rows. Data flows west to east.

==========  =========  =========  ===========  ============
Column      North      South      North turn   South turn
==========  =========  =========  ===========  ============
c0 (west)   u_tone     u_bnd      R90          MYR90
c1          u_chan0    u_chan2    R90          MYR90
c2          u_chan1    u_chan3    R90          MYR90
c3          u_ext0     u_ext1     R90          MYR90
c4 (east)   u_ext2     u_ext3     R90          MYR90
==========  =========  =========  ===========  ============

With these turns every macro's port 0 control pins face the spine and its port
0 data pins face the channel to its east. Port 1 data faces the channel to the
west, and most port 1 control pins lie along the north or south margin. The macros are
found by instance name and are fixed.

Each row moves inward from its 15 um margin until the macro's top edge lies
0.8 um above a multiple of 6.9 um (the routing tile), a position that routed
where others overflowed. The rows of the north and south margins are removed,
so that the margins carry only routing around the macros, except 75 um at
the west corners, where column c0's port 1 pins have no other row within
400 um. Rows of cells keep
2.76 um from every macro, and rows that the halo leaves without a well tap are
removed, which empties the west margin. Soft blockages cover the channels,
except a strip of 120 um in each channel that begins 20 um from its mouth, so
the placer keeps logic in the spine and next to it. Repair and clock buffers
may still be placed in the blocked parts of the channels.

4.2 Pins
--------

The pins are placed by ``flow/pins.tcl``, spread evenly and fixed.

===================================================  =====  ============================
Ports                                                Layer  Place
===================================================  =====  ============================
``car_*``                                            met3   west edge, along the spine
``dec_*``                                            met3   east edge, along the spine
``pclk``, ``presetn``, ``apb_psel``,                 met2   south mouth of channel c0/c1
``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
``apb_pready``, ``apb_pslverr``
``clk``, ``rst_n``, ``apb_pwdata``                   met2   south mouth of channel c1/c2
``apb_prdata``                                       met2   south mouth of channel c2/c3
``scan_en``, ``scan_mode``, ``scan_in``,             met2   south mouth of channel c3/c4
``scan_out``
===================================================  =====  ============================

4.3 Outline
-----------

Utilization is the standard-cell area of the scan-inserted netlist over the
core area less the macro footprints. At RTL freeze the outline was solved for
46% from the synthesized area, with each flop counted at the area of the scan
flop that replaces it:

    W = m + 5 w + 4 c + e
    H = 2 m + 2 h + s
    W H = A / 0.46 + 10 w h

where w = 416.54 um and h = 683.1 um are the turned macro, m = 15 um the edge
margin, e = 60 um the east channel, c the channel width, s the spine height
and A the cell area. The channel started at 70 um and the spine followed from
the area, with the aspect held between 1.2 and 1.5, the channel snapped to the
site and the spine to the row. The frozen netlist gave the outline below.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Cell area, flops as scan flops      832,779 um2
Macro footprints                    2,845,385 um2
Channel width c                     69.92 um
Spine height s                      515.96 um
Core W x H                          2437.54 x 1912.16 um (4.66 mm2)
Aspect                              1.275
Utilization                         45.87 %
``CORE_AREA``                       4.600 5.440 2442.140 1917.600
``DIE_AREA``                        0 0 2446.740 1923.040
==================================  ==========================================

The outline is frozen. ``CORE_AREA`` and ``DIE_AREA`` stand as numbers in
``flow/floorplan.mk``, and ``flow/floorplan.tcl`` stops when either is missing.
The columns, channels and rows follow from them and from ``WEST_MARGIN``,
``EAST_CHANNEL_WIDTH`` and ``ROW_MARGIN``, so that a change of synthesis moves
no edge. The script reports the utilization of each netlist in the frozen
outline in ``floorplan_outline.txt``. The floorplan check compares core and
die with the settings, ``scripts/utilization.tcl`` fails on any other outline,
and the limits hold the die area (``die_area_um2``).

4.4 Workers along the spine
---------------------------

The four workers hold two thirds of the placed cell area, and global routing
overflows where two of them overlap along it, since a worker's own nets
cross a line through its middle 450 to 660 times. From the core's centre
the placer lays them side by side with overlaps of a column or more.
``flow/worker_seed.tcl`` therefore runs the placer's quadratic start alone,
orders the workers west to east by it and moves each one into the stretch
of the spine under one of columns c1 to c4, between the centres of the
channels beside it, keeping the order of its cells in x and y and shrunk to
``WORKER_SEED_SCALE`` of the stretch. The other cells are scaled from the
quadratic start onto the spine. The timing-driven placement then starts
from these positions (``-skip_initial_place``). No cell is held. In run 89
the workers kept 61% to 95% of their placed area in one column each, and
global routing overflowed by 6,971 against 18,242 from the centre (run 88).

5 Power grid
============

The grid has met1 rails on every row, met4 straps of 1.6 um over the rows with
a pair every 54.28 um in the channels and margins and one pair in the spine
under the middle of each column (13 pairs in all), and met5 straps of 1.6 um
across the whole die, which
are the block's supply pins (``VDD``, ``VSS``). The SRAMs' ``vccd1`` and ``vssd1`` join the
same nets. A turned SRAM's ring runs on met4 parallel to met5, so a pair of
met5 straps is laid over each pair of ring segments, found from the macros'
pins, and the regular pairs every 27.2 um keep 3.2 um clear of them. Vias join
met1 to met4, met4 to met5 and the SRAM rings to met5. Each met4 strap's via
stack takes the met2 tracks under it and the met3 track at every rail, so the
spine keeps only one pair under each column: on run 49's placement that took
global-route overflow from 7,444 to 6,617 (run 54, record 11), for a drop
below met5 of 4.7 mV against 1.5 mV with every met5 strap fed.

6 Scan
======

Every flop of the block is a scan flop on one of eight chains, which run from
``scan_in[k]`` to ``scan_out[k]`` at the south mouth of channel c3/c4. The
chains are stitched by location after global placement, so that the shift
wiring follows the placed cells.

6.1 Insertion
-------------

Yosys ``clockgate`` puts a ``sky130_fd_sc_hd__sdlclkp_4`` in front of every
group of four or more flops that share an enable, with its test enable tied
low by a ``conb_1``. After the outline is made, ``flow/scan_replace.tcl``
turns every flop into its scan flop (``sdfxtp``, ``sdfrbp``, ``sdfstp``) and
leaves ``SCD`` and ``SCE`` open. The RTL ties ``scan_out`` low.

6.2 Stitching
-------------

``flow/scan_stitch.tcl`` is sourced in the hook after global placement, ahead
of the placed timing report. It works in these steps:

1. Every standard cell with a clock pin must be a scan flop clocked on the
   rising edge or an ``sdlclkp`` gate. The clock of each flop is traced
   through buffers and clock gates to its port, which names its domain.
2. Each flop takes its position on a Hilbert curve over the die, of 1024
   cells a side (2.4 um).
3. The flops are cut in curve order into eight chains whose lengths differ
   by one flop at most. The ``pclk`` flops follow the curve on their own and
   stay together as one block at the start or the end of a chain, wherever
   it joins with the shortest wire, so only one chain changes domain.
4. A chain must not end on the first stage of a synchronizer. These are
   found by instance name (``*_sync/stage1*`` for ``tdec_sync`` and
   ``u_clkrst/u_*rst*/stage1*`` for ``tdec_rstsync``), and the nearest other
   flop of the same domain is then moved to the end of the chain.
5. A lockup latch (``sky130_fd_sc_hd__dlxtn_1``) is inserted at every domain
   change, enabled by the clock net of the launching flop.
6. Each chain ends in a ``sky130_fd_sc_hd__and2_1`` with ``scan_mode``, which
   replaces the tie on ``scan_out``. The gate takes ``scan_mode`` ahead of
   the port buffer, to keep its load off the reset bypass.
7. ``scan_en`` reaches every flop and every clock gate from synthesis through
   a buffer tree grouped along the curve, with a ``buf_4`` for 24 pins and a
   ``buf_8`` for 8 buffers above them. The unit clock gates keep their RTL
   connection. Tie cells left without a load are removed.

A latch is placed beside its launching flop, a tree buffer at the centre of
its loads and an output gate at its pin, and detailed placement legalizes
them. The repair after placement sizes the tree and buffers the long wires to
the scan ports. The script stops with an error (``FLW-0070`` to
``FLW-0088``) on a sequential cell without a scan input, on a clock that
cannot be traced to a port, on a scan pin already connected, and on a chain
that could only end on a synchronizer.

The latch is transparent while its clock is low, so the capturing flop may be
clocked up to half a period after the launching one. A chain therefore shifts
in as many cycles as it has flops, whatever its latches.

6.3 Chain description
---------------------

The script writes ``scan_chains.txt`` into the flow's reports, with one line
for each element in shift order from ``scan_in``. The table lists its columns.

==========  ===================================================================
Column      Content
==========  ===================================================================
chain       0 to 7
position    0 at ``scan_in``, latches included
instance    instance name in the database, latches named ``scan_lockup_N``
domain      clock port of the flop, or of the enable of the latch
==========  ===================================================================

6.4 Checks
----------

The floorplan check (section 7) holds the placed database to the scan rules
once ``CHECK_SCAN_STITCHED=1`` is set, and only warns before. It traces each
chain back from its ``scan_out`` and fails unless all of these hold:

- no clock gate has its test enable on a tie cell, and every scan flop has
  ``SCE`` on ``scan_en``,
- the scan ports lie on the south edge,
- eight chains run from ``scan_in[k]`` through flops, latches and buffers to
  an AND gate with ``scan_mode`` at ``scan_out[k]``,
- every scan flop is on exactly one chain, and the chain lengths differ by one
  flop at most,
- a lockup latch clocked by the launching domain sits at every domain change,
  and no chain ends on a synchronizer's first stage.

``tests/scan_shift.sh`` shifts through every chain of a netlist, written from
a database or given as a file, with ``scan_mode`` and ``scan_en`` high, both
resets inactive and both clocks on one 40 ns tester clock. It sends a
pseudo-random pattern of the longest chain plus 40 bits into all chains at
once and fails unless every bit leaves ``scan_out[k]`` unchanged after exactly
the number of flops that the description lists for chain k. The cell models
are written from the kit's Liberty by Yosys, and the clock gates come from
``tests/scan_cells.v``. Verilator runs it in two states, with every flop
starting from a seeded random value, so that a flop that does not shift shows
as wrong bits. ``SCAN_SHIFT_SIMULATOR=icarus`` runs the same bench in four
states and also counts X.

6.5 Results
-----------

The trial netlist of run 2 was stitched by the hook, then repaired and placed
in detail by the flow. The table gives the chains.

=========================================  ====================================
Quantity                                   Value
=========================================  ====================================
Scan flops                                 13,801 (13,711 clk, 90 pclk)
Chain lengths                              1,726 (chain 0) and 1,725
Lockup latches                             1 (chain 0, pclk to clk)
Tie cells removed                          240 (232 clock gates, 8 outputs)
Enable buffers                             671 in 4 levels
Wire between flop centres                  191 mm, median hop 10 um,
                                           longest 808 um
Stitch run time                            30 s, of which 20 s is the new
                                           parasitic estimate
Shift simulation, Verilator                3 min to build, under 1 s to run
Shift simulation, Icarus                   14 to 21 min
=========================================  ====================================

The stitch costs little timing. The table compares the flow with and without
it, the latter being runs 2 and 4.

===================================  ===================  =====================
Quantity                             Not stitched         Stitched
===================================  ===================  =====================
Worst setup slack, global placement  +0.380 ns            -0.150 ns
                                                          (``scan_out[3]``)
Repair after placement               1,205 buffers in     1,309 buffers in
                                     491 nets             551 nets
Metric loop, detailed placement      +0.20 ns             +0.168 ns
Worst hold slack, detailed place     -                    +0.117 ns
===================================  ===================  =====================

The negative slack at global placement is the unbuffered wire from the last
flop of chain 3 to its output gate, which the repair then buffers. After
detailed placement the floorplan check passes every scan item and the shift
simulation passes all eight chains.

7 Floorplan check
=================

``scripts/check_floorplan.tcl`` reads the placed database and the flow
settings, and fails unless all of these hold:

- utilization by the rule of section 4.3 within 2 points of the target, with
  buffers inserted by the flow reported apart,
- aspect within 1.2 to 1.5,
- every macro fixed, turned as in section 4.1, in its row and column, inside
  the core, at its margin, with its top edge on the 6.9 um rule, and with no
  overlap,
- channels of at least 60 um, an east channel of 60 um and a west margin of
  15 um,
- no row inside a macro halo, and soft blockages over the channels and
  margins,
- every supply pin connected,
- every signal pin on its edge, south pins within the channels, and no
  signal pin or wire above met4.

8 Run time
==========

The stages of run 22 took the times below, with six threads up to global
routing and twelve after it, so a run from a clean tree to GDS takes about
an hour and a half. The whole sign-off run on its database took another 44
minutes at six jobs, most of it in the DRC deck. Run 41, with the trunk
clock tree, took 25 minutes for global routing at eight threads (run 40),
65 for three passes of detailed routing (22, 18 and 19 minutes), 4 for the
finish stage and 38 for the sign-off run at six jobs.

============  ========  =========================================================
Stage         Time      Longest step
============  ========  =========================================================
synth         3 min     mapping of the four workers
floorplan     1 min     timing repair on wire loads, held to the worst path
place         6 min     timing-driven global placement
detail-place  1 min     legalization
cts           2 min     tree build and the repair of ``POST_CTS_TCL``
grt           16 min    pin access (9 min) and twelve rounds of global routing
route         59 min    two passes of detailed routing (24 and 28 min)
finish        5 min     extraction and the merge of the GDS
============  ========  =========================================================

Global placement runs without its routability mode. With the macros taking
59% of the core, that mode reads most tiles over the macros as overflowed,
spreads the cells by about 75% of their area and adds six minutes. On this
floorplan it also lost timing: the worst path, the workers' forward metric
update, had -0.475 ns with it and +0.380 ns without it.

9 Own figures
=============

Four targets of the specification are measured on the layout database by the
project's own scripts, because the sign-off command does not measure them.
Each script reads the database named by ``FIGURE_ODB`` (the placed database
when it is not set), prints one ``FIGURE`` line for each figure with a few
lines of detail, and exits with a failure when a figure misses its target or
cannot be computed. The scripts run on the placed database, with ideal clocks,
and on the routed ``6_final.odb`` with its clock tree. The exit criteria take
the idle ratio and the gated-flop share from the routed ECO database.

The table gives each figure, its target and its definition.

============================  =============  ==================================
Figure                        Target         Definition
============================  =============  ==================================
``gated_flop_pct``            at least 90 %  flops whose clock pin is reached
                                             from the ``GCLK`` output of an
                                             ``sdlclkp`` or ``dlclkp`` cell
                                             through buffers and inverters
                                             only, over all flops
``banned_count``              0 on the ECO   instances of the families in
                                             section 9.1
``banned_pct``                -              that count over the standard-cell
                                             instances
``hold_revisit``              -              ``yes`` when ``banned_pct``
                                             exceeds 5 %, and the base's hold
                                             repair is then revisited
``utilization_pct``           46 % within 2  cell area of the scan-inserted
                                             netlist over the core area less
                                             the macro footprints
``utilization_database_pct``  -              the same with every standard cell
                                             of the database
``outline_width_um``          -              core width that section 4.3 gives
                                             for the measured cell area at 46 %
``outline_height_um``         -              core height of that outline
``outline_aspect``            -              aspect of that outline
``idle_power_pct``            at most 15 %   standard-cell power with no frame
                                             and every unit clock gate off,
                                             over that of the sustained
                                             workload, macros left out of both
============================  =============  ==================================

Flops are the edge-triggered standard cells. Clock gates and the lockup
latches of the scan chains are level-sensitive and are left out. The
standard-cell instances exclude taps, fill, decap and end caps, and include
diodes and tie cells, as the ECO's count of changed instances does. The
scan-inserted netlist is the database without the buffers that placement,
repair and the clock tree insert, which the database marks as ``TIMING``.
``banned_cells.tcl`` reports the count on the base database, and fails on
more than ``BANNED_MAX`` instances when that is set (0 for the ECO database).

9.1 Banned families
-------------------

The kit update bans the families below, at any drive unless one is named.

===============================================  =================================
Cells                                            Family
===============================================  =================================
``dlygate4sd*``, ``dlymetal6s*``,                delay cells
``clkdlybuf4s*``
``clkbuf_1``, ``clkinv_1``,                      drive-1 clock buffers and
``lpflow_clkbufkapwr_1``,                        inverters
``lpflow_clkinvkapwr_1``
``a2111o``, ``a2111oi``, ``o2111a``,             2111 AND-OR and OR-AND
``o2111ai``
===============================================  =================================

9.2 Idle power
--------------

``tests/power_activity.sh`` runs the bench's workload run (``+test=workload``)
under Verilator with ``tests/power_tb.sv`` as top. The bench prints the
steady window, from the end of the first decoded block to the end of the
last, and the idle window of 2,000 cycles after traffic has stopped. The
activity file (SAIF) counts from time 0, so the run is repeated to stop at
each window edge, and a window's toggles and high time are the difference of
two runs. The idle window ends 100 ns before the bench stops. The tables are
written to ``build/power`` (``POWER_WORK``).

``scripts/idle_power.tcl`` reads the database at the typical corner (tt,
25 C, 1.80 V, with the SRAM's typical view) in functional mode, with
parasitics estimated from placement, or read from ``POWER_SPEF``. Each signal
of the tables that names a netlist net gives the activity of that net's
driver, and SRAM and clock-gate pins are taken from their simulation models.
A flop whose output net was renamed is found by its instance name. OpenSTA
propagates the activity through the unnamed combinational logic and through
the clock gates. The script gives no figure unless at least 90 % of the flops
are annotated in both windows, and it fails when a clock gate of the RTL
toggles in the idle window.

Note that the activity comes from the RTL and is free of glitches, and the
logic between registers is estimated by propagation. The power figures are
estimates because the SRAM has a typical view only, and before the clock tree
is built they leave the tree out.

9.3 Figures at placement
------------------------

The scripts were run with four threads on the placed database of run 2, with
the activity of the workload run of the same RTL. The table gives the figures
and the run times.

============================  ========  ======  ==================
Figure                        Value     Target  Run time
============================  ========  ======  ==================
``gated_flop_pct``            99.57 %   90 %    13 s
``banned_count``              207       -       10 s
``banned_pct``                0.159 %   -
``utilization_pct``           45.50 %   46 %    5 s
``utilization_database_pct``  49.86 %   -
``outline_aspect``            1.239     -
``idle_power_pct``            0.65 %    15 %    80 s, and 84 s for
                                                the activity
============================  ========  ======  ==================

The 59 ungated flops are the register file (31), the iteration control (22)
and the reset synchronizers (6), which run on the free clocks. The banned
instances are 92 ``o2111ai_1``, 54 ``clkinv_1``, 20 ``o2111a_1`` and 41 other
2111 cells. The power figures are 1.28 mW idle against 198.15 mW for the
workload, of which 165.56 mW is combinational logic. The activity reaches
13,499 of 13,801 flops. The others are 298 flops of the demapper whose arrays
the synthesis renamed, and four more, whose activity is propagated. The idle
figure has no clock tree yet and stands as an estimate until it is measured on
the routed database.

10 Clock tree
=============

10.1 Structure
--------------

The clock pin's buffer drives a feed up the c1/c2 channel to the middle of
the spine, where two drivers start the trunk, one to the west and one to the
east, along the spine's centre line. Each unit clock gate of
``tdec_clkrst`` is moved to the centroid of the registers and SRAM pins that
it clocks and is fed from a tap of the trunk, and every other clock pin on
``clk`` shares one more tap. ``flow/clock_trunk.tcl`` builds this and hands
the tree builder the nets below the taps (``-clk_nets``), without dummy loads
and without the builder's own rule. The feed and the trunk carry a rule of
double width and spacing.

After the tree is built, ``flow/clock_balance.tcl`` adds ``clkbuf_4`` delay
buffers, measured at the slow corner, in this order: the free registers of
each gated net against its gated registers, each SRAM clock pin against the
registers that capture its read data, each trunk tap against the latest
unit, and ``pclk`` against the mean of ``clk``, so that the APB handshake
meets hold in both modes. The front end's tap is padded to 0.3 ns after the
latest tap, since its gate's enable comes from the carrier stream, so the
carrier port registers are clocked about 0.3 ns late. ``flow/clock_slew.tcl``
then clones each leaf buffer whose sinks see more than 180 ps at the slow
corner and splits the sinks by side.

10.2 Results
------------

The tree was built on run 22's placement at the clock-tree stage, with
wires estimated from the placement, and measured with
``scripts/clock_report.tcl``. The table compares it with the tree that the
builder made alone on the same placement.

=====================================  =====================  =====================
Figure                                 Builder alone          Trunk and taps
=====================================  =====================  =====================
Insertion at clk registers, ss (ns)    5.648 to 7.340         4.064 to 5.596
Register clock slew, tt                306.8 ps, 143 over     122.9 ps, none over
SRAM clock pin slew, tt                326.2 ps               115.9 ps
Port skew, ss, clk and pclk (ns)       0.638, 0.124           0.222, 0.341
Front end gate enable, ss (ns)         -0.014                 +0.227
Channel buffer gate enable, ss (ns)    +0.445                 +0.160
Clock buffers and inverters            2,787                  2,006
Hold, shift, ss and ff (ns)            -3.560, -1.498         -0.000, -0.109
=====================================  =====================  =====================

The shift-mode hold misses of run 22 were the APB handshake's data
(``u_regs/hold_wdata`` into ``clk``), which only shift mode times, not the
chains. Bringing ``pclk`` to the arrival of ``clk`` removes them at the slow
corner. The repair after the tree then inserted 882 hold buffers, mostly on
scan paths between units. About nine buffer stages of about 0.45 ns and two
gate levels stand between the pin and a register, so insertion stays near
4 ns while the units spread over 1,100 um of the spine.


11 Kit-update ECO
=================

The kit update is closed on the frozen base database by the stages of
``eco/eco.mk``, and the base's scripts stay as they are.

=======================  ==================================================
Stage                    Work
=======================  ==================================================
``make kit``             ``flow/kit_update.tcl`` writes ``build/kit``: the
                         banned cells marked ``dont_use`` in run-time
                         copies of the ss, tt and ff Liberty and listed in
                         ``dont_use.txt``, and the placement RC and the
                         max, nom and min extraction rules with wire
                         capacitance 12% higher on met1 and met2 and 8% on
                         met3 to met5
Extraction               the base's final database on the updated rules,
                         slow and fast
``eco/edit.tcl``         every banned instance replaced by an allowed cell
                         of the same function, a buffer for any input port
                         that drives a register, repair of setup, hold, slew
                         and capacitance with allowed cells only, and
                         legalization with unchanged cells locked, between
                         an incremental global route's start and end; the
                         clock tree stays as it is
``eco/route.tcl``        detailed routing, antenna repair in up to
                         ``ECO_ANTENNA_ROUNDS`` rounds, and fill; while the
                         base is not clean, one pass and no antenna round
                         (``eco/eco.mk``); a pin that the router finds
                         without access (DRT-1231) stops it, and the stage
                         starts again with that pin's net unrouted
                         (``ECO_UNROUTE``), three times at most
GDS                      ORFS's own target, from a work folder of its own
=======================  ==================================================

A delay cell becomes a buffer in place, and the repair adds delay only where
a path needs it. Unused drive-1 clock loads become plain buffers and
inverters of the same footprint. Each 2111 gate splits into a two-input gate
and a four-input gate with one inverted input, which keeps the instance name
and fits the old footprint. ``scripts/changed_cells.tcl`` counts added,
removed, resized and moved standard cells against the base, taps, fill and
decap aside, and fails over 8%. On run 22's database the edit stage changed
5.10% of the cells (3,261 added, 2,718 resized). On run 41's it replaced
1,262 banned instances and changed 6.366% (4,958 added, 2,435 resized), most
of them hold buffers for the base's own misses, and left no banned instance.
The edit took 6 minutes and the incremental global route after it about 20
on one thread. One pass of detailed routing (22 minutes at twelve threads)
left 243,887 violations on a base with 86,372, and the ECO's sign-off is
open on the same checks as the base's (record 09).

12 Detailed routing rounds
==========================

The router cannot resume its own schedule: given a routed database it keeps
the wires it finds, routes only nets without wires in its passes 0 to 2,
and from pass 3 on repairs the violations that are left with the costs of
its schedule from pass 3. Run 59 (record 12) read run 56's routed database
(70,214 violations after three passes) so: passes 0 to 2 took two minutes
each at four threads and left the count within 70 of where it was.

The flow therefore routes in two steps:

- ``route-first`` is ORFS's detailed routing stage with three passes, as
  before, and renames its database ``route_round_0.odb``.
- ``route-rounds`` (``flow/route_rounds.sh``) starts a round from the best
  database so far (``flow/detail_route_round.tcl``). The router writes its
  database after every pass (its debug setting ``snapshot`` with a folder
  of the round's own). The script follows the router's log and writes
  each pass, with its count and database, into
  ``route_rounds/passes.txt`` once the next pass has started; it keeps only
  the best and the newest database of the round. It stops the router when
  ``ROUTE_PATIENCE`` passes from pass 3 on have not taken 1% off the best
  count, and the round ends by itself at zero violations or at pass
  ``ROUTE_ROUND_END_ITERATION``. The best database becomes
  ``5_2_route.odb``.
- ``route`` adds the filler cells as before.

A stopped run resumes: the next ``make route`` starts a new round from the
best pass in ``passes.txt``. On a routed database the router can stop in
its first pass on a pin whose access it cannot build again (DRT-1231, run
61's second round); the script then lists the pin in
``route_rounds/unroute.txt``, and the next round removes the wires of the
listed pins' nets before routing, three times at most. After a pass the
router can also stop in its connectivity check on a net whose wires no
longer reach one of its pins (DRT-0206, run 89's first round, on the port
nets ``apb_pwdata[15]`` and ``scan_in[5]``). Such a net is listed as
``net NAME`` and routed anew in the same way. The rounds' stamp is the hash of their inputs,
their settings and ``route_round_0.odb``; a new stamp clears them. A run
whose three passes are already built (as in run 56's work folder) keeps
them, since ``route-first`` has the stamp of the former ``route`` stage.
The script fails when a log holds no count, when a pass's database is
missing or when the router fails; its logic was tried on a stand-in router
that prints given counts (stop after three stale passes, resume from the
best pass, zero violations, a new stamp, a pin without access, a net
that fails the connectivity check, a failing
router, a log without a count, and the repair below: a stop under its
threshold, a repair after rounds that stop above it, a failing repair) in
``tests/route_rounds.sh``, which CI runs.

12.1 Repair of the routed base
------------------------------

Timing and electrical repair end with the tree (``cts``), on wires that
the placement estimates. Routing around the congestion lengthens some of
them several times over: in run 89 a two-pin net of worker 1 ran 3.1 mm
for 0.6 mm between its pins, its driver saw 557 fF, and sign-off read
-5.719 ns of setup at the slow corner, against -0.121 ns after the tree.
Clock nets grew too: the root of the APB registers' gated clock drove
5.1 mm of wire, and those registers came 1.2 ns after the mean of the
``pclk`` port registers.

With ``ROUTE_REPAIR_BELOW`` above 0, the rounds stop once a pass first
leaves fewer violations than that, or when they stop before that, and
``flow/route_repair.sh`` repairs the best database once:

1. Extraction at the slow and fast corners with the kit's max and min
   rules (``eco/extract.tcl``, one thread each).
2. ``eco/edit.tcl`` with the flow's own kit and no barred family, from
   the extracted parasitics and the flow's constraints with the scan
   controls free: a buffer for each input port that drives a register
   (scan stitching joins a chain's first flop to ``scan_in`` directly);
   every clock buffer whose output net has a sink slower than 0.18 ns at
   the slow corner, as in the tree step, gets a copy on the same input
   net for the half of its loads farther away (``eco/clock_split.tcl``),
   so that the tree keeps its depth; then ``repair_design``,
   ``repair_timing -setup`` and ``repair_timing -hold`` with a margin of
   0.05 ns. Only new and widened cells move in legalization; the nets
   whose pins changed lose their wires and get new guides from the
   incremental global route.
3. The rounds go on from the repaired database
   (``route_rounds/repair.odb``, line ``R`` in ``passes.txt``); from
   there on only passes after the repair count as the best.

The edit times the changed nets without wires, so its last figures are
optimistic on them; sign-off of the routed result is the measure. On
run 89's round 2 pass 8 it read -5.723 ns of setup and -0.547 ns of hold
(sign-off: -5.719 and -0.569), split 326 clock nets, and estimated
-0.111 ns and +0.073 ns after repair, with 1,659 cells added and 637
resized (a trial on three threads).

Run 93 (record 19) ran it at 15,000 on that database. The rounds after
it started at 90,307 violations and reached 23,464 after nine passes,
where the router slowed to one thread and was stopped; sign-off then read
-13.067 ns of setup at ss and -2.100 ns of hold in func at ss, against
run 89's -5.719 and -0.569 ns. The worst path runs through a wire buffer of the
repair (``clkbuf_1``) that drove 1,081 fF once its nets were routed
again. The repair is therefore off (``ROUTE_REPAIR_BELOW`` 0) and stays
in the tree with its test; the route is to converge first.
