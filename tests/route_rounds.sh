#!/bin/bash
# ------------------------------------------------------------------------------
# route_rounds.sh    Test of flow/route_rounds.sh with a stand-in router
# ------------------------------------------------------------------------------
#
# usage: tests/route_rounds.sh [SCRIPT]
#
# Runs the rounds script (default flow/route_rounds.sh) in a scratch work
# folder, with an "openroad" on PATH that prints the violation counts it is
# given, one pass at a time, and writes a database after each pass as the
# router does. The script's poll of 20 s is cut to 1 s in a scratch copy.
# Each case checks the passes recorded, the database kept and the exit code.

set -uo pipefail

script=$(realpath "${1:-flow/route_rounds.sh}")
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

fail() {
    echo "route_rounds test: FAIL  $*"
    failures=$((failures + 1))
}

mkdir -p "$scratch/bin" "$scratch/flow"
if [ "$(grep -c '^        sleep 20$' "$script")" -ne 1 ]; then
    echo "route_rounds test: FAIL  no single poll of 20 s in $script"
    exit 1
fi
sed 's/^        sleep 20$/        sleep 1/' "$script" > "$scratch/flow/route_rounds.sh"
chmod +x "$scratch/flow/route_rounds.sh"
touch "$scratch/flow/detail_route_round.tcl"

# The stand-in repair writes what it started from; ROUTE_REPAIR_FAIL makes
# it fail.
cat > "$scratch/flow/route_repair.sh" <<'EOF'
#!/bin/bash
[ -z "${ROUTE_REPAIR_FAIL:-}" ] || exit 1
echo "repaired $(cat "$3")" > "$4"
EOF
chmod +x "$scratch/flow/route_repair.sh"

# The stand-in router: ROUTER_COUNTS gives one count a pass, ROUTER_SLEEP the
# time a pass takes, and ROUTER_EXIT the exit code after the last count.
cat > "$scratch/bin/openroad" <<'EOF'
#!/bin/bash
# ROUTER_NO_ACCESS names a pin that has no access point until it is listed
# in ROUTE_UNROUTE, and ROUTER_BROKEN_NET a net that fails the connectivity
# check after pass 0 until it is listed there as "net NAME".
if [ -n "${ROUTER_NO_ACCESS:-}" ] && ! grep -qxF "$ROUTER_NO_ACCESS" "$ROUTE_UNROUTE" 2>/dev/null; then
    echo "[INFO DRT-0195] Start 0th optimization iteration."
    echo "[ERROR DRT-1231] Pin $ROUTER_NO_ACCESS does not have access point"
    exit 1
fi
if [ -n "${ROUTER_BROKEN_NET:-}" ] && ! grep -qxF "net $ROUTER_BROKEN_NET" "$ROUTE_UNROUTE" 2>/dev/null; then
    echo "[INFO DRT-0195] Start 0th optimization iteration."
    echo "Error: $ROUTER_BROKEN_NET 1 pin not visited #guides = 162"
    echo "Error: checkConnectivity break, net $ROUTER_BROKEN_NET"
    echo "[ERROR DRT-0206] checkConnectivity error."
    exit 1
fi
pass=0
for count in $ROUTER_COUNTS; do
    echo "[INFO DRT-0195] Start ${pass}th optimization iteration."
    sleep "$ROUTER_SLEEP"
    echo "[INFO DRT-0199]   Number of violations = $count."
    if [ "$count" -eq 0 ] || [ "$pass" -ge "$ROUTE_END_ITER" ]; then
        break
    fi
    echo "pass $pass" > "$ROUTE_SNAPSHOTS/drt_iter$pass.odb"
    pass=$((pass + 1))
done
[ "${ROUTER_EXIT:-0}" -eq 0 ] || exit "$ROUTER_EXIT"
echo "final" > "$ROUTE_OUT"
EOF
chmod +x "$scratch/bin/openroad"

work=$scratch/work
results=$work/results/sky130hd/tdec/base
logs=$work/logs/sky130hd/tdec/base
mkdir -p "$results" "$logs" "$work/reports/sky130hd/tdec/base"
echo "round 0" > "$results/route_round_0.odb"
echo "[INFO DRT-0199]   Number of violations = 70214." > "$logs/5_2_route.log"

# $1 case, $2 counts, $3 seconds a pass, $4 stamp, $5 expected exit code,
# $6 expected kept count (or, for a failure, the start of its message),
# $7 expected kept content
run_case() {
    local name=$1 counts=$2 seconds=$3 stamp=$4 want_rc=$5 want_count=$6 want_db=$7
    rm -f "$results/5_2_route.odb" "$results/5_2_route.count"
    PATH=$scratch/bin:$PATH ROUTER_COUNTS=$counts ROUTER_SLEEP=$seconds \
        "$scratch/flow/route_rounds.sh" "$work" 4 40 3 "$stamp" ${REPAIR_BELOW:-} > "$scratch/$name.log" 2>&1
    local rc=$?
    if [ "$rc" -ne "$want_rc" ]; then
        fail "$name: exit code $rc, expected $want_rc"
        sed 's/^/    /' "$scratch/$name.log"
        return
    fi
    if [ "$want_rc" -ne 0 ]; then
        if grep -q "^route_rounds: FAIL  $want_count" "$scratch/$name.log"; then
            echo "route_rounds test: pass  $name (fails as expected)"
        else
            fail "$name: no failure line '$want_count'"
            sed 's/^/    /' "$scratch/$name.log"
        fi
        return
    fi
    if [ "$(cat "$results/5_2_route.count" 2>/dev/null)" != "$want_count" ]; then
        fail "$name: kept count $(cat "$results/5_2_route.count" 2>/dev/null), expected $want_count"
    elif [ "$(cat "$results/5_2_route.odb" 2>/dev/null)" != "$want_db" ]; then
        fail "$name: kept database '$(cat "$results/5_2_route.odb" 2>/dev/null)', expected '$want_db'"
    else
        echo "route_rounds test: pass  $name"
    fi
}

