#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# power_activity.sh    Switching activity of the workload and of idle
# ------------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."
work="${POWER_WORK:-build/power}"
mkdir -p "$work"
tests/sim_models.sh "$work/models"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing --trace-saif -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module power_tb \
  --Mdir "$work/obj" -o simv $files tb/tdec_tb.sv tests/power_tb.sv \
  "$work/models/sram.v" "$work/models/sdlclkp.v" > "$work/build.log" 2>&1 \
  || { echo "power_activity: build failed (see $work/build.log)"; exit 1; }

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

"$work/obj/simv" +test=workload > "$work/run.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$work/run.log" || grep -q "BENCH FAIL" "$work/run.log"; then
  echo "power_activity: the workload run fails (see $work/run.log)"
  exit 1
fi
figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$work/run.log" | tail -1)
  [[ "$value" =~ ^[0-9]+$ ]] || { echo "power_activity: no figure $1 in $work/run.log" >&2; exit 1; }
  echo "$value"
}
steady_from=$(figure steady_from_ns)
steady_to=$(figure steady_to_ns)
idle_from=$(figure idle_from_ns)
# The bench stops at the end of its idle window, so the window ends 100 ns
# earlier, inside the run.
idle_to=$(($(figure idle_to_ns) - 100))

# ------------------------------------------------------------------------------
# Activity up to each window edge
# ------------------------------------------------------------------------------

for end in "$steady_from" "$steady_to" "$idle_from" "$idle_to"; do
  "$work/obj/simv" +test=workload +saif_file="$work/to_$end.saif" +saif_end_ns="$end" \
    > "$work/run_$end.log" 2>&1 || true
  if ! grep -q "^power_tb: activity written up to $end ns" "$work/run_$end.log" || [ ! -s "$work/to_$end.saif" ]; then
    echo "power_activity: no activity file up to $end ns (see $work/run_$end.log)"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Window tables
# ------------------------------------------------------------------------------

# Each line gives a design signal (hierarchy joined by dots, as the netlist
# names it), its toggles in the window and the share of the window it is high.
window_table() {
  awk -v scope="power_tb.bench.dut" -v from="$1" -v to="$2" '
    FNR == 1 { pass++; depth = 0 }
    { sub(/^ +/, "") }
    /^\(TIMESCALE/ { unit = $2; sub(/\)$/, "", unit); next }
    /^\(INSTANCE / { depth++; path[depth] = $2; next }
    /^\(NET/ { depth++; path[depth] = ""; next }
    /^\)/ { depth--; next }
    /\(T1 / {
      full = path[1]
      for (i = 2; i < depth; i++) full = full "." path[i]
      if (index(full ".", scope ".") != 1) next
      name = substr(full, length(scope) + 2)
      signal = substr($1, 2)
      gsub(/\\/, "", signal)
      name = (name == "" ? "" : name ".") signal
      match($0, /\(T1 [0-9]+\)/)
      high = substr($0, RSTART + 4, RLENGTH - 5)
      match($0, /\(TC [0-9]+\)/)
      toggles = substr($0, RSTART + 4, RLENGTH - 5)
      if (pass == 1) { high_from[name] = high; toggles_from[name] = toggles }
      else if (name in toggles_from) { high_to[name] = high; toggles_to[name] = toggles }
    }
    END {
      scale = unit == "1ps" ? 1000 : unit == "1ns" ? 1 : 0
      if (scale == 0) { print "power_activity: unknown time scale " unit > "/dev/stderr"; exit 1 }
      printf "window_ns %d\n", to - from
      for (name in high_to)
        printf "%s %d %.4f\n", name, toggles_to[name] - toggles_from[name], (high_to[name] - high_from[name]) / ((to - from) * scale)
    }' "$work/to_$1.saif" "$work/to_$2.saif" > "$3"
  [ "$(wc -l < "$3")" -gt 1000 ] || { echo "power_activity: $3 holds too few signals"; exit 1; }
}
window_table "$steady_from" "$steady_to" "$work/workload.activity"
window_table "$idle_from" "$idle_to" "$work/idle.activity"
echo "power_activity: workload $steady_from to $steady_to ns, idle $idle_from to $idle_to ns," \
  "$(($(wc -l < "$work/workload.activity") - 1)) signals in $work"
