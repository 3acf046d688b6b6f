#!/usr/bin/env python3
# usage: tests/cases/bad_eco_def.py FINAL.def OUT_DIR
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", "\n".join(lines[:50]), re.M).group(1))


def write(case, changed):
    os.makedirs(os.path.join(target, case), exist_ok=True)
    with open(os.path.join(target, case, "final.def"), "w") as out:
        out.write("\n".join(changed))


# wire_moved: the first horizontal Metal3 segment of at least 10 um on a signal net, 2.4 um up
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
segment = re.compile(r"^(\s*(?:NEW|\+ ROUTED) Metal3 )\( (\d+) (\d+) \) \( (\d+) \* \)\s*$")
net_start = start
found = None
for number in range(start + 1, len(lines)):
    line = lines[number]
    if line.startswith("END NETS"):
        break
    if line.lstrip().startswith("- "):
        net_start = number
        continue
    match = segment.match(line)
    if match and abs(int(match.group(4)) - int(match.group(2))) >= 10 * units:
        net_end = next(end for end in range(number, len(lines)) if lines[end].rstrip().endswith(";"))
        if not any("+ USE" in other and "SIGNAL" not in other for other in lines[net_start:net_end + 1]):
            found = number, match, lines[net_start].split()[1]
            break
if found is None:
    print("no horizontal Metal3 segment of 10 um on a signal net in " + source)
    sys.exit(1)
number, match, net = found
shift = round(2.4 * units)
changed = list(lines)
changed[number] = "%s( %s %d ) ( %s * )" % (match.group(1), match.group(2), int(match.group(3)) + shift, match.group(4))
write("wire_moved", changed)
print("wire_moved: net %s, Metal3 from (%s %s) to (%s *), y moved by %d" % (
    net, match.group(2), match.group(3), match.group(4), shift))

# cell_moved: the first placed standard cell, one site to the right
placed = re.compile(r"^(\s*- \S+ sg13g2_\w+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)$")
number, match = next((number, placed.match(line)) for number, line in enumerate(lines) if placed.match(line))
changed = list(lines)
changed[number] = "%s%d %s%s" % (match.group(1), int(match.group(2)) + round(0.48 * units), match.group(3), match.group(4))
write("cell_moved", changed)
print("cell_moved: %s" % changed[number].strip())
