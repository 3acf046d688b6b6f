#!/bin/sh
# usage: SIM="SIMULATOR COMMAND" [BENCH_ARGS="+PLUSARG.."] [MARGIN_NS=0.5] [RESET_MARGIN_NS=MARGIN_NS] \
#        scripts/at_speed_pattern.sh WORK_DIR PATTERN PERIOD_NS TEST:SEED..
# BENCH_ARGS go to every bench run; MARGIN_NS is the least distance of a sample or host edge from a core edge and
# of a time_sync rise from a sample edge, and RESET_MARGIN_NS that of a reset release from its clock's edges
fail() {
    echo "AT-SPEED PATTERN FAIL: $*"
    exit 1
}

[ $# -ge 4 ] || fail "usage: scripts/at_speed_pattern.sh WORK_DIR PATTERN PERIOD_NS TEST:SEED.."
work=$1
pattern=$2
period=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
rm -rf "$work" "$pattern"
mkdir -p "$work" "$(dirname "$pattern")" || fail "can't make $work"

# the RTL, the bench as design.json lists it and the recorder around it
"$root/scripts/at_speed_files.sh" rtl "$work/files.f" || exit 1
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json") \
    || fail "no bench files in design.json"
for file in $bench tb/at_speed_recorder.sv; do
    [ -f "$root/$file" ] || fail "no bench file $file"
    echo "$root/$file" >> "$work/files.f"
done

# each run as sign-off gives it, at the grade's core clock; its burst is taken only if the bench passed
bursts=""
for run in "$@"; do
    test=${run%%:*}
    seed=${run#*:}
    [ -n "$test" ] && [ "$seed" -ge 1 ] 2>/dev/null || fail "run $run is not TEST:SEED"
    burst=$work/$test.burst
    log=$work/$test.log
    timeout 1800 $SIM -f "$work/files.f" --top at_speed_recorder +test=$test +seed=$seed ${BENCH_ARGS:-} \
        +period_ns=$period +at_speed_pattern=$burst > "$log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "the $test run ran out of time (see $log)"
    grep -q '^BENCH PASS$' "$log" || fail "the $test run on seed $seed did not pass at $period ns, exit code $status (see $log)"
    grep '^AT-SPEED RECORD FAIL' "$log" | head -5
    grep -q '^AT-SPEED RECORD PASS$' "$log" || fail "the $test run was not recorded (see $log)"
    [ $status -eq 0 ] || fail "the $test run ended with exit code $status (see $log)"
    tail -1 "$burst" | grep -q '^end ' || fail "$burst has no end line"
    bursts="$bursts $burst"
done

commit=$(git -C "$root" rev-parse --short HEAD 2>/dev/null)$(git -C "$root" status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo +uncommitted)
{
    echo "# at-speed pattern of uwbrx_chip at clk_core $period ns, written by make at-speed-pattern"
    echo "# (scripts/at_speed_pattern.sh, tb/at_speed_recorder.sv) from the bench runs $* at commit ${commit:-unknown}"
    echo "# bench clocks: ${BENCH_ARGS:-as each seed draws them}"
    echo "pattern uwbrx_at_speed 1"
    cat $bursts
} > "$work/pattern.tmp" || fail "can't write the pattern"

# a pattern whose edges come too close to the edges that take them is not written
margin=${MARGIN_NS:-0.5}
reset_margin=${RESET_MARGIN_NS:-$margin}
"$root/scripts/at_speed_margins.py" "$work/pattern.tmp" "$margin" "$reset_margin" \
    || fail "the bursts have edges within $margin ns or resets within $reset_margin ns of the edges that take them (see $work/pattern.tmp)"
mv "$work/pattern.tmp" "$pattern"

awk -v file="$pattern" '
    /^burst / { name = $2; seed = $3; samples = 0; inputs = 0; outputs = 0 }
    /^s / { samples++ }
    /^in / { inputs++ }
    /^out / { outputs++ }
    /^end / {
        printf "burst %s (seed %s): %.1f us, %d sample words, %d host edges, %d bytes in, %d bytes out\n",
            name, seed, $2 / 1e6, samples, $6, inputs, outputs
        total += $2; bursts++; all_samples += samples; all_out += outputs
    }
    END {
        printf "%s: %d bursts, %.1f us of clocks, %d sample words, %d host bytes out\n",
            file, bursts, total / 1e6, all_samples, all_out
    }' "$pattern"
echo "$(wc -l < "$pattern") lines, $(wc -c < "$pattern") bytes, sha256 $(sha256sum "$pattern" | cut -c1-16)"
