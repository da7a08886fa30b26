==============================================================================
spec.rst    Specification of the tdec demapper and turbo decoder
==============================================================================

1 Design
========

The block ``tdec`` turns equalized OFDM carriers into decoded 520-byte FEC
blocks of a HomePlug AV2 payload. A demapper computes 3-bit max-log LLRs for
every bit of a carrier from the active tone map. A combiner writes them in code
order into a channel buffer of two slots, so that one block fills while the
previous one is decoded. Four SISO workers decode the duo-binary 8-state turbo
code with max-log-MAP over parallel windows, and the hard decisions leave on a
32-bit stream. Software controls the block over APB3.

The block is hardened flat as one level on sky130hd, at 80 MHz at the slow
corner (ss, 1.60 V, 100 C), with ten ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. Ports, registers and the reset behaviour are specified in the interface
document. This document gives the algorithm, the memory map, the schedule and
the derived sizes, exactly enough for the reference model in ``model/`` and
the RTL to agree bit for bit.

Sources. The parallel-window max-log-MAP, the next-iteration initialization of
window boundary metrics and the metric normalization follow "Turbo Codec at
Minimum Power, Final Report", section 3 (architecture) and section 4
(implementation). Collision-free parallel interleaving and idle gating of
decoder workers follow "Advanced Wireless Digital Baseband Signal Processing
beyond 100 Gbit/s", sections on turbo decoding. The turbo permutation, the
puncture patterns and the channel interleaver of IEEE 1901 (FFT-OFDM PHY,
clause 13) were not found in the material available to the project. Section 3
defines the project's own choices, which have the structure the standard uses
(duo-binary 8-state circular code, almost-regular permutation, period-8
puncturing). Decoding frames of the standard stays an open item.

2 Numbers
=========

The table lists the constants used throughout.

=========================  ==========  =========================================
Name                       Value       Meaning
=========================  ==========  =========================================
N                          2080        duo-binary symbols in a FEC block
K                          4160        information bits (520 bytes)
S                          520         symbols in a sub-block (N / 4)
WINDOW (W)                 12 to 24    window length in symbols, parameter
NW                         ceil(S/W)   windows in a sub-block (44 at W = 12)
LLR                        3 bits      channel LLR, -3 to +3
EXT                        7 bits      bit-level extrinsic, -63 to +63
METRIC                     11 bits     state metric, modulo 2048
BOUNDARY                   4 bits      stored boundary metric, 0 to 15
CARRIERS                   1155        carriers of a tone map
=========================  ==========  =========================================

3 Code
======

3.1 Constituent encoder
-----------------------

A symbol carries two information bits (A, B). The state is
s = 4 s1 + 2 s2 + s3. For input (a, b) in state s::

    u   = a ^ b ^ s1 ^ s3
    s1' = u
    s2' = s1 ^ b
    s3' = s2 ^ b
    y   = u ^ s2 ^ s3

Every state has four successors and four predecessors, one for each (a, b).
The code is circular. Each constituent starts and ends in its circulation
state, the one state from which the N symbols lead back to itself (unique
because N mod 7 is not zero). The encoder finds it by trial.

3.2 Turbo permutation
---------------------

Information symbol i (bits 2i and 2i + 1 of the block, section 3.6) is
encoded by constituent 1 in natural order. Constituent 2 encodes, at position
j, the symbol pi(j) with::

    pi(j) = (P0 j + Q(j mod 4)) mod N

and swaps A and B when j is odd. P0 must be odd and coprime to N, every Q(r) is
below N, and r must map one to one onto (P0 r + Q(r)) mod 4 for r = 0 to 3.
These conditions make pi a permutation; the register file refuses other
values. The reset values are P0 = 53, Q = (1, 1041, 9, 1049).

Because S is a multiple of 4, pi(j + S k) = (pi(j) + S (P0 k mod 4)) mod N.
At position j of every sub-block, worker k therefore reads offset
o = pi(j) mod S of sub-block (s + P0 k) mod 4, where s = pi(j) div S. The four
workers read the same offset in four different sub-blocks, which makes the
access contention-free.

3.3 Puncturing
--------------

Systematic bits are always sent. Parity y1 of constituent 1 at natural
position j and parity y2 of constituent 2 at interleaved position j are kept
where the table says, by j mod 8.

