==============================================================================
flow.rst    Implementation flow of tdec up to global placement
==============================================================================

1 Flow
======

The block is built with OpenROAD-flow-scripts on the sky130hd platform, with
the project's own synthesis script, floorplan, pin, tap, power grid and scan
hooks. The flow runs flat, at the slow corner (ss, 1.60 V, 100 C) and the fast
corner (ff, 1.95 V, -40 C) at once, and reads the typical SRAM view at both.
Every stage writes its database under ``build/flow/results/sky130hd/tdec/base``.

The make targets below are defined in ``flow/flow.mk`` and run from the
project's root with eight threads. A stage runs again only when the content of
its inputs, the tools or the stage before it has changed, which a hash stamp in
``build/flow/stamps`` records.

=================  ==================================  =====================
Target             Work                                Database
=================  ==================================  =====================
``synth``          Yosys synthesis, clock gates        ``1_synth.odb``
``floorplan``      outline, macros, pins, scan flops,  ``2_floorplan.odb``
                   taps, power grid
``place``          port buffers, global placement      ``3_3_place_gp.odb``
``synth-units``    cells by unit (text table)          -
``place-image``    picture of the placed cells         ``build/flow/tdec_placed.png``
=================  ==================================  =====================

The flow stops when the constraints name an object that does not exist, and
when an endpoint other than an unstitched scan input is unconstrained after
global placement. ``scripts/check_floorplan.tcl`` then holds the placed
database to the floorplan targets of section 7.

2 Settings by stage
===================

The settings are kept in ``flow/config.mk``. The table gives those that differ
from the platform's defaults.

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
                ``ADDER_MAP_FILE``              ABC maps for delay and adders are
                                                Kogge-Stone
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
Placement       ``PLACE_DENSITY``               0.56
Placement       ``BUFFER_PORTS_ARGS``           ``buf_4``, since the stock choice
                                                is a delay cell
Placement       ``GPL_ROUTABILITY_DRIVEN``      0, see section 8
Placement       ``POST_GLOBAL_PLACE_TCL``       ``flow/place_report.tcl``, which
                                                connects new buffers and reports
                                                timing
Placement       ``ENABLE_DPO``                  0, since the placement improver
                                                stopped on this floorplan and
                                                detailed placement is clean
                                                without it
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
which no cell meets at the slow corner. The flow reads a copy without that
limit, where the view's default of 0.5 ns applies, and the constraints set a
design-wide limit of 0.75 ns. For sign-off those pins are listed under
``[[timing.macro_pin]]`` with these patterns: ``*/u_macro/addr0[*]``,
``*/u_macro/addr1[*]`` and ``*/u_macro/wmask0[*]``. The LEF copy gives every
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
where others overflowed. Rows of cells keep 2.76 um from every macro, and rows
that the halo leaves without a well tap are removed, which empties the west
margin. Soft blockages 20 um deep cover both ends of every channel, so that the
placer keeps the channel mouths light.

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
core area less the macro footprints. ``flow/floorplan.tcl`` counts each flop at
the area of the scan flop that will replace it, and solves the core for 46%:

    W = m + 5 w + 4 c + e
    H = 2 m + 2 h + s
    W H = A / 0.46 + 10 w h

where w = 416.54 um and h = 683.1 um are the turned macro, m = 15 um the edge
margin, e = 60 um the east channel, c the channel width, s the spine height
and A the cell area. The channel starts at 70 um and the spine follows from
the area. If the aspect W / H would exceed 1.5, the channel narrows to keep
1.5, down to 60 um. Below an aspect of 1.2 it widens instead. The channel then
snaps to the site and the spine to the row. The script writes its derivation
to ``floorplan_outline.txt`` in the reports.

The first synthesis of the full design (``WINDOW`` = 12) gave the outline in
the table below, as ``floorplan_outline.txt`` reports it.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Standard cells                      121,782, of which 14,273 flops
Cell area, flops as scan flops      903,522 um2 (814,177 um2 before scan)
Macro footprints                    2,845,385 um2
Channel width c                     69.92 um (plan value, aspect in range)
Spine height s                      578.52 um
Core W x H                          2437.54 x 1974.72 um (4.81 mm2)
Aspect                              1.234
Utilization                         45.91 %
``CORE_AREA``                       4.600 5.440 2442.140 1980.160
``DIE_AREA``                        0 0 2446.740 1985.600
==================================  ==========================================

The floorplan then removes 472 flops that drive nothing, so the scan-inserted
netlist fills 45.38 % of the core less macros.

The outline is frozen at RTL freeze by copying ``CORE_AREA`` and ``DIE_AREA``
from that report into ``flow/config.mk``, which the script then takes as
given.

5 Power grid
============

The grid has met1 rails on every row, met4 straps of 1.6 um every 27.14 um over
the rows, and met5 straps of 1.6 um across the whole die, which are the block's
supply pins (``VDD``, ``VSS``). The SRAMs' ``vccd1`` and ``vssd1`` join the
same nets. A turned SRAM's ring runs on met4 parallel to met5, so a pair of
met5 straps is laid over each pair of ring segments, found from the macros'
pins, and the regular pairs every 27.2 um keep 3.2 um clear of them. Vias join
met1 to met4, met4 to met5 and the SRAM rings to met5.

6 Scan and clock gates
======================

Yosys ``clockgate`` puts a ``sky130_fd_sc_hd__sdlclkp_4`` in front of every
group of four or more flops that share an enable, with its test enable tied
low until the chains are stitched. ``scan_replace`` then turns every flop into
its scan flop after the outline is made. The floorplan check reports the
number of tied test enables, and fails on any once ``CHECK_SCAN_STITCHED=1``
is set.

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
- no row inside a macro halo, and soft blockages over the channel mouths,
- every supply pin connected,
- every signal pin on its edge, south pins within the channel mouths, and no
  signal pin or wire above met4.

8 Run time
==========

With eight threads the stages of the full design took the times below, so a
run from a clean tree takes about 15 minutes.

=========  ========  ============================================================
Stage      Time      Longest step
=========  ========  ============================================================
synth      5 min     ABC mapping of the four workers
floorplan  1 min     timing repair on wire loads, held to the worst path (16 s)
place      9 min     timing-driven global placement (8 min)
=========  ========  ============================================================

Global placement runs without its routability mode. With the macros taking
59% of the core, that mode reads most tiles over the macros as overflowed,
spreads the cells by about 75% of their area and adds six minutes. On this
floorplan it also lost timing: the worst path, the workers' forward metric
update, had -0.475 ns with it and +0.380 ns without it.
