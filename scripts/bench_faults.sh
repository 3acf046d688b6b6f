#!/bin/sh
# usage: scripts/bench_faults.sh OUT_DIR [tests/cases/bench_fault_NAME.sed ..]
# a fault runs at the core period of its 'period' field, or at design.json's first clock
set -u
out=$1
shift
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
limit=${FAULT_TIMEOUT:-300}

if [ $# -gt 0 ]; then
    faults="$*"
else
    faults=$(ls tests/cases/bench_fault_*.sed 2>/dev/null || true)
fi
if [ -z "$faults" ]; then
    echo "FAULTS FAIL: no tests/cases/bench_fault_*.sed"
    exit 1
fi
mkdir -p "$out"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || {
    echo "FAULTS FAIL: design.json gives no bench files"
    exit 1
}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || {
    echo "FAULTS FAIL: design.json gives no clock period"
    exit 1
}

# header value of one field, from the comment lines at the top
field() {
    sed -n '/^#/!q; s/^# *'"$1"': *//p' "$2" | head -1
}

caught=0
failed=0
for fault in $faults; do
    name=$(basename "$fault" .sed)
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work"
    if [ ! -f "$fault" ]; then
        echo "FAULT $name: FAIL, $fault is missing"
        failed=$((failed + 1))
        continue
    fi
    file=$(field file "$fault")
    run=$(field run "$fault")
    expect=$(field expect "$fault")
    fault_period=$(field period "$fault")
    fault_period=${fault_period:-$period}
    if [ -z "$file" ] || [ -z "$run" ] || [ -z "$expect" ]; then
        echo "FAULT $name: FAIL, the header lacks file, run or expect"
        failed=$((failed + 1))
        continue
    fi
    if [ ! -f "$file" ]; then
        echo "FAULT $name: FAIL, $file is missing"
        failed=$((failed + 1))
        continue
    fi

    # spoiled copy of the RTL
    cp -r rtl "$work/rtl"
    copy=$work/rtl/$(basename "$file")
    if ! sed -i -f "$fault" "$copy" 2> "$work/sed.log"; then
        cat "$work/sed.log"
        echo "FAULT $name: FAIL, the sed script did not run"
        failed=$((failed + 1))
        continue
    fi
    if cmp -s "$file" "$copy"; then
        echo "FAULT $name: FAIL, $file is unchanged"
        failed=$((failed + 1))
        continue
    fi
    diff "$file" "$copy" > "$work/fault.diff"

    # bench on the copy, as the tap runs build it
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            -DFUNCTIONAL --x-initial unique --x-assign unique --top-module tb_uwbrx --Mdir "$work/obj" -o bench \
            -j "${THREADS:-4}" --output-split 20000 --output-split-cfuncs 1000 \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
            scripts/sim_cells.v \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$work"/rtl/*.v $bench_files > "$work/build.log" 2>&1; then
        tail -20 "$work/build.log"
        echo "FAULT $name: FAIL, the bench did not build on the spoiled copy"
        failed=$((failed + 1))
        continue
    fi

    # the named run must end in a failure whose line holds the expected text: the bench's own
    # BENCH FAIL line, or a failed assertion of the RTL, which stops the run before the bench can print one
    status=0
    timeout "$limit" "$work/obj/bench" $run +period_ns=$fault_period > "$work/run.log" 2>&1 || status=$?
    grep -E '^BENCH FAIL|%Error: .*Assertion failed' "$work/run.log" > "$work/fail.log" || true
    last=$(grep -v '^- ' "$work/run.log" | grep -v '^$' | tail -1)
    if [ "$status" -eq 124 ]; then
        echo "FAULT $name: FAIL, $run timed out after $limit s"
        failed=$((failed + 1))
    elif [ "$last" = "BENCH PASS" ] && [ ! -s "$work/fail.log" ]; then
        echo "FAULT $name: FAIL, $run passed on the spoiled copy"
        failed=$((failed + 1))
    elif [ ! -s "$work/fail.log" ]; then
        tail -5 "$work/run.log"
        echo "FAULT $name: FAIL, $run stopped without a BENCH FAIL line or a failed assertion (status $status)"
        failed=$((failed + 1))
    elif ! grep -qF -- "$expect" "$work/fail.log"; then
        head -5 "$work/fail.log"
        echo "FAULT $name: FAIL, $run failed, but no failure line holds \"$expect\""
        failed=$((failed + 1))
    else
        echo "FAULT $name: caught by $run at $fault_period ns: $(grep -F -- "$expect" "$work/fail.log" | head -1)"
        caught=$((caught + 1))
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "FAULTS PASS: $caught of $caught faults caught"
else
    echo "FAULTS FAIL: $failed of $((caught + failed)) faults not caught as expected"
    exit 1
fi