==========  =====================  =====================  ==============
Rate        y1 kept at j mod 8     y2 kept at j mod 8     Coded bits
==========  =====================  =====================  ==============
1/2         all                    all                    8320
16/21       0, 3, 6                1, 5                   5460
16/18       0                      4                      4680
==========  =====================  =====================  ==============

3.4 Channel interleaver
-----------------------

The coded bits of a FEC block are sent in fill order, which follows the rows of
the channel buffer (section 5.2). A row pair is the row of the same index in
both macros of a slot.

1. Information part, for t = 0 to 259: row pair r = (97 t) mod 260, then its
   16 positions p = 0 to 15. Position p is bit (p div 4) mod 2 (0 is A) of
   the symbol at offset 2 r + p div 8 in sub-block p mod 4.
2. Parity part, for u = 0 to 207: constituent c = u mod 2 (0 is y1), parity
   row pair R = (37 (u div 2)) mod 104, then its 20 positions p = 0 to 19 in
   order, kept positions only. Position p is the parity at offset
   5 R + p div 4 of sub-block p mod 4.

3.5 ROBO modes
--------------

In a ROBO mode every carrier whose tone code is not 0 carries QPSK, whatever
its code, the rate is 1/2, and the fill order of a FEC block is sent C times
in a row (C = 2 for high-speed ROBO, 4 for standard ROBO). Each copy of a bit is
added to the sum of the earlier ones, and the sum is saturated to -3 to +3
after every addition. Mini-ROBO uses 136-byte blocks, which the
block does not decode (interface, frame refusal).

3.6 Bit order
-------------

Bit n of a decoded block is bit n mod 8 of byte n div 8. Symbol i carries bit
2 i as A and bit 2 i + 1 as B. Output word w holds bytes 4 w to 4 w + 3, byte
4 w in bits 7:0.

4 Demapper
==========

4.1 Bits per carrier
--------------------

The tone code of a carrier gives its bits per axis (I, Q).

====  ==========  ==========
Code  Modulation  Bits (I+Q)
====  ==========  ==========
0     masked      0
1     BPSK        1 + 0
2     QPSK        1 + 1
3     8-QAM       2 + 1
4     16-QAM      2 + 2
5     64-QAM      3 + 3
6     256-QAM     4 + 4
7     1024-QAM    5 + 5
8     4096-QAM    6 + 6
====  ==========  ==========

The bits of a carrier are sent I axis first, each axis from its bit 0.

4.2 Mapping and LLRs
--------------------

An axis with m bits b0 to b(m-1) is sent at the level
y = c0 (2^10 - c1 (2^9 - c2 (... (2^(12-m) - c(m-1) 2^(11-m))))), where
ck = +1 when bk = 1 and -1 otherwise. For m = 1 the level is c0 2^10. The
levels are the odd multiples of d = 2^(11-m). The demapper gives each bit its
max-log LLR from the received 12-bit value y and the carrier's 8-bit gain g::

    u0 = |y|                        s0 = sign(y)
    uk = |2^(11-k) - u(k-1)|        sk = sign(2^(11-k) - u(k-1))    k = 1 to m-1
    jk = min(floor(uk / 2d), 2^(m-k-1) - 1)
    Mk = sk (jk + 1) (uk - jk d) g
    Lk = clamp(floor((Mk + 4096) / 8192), -3, +3)

Lk is the LLR of bk, positive for 1. Mk equals g (D0 - D1) / 4d, where Db is
the squared distance from y to the nearest level with bk = b, and it is an
integer. Folded k times, the axis makes bk the sign bit of an (m - k)-bit
axis, and jk is the index of the nearest of its levels on the side of y.
Within 2d of the boundary of bk, and for the last bit of an axis, jk is 0 and
Mk is the linear metric sk uk g.

The demapper computes sk uk g with one multiplier an axis and the rest by
subtraction, as T0 = y g and Tk = 2^(11-k) g - |T(k-1)|, and the level
offset jk d g one stage ahead of it, so every Mk is exact.

5 Memories
==========

5.1 Memory list
---------------

Every macro sits behind ``tdec_sram``. An access is driven from registers in
cycle t, the macro samples it at the end of cycle t, read data follows the
falling edge, and the wrapper's capture register holds it in cycle t + 2.

