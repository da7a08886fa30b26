==============================================================================
interface.rst    Ports, registers and reset behaviour of tdec
==============================================================================

1 Ports
=======

All ports are synchronous to the clock named in the table, except the resets.
Budgets count from the mean clock arrival at the block's registers.

================  ===  =====  =====  =======  ==========================================
Port              Dir  Width  Clock  Budget   Function
================  ===  =====  =====  =======  ==========================================
clk               in   1      -      -        core clock, 12.5 ns
rst_n             in   1      -      -        core reset, active low
pclk              in   1      -      -        APB clock, 20 ns, asynchronous to clk
presetn           in   1      -      -        APB reset, active low
car_valid         in   1      clk    5.0 ns   carrier valid
car_data          in   46     clk    5.0 ns   carrier word (section 2)
car_ready         out  1      clk    5.0 ns   carrier accepted when valid and ready
dec_valid         out  1      clk    5.6 ns   output word valid
dec_data          out  32     clk    5.6 ns   output word
dec_last          out  1      clk    5.6 ns   marks the status word of a block
dec_ready         in   1      clk    5.6 ns   receiver ready
apb_psel          in   1      pclk   11 ns    APB3 select
apb_penable       in   1      pclk   11 ns    APB3 enable
apb_pwrite        in   1      pclk   11 ns    APB3 write
apb_paddr         in   12     pclk   11 ns    byte address, bits 1:0 ignored
apb_pwdata        in   32     pclk   11 ns    write data
apb_prdata        out  32     pclk   11 ns    read data, from a register
apb_pready        out  1      pclk   11 ns    from a register
apb_pslverr       out  1      pclk   11 ns    from a register
scan_en           in   1      -      25%      scan shift enable
scan_mode         in   1      -      25%      test mode
scan_in           in   8      -      25%      chain inputs
scan_out          out  8      -      25%      chain outputs, low while scan_mode is low
================  ===  =====  =====  =======  ==========================================

Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output drives
20 fF. A transfer on either stream takes place in a cycle in which valid and
ready are both high. Neither valid waits for ready, and valid holds its word
until the transfer.

2 Carrier word
==============

One carrier is sent in one transfer. Carriers of a symbol are sent in order.

=======  ============  =======================================================
Bits     Field         Meaning
=======  ============  =======================================================
11:0     i             equalized in-phase value, two's complement
23:12    q             equalized quadrature value, two's complement
31:24    gain          LLR scale, unsigned
42:32    index         carrier index, 0 to 1154
43       sym_first     first carrier of an OFDM symbol
44       sym_last      last carrier of an OFDM symbol
45       block_mark    first carrier of a PHY block
=======  ============  =======================================================

A carrier with block_mark set opens a PHY block and takes its settings from
the registers (section 4.3). Carriers before the first block mark after a core
reset are dropped. The symbol marks are counted and have no other effect.

3 Output stream
===============

Each FEC block leaves as 130 data words in order, word w holding bytes 4 w to
4 w + 3 of the block, byte 4 w in bits 7:0, followed by its status word with
``dec_last`` high. Blocks leave in the order in which their fill completed.

=======  ===============  ====================================================
Bits     Field            Meaning
=======  ===============  ====================================================
4:0      half_iterations  half-iterations performed, 1 to 30
5        early_stop       hard decisions agreed in the last half-iteration,
                          0 with early stop disabled
6        phy_last         FEC block count - 1 of its PHY block, so a PHY
                          block cut short by a block mark has none
7        robo             the block was sent in a ROBO mode
15:8     sequence         blocks decoded since core reset, mod 256, from 1
25:16    halfiter_max     cycles of the longest half-iteration of the block
27:26    map              tone map used by the block's PHY block
31:28    zero             reads 0
=======  ===============  ====================================================

A half-iteration is counted from the cycle of its first channel-buffer read to
the cycle of its last extrinsic write, both included. With early stop enabled,
``early_stop`` is set whenever the decisions of the last half-iteration agreed
with those before, even when the cap would have ended decoding there anyway.

