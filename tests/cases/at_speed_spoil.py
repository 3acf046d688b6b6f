#!/usr/bin/env python3
# usage: tests/cases/at_speed_spoil.py CASE PATTERN OUT
# spoiled copies of an at-speed pattern, each of which the replay must fail: one expected host byte changed,
# the last burst cut off before its end line, no expected host byte at all, and no pattern file
import sys

case, source, target = sys.argv[1:4]
lines = open(source).read().splitlines(keepends=True)

if case == "spoiled_byte":
    outputs = [k for k, line in enumerate(lines) if line.startswith("out ")]
    if len(outputs) < 1000:
        sys.exit(f"only {len(outputs)} expected host bytes in {source}")
    k = outputs[999]
    tag, edge, value = lines[k].split()
    lines[k] = f"{tag} {edge} {int(value, 16) ^ 0x01:02x}\n"
    print(f"expected host byte 999 (host edge {edge}) changed from 0x{value} to 0x{int(value, 16) ^ 0x01:02x}")
elif case == "no_end":
    last = max(k for k, line in enumerate(lines) if line.startswith("end "))
    lines = lines[:last]
    print(f"cut before line {last + 1}, the last burst's end")
elif case == "nothing_out":
    count = sum(1 for line in lines if line.startswith("out "))
    lines = [line for line in lines if not line.startswith("out ")]
    print(f"{count} expected host bytes taken out")
elif case == "missing":
    print("no pattern file")
    sys.exit(0)
else:
    sys.exit(f"unknown case {case}")

open(target, "w").writelines(lines)