============  =================================  =====  ==========  ===========
Instance      Content                            Rows   Port 0      Port 1
============  =================================  =====  ==========  ===========
u_tone        three tone maps                    435    R/W         tied off
u_chan0, 2    slot 0, sub-blocks 0, 1 and 2, 3   468    R/W         R
u_chan1, 3    slot 1, same layout                468    R/W         R
u_ext0 to 3   extrinsic bank b, sub-block b      260    W (masked)  R
u_bnd         boundary metrics, output buffer    490    R/W         tied off
============  =================================  =====  ==========  ===========

5.2 Channel buffer row layout
-----------------------------

Each slot has two macros: sub-blocks 0 and 1 in the first (h = 0 and 1), 2 and
3 in the second (h = 0 and 1 for sub-blocks 2 and 3). Unused bits read zero.

=============  =================================  ================================
Rows           Content                            Bits
=============  =================================  ================================
0 to 259       systematic, offsets 2r and 2r+1     [6 (2 i + h) + 3 a +: 3] for
                                                   offset 2 r + i, bit a (0 = A)
260 to 363     y1, offsets 5R to 5R+4              [3 (2 i + h) +: 3] for offset
               (R = row - 260)                     5 R + i
364 to 467     y2, same layout (R = row - 364)     as above
=============  =================================  ================================

Every row of a slot is written for each FEC block. Punctured parity reads zero.

5.3 Extrinsic row layout
------------------------

Bank b holds sub-block b in natural order. Row r holds offsets 2 r (bytes 0
and 1) and 2 r + 1 (bytes 2 and 3), bit A in the even byte and B in the odd
one. A byte holds the bit-level extrinsic in bits 6:0 (two's complement, -63
to +63) and the hard decision in bit 7.

5.4 Boundary store and output buffer
------------------------------------

``u_bnd`` holds NW + 1 entries for each constituent c and worker k, at row
(4 c + k) (NW + 1) + w for entry w. That is 360 rows at W = 12.

=========  ====================================================================
Entry w    Content
=========  ====================================================================
0 to NW-2  beta at the end of window w, written by the backward pass of
           window w + 1, read for window w one iteration later
NW - 1     head: beta at offset 0 of sub-block k, written by the backward pass
           of window 0, read by worker k - 1 (mod 4) for its last window in
           the same half-iteration
NW         alpha at the end of sub-block k, written after the forward pass,
           read by worker k + 1 (mod 4) to start its forward pass one
           iteration later
=========  ====================================================================

A metric row holds eight 4-bit values d(s) in bits [4 s +: 4]. The stored value
is d(s) = min(15, (max over s' of m(s') - m(s)) div 2), and a loaded metric is
m(s) = -2 d(s). A step of 2 decodes as well as exact boundary metrics in the
model, where a step of 8 left decisions cycling at the high rates. Uniform metrics are all zero. Rows 360 to 489 hold the output
buffer, word w of a block in row 360 + w.

6 Decoder
=========

6.1 Branch metrics
------------------

For a symbol with channel LLRs (La, Lb, Ly) and a priori values (Ea, Eb)::

    gamma(s, a, b) = a (La + Ea) + b (Lb + Eb) + y(s, a, b) Ly

In constituent 2 at odd j, La, Lb, Ea and Eb are those of B and A of symbol
pi(j), and the outputs of the symbol are swapped back before they are written.

6.2 Recursions
--------------

