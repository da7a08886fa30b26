#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# xprop_reset.sh    Four-state simulation of the first block after reset
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/xprop
tests/sim_models.sh "$work/models"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb $files tests/xprop_tb.sv \
  "$work/models/sram.v" "$work/models/sdlclkp.v" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "xprop: build failed"; exit 1; }
timeout 1200 vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1 || true
grep -m5 "XPROP" "$work/run.log" || true
if grep -q "^XPROP PASS" "$work/run.log" && ! grep -q "XPROP FAIL" "$work/run.log"; then
  exit 0
fi
echo "xprop: FAIL (see $work/run.log)"
exit 1
