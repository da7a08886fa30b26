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
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$out/sram.v"
grep -q "parameter VERBOSE = 0 ;" "$out/sram.v" || { echo "sim_models: VERBOSE not found in $sram"; exit 1; }

cat > "$out/sdlclkp.v" <<'MODEL'
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