4 Registers
===========

4.1 Access
----------

Registers are 32 bits wide. Bits not listed read zero and ignore writes. Every
access except to ``ID`` and ``STATUS`` is carried into the core clock domain
and back, so it takes about ten ``pclk`` cycles, with ``apb_pready`` low until
the result returns. An access ends with ``apb_pslverr`` high, and a write then
changes nothing, when section 4.3 says so, when the address is not listed,
when the access is a write to a register marked R or a read of one marked W,
or when the core is in reset.

4.2 Register map
----------------

The register map lists every address.

=============  ======  ======  ===========  ====================================
Address        Name    Access  Reset        Function
=============  ======  ======  ===========  ====================================
0x000          ID      R       0x7DEC0100   block identification, in pclk domain
0x004          STATUS  R       -            bit 0: core in reset, through a
                                            synchronizer in the pclk domain, up
                                            to three pclk cycles late after
                                            ``rst_n`` falls and five after it
                                            rises
0x010          CTRL    R/W     0x00000000   bit 0: enable carrier input
0x014          FRAME   R/W     0x00000104   bits 1:0 map (0 to 2), bits 3:2 rate
                                            (0: 1/2, 1: 16/21, 2: 16/18),
                                            bits 5:4 ROBO (0: off, 1: high-speed,
                                            2: standard, 3: mini), bits 11:8 FEC
                                            blocks per PHY block (1 to 15)
0x018          DECODE  R/W     0x00000014   bits 3:0 iteration cap (1 to 15),
                                            bit 4: early stop enable
0x01C          P0      R/W     53           bits 11:0, staged P0
0x020 to 02C   Q0..3   R/W     1, 1041, 9,  bits 11:0, staged Q(0) to Q(3)
                               1049
0x030          PLOAD   W       -            write any value: check the staged
                                            permutation and make it active
0x040          BLOCKS  R       0            bits 15:0 blocks decoded
0x044          LAST    R       0            status word of the last block
0x048          DROPS   R       0            bits 15:0 carriers dropped for
                                            their index, bits 31:16 PHY blocks
                                            refused
0x04C          ABORTS  R       0            bits 15:0 FEC blocks abandoned by
                                            an early block mark
0x050          SYMS    R       0            bits 15:0 carriers with sym_last
0x800 to EC8   TMAP    R/W     -            tone-map row (addr - 0x800) / 4
=============  ======  ======  ===========  ====================================

Counters wrap. BLOCKS and LAST change when a block's decoding ends, before
its words leave. A FEC block counts as abandoned when a block mark arrives while
it holds at least one LLR, also when the new PHY block is refused. SYMS counts
every accepted carrier with sym_last, in refused PHY blocks and in padding too,
but not a carrier dropped for its index. The reset value of FRAME gives map 0, rate 16/21, ROBO off and
one FEC block per PHY block. The reset value of DECODE gives a cap of four
iterations with early stop enabled.

4.3 Values refused
------------------

A write of any of these values ends with PSLVERR and changes nothing.

===========  ================================================================
Register     Refused
===========  ================================================================
FRAME        map 3, rate 3, FEC block count 0
DECODE       cap 0
P0           even, or a multiple of 5 or 13, or 2080 and above
Q0 to Q3     2080 and above
PLOAD        staged values for which r does not map one to one onto
             (P0 r + Q(r)) mod 4
TMAP         any nibble from 9 to 15, or a row of the map in use while a
             frame is open (section 5.3)
===========  ================================================================

4.4 Tone map
------------

Map m (0 to 2) occupies rows 145 m to 145 m + 144. Nibble n (bits 4 n + 3 to
4 n) of row 145 m + r holds the tone code of carrier 8 r + n. Nibbles for
carriers 1155 to 1159 are stored and never used. The tone map is not reset.

4.5 Frame settings
------------------

