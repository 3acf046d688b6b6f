#!/usr/bin/env python3
# usage: scripts/at_speed_margins.py PATTERN
# least distance of each burst's clk_sample and clk_host rising edges from a clk_core rising edge
import bisect
import sys


def rises(runs):
    edges = []
    for start, half, count, level in runs:
        first = 0 if level == 1 else 1
        edges.extend(start + k * half for k in range(first, count, 2))
    return sorted(edges)


bursts = []
for line in open(sys.argv[1]):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "burst":
        bursts.append((fields[1], {"clk_core": [], "clk_sample": [], "clk_host": []}))
    elif fields[0] == "clock":
        bursts[-1][1][fields[1]].append(tuple(int(value) for value in fields[2:6]))
if not bursts:
    sys.exit(f"AT-SPEED MARGINS FAIL: no burst in {sys.argv[1]}")

for name, clocks in bursts:
    core = rises(clocks["clk_core"])
    if len(core) < 2:
        sys.exit(f"AT-SPEED MARGINS FAIL: burst {name} has no clk_core edges")
    text = []
    for other in ("clk_sample", "clk_host"):
        least = None
        near = 0
        for edge in rises(clocks[other]):
            k = bisect.bisect_left(core, edge)
            distance = min(abs(edge - core[j]) for j in (k - 1, k) if 0 <= j < len(core))
            least = distance if least is None else min(least, distance)
            near += distance < 300
        text.append(f"{other} {least / 1000:.3f} ns from clk_core, {near} edges within 0.3 ns")
    print(f"burst {name}: " + ", ".join(text))
