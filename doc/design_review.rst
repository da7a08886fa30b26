==============================================================================
design_review.rst    Review findings of the tdec plan and their cover
==============================================================================

1 Findings
==========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named by their plusargs (``+test=NAME``), own tests
by their script, and flow results by their stage.

Findings R35 to R38 came from a second reading of the plan, later than the
first, and each was run on the design as it then stood. Findings R39 to R43
came from a reading of release run 49's records against the plan, and R44
to R47 from the runs of record 12 on release run 56's work folder, and
R48 from run 64's routing rounds (record 13), R49 to R51 from the runs
of record 15, R52 and R53 from the runs of record 16, and R54 to R57 from a
reading of the RTL and the own scripts against the interface and the
requirements after run 87.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - P0 = 19, Q = (1, 1065, 33, 1081): step 0 needs sub-blocks 0, 3, 2, 1,
       which no rotation gives
     - serious
     - worker k takes sub-block (s + P0 k) mod 4 for every stream
     - ``+test=perm3`` against the model, ``+test=workload`` with P0 = 1 mod 4
   * - R2
     - output buffer on port 1 of ``u_bnd``, which faces a core edge without a
       channel
     - serious
     - ``u_bnd`` and ``u_tone`` use port 0 only, output traffic after metric
       traffic, FIFO in ``tdec_out``
     - ``+test=backpressure``, macro orientation in ``scripts/check_floorplan.tcl``
   * - R3
     - block n+1 reads block n's extrinsics, decisions and metrics, and early
       stop fires at once
     - serious
     - zero a priori and uniform metrics in the first half-iteration of each
       constituent, agreement tested from half-iteration 1
     - ``+test=early``, ``tests/xprop_reset.sh``
   * - R4
     - the 260-cycle copy costs throughput or is overtaken by new writes
     - serious
     - copy during the next block's half-iteration 0, ahead of its writes
     - ``FIGURE throughput_mbps`` of ``+test=workload``, ``+test=backpressure``,
       copy assertion in ``tdec_xbar``
   * - R5
     - two LLRs for one row within the read-modify-write latency, stale rows,
       first ROBO copy added
     - serious
     - whole row pairs built in registers, every row written once per copy,
       zeros at punctured positions, first copy replaces
     - ``+test=rates`` (16/18 after 1/2 in one slot), ``+test=robo``
   * - R6
     - clock gates without test enable do not shift
     - serious
     - ``sdlclkp`` for every gate, test enables on ``scan_en``
     - tied test enables counted by ``scripts/check_floorplan.tcl`` (0 of
       240), ``tests/scan_shift.sh`` on the routed netlist of run 22
   * - R7
     - one-cycle core reset during an APB tone-map write
     - serious
     - ``rst_n`` enters the pclk domain through a reset synchronizer, a
       write that ends with PSLVERR may have landed
     - ``+test=core_reset``
   * - R8
     - four workers need 129% of a spine under two columns
     - serious
     - one worker per column, spread into the channels beside it
     - utilization by region at the first placement: spine 50%, channels at
       most 43%; since commit 8631227 each worker starts the placement
       under a column of its own and keeps 61% to 95% of its placed area
       there, with none held (run 89, record 18)
   * - R9
     - the metric loop budget used ordinary flops and forgot the load mux
     - serious
     - budget from the Liberty, load folded into the select
     - placed timing of the loop at ss with scan flops: 0.380 ns at global
       placement (run 2), 0.12 ns short, open
   * - R10
     - hold buffers from banned delay cells may spend the ECO budget
     - serious
     - smallest hold margin that holds, banned-family count at the first full
       pass
     - ``scripts/banned_cells.tcl`` on the routed database of run 22:
       1,446 instances (1.232%), under 5%, so the hold strategy stands
   * - R11
     - P0 = 17, Q = (0, 1, 0, 0) repeats addresses
     - minor
     - PLOAD refuses non-bijective staged values
     - ``+test=perm3``
   * - R12
     - the tail after the forward pass is W, worst at W = 24
     - minor
     - budget at W = 24
     - ``tests/halfiter_bound.sh`` at W = 12 and 24
   * - R13
     - boundary rows left out the alpha rows
     - minor
     - 490 rows at W = 12
     - memory map in the specification
   * - R14
     - boundary metric at a sub-block end
     - minor
     - taken from the current half-iteration
     - every decoding bench run against the model
   * - R15
     - same-row read and write on an extrinsic bank
     - minor
     - the read needs only bytes the write leaves alone
     - assertion in ``tdec_sram`` in every bench run
   * - R16
     - carriers straddling FEC blocks, padding, settings mid-frame
     - minor
     - block mark, FEC block count, split carriers, padding dropped, settings
       with the slot
     - ``+test=mods``, ``+test=frames``
   * - R17
     - APB writes and demapper reads share ``u_tone`` port 0
     - minor
     - demapper first, APB waits with PREADY low
     - ``+test=frames``
   * - R18
     - one free term pushes the aspect past 1.5
     - minor
     - channel width as a second free term
     - outline derivation in the flow document
   * - R19
     - cell estimate of 40,000 is low by 60%
     - serious
     - estimates corrected, WINDOW chosen from the first synthesis
     - cell counts by unit in the run records
   * - R20
     - subtraction normalization fails with the kit update's capacitance
     - serious
     - modulo normalization
     - ``scripts/loop_margin.tcl``: 0.451 ns with the kit update's RC from
       the placement (run 2); at global route and in the ECO open
   * - R21
     - spine density of 73% with channels holding only capture registers
     - serious
     - workers extend into the channels, every region at most 60%
     - utilization by region at placement, congestion at global route: the
       spine holds 63% and 74% with buffers, and channels opened to logic
       overflowed instead (runs 22 to 24, open)
   * - R22
     - ``dec_ready`` to ``dec_valid`` has under 1 ns
     - serious
     - every output from a register, skid buffer on the output stream
     - port timing in every sign-off run
   * - R23
     - 103 south pins through mouths that carry macro nets
     - serious
     - pins spread over all south mouths
     - pin sides in ``scripts/check_floorplan.tcl``, congestion at global
       route (open)
   * - R24
     - port 1 pins inside channels, SRAM pin transition limit of 0.04 ns
     - minor
     - margins, run-time views without the limit, listed macro pins
     - macros check of the sign-off run passes (run 22); electrical open
       with the route
   * - R25
     - one read-modify-write per LLR nearly fills a block's time
     - minor
     - row pairs built in registers, four positions a cycle
     - ``+test=workload`` at rate 1/2 and 4096-QAM
   * - R26
     - IR check fed along every strap cannot fail
     - minor
     - ``power.sources`` at the strap ends on the east and west edges
     - ir check of the sign-off run: 0.856% with the 140 strap ends as
       feeds (run 22)
   * - R27
     - utilization by the tools' definition reads 84%
     - minor
     - the floorplan check computes the specification's definition
     - ``scripts/check_floorplan.tcl``, seen to fail on a wrong outline
   * - R28
     - frame settings changed mid-frame by software
     - minor
     - settings latched at the block mark, write to the map in use refused
     - ``+test=frames``
   * - R29
     - one-sided resets against the handshakes and the SRAM controls
     - minor
     - four-phase handshakes, synchronous reset on SRAM controls, PREADY low
       until out of reset, cut block stated
     - ``+test=core_reset``, ``+test=apb_reset``
   * - R30
     - a clock gate that follows one user of a shared macro port
     - minor
     - gate enable is the union of its users
     - ``+test=early`` (early stop followed by the copy), ``+test=early_cap``
   * - R31
     - out-of-range register values
     - minor
     - ranges in the interface, PSLVERR on invalid writes
     - ``+test=perm3``
   * - R32
     - stock port buffers are a banned cell, the ECO count is undefined
     - minor
     - port buffers of ``buf`` cells, count without taps, fill and decap
     - ECO changed-instance count (open)
   * - R33
     - reset pins and the clocks in shift mode
     - minor
     - resets held inactive, one tester clock
     - ``shift`` timing of the sign-off run (setup met, hold open with the
       route, run 22), scan shift simulation on the routed netlist (run 22)
   * - R34
     - asymmetric 3-bit LLRs, mini-ROBO blocks
     - minor
     - range -3 to +3, mini-ROBO refused with a count
     - ``+test=robo``
   * - R35
     - half-iteration 1 is the first pass over constituent 2, yet the plan
       loads its window and sub-block metrics from the previous block, or
       from unwritten memory after power-up, and at a cap of 1 these
       decisions are the output
     - serious
     - uniform metrics in half-iterations 0 and 1 of every block, except the
       last window's, which comes from the next worker in the same pass
     - ``+test=early_cap`` from random memory and state, four-state run of
       ``tests/xprop_reset.sh`` from unknown memory, assertions in
       ``tdec_siso`` and ``tdec_iter``
   * - R36
     - a finished block waits for a stalled output buffer while the next
       block starts, and its first half-iteration overwrites the hard
       decisions that the copy has not yet read
     - serious
     - a block starts only once the previous block's copy has started, and
       half-iteration 1 only once the copy is done
     - ``+test=early +stall=15000``, ``+test=backpressure +stall=15000``,
       assertion in ``tdec_out``
   * - R37
     - after a reset of one domain the core and the APB side can hold
       different settings, and a block mark right after ``presetn`` rises
       comes before any crossing
     - moderate
     - the registers exist only in the core; an APB reset returns them to
       their reset values there while blocks already started keep theirs
     - ``+test=core_reset``, ``+test=apb_reset``
   * - R38
     - P0 and Q span several registers, so a valid permutation cannot be
       reached by single writes that are each checked, and a block can start
       between them
     - moderate
     - staged P0 and Q registers written without the check, PLOAD checks the
       set and makes it active at once
     - ``+test=perm3`` (staging phase)
   * - R39
     - a 60% cap on every spine column leaves about 21,600 um2 for every
       unit but the workers, the demapper and the clock tree
     - serious
     - no density cap; the route is judged by global-route overflow by cut
       and layer, and the workers are compacted so that their wire splits
       between met3 and met4
     - routing budget of each closure run (record 11): compact workers in
       full-height rectangles (run 51) raised overflow from 7,444 to 54,510,
       since the shared units' nets then crossed workers 1 and 3; between
       bands of shared units (run 52) it ended at 42,522 (open)
   * - R40
     - logic in channels overflows the mouths: 170 usable vertical tracks
       on an inner half channel against 107 SRAM pins
     - serious
     - logic in a channel only within the spare tracks of its mouth (about
       63), and SRAM data registered at the mouth
     - the budget's mouth counts: 144 to 184 wires against 177 usable at
       the inner mouths in run 49; runs 51 and 52 held the SRAM wrappers at
       their mouths and kept other logic out of the channels (record 11)
   * - R41
     - a clock slew aim of 150 ps at ss is about 100 ps at tt and costs
       about 770 more leaf buffers
     - moderate
     - aim at the sign-off's limit at tt, and count the tree's area by
       region
     - ``flow/clock_slew.tcl`` aims at 180 ps at ss for 150 ps at tt;
       sign-off ``clocks`` of run 49: 172 ps at tt at 16 of 13,804 pins
       (open); the tree's cells by region in record 11, section 1
   * - R42
     - the planned area mapping takes the scan-inserted netlist to about
       42.4% by the rule, below the floorplan check's band, and run 27 with
       it ended at 38,986 of overflow against 24,600
     - moderate
     - the lever is dropped from the closure plan
     - none needed
   * - R43
     - the density report counted spine columns from 1 and the budget and
       macro script from 0, so "under c3 and c4" named the wrong workers
     - minor
     - c0 to c4 everywhere
     - ``scripts/routing_budget.tcl`` labels its spine segments c0 to c4;
       record 11 and later use that naming
   * - R44
     - the flow stops detailed routing after three passes, and a router
       asked for more writes nothing until its last pass, so a stop of the
       machine loses them all; run 56 ends at 70,214 violations
     - serious
     - detailed routing goes on in rounds that save every pass, stop when
       three passes take less than 1% off the best count, and resume from
       the best pass (``flow/route_rounds.sh``)
     - ``tests/route_rounds.sh`` in CI; run 61 on run 56's routed database
       (record 12)
   * - R45
     - the unused port-1 chip select of ``u_tone`` is tied from a cell in
       the c0|c1 channel over the north margin, about 400 um of wire to a
       pin where the margin has no rows; the antenna repair's eleven diodes
       for it cannot be placed (DPL-0036), and the repair stops, after
       global routing (run 40, record 09) and after detailed routing alike
     - moderate
     - each tie cell that drives one SRAM pin alone stands at the row site
       nearest that pin (``flow/tie_place.tcl``), and row segments at the
       west corners of the margins give column c0's port-1 pins sites
       within 100 um (``flow/tapcell.tcl``, commit c1077a8); the repair
       after global routing runs in the flow with the ratio margin and
       ``-allow_congestion`` (commit 96d7935)
     - run 70: five iterations legalize all 9,441 diodes and leave 15 nets
       over the ratio on the global route (record 14); the repair after
       global routing is off since commit 530032a (R49), and the routed
       result is open
   * - R46
     - the routing rounds reroute the three trunk nets, which carry the
       ``clock_trunk`` rule of double width and spacing, and leave them in
       two to four pieces; the flow's own three passes leave them whole
     - serious
     - open: whether the rounds' pass databases or the rerouting under the
       rule break them is not yet known; a round run to its own end, or the
       trunk rerouted after the rounds, decides it; in run 64 the stage's
       own database had each trunk in one piece and round 1's snapshot in
       three, two and four (record 13)
     - sign-off ``routing``, ``lvs`` and ``parasitics`` of run 61 (fail)
   * - R47
     - the tree builder moves each clock gate to the middle of its
       registers, away from the logic of its enable, and nothing after the
       tree repairs slew or capacitance: a ``nor2_1`` drives a gate 575 um
       away at 11.99 ns of slew, the worst setup path of run 61 (-3.599 ns)
     - serious
     - slew, capacitance and fanout repaired after the tree, before timing
       (``flow/cts.tcl``, commit d6e3505)
     - run 63 at the tree: no slew or capacitance miss (140 and 63 on run
       56's); the routed result is open
   * - R48
     - each SRAM signal pin has exactly one access point, kept on the
       master's pin for all ten macros (121 pins, one pattern class), and
       none on the instances' pins, so a round on a routed database stops
       where wires block that one point (DRT-1231); run 64's rounds 2 to 4
       stopped so on three SRAM pins and used up the three retries
     - moderate
     - open: pin access asked for at least four points a pin still gives
       one on every SRAM pin (run 68's global route)
     - runs 64 and 68 (records 13 and 14)
   * - R49
     - the antenna repair after global routing adds eleven diodes a pass
       beside a gate that still breaks the ratio: run 70 put 9,441 diodes
       on 1,678 nets, 20 to 55 on each of 92, most of them one-sink nets
       at the end of a long wire, such as ``addr1[5]`` of ``u_ext2`` on the
       north margin, whose diodes stand 80 to 115 um away; its diodes and
       routes raise the routing budget's overflow by 23% on the same tree
     - serious
     - the flow skips the repair after global routing (commit 530032a);
       open: the repair after the routing rounds, on the wires, where run
       62 needed 2,197 diodes with a margin of 10
     - runs 70 and 76 (record 15), ``make antenna-diodes``
   * - R50
     - the placer's routability mode, given the global router's
       congestion, asks for 45% more cell area to clear the spine; held
       to 5% it moves cells from c2 to c0 and takes 14% off the spine's
       overflow, but the wire grows 2.4% and the macros' overflow takes
       the difference; the timing-driven repair that follows the mode
       stops the placer with signal 8
     - moderate
     - not adopted; the placer stays without the mode
     - runs 71, 73 to 75 and 77 (record 15); run 77 ends global routing
       at 8,827 against 7,968
   * - R51
     - every leaf clock buffer is a ``clkbuf_16``; half of them can be a
       ``clkbuf_4`` or ``clkbuf_8`` within 0.15 ns of slew at ss, 8,452
       um2 and 53 hold buffers less, but the global route on the same
       placement then ended at 8,496 against 7,968
     - minor
     - not adopted
     - run 72 (record 15)
   * - R52
     - the flow maps for the least delay; mapped for area alone the
       netlist has 12% less cell area and 20% fewer cells, and the global
       route a third less overflow (5,324 against 7,968), but the metric
       loop keeps 2.553 ns without wires against 4.953 ns and -0.493 ns at
       placement with maximum RC and the kit update, below the 0.5 ns it
       needs on routed wires; keeping the add-compare-select apart for a
       delay mapping costs its worker 13,847 um2, more than an area
       mapping of the rest gives back (7,146 um2)
     - major
     - not adopted: the flow's mapping stays, and the spine's cell area
       is no lever while the loop holds its margin; the band east of the
       c1|c2 mouth stays with less area too
     - ``scripts/loop_margin.tcl`` with ``LOOP_STAGE=netlist``, runs 78
       to 86 (record 16)
   * - R53
     - on the netlists mapped for area or with ABC's speed script, the
       global placer diverges near an overflow of 0.2 and goes back to a
       snapshot (GPL-0324, GPL-0998), or runs its wire up to 1.2e7 um
       without noticing (run 79); moving the second timing-driven
       iteration to 0.35 does not prevent it
     - minor
     - none; the flow's netlist converges
     - runs 78 to 81 (record 16)
   * - R54
     - a tone-map write that the register file accepts just as a block mark
       opens a frame on the same map waits for that frame to close, which
       happens only when its last FEC block fills or at the next block
       mark; a reception that ends early after the mark holds
       ``apb_pready`` low without bound, and APB3 has no time-out
     - major
     - the tone-map port refuses the write in the cycle the frame opens,
       and the access ends with PSLVERR and changes nothing; every
       tone-map access ends within 32 ``pclk`` cycles plus one ``clk``
       cycle per carrier on the port
     - ``+test=rates``, after its case; ``hold_test`` in
       ``+test=core_reset``
   * - R55
     - STATUS bit 0 is served from the request's guard, whose synchronizer
       the APB reset clears, so for about three ``pclk`` cycles after
       every APB reset it reads "core in reset" with ``rst_n`` high
     - moderate
     - bit 0 comes from a second two-flop copy of the core reset in the
       ``pclk`` domain that no reset clears, three cycles behind a fall of
       ``rst_n`` and five behind a rise
     - ``+test=apb_reset +seed=9``, after its case
   * - R56
     - the demapper computes the linear metrics Tk = 2^(11-k) g - |T(k-1)|,
       which equal the max-log LLR only within 2d of a bit's boundary; at
       an outer level the max-log value is larger (64-QAM at 1792 with
       gain 6: L0 = 1 against 3), and 15 of the 21 bit positions from
       16-QAM to 4096-QAM differ somewhere
     - major
     - every bit takes the max-log metric (j + 1)(|Tk| - j d g) of
       specification section 4.2, exact, with the offset a stage ahead;
       the demapper grows from 40,853 to 82,771 um2 synthesized
     - blocks 4 to 6 of ``+test=early_cap``; ``make model-check``
       against a brute-force max-log over the levels
   * - R57
     - the metric loop's margin was timed with every signal wire on met2,
       21% below the wire capacitance of the condition it names (met1 with
       maximum RC and the kit update), and with ideal clocks on the final
       database
     - moderate
     - ``scripts/loop_margin.tcl`` takes the flow's signal layer, met1,
       with both factors and propagates the clocks on a clock tree
     - ``make loop-margin-final`` on the base and the ECO of run 88

Open risk: the turbo permutation, puncture patterns and channel interleaver of
IEEE 1901 were not found in the material available, so the block uses its own
of the same structure, and decoding the standard's frames stays open.

2 Review of the frozen floorplan
================================

The frozen outline, the margins without rows and the spine's met4 pairs
(commit af3487c) had a review of their own, apart from the work on the change,
which worked cases through run 33's databases. Every row segment still reaches
a VDD and a VSS strap, every row keeps a tap within 27.83 um, and the outline
matches the RTL-freeze core and the limit on the die area.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - with the outline frozen, neither the floorplan check nor the
       utilization script failed on any utilization (a target of 30% passed
       at 45.49%)
     - moderate
     - both hold the scan-inserted netlist within two points of 46% in the
       frozen outline again
     - ``scripts/check_floorplan.tcl``, ``scripts/utilization.tcl`` in CI
   * - F2
     - the met4 pairs laid one at a time started with VDD, swapping the nets
       against run 22's grid
     - minor
     - each pair starts with VSS, as before
     - ``flow/pdn.tcl``
   * - F3
     - half the spine's met4 pairs raise the static drop, and the documents
       still gave run 22's 0.856% for the grid
     - minor
     - the flow's analysis on run 33 gives 0.95% against 0.92% for the old
       grid under the same current; the integration notes say so
     - sign-off ``ir`` on run 41: 0.863% (15.5 mV), passes
   * - F4
     - with the margin rows gone, the SRAM inputs that face the margins are
       driven from the spine; the worst slew on them at the clock tree is
       0.747 ns against 0.75 ns (``u_chan2`` ``addr1[4]``), against 0.616 ns
       in run 22
     - minor
     - the 0.75 ns now lives in the SRAM's run-time view, so placement
       repairs those pins to it (commit a1736da), and
       ``scripts/sram_slew.tcl`` checks them
     - ``scripts/sram_slew.tcl``: 0.723 ns worst at run 43's clock tree
       (passes); 43 of 220 pins over, worst 4.882 ns, on run 41's
       unfinished route (open, ``sram_slew`` in ``signoff/pending``)

3 Review of the corner rows
===========================

The row segments at the west corners of the margins (commit c1077a8) had a
review of their own, apart from the work on the change, on run 69's
floorplan, placement and clock tree and on run 68's placement. It read the
change, the grid and tie scripts and the stage logs, and dumped rows, taps,
supply wires and tie positions. It ran no DRC or LVS deck and saw no result
of the antenna repair. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K1
     - a corner row shorter than about 46 um would end before the VDD
       strap of the first met4 pair (x = 44.51 to 46.11 um) and leave its
       VDD rail floating, and nothing checked the length
     - minor
     - the tap cell step stops on a length under 50 um (FLW-0143), seen
       to fail at 30 um
     - ``flow/tapcell.tcl``
   * - K2
     - the step reported twelve corner rows kept, where the halo then
       removes two and ten remain
     - minor
     - the step counts the corner rows after the untapped ones are removed
     - run 69's floorplan log
   * - K3
     - each corner's met4 pair reaches met5 through one via4 cut a net
     - minor
     - none; the corner holds only ties and taps, so the current is
       negligible
     - sign-off ``ir`` on the next routed database
   * - K4
     - the rails and their via stacks take 9 of 47 met1 tracks in the
       south corner and 13 of 57 in the north; by run 68's guides the
       south corner's met1 use rises from about 70% to 83%, below capacity
     - minor
     - none
     - the routing budget of the next global route
   * - K5
     - every corner rail has a via stack to a strap of its own net, no tap
       floats, every row keeps a tap within 27.83 um and none lies in the
       halo; the eight c0 port-1 ties stand 5 to 99 um from their pins
       (404 to 422 um in run 68), and only they and 35 taps occupy the
       corner rows after the tree
     - none
     - none
     - run 69 (record 14)
   * - K6
     - whether the antenna repair now ends was not seen by the review
     - moderate
     - run 69 legalized all 5,612 diodes of the first iteration, and its
       next routing step needed ``-allow_congestion`` (commit 96d7935)
     - run 70 ends the repair with 15 nets left (record 14)
