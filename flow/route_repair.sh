#!/bin/bash
# ------------------------------------------------------------------------------
# route_repair.sh    Electrical and timing repair on a routed database
# ------------------------------------------------------------------------------
#
# usage: route_repair.sh WORK THREADS IN OUT
#
# Run by flow/route_rounds.sh once the routing rounds have brought the
# violations below ROUTE_REPAIR_BELOW. The routed database IN is extracted
# at both corners with the kit's own rules (eco/extract.tcl), and
# eco/edit.tcl repairs it with the flow's kit and no barred family: input
# ports that drive a register get a buffer, clock nets with slow sinks are
# split (eco/clock_split.tcl), then slew and capacitance, setup and hold are
# repaired, only new and widened cells move, and the
# wires of every net whose pins changed are removed, with new guides from
# the incremental global route. The routing rounds then route those nets
# again. ROUTE_REPAIR_DONT_USE holds the flow's barred cells.

set -euo pipefail

if [ $# -ne 4 ]; then
    echo "route_repair: FAIL  usage: route_repair.sh WORK THREADS IN OUT"
    exit 1
fi
work=$1
threads=$2
in=$3
out=$4

fail() {
    echo "route_repair: FAIL  $*"
    exit 1
}

for name in PDK_ROOT FLOW_HOME ROUTE_REPAIR_DONT_USE; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -f "$in" ] || fail "no $in"
flow_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$flow_dir/.." && pwd)
logs=$work/logs/sky130hd/tdec/base
reports=$work/reports/sky130hd/tdec/base/repair
scratch=$work/results/sky130hd/tdec/base/repair
rules=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A
rc_tcl=$FLOW_HOME/platforms/sky130hd/setRC.tcl
mkdir -p "$logs" "$reports" "$scratch"

# Both corners are extracted side by side, one thread each.
for corner in max min; do
    env ECO_ODB="$in" ECO_RULES="$rules.$corner.calibre" ECO_RC_TCL="$rc_tcl" \
        ECO_SPEF="$scratch/$corner.spef.part" \
        openroad -exit -no_splash -threads 1 "$root/eco/extract.tcl" \
        > "$logs/5_2_repair_extract_$corner.log" 2>&1 &
done
rc=0
wait -n || rc=1
wait -n || rc=1
[ "$rc" -eq 0 ] || fail "extraction failed, see $logs/5_2_repair_extract_*.log"
for corner in max min; do
    [ -s "$scratch/$corner.spef.part" ] || fail "no parasitics for $corner"
    mv "$scratch/$corner.spef.part" "$scratch/$corner.spef"
done

cd "$root"
env ECO_BASE_ODB="$in" ECO_LIB_DIR="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib" \
    ECO_RC_TCL="$rc_tcl" ECO_BANNED=/dev/null ECO_CLOCK_SPLIT=1 \
    ECO_SPEF_SLOW="$scratch/max.spef" ECO_SPEF_FAST="$scratch/min.spef" \
    ECO_VIEWS="$work/views" ECO_DONT_USE="$ROUTE_REPAIR_DONT_USE" \
    ECO_OUT_ODB="$out.part" ECO_REPORTS="$reports" \
    openroad -exit -no_splash -threads "$threads" eco/edit.tcl > "$logs/5_2_repair.log" 2>&1 || \
    fail "the repair failed, see $logs/5_2_repair.log"
grep '^edit:' "$logs/5_2_repair.log"
[ -f "$out.part" ] || fail "the repair wrote no database"
mv "$out.part" "$out"
rm -f "$scratch/max.spef" "$scratch/min.spef"
