#!/bin/sh
# usage: scripts/ir_workload.sh NETLIST.v OUT_DIR PLUSARGS..
# SIM gives the gate-level simulator command and ACTIVITY the activity run, as make ir-report sets them
fail() {
    echo "IR WORKLOAD FAIL: $*"
    exit 1
}

[ $# -ge 3 ] || fail "usage: scripts/ir_workload.sh NETLIST.v OUT_DIR PLUSARGS.."
netlist=$(realpath "$1")
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
[ -n "${ACTIVITY:-}" ] || fail "no activity command in ACTIVITY"
[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out" || fail "can't make $out"
rm -f "$out/bench.log" "$out/window.txt" "$out/workload.saif"

# cell, pad and memory models as libraries, the routed netlist and the bench
for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_io/verilog/sg13g2_io.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
    [ -f "$kit/$model" ] || fail "no model $kit/$model"
    echo "-v $kit/$model"
done > "$out/files.f"
echo "$netlist" >> "$out/files.f"
bench=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json") \
    || fail "no bench files in design.json"
for file in $bench; do
    [ -f "$root/$file" ] || fail "no bench file $file"
    echo "$root/$file" >> "$out/files.f"
done

# the whole run, for the verdict and the peak window
timeout 1800 $SIM -f "$out/files.f" "$@" > "$out/bench.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "the bench ran out of time (see $out/bench.log)"
grep -q '^BENCH PASS$' "$out/bench.log" || fail "the bench did not pass on the netlist, exit code $status (see $out/bench.log)"
start=$(sed -n 's/^FIGURE peak_start_ns //p' "$out/bench.log")
end=$(sed -n 's/^FIGURE peak_end_ns //p' "$out/bench.log")
[ -n "$start" ] && [ -n "$end" ] || fail "the bench gave no peak window (see $out/bench.log)"
echo "$start $end" > "$out/window.txt"
echo "bench passed on $netlist, peak window $start ns to $end ns"

# the same run again, counting toggles over the window
$ACTIVITY "$out/files.f" "$start" "$end" "$out/workload.saif" "$out/activity.log" "$@" || fail "no activity over the window"
