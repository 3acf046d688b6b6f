#!/bin/sh
# usage: tests/cases/unmatched_sdc.sh FUNC.sdc OUT.sdc
set -e
mkdir -p "$(dirname "$2")"

# the functional constraints from where they stand, so that the files they source are found
echo "source $(realpath "$1")" > "$2"

# a false path into a synchronizer that the design does not have
echo 'set_false_path -hold -to [get_pins u_core.u_no_such_sync.u_stage1/D]' >> "$2"
