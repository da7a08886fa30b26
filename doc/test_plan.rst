==============================================================================
test_plan.rst    Bench runs and own tests of tdec
==============================================================================

1 Verification
==============

The block is checked against the reference model (``model/tdec_model.py``) by
the self-checking top-level testbench ``tb/tdec_tb.sv``. The model turns each
case's carriers into FEC blocks and decodes every block on its own, from
uniform boundary metrics. ``model/gen_cases.py`` writes the carriers, tone
maps, register values and expected words of each case into ``tests/cases/``
(``make cases``), and refuses a case that does not show what it is meant to
show, for example a block that would decode alike from random starting
metrics.

The testbench compares every data word with the model, and the status word in
its fields ``half_iterations``, ``early_stop``, ``phy_last``, ``robo``,
``map`` and zero. The sequence number must count up by one from 1 after each
core reset, and ``halfiter_max`` must lie between 520 and 580 cycles. After
the traffic of a case, BLOCKS, LAST, DROPS, ABORTS and SYMS must read the
counts of the model. At the ports, ``car_ready`` and ``dec_valid`` must stay
low in core reset, ``car_ready`` while CTRL bit 0 is low, ``apb_pready`` and
``apb_pslverr`` in APB reset, and an output word must hold while ``dec_ready``
is low.

2 Runs
======

