#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# halfiter_bound.sh    Half-iteration bound at the ends of the window range
# ------------------------------------------------------------------------------
# The testbench may not override parameters, so the top is copied with another
# default WINDOW and the workload run is repeated on each copy. The workload
# decodes to the sent data at every window length, so its vectors serve both.
set -euo pipefail
cd "$(dirname "$0")/.."
limit="${LIMIT:-580}"
windows="${WINDOWS:-12 24}"
work=build/halfiter
tests/sim_models.sh "$work/models"

files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f != 'rtl/tdec.sv'))")
status=0
for window in $windows; do
  dir="$work/w$window"
  mkdir -p "$dir"
  sed "s/parameter int WINDOW = [0-9]*/parameter int WINDOW = $window/" rtl/tdec.sv > "$dir/tdec.sv"
  grep -q "parameter int WINDOW = $window" "$dir/tdec.sv" || { echo "halfiter: WINDOW not found in rtl/tdec.sv"; exit 1; }
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tdec_tb \
    --Mdir "$dir/obj" -o simv $files "$dir/tdec.sv" tb/tdec_tb.sv \
    "$work/models/sram.v" "$work/models/sdlclkp.v" > "$dir/build.log" 2>&1 \
    || { echo "halfiter: W=$window does not build (see $dir/build.log)"; exit 1; }
  "$dir/obj/simv" +test=workload +period_ns=12.5 > "$dir/run.log" 2>&1 || true
  cycles=$(awk '/^FIGURE halfiter_cycles/ {print $3}' "$dir/run.log" | tail -1)
  verdict=0
  if grep -q "^BENCH PASS" "$dir/run.log" && ! grep -q "BENCH FAIL" "$dir/run.log"; then verdict=1; fi
  if [ -z "$cycles" ]; then
    echo "halfiter: W=$window printed no halfiter_cycles (see $dir/run.log)"
    status=1
  elif [ "$verdict" != 1 ] || [ "$cycles" -gt "$limit" ]; then
    echo "halfiter: W=$window FAIL, $cycles cycles against $limit, bench: $(grep -m1 "BENCH" "$dir/run.log")"
    status=1
  else
    echo "halfiter: W=$window $cycles cycles, limit $limit, pass"
  fi
done
exit $status