State metrics are 11-bit values modulo 2048. A metric a is larger than b when
(a - b) mod 2048 is below 1024. The spread of the metrics of one step stays
below 1024, so the comparison is exact::

    alpha(j+1, s') = max over the 4 predecessors (s, a, b) of alpha(j, s) + gamma(j, s, a, b)
    beta(j, s)     = max over (a, b) of beta(j+1, next(s, a, b)) + gamma(j, s, a, b)

Each update takes one cycle: four sums, six comparisons in parallel and a
select, with the load of a boundary metric folded into the select. The model
uses unbounded integers, which give the same outputs.

6.3 Outputs of a symbol
-----------------------

For each (a, b), M(a, b) = max over s of alpha(j, s) + gamma(j, s, a, b) +
beta(j+1, next(s, a, b)). Then::

    PA = max(M(1,0), M(1,1)) - max(M(0,0), M(0,1))
    PB = max(M(0,1), M(1,1)) - max(M(0,0), M(1,0))
    XA = PA - (La + Ea)                  XB likewise
    EA = clamp(floor(3 XA / 4), -63, +63)
    HA = 1 when PA > 0

EA and HA are written for bit A, EB and HB for bit B.

6.4 Windows and boundary metrics
--------------------------------

Worker k decodes sub-block k, positions 520 k to 520 k + 519 of its
constituent's order, split into windows of W positions (the last one holds
520 - (NW - 1) W). The forward recursion runs over the whole sub-block, one
position per cycle. The backward recursion of window w starts when the forward
pass of window w has ended and the backward pass of window w - 1 has ended, and
runs from the end of the window to its start. The outputs of a symbol come from
the backward pass.

Starting values, for the half-iteration of constituent c:

- Forward pass of worker k: entry NW of worker k - 1 (mod 4), as stored in the
  previous half-iteration of constituent c.
- Backward pass of window w < NW - 1: entry w of worker k, as stored in the
  previous half-iteration of constituent c.
- Backward pass of the last window: the head entry of worker k + 1 (mod 4),
  written earlier in the same half-iteration.

In the first half-iteration of each constituent in a block (half-iterations 0
and 1), the first two kinds are uniform, and half-iteration 0 uses zero a
priori. Nothing of an earlier block therefore reaches a decision. Every value
stored and loaded passes through the 4-bit form of section 5.4, also the head.

6.5 Iterations and early stop
-----------------------------

Half-iteration h uses constituent h mod 2 and reads the extrinsic values that
half-iteration h - 1 wrote. Decoding ends after half-iteration h when h + 1
equals twice the iteration cap, or, with early stop enabled and h at least 1,
when every hard decision written in h equals the one read for that bit (the
decision of h - 1). The last half-iteration's hard decisions are the output.

6.6 Schedule
------------

The four workers run in lockstep: in each cycle they process the same position
j of their sub-blocks. A half-iteration starts with the first channel-buffer
read and ends with the last extrinsic write, and the next starts in the cycle
after that write, so no read meets an unwritten row. The table gives the bound
for the worst window length (W = 24, last window 16).

=================================================  ======
Phase                                              Cycles
=================================================  ======
Address, memory read, capture, crossbar, input     5
Forward recursion over 520 positions               520
Backward pass of window NW - 2 beyond the forward  8
Backward pass of the last window                   16
Outputs, extrinsic, crossbar, write                6
Total, against 580 allowed                         555
=================================================  ======

A block of four iterations then takes at most 8 x 555 + 20 = 4460 cycles,
which is 74.6 Mbit/s at 80 MHz, against 71 required.

6.7 Output copy
---------------

When a block's last write lands, its hard decisions are copied from the four
extrinsic banks into the output buffer, 16 bits a row of all four banks, while
the next block's half-iteration 0 runs (its extrinsic reads are off). The copy
reads each row before half-iteration 0 writes it. The next block starts only
when the previous block's words have all left the output buffer, so the copy is
never held back. The output unit reads the buffer in free cycles of the
boundary store's port and sends the words with a status word.

7 Fill
======

7.1 Frames
----------

The block mark opens a PHY block. The settings (tone map, rate, ROBO mode, FEC
block count) are taken at the block mark and kept with each FEC block
that the PHY block fills. LLRs after the last FEC block of a PHY block are
padding and are dropped. A block mark that arrives while a FEC block is only
partly filled abandons it and counts it. Carriers with an index of 1155 or more
are dropped and counted, whole: their marks are ignored. A carrier whose LLRs
straddle two FEC blocks is split between them.

7.2 Rows and rate
-----------------

The combiner keeps one row pair in registers and takes up to four positions a
cycle, from a staging buffer of 16 LLRs that accepts a carrier when it has room
for all its LLRs. A full row pair is written in one cycle to both macros of the
slot. The first copy of a ROBO block replaces the stored row, and later copies
add to it by read-modify-write. Each row is written once per copy, and two
consecutive writes never address the same row. Punctured positions and rows
with no kept bit are written as zero.

