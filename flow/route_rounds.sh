#!/bin/bash
# ------------------------------------------------------------------------------
# route_rounds.sh    Detailed routing continued until the count stops falling
# ------------------------------------------------------------------------------
#
# usage: route_rounds.sh WORK THREADS END_ITER PATIENCE INPUT_HASH [REPAIR_BELOW]
#
# The flow's detailed routing stage leaves route_round_0.odb after its three
# passes. A round (flow/detail_route_round.tcl) routes the best database so
# far again, and the router saves the database after every pass. This script
# follows the router's log and writes each pass into route_rounds/passes.txt
# (round, pass, violations, database under the results folder) once its
# database is complete. It stops
# the round when PATIENCE passes from pass 3 on have not taken 1% off the
# best count, when the router reaches zero or its last pass (END_ITER), and
# keeps only the best and the newest database of the round.
#
# With REPAIR_BELOW above 0, the rounds stop once a pass has fewer
# violations than that, or when they would stop as above, and
# flow/route_repair.sh repairs the best database so far
# (route_rounds/repair.odb, line "ROUND R 999999999" in passes.txt). The
# rounds then go on from the repaired database, and only passes after the
# repair count as the best from there on.
#
# A stopped run resumes: the next call starts a new round from the best
# database in passes.txt. A round that stops on pins without access
# (DRT-1231) or on nets that its connectivity check finds broken (DRT-0206)
# starts again with the wires of those nets removed
# (route_rounds/unroute.txt), three times at most. passes.txt and the
# databases belong to the stamp in route_rounds/stamp, the hash of the
# stage inputs, the settings and route_round_0.odb; another stamp clears
# them. The best database becomes 5_2_route.odb.

set -euo pipefail

if [ $# -ne 5 ] && [ $# -ne 6 ]; then
    echo "route_rounds: FAIL  usage: route_rounds.sh WORK THREADS END_ITER PATIENCE INPUT_HASH [REPAIR_BELOW]"
    exit 1
fi
work=$1
threads=$2
end_iter=$3
patience=$4
input_hash=$5
repair_below=${6:-0}

results=$work/results/sky130hd/tdec/base
logs=$work/logs/sky130hd/tdec/base
reports=$work/reports/sky130hd/tdec/base
dir=$results/route_rounds
flow_dir=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "route_rounds: FAIL  $*"
    exit 1
}

counts_in() {
    grep -E '^\[INFO DRT-0199\] +Number of violations = [0-9]+\.$' "$1" | grep -oE '[0-9]+\.$' | tr -d . || true
}

# The best pass since the repair, or of all passes before it
best_line() {
    awk '$2 == "R" { n = 0 } { line[n++] = $0 } END { for (i = 0; i < n; i++) print line[i] }' \
        "$dir/passes.txt" | sort -k3,3n | head -1
}

repair_due() {
    [ "$repair_below" -gt 0 ] && ! awk '$2 == "R" { found = 1 } END { exit !found }' "$dir/passes.txt"
}

# Repairs the best database so far; the rounds go on from the result.
repair() {
    local round=$1 start_db
    read -r _ _ _ start_db < <(best_line)
    echo "route repair after round $round: from $results/$start_db"
    local start
    start=$(date +%s)
    "$flow_dir/route_repair.sh" "$work" "$threads" "$results/$start_db" "$dir/repair.odb" || \
        fail "the repair after round $round failed"
    echo "$round R 999999999 route_rounds/repair.odb" >> "$dir/passes.txt"
    echo "route-repair $(( $(date +%s) - start )) s" >> "$work/stage_times.txt"
}

# ------------------------------------------------------------------------------
# Stamp and round 0
# ------------------------------------------------------------------------------

[ -f "$results/route_round_0.odb" ] || fail "no $results/route_round_0.odb"
[ -f "$logs/5_2_route.log" ] || fail "no $logs/5_2_route.log"
stamp=$({ echo "$input_hash $end_iter $patience"; sha256sum < "$results/route_round_0.odb"; } | sha256sum | cut -c1-64)
if [ "$stamp" != "$(cat "$dir/stamp" 2>/dev/null)" ]; then
    rm -rf "$dir"
    mkdir -p "$dir"
    count=$(counts_in "$logs/5_2_route.log" | tail -1)
    [ -n "$count" ] || fail "no violation count in $logs/5_2_route.log"
    echo "0 2 $count route_round_0.odb" > "$dir/passes.txt"
    echo "$stamp" > "$dir/stamp"
fi

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

