#!/bin/sh
# usage: SIM="SIMULATOR COMMAND" SIM_OPTIONS="..." scripts/bench_simulators.sh OUT_DIR
set -eu
out=$1
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
threads=${THREADS:-4}
jobs=${JOBS:-1}

if [ -z "${SIM:-}" ]; then
    echo "SIMULATORS FAIL: no simulator command in SIM"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out/verilator" "$out/sim"

# the nine runs on seeds 1 to 9, and frames, edges and timing on seeds 11 to 20
python3 - "$out/runs.txt" "$out/bench.txt" <<'EOF'
import json
import sys

runs_file, bench_file = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
tests = []
for plusargs in design["bench"]["plusargs"]:
    for word in plusargs.split():
        if word.startswith("+test=") and word not in tests:
            tests.append(word)
runs = [f"{test} +seed={seed}" for test in tests for seed in range(1, 10)]
runs += [f"+test={test} +seed={seed}" for test in ("frames", "edges", "timing") for seed in range(11, 21)]
open(runs_file, "w").write("".join(run + "\n" for run in runs))
open(bench_file, "w").write("".join(name + "\n" for name in design["bench"]["files"]))
EOF
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# the same sources for both
list=$out/files.f
{
    echo scripts/sim_cells.v
    for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    ls rtl/*.v
    cat "$out/bench.txt"
} > "$list"
while read -r entry; do
    [ -f "$entry" ] || { echo "SIMULATORS FAIL: $entry is missing"; exit 1; }
done < "$list"

# Verilator as sign-off builds it, registers starting at zero
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -DFUNCTIONAL --top-module tb_uwbrx --Mdir "$out/obj" -o bench -j "$threads" \
        --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
        -f "$list" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "SIMULATORS FAIL: the bench did not build in Verilator"
    exit 1
fi

# every run in both, side by side
export out period SIM
export SIM_OPTIONS="${SIM_OPTIONS:-}"
xargs -P "$jobs" -I RUN sh -c '
    run="RUN"
    name=$(echo "$run" | tr -d "+" | tr " " ",")
    timeout 900 "$out/obj/bench" $run +period_ns=$period > "$out/verilator/$name.log" 2>&1 || true
    timeout 900 $SIM $SIM_OPTIONS -f "$out/files.f" --top tb_uwbrx $run +period_ns=$period > "$out/sim/$name.log" 2>&1 || true
' < "$out/runs.txt"

# the bench prints its checks, notes, figures and verdict in these forms
bench_lines() {
    grep -E '^(\[|  \[|BENCH |FIGURE |tb_uwbrx: )' "$1" || true
}

verdict() {
    last=$(bench_lines "$1" | tail -1)
    case $last in
        "BENCH PASS") echo pass ;;
        "BENCH FAIL"*) echo fail ;;
        *) echo "no verdict" ;;
    esac
}

differ=0
unfinished=0
total=0
printf '%-28s %-11s %-11s %s\n' run verilator simulator lines > "$out/table.txt"
while read -r run; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    total=$((total + 1))
    bench_lines "$out/verilator/$name.log" > "$out/verilator/$name.lines"
    bench_lines "$out/sim/$name.log" > "$out/sim/$name.lines"
    first=$(verdict "$out/verilator/$name.log")
    second=$(verdict "$out/sim/$name.log")
    if [ "$first" = "no verdict" ] || [ "$second" = "no verdict" ]; then
        unfinished=$((unfinished + 1))
    fi
    if cmp -s "$out/verilator/$name.lines" "$out/sim/$name.lines"; then
        same="same"
    else
        same="differ from: $(diff "$out/verilator/$name.lines" "$out/sim/$name.lines" | grep '^[<>]' | head -1 | cut -c1-100)"
        differ=$((differ + 1))
    fi
    printf '%-28s %-11s %-11s %s\n' "$run" "$first" "$second" "$same" >> "$out/table.txt"
done < "$out/runs.txt"
cat "$out/table.txt"

if [ "$differ" -eq 0 ] && [ "$unfinished" -eq 0 ]; then
    echo "SIMULATORS PASS: $total runs print the same lines in both"
else
    echo "SIMULATORS FAIL: $differ of $total runs differ, $unfinished without a verdict"
    exit 1
fi
