#!/bin/sh
# usage: scripts/at_speed_files.sh rtl|netlist OUT.f [NETLIST.v]
# the die's sources for the at-speed recorder and replay: the RTL with the models that the bench builds with,
# or a netlist with the kit's cell, pad and memory models as libraries
fail() {
    echo "AT-SPEED FILES FAIL: $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/at_speed_files.sh rtl|netlist OUT.f [NETLIST.v]"
kind=$1
list=$2
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
memories="RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
    RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

case $kind in
    rtl)
        {
            echo "$root/scripts/sim_cells.v"
            for memory in $memories; do
                echo "$kit/sg13g2_sram/verilog/$memory.v"
            done
            python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" \
                | sed "s#^#$root/#"
        } > "$list" || fail "no RTL files in design.json"
        ;;
    netlist)
        [ $# -eq 3 ] || fail "no netlist given"
        netlist=$(realpath "$3" 2>/dev/null)
        [ -s "$netlist" ] || fail "no netlist $3"
        {
            for model in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    sg13g2_io/verilog/sg13g2_io.v; do
                echo "-v $kit/$model"
            done
            for memory in $memories; do
                echo "-v $kit/sg13g2_sram/verilog/$memory.v"
            done
            echo "$netlist"
        } > "$list"
        ;;
    *)
        fail "unknown kind $kind"
        ;;
esac

for entry in $(sed 's/^-v //' "$list"); do
    [ -f "$entry" ] || fail "$entry is missing"
done