An information row pair takes 4 cycles and a parity row pair 5, so the fill
of one FEC block takes 260 x 4 + 208 x 5 = 2080 cycles at every rate, plus the
wait for LLRs.
The LLRs arrive at up to 12 a cycle (one 4096-QAM carrier), so the fill runs at
four LLRs a cycle whenever the line is fast enough, and a block at rate 1/2
fills in about 2,100 cycles against 4,460 for its decoding.

8 Clocks, resets and modes
==========================

Two clocks, two resets and two timing modes are used.

========  ===========================================================  =========
Name      Use                                                          Value
========  ===========================================================  =========
clk       core clock                                                   12.5 ns
pclk      APB clock, asynchronous to clk                               20 ns
rst_n     core reset, asserted asynchronously, released synchronously  low
presetn   APB reset, same scheme                                       low
func      functional mode, scan_mode = 0, scan_en = 0                  -
shift     scan shift, scan_mode = 1, scan_en = 1, both clocks 40 ns    -
========  ===========================================================  =========

Every crossing between clk and pclk is a four-phase request and acknowledge
handshake on held data, both low at rest, bounded by a maximum delay of one
clk period. ``rst_n`` also reaches the pclk domain through a reset synchronizer
that asserts asynchronously, and the APB reset level reaches the clk domain
through a two-flop synchronizer, where it clears the register map. Flops that drive SRAM controls have a synchronous
reset only, so a reset can never move a control inside a macro's setup window.
In shift, both resets are held inactive and both clocks come from one tester
clock.

9 Timing plan
=============

At ss, 1.60 V, 100 C a scan flop needs 0.80 ns from clock to output and
0.47 ns of setup. With 0.375 ns of uncertainty and 5% derate the metric loop
has (12.5 - 0.375 - 0.47) / 1.05 - 0.80 = 10.3 ns for logic and wire. The loop
uses modulo normalization, which adds no subtraction to it, and keeps at least
0.5 ns of slack at placement. No path runs from an input port to an output
port. APB outputs come from registers, and ``dec_ready`` reaches ``dec_valid``
through a registered skid buffer. Macro read data is captured by a register
at the macro's pins, and the next cycle carries it to the spine.

10 Floorplan
============

The die is a landscape rectangle with two rows of five macros, each turned by
90 degrees (416.54 um wide and 683.1 um high), 15 um inside the north and south
core edges, and a logic spine between the rows. Data flows west to east.

==========  =========  =========  ==============================================
Column      North      South      Spine and channels
==========  =========  =========  ==============================================
c0 (west)   u_tone     u_bnd      carrier input, demapper, combiner
c1          u_chan0    u_chan2    worker 0, channel buffer, systematic crossbar
c2          u_chan1    u_chan3    worker 1
c3          u_ext0     u_ext1     worker 2, extrinsic crossbar
c4 (east)   u_ext2     u_ext3     worker 3, output unit, ``dec_*`` pins
==========  =========  =========  ==============================================

The macros' port 0 control pins face the spine, and their data pins lie along
vertical channels between the columns. Because the macros block met1 to met4,
a channel's vertical tracks are the only path from the macro rows to the
spine, and the macros' own nets need most of them. Logic is therefore kept out
of the channels and margins, except a strip of 120 um beyond each channel
mouth, which holds capture registers and drivers. The spine takes the rest of
the logic, at about two thirds of its area, above the 60% that the plan set
for any region. A routing margin of 15 um runs along the north, south and
west edges, and an east channel serves the outer data edge of c4 and the output
pins. The south edge takes APB, scan, clocks and resets, spread over the
channel mouths. Utilization is the standard-cell area of the scan-inserted
netlist over the core area less the macro footprints, 46% at RTL freeze. The
derivation of the outline from the measured area is kept in section 10.1.

10.1 Outline
------------

The core width is the macro columns, four inner channels, the east channel and
the west margin, and its height is the two macro rows, their margins and the
spine. The spine height and the channel width are the free terms that bring
utilization to 46% with the aspect between 1.2 and 1.5. "Implementation flow
of tdec", section 4.3, gives the equations. At RTL freeze the scan-inserted
netlist has 821,315 um2 of standard cells, and 46% gives a core of
2437.54 x 1901.28 um (aspect 1.28) with channels of 69.92 um and a spine of
503.20 um. The flow sized the outline from the synthesized area with every
flop counted as a scan flop, 1.4% above the scan-inserted area, and built a
core of 2437.54 x 1912.16 um, at 45.24% by the rule. That outline is frozen.
The flow settings hold it as numbers, and the checks hold the scan-inserted
netlist within two points of 46% in it.