FRAME is taken at each block mark and kept with every FEC block of that PHY
block. DECODE and the active permutation are taken when a block's decoding
starts. A write to them therefore never changes a block in progress. A PHY
block with ROBO mode 3 (mini-ROBO, 136-byte blocks) is refused: its carriers are
accepted and dropped, and DROPS counts it. With CTRL bit 0 low, ``car_ready``
stays low.

5 Shared resources
==================

5.1 Tone-map port
-----------------

The demapper and APB tone-map accesses share port 0 of ``u_tone``. The
demapper goes first. An APB access waits, with ``apb_pready`` low, for a cycle
in which no carrier needs the port, which at the latest is the cycle after
``car_valid`` falls or ``car_ready`` falls. Padding carriers read the tone map
too. A tone-map access ends within 32 ``pclk`` cycles of its setup phase plus
one ``clk`` cycle for each carrier that takes the port meanwhile, also when it
is refused because its map comes into use (section 5.3).

5.2 Same row of an extrinsic bank
---------------------------------

In a permuted half-iteration an extrinsic bank can be written at one row and
read at the same row in one cycle. The write then always covers the other
symbol of the row than the read needs, so the outcome is defined: the read
returns the bytes it needs as before the write. ``tdec_sram`` asserts this in
simulation.

5.3 Tone map in use
-------------------

A frame is open from its block mark until its last FEC block is filled, or
until the next block mark. A refused PHY block opens no frame. A write to a
row of the map that the open frame uses is refused. Writes to the other maps
are accepted during traffic and take effect for the next frame that selects
them. A write that the register file accepts just as a block mark opens a
frame on the same map lands before the frame opens, or else ends with PSLVERR
as soon as the frame opens and changes nothing, so a frame never sees a row
change.

6 Resets
========

6.1 Core reset alone
--------------------

While ``rst_n`` is low, ``car_ready`` and ``dec_valid`` are low, and every APB
access except to ID and STATUS ends with PSLVERR. A block that was leaving on
the output stream is cut without ``dec_last``, and the receiver drops it. The
core registers return to their reset values, and blocks being filled or
decoded are lost. The tone map keeps its contents. A tone-map write that ends
with PSLVERR because the core entered reset may have landed. An access that
meets a reset shorter than the access itself, beginning before ``apb_pready``
rises, is sent to the core again after the reset and can then end normally. A
reset that begins once ``apb_pready`` has risen lets the access end normally
and clears its write like any later reset. An access that starts in the first cycle
after the core reset ends is served normally.

6.2 APB reset alone
-------------------

While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low. The APB
reset is also carried into the core clock domain through a two-flop
synchronizer. For as long as the core sees it, every register of the register
map and the active permutation are held at their reset values (section 4.2).
Register writes made before the reset are lost, also those whose access had
ended normally. The tone map keeps its contents, and the sequence field of the
status word is not cleared.

Blocks being filled or decoded go on with the settings they took at their
block mark and at the start of their decoding, and blocks that start later use
the reset values. Because CTRL returns to 0, ``car_ready`` falls at the third
or fourth rising edge of ``clk`` after ``presetn`` falls and stays low until
software sets CTRL bit 0 again. A PHY block that was being received then
continues.

An access cut by ``presetn`` is dropped in the core. A tone-map write cut in
this way may have landed before the clear, but never lands after it.
``apb_pready`` stays low until the slave has left reset, and the clear ends
before the slave can take an access. An access that starts in the first cycle
after ``presetn`` rises therefore waits and is served after the clear, so a
read returns the reset value.

In functional mode a ``presetn`` pulse of any length clears the registers.
With ``scan_mode`` high the synchronizer is fed from the pin, and ``presetn``
must then stay low for at least two ``clk`` periods.

7 Flow of a block
=================

A block starts to decode once its fill has completed, the previous block has
finished decoding, and the output buffer holds no word of the block before the
previous one. A slot is refilled only after its block has finished decoding.
``car_ready`` falls while both slots are busy and the staging buffer is full.
