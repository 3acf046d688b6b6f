#!/bin/sh
# usage: mutate.sh SED_SCRIPT INPUT OUTPUT [MODULE]
set -eu
script=$1
input=$2
output=$3
module=${4:-}

sed -f "$script" "$input" > "$output.tmp"
if cmp -s "$input" "$output.tmp"; then
    echo "MUTATE FAIL: $script changes nothing in $input"
    exit 1
fi
diff "$input" "$output.tmp" || true

# the changed copy beside the original takes a module name of its own
if [ -n "$module" ]; then
    original=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$input" | head -1)
    sed "s/^module $original\b/module $module/" "$output.tmp" > "$output"
    rm "$output.tmp"
    grep -q "^module $module\b" "$output" || { echo "MUTATE FAIL: no module $module in $output"; exit 1; }
else
    mv "$output.tmp" "$output"
fi
