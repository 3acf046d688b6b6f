#!/bin/sh
# usage: SIM="SIMULATOR COMMAND" [MONITOR_TESTS="frames .."] grant_monitor.sh OUT_DIR [SED_SCRIPT RTL_FILE]
set -eu
out=$1
patch=${2:-}
patched=${3:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

if [ -z "${SIM:-}" ]; then
    echo "MONITOR FAIL: no simulator command in SIM"
    exit 1
fi

# copy of the RTL, changed only for a spoiled run
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
if [ -n "$patch" ]; then
    if ! sh scripts/formal/mutate.sh "$patch" "rtl/$patched" "$out/rtl/$patched" > "$out/patch.log" 2>&1; then
        cat "$out/patch.log"
        echo "MONITOR FAIL: $patch did not apply to rtl/$patched"
        exit 1
    fi
fi

# runs and bench files of design.json
python3 - "$out/runs.txt" "$out/bench.txt" ${MONITOR_TESTS:-} <<'PYTHON'
import json
import sys

runs_file, bench_file, tests = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open("design.json"))
runs = []
for plusargs in design["bench"]["plusargs"]:
    words = plusargs.split()
    if not tests or any(word[len("+test="):] in tests for word in words if word.startswith("+test=")):
        runs.append(plusargs)
open(runs_file, "w").write("".join(run + "\n" for run in runs))
open(bench_file, "w").write("".join(name + "\n" for name in design["bench"]["files"]))
PYTHON
if [ ! -s "$out/runs.txt" ]; then
    echo "MONITOR FAIL: design.json lists no run of the tests ${MONITOR_TESTS:-}"
    exit 1
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# file list: kit models, the RTL copy, the bench and the monitor
list=$out/files.f
{
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    ls "$out"/rtl/*.v
    cat "$out/bench.txt"
    echo "scripts/formal/template_grant_monitor.sv"
} > "$list"
while read -r entry; do
    case $entry in
        [+-]*) ;;
        *) [ -f "$entry" ] || { echo "MONITOR FAIL: $entry is missing"; exit 1; } ;;
    esac
done < "$list"

# A run passes on the bench's verdict with the monitor's summary and no
# meeting. The summary is printed at the end of the run, so a monitor that
# was not bound or a run that stopped early cannot pass.
failed=0
while read -r run; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$out/run.$name.log
    status=0
    start=$(date +%s)
    timeout 900 $SIM -f "$list" --top tb_uwbrx $run +period_ns=$period > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(grep '^GRANT MONITOR: [0-9]* template' "$log" | tail -1 || true)
    verdict=$(grep '^BENCH \(PASS\|FAIL\)' "$log" | tail -1 || true)
    if grep -q 'GRANT MONITOR: template read request together' "$log"; then
        grep 'GRANT MONITOR: template read request together' "$log" | head -3
        echo "MONITOR $run: FAIL, the template reader requested during an accumulation read ($seconds s)"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$summary" ]; then
        tail -5 "$log"
        echo "MONITOR $run: FAIL, simulation status $status, verdict ${verdict:-missing}, summary ${summary:-missing} ($seconds s)"
        failed=$((failed + 1))
    else
        echo "MONITOR $run: ${summary#GRANT MONITOR: } ($seconds s)"
    fi
done < "$out/runs.txt"

if [ "$failed" -ne 0 ]; then
    echo "MONITOR FAIL: $failed runs failed"
    exit 1
fi
echo "MONITOR PASS"
