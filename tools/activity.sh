#!/bin/sh
# usage: SIM="SIMULATOR COMMAND" tools/activity.sh FILES.f FROM_NS TO_NS OUT.saif LOG [PLUSARGS..]
# toggle counts of every net from FROM_NS to TO_NS as SAIF, and the run cut off at TO_NS. SIM must set a
# precision of 1 ps, the step in which the simulator counts both times.
set -eu
files=$1
from_ns=$2
to_ns=$3
saif=$4
log=$5
shift 5

fail() {
    echo "ACTIVITY FAIL: $*"
    exit 1
}

[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
[ -f "$files" ] || fail "no file list $files"
status=${saif%.saif}.status
rm -f "$saif" "$status"

# times in picoseconds
from_ps=$(awk -v t="$from_ns" 'BEGIN { printf "%.0f", t * 1000 }')
to_ps=$(awk -v t="$to_ns" 'BEGIN { printf "%.0f", t * 1000 }')
[ "$to_ps" -gt "$from_ps" ] || fail "window $from_ns ns to $to_ns ns is empty"

# the run ends at the timeout, which the simulator counts as an error exit
code=0
timeout 1800 $SIM -f "$files" \
    --activity "$saif" --activity-from "$from_ps" -timeout "$to_ps" --status "$status" --status-ended "$@" \
    > "$log" 2>&1 || code=$?
[ "$code" -ne 124 ] || fail "the simulation ran out of time (see $log)"
[ -f "$status" ] || fail "no status from the simulator, exit code $code (see $log)"
ended=$(sed -n 's/^timeout //p' "$status")
[ -n "$ended" ] || fail "the run ended before $to_ns ns: $(tr '\n' ' ' < "$status")(see $log)"
[ -s "$saif" ] || fail "no activity in $saif"
echo "activity from $from_ns ns to $(awk -v t="$ended" 'BEGIN { printf "%.3f", t / 1000 }') ns in $saif"
