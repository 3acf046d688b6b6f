#!/bin/sh
# usage: scripts/revision_read.sh NETLIST.v OUT_DIR EXPECTED_HEX
# SIM and SIM_GATE_OPTIONS give the simulator command, as make revision-eco sets them
fail() {
    echo "REVISION READ FAIL: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/revision_read.sh NETLIST.v OUT_DIR EXPECTED_HEX"
netlist=$1
out=$2
expected=$3
here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out" || fail "can't make $out"

# cell, pad and memory models as libraries, then the netlist and the testbench
: > "$out/files.f"
for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_io/verilog/sg13g2_io.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
    [ -f "$kit/$model" ] || fail "no model $kit/$model"
    echo "-v $kit/$model" >> "$out/files.f"
done
echo "$netlist" >> "$out/files.f"
echo "$here/revision_read_tb.sv" >> "$out/files.f"

# the verdict is the bench's last line, so a run that stops early cannot pass
status=0
timeout 900 $SIM ${SIM_GATE_OPTIONS:-} -f "$out/files.f" --top revision_read_tb "+expect=$expected" > "$out/sim.log" 2>&1 \
    || status=$?
grep '^packet type\|^REV reads\|^REVISION READ' "$out/sim.log"
[ $status -ne 124 ] || fail "the simulation ran out of time (see $out/sim.log)"
last=$(grep '^REVISION READ \(PASS\|FAIL\)' "$out/sim.log" | tail -1)
[ -n "$last" ] || { tail -20 "$out/sim.log"; fail "the testbench gave no verdict, simulator exit code $status"; }
[ "$last" = "REVISION READ PASS" ] || exit 1
[ $status -eq 0 ] || fail "the simulator stopped with exit code $status (see $out/sim.log)"
echo "REVISION READ PASS: $netlist reads REV 0x$expected"