while [ ! -f "$dir/done" ]; do
    read -r _ _ best_count start_db < <(best_line)
    start_db=$results/$start_db
    [ -f "$start_db" ] || fail "best database $start_db is missing"
    round=$(( $(cut -d' ' -f1 "$dir/passes.txt" | sort -n | tail -1) + 1 ))
    if repair_due && { [ "$best_count" -eq 0 ] || [ "$best_count" -lt "$repair_below" ]; }; then
        repair $(( round - 1 ))
        continue
    fi
    if [ "$best_count" -eq 0 ]; then
        touch "$dir/done"
        break
    fi
    snapshots=$dir/round_$round
    log=$logs/5_2_route_round_$round.log
    mkdir -p "$snapshots"
    echo "route round $round: from $start_db ($best_count violations)"
    start=$(date +%s)
    env ROUTE_IN="$start_db" ROUTE_OUT="$snapshots/final.odb" ROUTE_END_ITER="$end_iter" \
        ROUTE_DRC="$reports/5_route_drc_round_$round.rpt" ROUTE_SNAPSHOTS="$snapshots" \
        ROUTE_UNROUTE="$dir/unroute.txt" openroad -exit -no_splash -threads "$threads" "$flow_dir/detail_route_round.tcl" \
        > "$log" 2>&1 &
    router=$!
    trap 'kill $router 2>/dev/null || true' EXIT

    recorded=0
    stale=0
    stopped=0
    again=0
    to_repair=0
    while true; do
        running=1
        if ! kill -0 "$router" 2>/dev/null; then
            running=0
            rc=0
            wait "$router" || rc=$?
            # A pin without access (DRT-1231) stops the router on a routed
            # database: its net loses its wires in the next round, three
            # times at most.
            pins=$(grep -oE '^\[ERROR DRT-1231\] Pin .* does not have access point' "$log" | \
                   sed -E 's/^\[ERROR DRT-1231\] Pin (.*) does not have access point$/\1/' || true)
            # A net whose wires no longer reach one of its pins after a pass
            # stops the router in its connectivity check (DRT-0206). Such a
            # net is routed anew in the same way.
            if grep -q '^\[ERROR DRT-0206\]' "$log"; then
                nets=$(grep -E '^Error: .* [0-9]+ pins? not visited' "$log" | \
                       sed -E 's/^Error: (.*) [0-9]+ pins? not visited.*$/net \1/' || true)
                pins=$(printf '%s\n%s' "$pins" "$nets" | sed '/^$/d')
            fi
            if [ "$rc" -ne 0 ] && [ -n "$pins" ] && [ "$(cat "$dir/retries" 2>/dev/null || echo 0)" -lt 3 ]; then
                echo "$pins" >> "$dir/unroute.txt"
                echo $(( $(cat "$dir/retries" 2>/dev/null || echo 0) + 1 )) > "$dir/retries"
                echo "route round $round: $(echo "$pins" | wc -l) pins without access or nets broken, routed anew"
                again=1
                break
            fi
            [ "$rc" -eq 0 ] || fail "round $round: the router failed ($rc), see $log"
        fi
        mapfile -t counts < <(counts_in "$log")
        # A pass's database is complete once the next pass has started, or
        # once the router has ended.
        started=$(grep -cE '^\[INFO DRT-0195\] Start [0-9]+(st|nd|rd|th) optimization iteration' "$log" || true)
        complete=$(( running ? started - 1 : ${#counts[@]} ))
        while [ "$recorded" -lt "$complete" ] && [ "$recorded" -lt "${#counts[@]}" ]; do
            pass=$recorded
            count=${counts[$pass]}
            db=route_rounds/round_$round/drt_iter$pass.odb
            if [ ! -f "$results/$db" ]; then
                [ "$running" -eq 0 ] && [ "$pass" -eq $(( ${#counts[@]} - 1 )) ] || \
                    fail "round $round: no database for pass $pass"
                db=route_rounds/round_$round/final.odb
                [ -f "$results/$db" ] || fail "round $round: no final database"
            fi
            read -r _ _ best_count _ < <(best_line)
            echo "$round $pass $count $db" >> "$dir/passes.txt"
            echo "route round $round pass $pass: $count violations"
            if [ "$pass" -ge 3 ]; then
                if [ $(( count * 100 )) -lt $(( best_count * 99 )) ]; then
                    stale=0
                else
                    stale=$(( stale + 1 ))
                fi
            fi
            # Only the best and the newest database of the round are kept.
            read -r _ _ _ keep < <(best_line)
            # Only the passes recorded before this one are candidates, since
            # the router may have written later ones already.
            for (( old_pass = 0; old_pass < pass; old_pass++ )); do
                old=route_rounds/round_$round/drt_iter$old_pass.odb
                [ "$old" = "$keep" ] || rm -f "$results/$old"
            done
            recorded=$(( recorded + 1 ))
        done
        if [ "$running" -eq 0 ]; then
            [ "$recorded" -eq "${#counts[@]}" ] || fail "round $round: passes left unrecorded"
            if repair_due; then
                to_repair=1
            else
                touch "$dir/done"
            fi
            break
        fi
        read -r _ _ best_count _ < <(best_line)
        if repair_due && [ "$best_count" -lt "$repair_below" ]; then
            echo "route round $round: $best_count violations, below $repair_below, stopped for the repair"
            to_repair=1
        elif [ "$stale" -ge "$patience" ]; then
            echo "route round $round: $patience passes without 1% off the best count, stopped"
            if repair_due; then
                to_repair=1
            else
                stopped=1
                touch "$dir/done"
            fi
        fi
        if [ "$to_repair" -eq 1 ] || [ "$stopped" -eq 1 ]; then
            kill "$router" 2>/dev/null || true
            wait "$router" 2>/dev/null || true
            break
        fi
        sleep 20
    done
    trap - EXIT
    echo "route-round-$round $(( $(date +%s) - start )) s" >> "$work/stage_times.txt"
    [ "$stopped" -eq 1 ] && break
    [ "$again" -eq 1 ] && continue
    [ "$to_repair" -eq 1 ] && repair "$round"
done

read -r round pass best_count best_db < <(best_line)
best_db=$results/$best_db
[ -f "$best_db" ] || fail "best database $best_db is missing"
echo "route rounds: round $round pass $pass kept, $best_count violations"
cp "$best_db" "$results/5_2_route.odb"
echo "$best_count" > "$results/5_2_route.count"
