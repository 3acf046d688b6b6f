#!/bin/sh
# usage: SIM="SIMULATOR COMMAND" scripts/at_speed_replay.sh PATTERN PERIOD_NS OUT_DIR NETLIST.v|- [SIMULATOR ARGS..]
# a netlist of - replays the pattern on the RTL
fail() {
    echo "AT-SPEED REPLAY FAIL: $*"
    exit 1
}

[ $# -ge 4 ] || fail "usage: scripts/at_speed_replay.sh PATTERN PERIOD_NS OUT_DIR NETLIST.v|- [SIMULATOR ARGS..]"
pattern=$1
period=$2
out=$3
netlist=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
rm -rf "$out"
mkdir -p "$out" || fail "can't make $out"

if [ "$netlist" = "-" ]; then
    "$root/scripts/at_speed_files.sh" rtl "$out/files.f" || exit 1
    die="the RTL"
else
    "$root/scripts/at_speed_files.sh" netlist "$out/files.f" "$netlist" || exit 1
    die=$netlist
fi
echo "$root/tb/at_speed_replay.sv" >> "$out/files.f"

# the replay ends with its verdict; a pattern that can't be read fails it as well
timeout 7200 $SIM -f "$out/files.f" --top at_speed_replay +at_speed_pattern=$pattern +at_speed_period_ns=$period "$@" \
    > "$out/replay.log" 2>&1
status=$?
grep '^at_speed_replay: \|^AT-SPEED' "$out/replay.log" | head -30
[ $status -ne 124 ] || fail "the replay on $die ran out of time (see $out/replay.log)"
grep -q '^AT-SPEED PASS$' "$out/replay.log" || fail "the pattern failed on $die, exit code $status (see $out/replay.log)"
[ $status -eq 0 ] || fail "the replay on $die ended with exit code $status (see $out/replay.log)"
echo "PASS: $pattern replayed on $die at clk_core $period ns"
