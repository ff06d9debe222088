#!/bin/sh
# ECO AFTER A STALL
# Usage: eco_fallback.sh LOG RESULTS_DIR [REASON]
# When the stall guard (stall_guard.sh) has ended the ECO (eco.tcl) in a route,
# or the ECO has ended itself there (REASON, for the log's line),
# the routes that it finished and checked stand in LOG as FLW-0988 lines, each
# with its database 6_0_eco_route<N>.odb and .sdc in RESULTS_DIR. The one that
# eco.tcl's RESULT would choose among them becomes 6_0_eco_final: the fewest of
# the three misses (setup, hold, a pin over its limit), then the best worst
# slack, then the earlier route. No finished route, or a line that does not
# parse, fails.
set -eu
log=$1
results=$2
reason=${3:-after its log stood still}
[ -f "$log" ] || { echo "eco_fallback.sh: no log $log" >&2; exit 1; }

lines=$(grep 'FLW-0988\] route ' "$log" || true)
[ -n "$lines" ] || { echo "eco_fallback.sh: no finished route in $log" >&2; exit 1; }

chosen=$(printf '%s\n' "$lines" | awk '
    {
        if (match($0, /route [0-9]+: worst setup slack -?[0-9.]+ ns.*, hold -?[0-9.]+ ns, [0-9]+ pins over their limits$/) == 0) {
            print "unparsed: " $0 > "/dev/stderr"; bad = 1; next
        }
        round = $4; sub(/:$/, "", round)
        setup = $8
        for (i = 1; i <= NF; i++) if ($i == "hold") hold = $(i + 1)
        over = $(NF - 4)
        misses = (setup < 0) + (hold < 0) + (over > 0)
        worst = (setup < hold) ? setup : hold
        if (best == "" || misses < best_misses || (misses == best_misses && worst > best_worst)) {
            best = round; best_misses = misses; best_worst = worst
        }
    }
    END { if (bad) exit 1; print best }')

for kind in odb sdc; do
    [ -f "$results/6_0_eco_route$chosen.$kind" ] || { echo "eco_fallback.sh: no $results/6_0_eco_route$chosen.$kind" >&2; exit 1; }
done
cp "$results/6_0_eco_route$chosen.odb" "$results/6_0_eco_final.odb"
cp "$results/6_0_eco_route$chosen.sdc" "$results/6_0_eco_final.sdc"
echo "[WARNING FLW-0986] the ECO was ended in a route $reason; route $chosen of those finished becomes 6_0_eco_final" | tee -a "$log"
