#!/bin/sh
# usage: tests/cases/size_bad_count.sh CELL_COUNT_REPORT OUT_REPORT
# one flop more than the netlist holds, so the unit sums must disagree with the report
set -eu
awk '$1 == "flops" { $NF = $NF + 1 } { print }' "$1" > "$2"
grep -q '^flops ' "$2"