11 Clock tree and idle power
============================

The clock enters at the south edge of the c1/c2 channel, rises through that
channel and runs as a trunk along the spine's centre line, with a tap for each
unit clock gate and one for the ungated registers. Each gate stands at the
centroid of its registers, and delay buffers balance the gated against the
free registers, each SRAM clock against its capture registers, and ``pclk``
against ``clk``. Unit clock gates (``tdec_clkgate``) serve each worker, the
front end (demapper, tone map, combiner), the channel buffer, the crossbar
with the boundary store, and the output unit. Synthesis adds enable gates
inside units, mapped to ``sdlclkp`` so that every gate has a test enable on
``scan_en``. The enable of a gate that serves a shared macro interface is the
union of its users, and covers writes still in the pipeline. The core side of
the APB crossings is not gated.

12 Scan
=======

All flops are scan flops in eight chains of equal length, stitched by location
after global placement. With ``scan_mode`` high the reset synchronizers are
bypassed by the reset pins, and the scan outputs are held low while
``scan_mode`` is low. With ``scan_mode`` high and ``scan_en`` low the block
works as in functional mode, except that each reset acts and releases at once
with its pin.

13 Units
========

13.1 Module list
----------------

Each unit is one module in ``rtl/``, with one module per file.

=================  =============================================================
Module             Function
=================  =============================================================
tdec               top: ports, unit instances, clock gates, macro instances
tdec_clkrst        reset synchronizers, scan bypass, unit clock gates
tdec_regs          APB3 slave, handshake into clk, core registers, counters
tdec_demap         frame settings at the block mark, tone lookup, LLRs
tdec_tonemap       ``u_tone`` and its sharing between demapper and APB
tdec_combine       staging buffer, fill order, row pairs, frame and block count
tdec_chbuf         four channel macros, slot ownership, read-modify-write
tdec_iter          block and half-iteration sequencing, cap, early stop
tdec_ilv           natural and permuted address streams, swap, rotation
tdec_xbar          systematic, parity and extrinsic selection and rotation,
                   ``u_ext0`` to ``u_ext3``
tdec_siso          one worker: branch metrics, recursions, stacks, outputs
tdec_nii           ``u_bnd`` port: metric traffic first, then output traffic
tdec_out           hard-decision copy, output reads, FIFO, skid buffer
tdec_sram          macro wrapper with capture registers
tdec_clkgate       clock gate with test enable (``sdlclkp``)
tdec_sync          two-flop synchronizer and reset synchronizer
=================  =============================================================

13.2 Size
---------

The requirements estimate about 40,000 placed cells. At ``WINDOW`` = 12, the
smallest window that the bound allows, synthesis gives 113,440 cells (buffers
and ties included) and 784,990 um2 (run 88). The table gives the synthesized
count by unit.

=================  ==========  =======  ==========
Unit               Instances   Cells    Area (um2)
=================  ==========  =======  ==========
tdec_siso          4           86,344   592,734
tdec_demap         1           14,003   82,771
tdec_regs          1           1,878    17,174
tdec_xbar          1           2,633    17,126
tdec_out           1           1,435    16,110
tdec_sram          10          726      12,994
tdec_combine       1           1,664    11,381
tdec_ilv           1           1,344    10,700
tdec_chbuf         1           1,660    9,803
tdec_nii           1           1,076    6,621
tdec_iter          1           380      4,437
others             -           297      3,142
Total              -           113,440  784,990
=================  ==========  =======  ==========

The workers hold 76% of the cells. Each completes a trellis step in every
cycle (section 6.2), so nothing of a step can be shared over cycles: the 32
branch sums, eight four-way maxima and the normalization of the forward and
of the backward recursion, the 32 three-input sums and four eight-way maxima
of the symbol outputs, and the stack of 12 forward metric sets (1,284 flops).
That comes to about 19,000 gates and 2,699 flops a worker. The demapper's
max-log metrics (section 4.2) take a weight multiplier and an offset
multiplier for each of bits 0 to 4 of each axis, about 42,000 um2. The
planned size is therefore 113,000 synthesized cells, and the estimate of
40,000 is not met by a design of the required throughput.

