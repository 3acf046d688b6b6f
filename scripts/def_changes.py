#!/usr/bin/env python3
"""usage: scripts/def_changes.py BASE.def ECO.def [REPORT [NETS]], where NETS lists the nets that may change"""
import re
import sys
from collections import Counter


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if match is None:
            sys.exit("FAIL: no %s section in %s" % (name, path))
        found[name] = match.group(1)
    found["HEAD"] = text[:text.index("\nCOMPONENTS ")]
    return found


def entries(section):
    table = {}
    for entry in section.split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit("FAIL: unparsed entry: " + entry[:80])
        table[entry.split()[1]] = entry
    return table


def segments(entry):
    """routed pieces as (layer, text) pairs"""
    pieces = Counter()
    for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
        piece = " ".join(piece.split()).split(" + ")[0].strip()
        layer = piece.split()[0]
        pieces[(layer, piece)] += 1
    return pieces


def layers_of(pieces):
    used = set()
    for (layer, piece), count in pieces.items():
        used.add(layer)
        for via in re.findall(r"\)\s+(\S+)(?=\s|$)", piece):
            if not via.startswith("(") and via not in ("RECT", "MASK", "VIRTUAL"):
                used.add("via:" + via)
    return used


base, eco = sections(sys.argv[1]), sections(sys.argv[2])
lines = []
failed = False
for name in ("HEAD", "COMPONENTS", "PINS", "SPECIALNETS"):
    same = base[name] == eco[name]
    lines.append("%-12s %s" % (name.lower(), "unchanged" if same else "CHANGED"))
    if name != "COMPONENTS" and not same:
        failed = True
base_nets, eco_nets = entries(base["NETS"]), entries(eco["NETS"])
added = sorted(set(eco_nets) - set(base_nets))
removed = sorted(set(base_nets) - set(eco_nets))
changed = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name] != eco_nets[name])
lines.append("nets added %d, removed %d, changed %d" % (len(added), len(removed), len(changed)))
layer_change = Counter()
for name in added + changed + removed:
    old = segments(base_nets.get(name, ""))
    new = segments(eco_nets.get(name, ""))
    gone, came = old - new, new - old
    touched = sorted(layers_of(gone) | layers_of(came))
    for layer in touched:
        layer_change[layer] += 1
    lines.append("  %s: %d pieces removed, %d drawn, layers %s" % (name, sum(gone.values()), sum(came.values()), " ".join(touched)))
lines.append("layers with changed pieces: " + ", ".join("%s (%d nets)" % item for item in sorted(layer_change.items())))
if len(sys.argv) > 4:
    allowed = set(line.strip() for line in open(sys.argv[4]) if line.strip())
    others = [name for name in added + changed if name not in allowed]
    lines.append("nets changed outside the list: %d" % len(others))
    if others:
        failed = True
        lines.append("FAIL: nets changed outside the list: " + " ".join(others))
if removed:
    failed = True
    lines.append("FAIL: nets removed: " + " ".join(removed))
report = "\n".join(lines) + "\n"
if len(sys.argv) > 3:
    open(sys.argv[3], "w").write(report)
print(report, end="")
sys.exit(1 if failed else 0)
