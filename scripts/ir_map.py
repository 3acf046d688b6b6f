#!/usr/bin/env python3
# usage: scripts/ir_map.py RAIL IR_DIR WORK_DIR RUN_NAME LIMIT_PCT OUT.png
import csv
import os
import subprocess
import sys
import tempfile

size = 500
margin = 30
bar_width = 18
font = "DejaVu-Sans"

# a ramp from dark blue through green and yellow to dark red
ramp = [(48, 18, 59), (65, 69, 171), (57, 162, 252), (27, 229, 181), (116, 254, 93), (201, 239, 52),
        (251, 185, 56), (245, 105, 24), (122, 4, 3)]


def fail(message):
    print("IR MAP FAIL: " + message)
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(ramp) - 1)
    index = min(int(fraction), len(ramp) - 2)
    part = fraction - index
    low, high = ramp[index], ramp[index + 1]
    return tuple(int(round(low[k] + (high[k] - low[k]) * part)) for k in range(3))


if len(sys.argv) != 7:
    fail("usage: scripts/ir_map.py RAIL IR_DIR WORK_DIR RUN_NAME LIMIT_PCT OUT.png")
rail, ir_dir, work_dir, run_name, limit_pct, out_path = sys.argv[1:]
voltages = os.path.join(ir_dir, rail + ".voltage.csv")
for path in (voltages, os.path.join(ir_dir, "feeds.csv"), os.path.join(work_dir, "outline.txt"), os.path.join(work_dir, "drop.txt")):
    if not os.path.isfile(path):
        fail("no " + path)

outline = {}
for line in open(os.path.join(work_dir, "outline.txt")):
    words = line.split()
    outline[words[0]] = [float(word) for word in words[1:]]
summary = None
for line in open(os.path.join(work_dir, "drop.txt")):
    words = line.split()
    if words and words[0] == rail:
        summary = words
if summary is None or "die" not in outline or "core" not in outline:
    fail("no outline or drop figures for " + rail)
supply = float(summary[4])
scale_mv = float(limit_pct) * supply * 10.0
die_x0, die_y0, die_x1, die_y1 = outline["die"]
step = (die_x1 - die_x0) / size


def pixel(x, y):
    column = int((x - die_x0) / step)
    row = size - 1 - int((y - die_y0) / step)
    return min(max(column, 0), size - 1), min(max(row, 0), size - 1)


# largest drop among the pins in each pixel
drops = {}
worst = None
with open(voltages) as handle:
    for record in csv.DictReader(handle):
        x, y, volts = float(record["X location"]), float(record["Y location"]), float(record["Voltage"])
        drop = (volts if rail == "VSS" else supply - volts) * 1000.0
        key = pixel(x, y)
        if drop > drops.get(key, -1.0):
            drops[key] = drop
        if worst is None or drop > worst[0]:
            worst = (drop, x, y)
if not drops:
    fail("no pin voltages in " + voltages)

# empty pixels among pins, between rows and under wide cells, take their neighbours' largest drop
filled = dict(drops)
for column, row in [(column, row) for column in range(size) for row in range(size)]:
    if (column, row) in drops:
        continue
    around = [drops[(column + dx, row + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1) if (column + dx, row + dy) in drops]
    if len(around) >= 5:
        filled[(column, row)] = max(around)

width = margin + size + 20 + bar_width + 70
height = margin + size + 30
image = bytearray([255] * (width * height * 3))


def put(column, row, rgb):
    if 0 <= column < width and 0 <= row < height:
        offset = (row * width + column) * 3
        image[offset:offset + 3] = bytes(rgb)


def box(x0, y0, x1, y1, rgb, fill=False):
    for column in range(x0, x1 + 1):
        for row in range(y0, y1 + 1):
            if fill or column in (x0, x1) or row in (y0, y1):
                put(column, row, rgb)


# die, core outline, drop, feed points and the worst pin
box(margin, margin, margin + size - 1, margin + size - 1, (225, 225, 225), fill=True)
core = outline["core"]
core_left, core_top = pixel(core[0], core[3])
core_right, core_bottom = pixel(core[2], core[1])
box(margin + core_left, margin + core_top, margin + core_right, margin + core_bottom, (150, 150, 150), fill=True)
for (column, row), drop in filled.items():
    put(margin + column, margin + row, colour(drop / scale_mv))
box(margin, margin, margin + size - 1, margin + size - 1, (0, 0, 0))
with open(os.path.join(ir_dir, "feeds.csv")) as handle:
    for record in csv.DictReader(handle):
        if record["rail"] != rail:
            continue
        column, row = pixel(float(record["x"]), float(record["y"]))
        box(margin + column - 5, margin + row - 5, margin + column + 5, margin + row + 5, (255, 255, 255), fill=True)
        box(margin + column - 5, margin + row - 5, margin + column + 5, margin + row + 5, (0, 0, 0))
column, row = pixel(worst[1], worst[2])
for offset in range(-9, 10):
    for thick in (-1, 0, 1):
        put(margin + column + offset, margin + row + thick, (255, 255, 255))
        put(margin + column + thick, margin + row + offset, (255, 255, 255))
for offset in range(-8, 9):
    put(margin + column + offset, margin + row, (0, 0, 0))
    put(margin + column, margin + row + offset, (0, 0, 0))

# colour bar from 0 at the bottom to the scale at the top
bar_left = margin + size + 20
for row in range(size):
    rgb = colour(1.0 - row / (size - 1))
    for column in range(bar_left, bar_left + bar_width):
        put(column, margin + row, rgb)
box(bar_left, margin, bar_left + bar_width - 1, margin + size - 1, (0, 0, 0))

labels = []
for tick in range(5):
    value = scale_mv * tick / 4
    row = margin + size - 1 - int(round((size - 1) * tick / 4))
    for column in range(bar_left + bar_width, bar_left + bar_width + 5):
        put(column, row, (0, 0, 0))
    labels.append((bar_left + bar_width + 8, row + 5, "%.1f mV" % value))
title = "%s, run %s at %s mW: worst drop %s mV (%s %%)" % (rail, run_name, summary[1], summary[2], summary[3])
footer = "largest drop at cell pins per 5 um square, scaled to the %s %% limit; feeds white, worst pin crossed" % limit_pct

with tempfile.TemporaryDirectory() as scratch:
    raw = os.path.join(scratch, "map.ppm")
    with open(raw, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (width, height))
        handle.write(bytes(image))
    # convert reads a percent sign in a text as the start of an escape
    command = ["convert", raw, "-font", font, "-fill", "black", "-pointsize", "13",
               "-annotate", "+%d+%d" % (margin, 20), title.replace("%", "%%"),
               "-pointsize", "11", "-annotate", "+%d+%d" % (margin, margin + size + 20), footer.replace("%", "%%")]
    for column, row, text in labels:
        command += ["-annotate", "+%d+%d" % (column, row), text]
    command += ["-colors", "64", "PNG8:" + out_path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out_path):
        fail("no picture from convert: " + result.stderr.strip())
print("%s drop map in %s, worst %.2f mV at (%.2f, %.2f)" % (rail, out_path, worst[0], worst[1], worst[2]))