13.3 Signals between units
--------------------------

Signals are named from the driving unit's view and are in the clk domain
unless noted. Pulses last one cycle. A request with a grant completes in the
cycle in which both are high.

Chbuf, fill side (from tdec_combine):

================  =====  ======================================================
Signal            Width  Meaning
================  =====  ======================================================
fill_wr           1      write a row pair of the filling slot
fill_add          1      add to the stored row pair (ROBO copy after the first)
fill_row          9      row, 0 to 467
fill_data         64     bits 31:0 for sub-blocks 0 and 1, 63:32 for 2 and 3
fill_ready        1      (from chbuf) a fill write can be taken this cycle
fill_slot_free    1      (from chbuf) the next slot to fill is free
fill_done         1      the slot's block is complete (pulse)
fill_info         4      phy_last, robo, map[1:0], kept with the slot
================  =====  ======================================================

Chbuf, decode side (from tdec_iter and tdec_ilv):

================  =====  ======================================================
Signal            Width  Meaning
================  =====  ======================================================
slot_full         1      (from chbuf) the next slot to decode holds a block
slot_info         4      (from chbuf) its fill_info
dec_release       1      the decoded slot is free again (pulse)
sys_rd            1      read a systematic row of the decoding slot
sys_row           9      0 to 259
par_rd            1      read a parity row of the decoding slot
par_row           9      260 to 467
sys_data          64     (from chbuf) two cycles after sys_rd, both macros
par_data          64     (from chbuf) two cycles after par_rd, both macros
================  =====  ======================================================

Output unit (tdec_out with tdec_iter, tdec_xbar and tdec_nii):

================  =====  ======================================================
Signal            Width  Meaning
================  =====  ======================================================
blk_done          1      (from iter) last write of a block landed (pulse)
blk_status        20     (from iter) half_iterations[4:0], early_stop,
                         phy_last, robo, map[1:0], halfiter_max[9:0]
copy_waiting      1      a finished block's copy has not started yet
copy_busy         1      a copy is running
copy_rd           1      read one row of all four extrinsic banks
copy_row          9      0 to 259
copy_hd           16     (from xbar) two cycles after copy_rd: bank b in
                         bits 4 b + 3 to 4 b, hard decisions of bits 4 r to
                         4 r + 3 of its sub-block
ob_req            1      access to ``u_bnd``
ob_we             1      write
ob_row            9      row, 360 to 489
ob_wdata          32     write data
ob_wmask          4      byte mask
ob_gnt            1      (from nii) the access is taken this cycle
ob_rdata          32     (from nii) two cycles after a granted read
status_valid      1      status word of a decoded block (pulse)
status_word       32     to the register file
================  =====  ======================================================

tdec_iter starts a block when ``slot_full`` is high, the previous block is done
and ``copy_waiting`` is low. It starts half-iteration 1 only when
``copy_busy`` is low. ``tdec_out`` starts a waiting copy as soon as the output
buffer holds no unread word, and reads ``u_bnd`` port 1 never (tied off).

Register file and front end:

================  =====  ======================================================
Signal            Width  Meaning
================  =====  ======================================================
cfg_*             -      core register values (enable, map, rate, robo,
                         fec_count, cap, early, p0, q0 to q3)
tm_req            1      tone-map access held until tm_ack
tm_we, tm_row     1, 9   write, row 0 to 434
tm_wdata          32     write data
tm_ack            1      (from tonemap) access done (pulse), tm_rdata valid
tm_rdata          32     read data
frame_open        1      (from demap) a frame is open
frame_map         2      (from demap) its map
stat_*            1      pulses: carrier dropped, PHY block refused, FEC block
                         abandoned, symbol seen
================  =====  ======================================================

Clock gate enables, each from ungated logic or from flops of its own domain:
front (demapper, tone map, combiner), chbuf, one per worker, xbar (crossbar,
interleaver, boundary store) and out. ``tdec_regs`` and ``tdec_iter`` run on
the free clock.
