#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift.sh    Shift simulation through every scan chain
# ------------------------------------------------------------------------------
# Usage: tests/scan_shift.sh [DATABASE.odb | NETLIST.v] [CHAIN_DESCRIPTION]
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/sky130hd/tdec/base
design="${1:-$results/6_final.odb}"
chains="${2:-build/flow/reports/sky130hd/tdec/base/scan_chains.txt}"
work="${SCAN_SHIFT_WORK:-build/scan_shift}"
mkdir -p "$work"

fail() {
  echo "scan_shift: FAIL  $*"
  exit 1
}

[ -f "$design" ] || fail "no design at $design"
[ -f "$chains" ] || fail "no chain description at $chains"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

start=$(date +%s)
case "$design" in
  *.odb)
    netlist="$work/netlist.v"
    echo "read_db $design
          write_verilog $netlist" > "$work/write_netlist.tcl"
    openroad -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { tail -5 "$work/write_netlist.log"; fail "netlist not written from $design"; }
    ;;
  *.v)
    netlist="$design"
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# Lockup latches are listed in the description but add no shift cycle.
lengths=$(awk '!/^#/ && NF == 4 && $3 !~ /^scan_lockup_/ { count[$1]++ }
               END { for (k = 0; k < 8; k++) printf "+length%d=%d ", k, count[k] }' "$chains")
for k in 0 1 2 3 4 5 6 7; do
  case "$lengths" in
    *"+length$k=0 "*) fail "chain $k missing from $chains" ;;
  esac
done
echo "scan_shift: chain lengths $lengths"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Cells come from the kit's Liberty functions, whose flops update by
# nonblocking assignment, so that data never races a gated clock. The clock
# gates have no function there and come from scan_cells.v.
liberty="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "cell models not written"; }
tests/sim_models.sh "$work/models"

# Cells without a signal pin, such as taps and fill, get an empty module.
grep -ohE '^module [A-Za-z0-9_]+' "$work/cells.v" tests/scan_cells.v | awk '{print $2}' | sort -u > "$work/modeled.txt"
echo sky130_sram_2kbyte_1rw1r_32x512_8 >> "$work/modeled.txt"
grep -oE '^ *sky130_[A-Za-z0-9_]+ ' "$netlist" | tr -d ' ' | sort -u > "$work/used.txt"
: > "$work/stubs.v"
for cell in $(grep -vxF -f "$work/modeled.txt" "$work/used.txt" || true); do
  case "$cell" in
    *__tap*|*__fill_*|*__decap_*) echo "module $cell (); endmodule" >> "$work/stubs.v" ;;
    *) fail "no model for $cell" ;;
  esac
done

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Verilator is two-state. Every flop starts from a seeded random value, so a
# flop that does not shift shows as wrong bits rather than as X. Icarus runs
# the same bench in four states and reports X, in 15 to 20 minutes.
sources="tests/scan_shift_tb.sv $netlist $work/cells.v tests/scan_cells.v $work/stubs.v $work/models/sram.v"
prepared=$(date +%s)
case "${SCAN_SHIFT_SIMULATOR:-verilator}" in
  verilator)
    rm -rf "$work/verilator"
    verilator --binary --timing -j 4 --build-jobs 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
      --Mdir "$work/verilator" --top-module scan_shift_tb -o scan_shift $sources > "$work/build.log" 2>&1 \
      || { tail -20 "$work/build.log"; fail "build failed"; }
    built=$(date +%s)
    timeout 1800 "$work/verilator/scan_shift" +verilator+rand+reset+2 +verilator+seed+1901 $lengths \
      > "$work/run.log" 2>&1 || true
    ;;
  icarus)
    iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb $sources > "$work/build.log" 2>&1 \
      || { tail -20 "$work/build.log"; fail "build failed"; }
    built=$(date +%s)
    timeout 3600 vvp -n "$work/scan_shift.vvp" $lengths > "$work/run.log" 2>&1 || true
    ;;
  *)
    fail "unknown simulator $SCAN_SHIFT_SIMULATOR"
    ;;
esac
grep "^SCAN" "$work/run.log" || true
echo "scan_shift: netlist and models $((prepared - start)) s, build $((built - prepared)) s, shift $(($(date +%s) - built)) s"
if grep -q "^SCAN PASS  all 8 chains" "$work/run.log" && ! grep -q "SCAN FAIL" "$work/run.log"; then
  echo "scan_shift: PASS"
  exit 0
fi
fail "see $work/run.log"