A bench run is selected by the plusargs listed in ``design.json`` and passes
when it ends with ``BENCH PASS``. Own tests run with ``make own-tests``. The
table gives every run and own test, with what it shows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run or test
     - What it shows
   * - ``+test=workload``
     - Six 4096-QAM blocks at rate 1/2 and four iterations decode bit-exact at
       full load. It gives the throughput figure and the idle window for power.
   * - ``+test=mods +seed=1``
     - Tone codes 0 to 8 on one map at rate 16/21, with carriers that straddle
       two blocks and the padding, random input gaps and random ``dec_ready``.
   * - ``+test=rates``
     - Rates 1/2 and 16/18, the 16/18 block in the slot of a rate 1/2 block.
       Then, after both resets and with FRAME 0x201, a write of tone-map row
       146 (map 1) meets the block mark of a map 1 frame 3 to 10 ``clk``
       cycles after its setup phase, followed by 1 to 20 carriers and then
       none, at 24 points. Every tone-map access must end within the bound of
       the tone-map port given in "Ports, registers and reset behaviour of
       tdec", section 5.1, and the row must hold the new value after a normal
       end and the old one after PSLVERR. A write to map 1 is then refused, a
       block mark on the masked map 0 ends the frame, and ABORTS counts the
       frames cut. A write still open 400 ``pclk`` cycles after the bound
       fails the run and is released by a core reset.
   * - ``+test=robo``
     - High-speed and standard ROBO copies summed, a mini-ROBO PHY block
       refused, one-carrier PHY blocks in every ROBO mode abandoned by the next
       mark.
   * - ``+test=perm3``
     - Register reset values, every refused value, and decoding with P0 = 19 (3
       mod 4). Then, from an active permutation with P0 = 41 and every Q = 0
       mod 4, Q(1) and Q(2) are restaged one at a time. Each write ends without
       PSLVERR, a PLOAD after the first is refused, the blocks decoded before
       the final PLOAD use the old permutation and the block after it the new
       one.
   * - ``+test=frames``
     - Blocks abandoned by an early block mark, carriers dropped for their
       index, CTRL off and on, tone-map writes to the map in use and to others
       inside a frame, FRAME changed inside a frame.
   * - ``+test=early +stall=15000``
     - Blocks that differ in a few bits stop at half-iteration 1 or 2.
       ``dec_ready`` is held low until 15,000 cycles after the first word, more
       than two block decode times. Blocks 1 to 3 must fill behind the held
       block, and all four leave intact and in order.
   * - ``+test=early_cap +verilator+rand+reset+2 +verilator+seed+4``
     - Every variable and SRAM word starts random. Blocks at a cap of one
       iteration without early stop, first after power-up, then after a block
       that stopped early at a cap of 15, then after another one-iteration
       block, match the model's decoding of each block alone. Then three
       blocks of 16- to 4096-QAM carriers at gains 4 to 40 and a cap of one
       iteration, with their levels scaled by 0.95 to 1.25 so that about a
       third of the carriers lie at or beyond an outer level. The case is
       refused unless each of these blocks decodes differently when the level
       weights (j + 1) of the max-log metric are left out.
   * - ``+test=backpressure +case=workload +seed=3 +stall=15000``
     - The same hold with the six-block workload at four iterations, where
       block 4 must not fill while block 0 waits, then ``dec_ready`` low for
       stretches of 1,500 to 4,000 cycles. FRAME is changed and the map in use
       written while a frame is held.
   * - ``+test=core_reset +case=lowsnr +seed=5``
     - ``rst_n`` pulses across tone-map writes, a long core reset while a block
       leaves, accesses in core reset and in the first cycle after it. FRAME
       map 2, DECODE cap 6 and another permutation written before a ``rst_n``
       pulse read back as reset values, and the next frame decodes with the
       reset values. Both resets with ``scan_mode`` high, then a tone-map
       write against a block mark on its map, which must be refused or land
       before the frame opens.
   * - ``+test=apb_reset +seed=9``
     - ``presetn`` alone while block 0 decodes at cap 6 with map 2 and P0 = 19,
       and block 1 of the same PHY block fills. Block 0 keeps its settings,
       every register reads its reset value from the first access after
       ``presetn`` rises, ``car_ready`` stays low until CTRL is written, and
       block 1 and the next PHY block decode with the reset values. Then
       ``presetn`` at eight points of a register write. Then ``presetn``
       pulses of 10 to 70 ns at six release phases, each followed at once by
       a STATUS read that must return 0 without PSLVERR, and a DECODE read
       that must return its reset value, and ``rst_n`` pulses at five phases,
       with STATUS taken at the third or fourth ``pclk`` edge after ``rst_n``
       falls, which must read 1, and at the fifth to seventh edge after it
       rises, which must read 0.
   * - ``+test=random +case=lowsnr +seed=2``
     - Blocks that do not converge, so that every extrinsic value reaches the
       output, with random input gaps and random ``dec_ready``.
   * - ``make model-check``
     - The model against its own rules: trellis and permutation, encoder and
       fill order, demapper, front end, noiseless decoding, and a bit error
       rate curve at W = 12 and 24.
   * - ``tests/halfiter_bound.sh``
     - The workload at W = 12 and W = 24, every half-iteration within 580
       cycles.
   * - ``tests/xprop_reset.sh``
     - Icarus, four-state, SRAMs unknown from power-up. Block 0 of
       ``early_cap`` decodes at a cap of one iteration. No control output is
       unknown after reset, no bit of ``dec_data`` or ``dec_last`` is unknown
       while ``dec_valid`` is high, and the words equal the model's. It takes
       about 20 s.
   * - ``tests/route_rounds.sh``
     - The flow's detailed routing rounds (``flow/route_rounds.sh``) with a
       stand-in router that prints given counts: the stop after three passes
       without 1% off the best count, a finished run left as it is, a resumed
       run from the best pass to zero violations, a new stamp that clears the
       passes, a pin without access that is listed for the next round, and
       failures on a failing router and on a log without a count. It takes
       about 20 s. A copy of the script whose stop never fires fails it in
       four cases, and one that does not list the pin in two.

3 Limits
========

While block 0 waits in the output buffer, only block 1 can finish decoding,
because block 2 starts only when block 0 has left. The stall runs therefore
check that blocks 2 and 3 have filled, not that they have decoded.

The random start of the ``early_cap`` run takes a fixed seed, so every run of
the bench sees the same power-up contents.
