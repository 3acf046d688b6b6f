#!/usr/bin/env python3
# usage: scripts/at_speed_margins.py PATTERN MARGIN_NS [RESET_MARGIN_NS]
# least distance of each burst's sample and host clock edges from a core clock edge and of each time_sync rise
# from a sample clock edge (MARGIN_NS), and of each reset release from the edges of the clock that synchronizes
# it (RESET_MARGIN_NS, by default MARGIN_NS); any distance below its margin fails
import bisect
import sys

# A reset is checked where it is released. Only the synchronized rise of time_sync marks a word, and its pulses
# last 10 ns or more, so its fall is not checked. The word that the rise marks is compared exactly, so the rise
# keeps the clocks' margin, while a reset released one cycle later moves no byte that the pattern compares.
SYNCHRONIZED_BY = {
    "rst_core_n": ("clk_core", 1),
    "rst_sample_n": ("clk_sample", 1),
    "rst_host_n": ("clk_host", 1),
    "time_sync": ("clk_sample", 1),
}


def fail(message):
    print(f"AT-SPEED MARGINS FAIL: {message}")
    sys.exit(1)


def rises(runs):
    edges = []
    for start, half, count, level in runs:
        first = 0 if level == 1 else 1
        edges.extend(start + k * half for k in range(first, count, 2))
    return sorted(edges)


def nearest(edges, time):
    k = bisect.bisect_left(edges, time)
    return min(abs(time - edges[j]) for j in (k - 1, k) if 0 <= j < len(edges))


if len(sys.argv) not in (3, 4):
    fail("usage: scripts/at_speed_margins.py PATTERN MARGIN_NS [RESET_MARGIN_NS]")
try:
    margin_ps = round(float(sys.argv[2]) * 1000)
    reset_margin_ps = round(float(sys.argv[-1]) * 1000)
except ValueError:
    fail(f"margin {' or '.join(sys.argv[2:])} is not a number of nanoseconds")
try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    fail(f"can't read {sys.argv[1]}: {error.strerror}")

bursts = []
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields or fields[0].startswith("#") or fields[0] not in ("burst", "clock", "pin"):
        continue
    try:
        if fields[0] == "burst":
            bursts.append((fields[1], {"clk_core": [], "clk_sample": [], "clk_host": []}, []))
        elif fields[0] == "clock":
            bursts[-1][1][fields[1]].append(tuple(int(value) for value in fields[2:6]))
        elif fields[0] == "pin" and fields[1] in SYNCHRONIZED_BY and int(fields[2]) > 0:
            bursts[-1][2].append((fields[1], int(fields[2]), int(fields[3])))
    except (IndexError, KeyError, ValueError):
        fail(f"{sys.argv[1]} line {number}: unparsed line: {line}")
if not bursts:
    fail(f"no burst in {sys.argv[1]}")

short = []
for name, clocks, pins in bursts:
    edges = {clock: rises(runs) for clock, runs in clocks.items()}
    if any(len(rising) < 2 for rising in edges.values()):
        fail(f"burst {name} lacks the edges of a clock")
    text = []
    for other in ("clk_sample", "clk_host"):
        distances = [nearest(edges["clk_core"], edge) for edge in edges[other]]
        near = sum(distance < margin_ps for distance in distances)
        text.append(f"{other} {min(distances) / 1000:.3f} ns from clk_core, {near} edges within {margin_ps / 1000:.3f} ns")
        if near:
            short.append(f"burst {name}: {near} {other} edges within {margin_ps / 1000:.3f} ns of a clk_core edge")
    least_pin = None
    for pin, time, value in pins:
        clock, released = SYNCHRONIZED_BY[pin]
        if value != released:
            continue
        distance = nearest(edges[clock], time)
        if least_pin is None or distance < least_pin[0]:
            least_pin = (distance, pin, clock)
        if distance < (margin_ps if pin == "time_sync" else reset_margin_ps):
            short.append(f"burst {name}: {pin} {'rises' if pin == 'time_sync' else 'is released'} at {time / 1000:.3f} ns, {distance / 1000:.3f} ns from a {clock} edge")
    if least_pin:
        text.append(f"pins {least_pin[0] / 1000:.3f} ns from their clock ({least_pin[1]} at {least_pin[2]})")
    print(f"burst {name}: " + ", ".join(text))

for line in short[:20]:
    print(f"AT-SPEED MARGINS FAIL: {line}")
if short:
    sys.exit(1)
print(f"AT-SPEED MARGINS PASS: every sample and host edge and time_sync rise {margin_ps / 1000:.3f} ns or more from "
      f"the edges that take it, and every reset release {reset_margin_ps / 1000:.3f} ns or more")
