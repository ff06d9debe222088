#!/bin/sh
# PATCH AFTER A STOPPED ROUTER
# Usage: patch_fallback.sh LOG RESULTS_DIR
# When the patch (patch.tcl) has ended itself in a route after a stopped
# antenna repair on the global route (FLW-0927, guide_antennas.tcl), the routes
# that it measured stand in LOG as FLW-0958 lines: the ECO's chosen route
# (6_0_eco_final), the patched route (6_0_patch_1) and those of later rounds
# (6_0_patch_<N>), each with its .odb and .sdc in RESULTS_DIR. The one that
# patch.tcl's RESULT would choose among them becomes 6_1_fill: the fewest of
# the three misses (setup, hold, a pin over its limit), then the better worst
# slack, and on a tie the later route. No measured route, or a line that does
# not parse, fails.
set -eu
log=$1
results=$2
[ -f "$log" ] || { echo "patch_fallback.sh: no log $log" >&2; exit 1; }

lines=$(grep 'FLW-0958\] ' "$log" || true)
[ -n "$lines" ] || { echo "patch_fallback.sh: no measured route in $log" >&2; exit 1; }

chosen=$(printf '%s\n' "$lines" | awk '
    {
        if (match($0, /FLW-0958\] (chosen route|patched route|patched route, round [0-9]+): worst setup slack -?[0-9.]+ ns.*, hold -?[0-9.]+ ns, [0-9]+ pins over their limits$/) == 0) {
            print "unparsed: " $0 > "/dev/stderr"; bad = 1; next
        }
        if ($0 ~ /chosen route:/) name = "6_0_eco_final"
        else if ($0 ~ /patched route:/) name = "6_0_patch_1"
        else { name = $0; sub(/.*round /, "", name); sub(/:.*/, "", name); name = "6_0_patch_" name }
        for (i = 1; i <= NF; i++) {
            if ($i == "slack") setup = $(i + 1)
            if ($i == "hold") hold = $(i + 1)
        }
        over = $(NF - 4)
        misses = (setup < 0) + (hold < 0) + (over > 0)
        worst = (setup < hold) ? setup : hold
        if (best == "" || misses < best_misses || (misses == best_misses && worst >= best_worst)) {
            best = name; best_misses = misses; best_worst = worst
        }
    }
    END { if (bad) exit 1; print best }')

for kind in odb sdc; do
    [ -f "$results/$chosen.$kind" ] || { echo "patch_fallback.sh: no $results/$chosen.$kind" >&2; exit 1; }
done
cp "$results/$chosen.odb" "$results/6_1_fill.odb"
cp "$results/$chosen.sdc" "$results/6_1_fill.sdc"
echo "[WARNING FLW-0926] the patch was ended in a route after the global router stopped; $chosen becomes 6_1_fill.odb" | tee -a "$log"
