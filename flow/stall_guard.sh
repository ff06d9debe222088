#!/bin/sh
# STALL GUARD
# Usage: stall_guard.sh LOG MINUTES COMMAND...
# Runs COMMAND in a session of its own and ends that session when LOG has not
# grown for MINUTES minutes; the exit status is then 124, and COMMAND's own
# status otherwise. The clean checkout's run T33 sat 45 minutes in one worker
# of the detailed router's third guides-tiles iteration, with the log
# unchanged and one thread busy, in the fourth route of the unit's ECO; the
# router's iterations log every tenth of their work, seconds to minutes apart.
set -eu
log=$1
minutes=$2
shift 2
case $minutes in
    ''|*[!0-9]*) echo "stall_guard.sh: MINUTES must be a whole number, not '$minutes'" >&2; exit 2 ;;
esac
[ "$#" -gt 0 ] || { echo "stall_guard.sh: no command" >&2; exit 2; }

setsid "$@" &
pid=$!
trap 'kill -TERM "-$pid" 2>/dev/null || true; exit 143' INT TERM

# The log is looked at every ten seconds, so that a short command ends at once.
size=-1
still=0
while kill -0 "$pid" 2>/dev/null; do
    sleep 10
    now=$(stat -c %s "$log" 2>/dev/null || echo -1)
    if [ "$now" = "$size" ]; then
        still=$((still + 10))
    else
        still=0
        size=$now
    fi
    if [ "$still" -ge $((minutes * 60)) ]; then
        echo "stall_guard.sh: $log unchanged for $minutes minutes; the stage is ended" >&2
        kill -TERM "-$pid" 2>/dev/null || true
        sleep 10
        kill -KILL "-$pid" 2>/dev/null || true
        wait "$pid" 2>/dev/null || true
        exit 124
    fi
done
status=0
wait "$pid" || status=$?
exit "$status"
