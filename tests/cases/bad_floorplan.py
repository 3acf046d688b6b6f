#!/usr/bin/env python3
# usage: tests/cases/bad_floorplan.py PLACED.def OUT_DIR
import os
import re
import sys

placed, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
lines = open(placed).read().split("\n")

notch = None
for line in lines:
    match = re.match(r"\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if match:
        notch = [int(value) for value in match.groups()]
if notch is None:
    sys.exit("no placement blockage in " + placed)
centre_x = (notch[0] + notch[2]) // 2
centre_y = (notch[1] + notch[3]) // 2

# one standard cell moved into the middle of the notch
moved = list(lines)
for index, line in enumerate(moved):
    match = re.match(r"(\s*- \S+ sg13g2_(?!IOPad|Corner|Filler)\S+ \+ PLACED \( )\d+ \d+( \) \S+ ;)", line)
    if match:
        moved[index] = "%s%d %d%s" % (match.group(1), centre_x, centre_y, match.group(2))
        break
else:
    sys.exit("no placed standard cell in " + placed)
open(os.path.join(out_dir, "notch_cell.def"), "w").write("\n".join(moved))

# one signal net routed on TopMetal2
routed = list(lines)
nets = routed.index(next(line for line in routed if line.startswith("NETS ")))
for index in range(nets + 1, len(routed)):
    if routed[index].endswith("+ USE SIGNAL ;"):
        routed[index] = routed[index][:-1] + "\n      + ROUTED TopMetal2 ( %d %d ) ( %d * ) ;" % (
            notch[0] - 100000, notch[1] - 100000, notch[0] - 50000)
        break
open(os.path.join(out_dir, "high_wire.def"), "w").write("\n".join(routed))

# the south side's iovdd pad turned into a second iovss, which leaves its host outputs without an iovdd
swapped = list(lines)
for index, line in enumerate(swapped):
    if re.match(r"\s*- u_pad_iovdd_south sg13g2_IOPadIOVdd ", line):
        swapped[index] = line.replace("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
        break
else:
    sys.exit("no iovdd pad u_pad_iovdd_south in " + placed)
open(os.path.join(out_dir, "supply_swapped.def"), "w").write("\n".join(swapped))

# the corner's blockages, placement and routing alike, rewritten with a new lower left corner
def corner_moved(lower_left):
    def move(match):
        return "%s( %d %d ) ( %s %s )" % (match.group(1), lower_left[0], lower_left[1], match.group(4), match.group(5))
    return [re.sub(r"(\s*- (?:PLACEMENT|LAYER \S+) RECT )\( (\d+) (\d+) \) \( (\d+) (\d+) \)", move, line) for line in lines]

# the corner cut to 1105 sites by 140 rows, 530.40 um by 529.20 um, below the 540 um that the converter needs
small = corner_moved((notch[2] - 1105 * 480, notch[3] - 140 * 3780))
open(os.path.join(out_dir, "corner_small.def"), "w").write("\n".join(small))

# the corner's west edge one manufacturing grid step (5 nm) further west, still far above 540 um
shifted = corner_moved((notch[0] - 5, notch[1]))
open(os.path.join(out_dir, "corner_shifted.def"), "w").write("\n".join(shifted))

# the corner's keep-out on Metal3 left out
unkept = list(lines)
for index, line in enumerate(unkept):
    if re.match(r"\s*- LAYER Metal3 RECT ", line):
        del unkept[index]
        break
else:
    sys.exit("no Metal3 blockage in " + placed)
unkept = [re.sub(r"^BLOCKAGES (\d+) ;", lambda match: "BLOCKAGES %d ;" % (int(match.group(1)) - 1), line) for line in unkept]
open(os.path.join(out_dir, "keepout_missing.def"), "w").write("\n".join(unkept))
