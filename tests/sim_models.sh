#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_models.sh    Run-time simulation models for own tests
# ------------------------------------------------------------------------------
# Writes into $1 a copy of the SRAM model that does not print every access, and
# a behavioural model of the clock-gate cell for Verilator, which cannot read
# the kit's primitive-based cell models.
set -euo pipefail
out="$1"
mkdir -p "$out"

sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
[ -f "$sram" ] || { echo "sim_models: $sram not found"; exit 1; }
# Icarus wants the array declared ahead of its first use, so it is moved up.
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD = /a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$sram" > "$out/sram.v"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/sram.v")" = 1 ] || { echo "sim_models: memory array not found in $sram"; exit 1; }
grep -q "parameter VERBOSE = 0 ;" "$out/sram.v" || { echo "sim_models: VERBOSE not found in $sram"; exit 1; }

cat > "$out/sdlclkp.v" <<'MODEL'
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
