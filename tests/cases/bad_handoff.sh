#!/bin/sh
# usage: tests/cases/bad_handoff.sh FLOW_DIR OUT_DIR
set -e
flow=$(realpath "$1")
out=$2
rm -rf "$out"
mkdir -p "$out/flow" "$out/changed_netlist" "$out/empty_ir" "$out/ir"

# the layout as it stands, and the same with one cell of the routed netlist renamed
for input in final.odb final.gds 5_place.odb final.v; do
    test -s "$flow/$input" || { echo "no $input in $flow"; exit 1; }
    ln -s "$flow/$input" "$out/flow/$input"
done
for input in final.odb final.gds 5_place.odb; do
    ln -s "$flow/$input" "$out/changed_netlist/$input"
done
grep -q '^ sg13g2_and2_1 ' "$flow/final.v" || { echo "no sg13g2_and2_1 in $flow/final.v"; exit 1; }
sed '0,/^ sg13g2_and2_1 /s// sg13g2_or2_1 /' "$flow/final.v" > "$out/changed_netlist/final.v"

# an IR report with one empty file, and one with content
printf 'VDD drop\n' > "$out/empty_ir/drop_vdd.rpt"
: > "$out/empty_ir/drop_vss.rpt"
printf 'VDD drop\n' > "$out/ir/drop_vdd.rpt"
