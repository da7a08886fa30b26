# tdec: HomePlug AV2 demapper and turbo decoder

`tdec` is the demapper and turbo decoder of a HomePlug AV2 powerline modem
receiver. It takes equalized OFDM carriers on a 46-bit stream, computes 3-bit
max-log LLRs from the active tone map, deinterleaves and combines them into a
two-slot channel buffer, and decodes 520-byte FEC blocks of the duo-binary
8-state turbo code with four max-log-MAP workers over parallel windows. Decoded
blocks leave on a 32-bit stream with a status word, and software controls the
block over APB3. The block is hardened flat in sky130hd at 80 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their cover are in
`doc/design_review.rst`.

## Status

Not signed off. The trial netlist is being brought up. The table below gives
each target against the measured result, with the run and commit it comes
from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Longest half-iteration | 580 cycles | open | - |
| Throughput, cap 4, early stop off | 71 Mbit/s | open | - |
| Placed WNS on `clk` | -0.625 ns | open | - |
| Metric loop slack at placement | 0.5 ns | open | - |
| Utilization at placement | 46% | open | - |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK in
`$PDK_ROOT`.

## Test command

    make ci

This runs the sign-off command's lock, design and bench checks, the own tests,
the flow through global placement, the early sign-off on the placed database
and the floorplan check. `.ci/run` calls it.