# The count stops falling: passes 5 to 7 each take under 1% off, and the
# router is stopped after pass 7, which is kept.
run_case stale "70000 70000 70000 40000 30000 29900 29800 29700 29600 1000" 2 one 0 29700 "pass 7"
if grep -q " 8 " "$results/route_rounds/passes.txt"; then
    fail "stale: pass 8 recorded after the stop"
fi
if pgrep -f "$scratch/bin/openroad" > /dev/null; then
    fail "stale: the router still runs after the stop"
fi
if [ "$(find "$results/route_rounds/round_1" -name 'drt_iter*.odb' | wc -l)" -ne 1 ]; then
    fail "stale: more than the best and newest database kept"
fi

# A finished run stays finished.
run_case done "" 0 one 0 29700 "pass 7"

# A resumed run starts from the best pass and ends at zero violations,
# whose database is the router's final one.
rm -f "$results/route_rounds/done"
run_case resume "29700 29700 29700 20000 0" 0.5 one 0 0 "final"
if ! grep -q "^route round 2: from .*round_1/drt_iter7.odb" "$scratch/resume.log"; then
    fail "resume: round 2 did not start from round 1's pass 7"
fi

# A new stamp clears the passes.
run_case stamp "60000 60000 60000 50000" 0.2 two 0 50000 "pass 3"
if grep -q "^1 7 " "$results/route_rounds/passes.txt"; then
    fail "stamp: passes of the old stamp kept"
fi

# A pin without access stops the round once; the next round lists it and
# ends at zero violations.
rm -f "$results/route_rounds/done"
ROUTER_NO_ACCESS='u_ilv/index_pos\[4\]$_DFFE_PN0P_/RESET_B' \
    run_case access "50000 50000 50000 0" 0.2 two 0 0 "final"
if ! grep -qxF 'u_ilv/index_pos\[4\]$_DFFE_PN0P_/RESET_B' "$results/route_rounds/unroute.txt" 2>/dev/null; then
    fail "access: the pin is not listed for the next round"
fi

# A net that fails the connectivity check stops the round once; the next
# round lists it and ends at zero violations.
ROUTER_BROKEN_NET='apb_pwdata[15]' \
    run_case broken "50000 50000 50000 0" 0.2 five 0 0 "final"
if ! grep -qxF 'net apb_pwdata[15]' "$results/route_rounds/unroute.txt" 2>/dev/null; then
    fail "broken: the net is not listed for the next round"
fi

# The rounds stop once a pass is below the repair's threshold; the repair
# starts from that pass, and the rounds go on from the repaired database
# until the count stops falling. Passes before the repair no longer count.
REPAIR_BELOW=15000 run_case repair "70000 70000 70000 40000 14000 13000 12990 12980 12970" 0.2 six 0 12970 "pass 8"
if ! grep -q "^route repair after round 1: from .*/round_1/drt_iter4.odb" "$scratch/repair.log"; then
    fail "repair: the repair did not start from round 1's pass 4"
fi
if ! grep -q "^route round 2: from .*/route_rounds/repair.odb" "$scratch/repair.log"; then
    fail "repair: round 2 did not start from the repaired database"
fi
if grep -q "^1 5 " "$results/route_rounds/passes.txt"; then
    fail "repair: round 1 went on after its pass below the threshold"
fi
if [ "$(cat "$results/route_rounds/repair.odb" 2>/dev/null)" != "repaired pass 4" ]; then
    fail "repair: the repaired database did not come from pass 4"
fi
# A repair after the rounds stop without reaching the threshold, and one
# that fails
REPAIR_BELOW=100 run_case late "60000 60000 60000 50000 49900 49800 49700" 0.2 seven 0 49700 "pass 6"
if ! grep -q "^route repair after round 1: from .*/round_1/drt_iter6.odb" "$scratch/late.log"; then
    fail "late: the repair did not follow the stopped round"
fi
ROUTE_REPAIR_FAIL=1 REPAIR_BELOW=100 run_case repair_fails "60000 60000 60000 50000 49900 49800 49700" 0.2 eight 1 "the repair after round 1 failed" -

# A failing router fails the script.
rm -f "$results/route_rounds/done"
ROUTER_EXIT=3 run_case router "" 0 three 1 "round 1: the router failed" -
# A log without a count fails the script.
echo "no count" > "$logs/5_2_route.log"
run_case log "5 5 5 0" 0 four 1 "no violation count" -

if [ "$failures" -gt 0 ]; then
    echo "route_rounds test: FAIL  $failures cases"
    exit 1
fi
echo "route_rounds test: PASS"
