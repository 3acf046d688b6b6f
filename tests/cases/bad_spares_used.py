#!/usr/bin/env python3
# usage: tests/cases/bad_spares_used.py FINAL.def OUT.def
# every gate of the spare group nearest the middle of the core put to use, by joining its output to the
# group's tied net, so that the group no longer counts
import re
import sys

final, target = sys.argv[1], sys.argv[2]
text = open(final).read()

places = {}
for match in re.finditer(r"- (spare_(\d+)_\S+) \S+ \+ PLACED \( (\d+) (\d+) \)", text):
    places.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4))))
if not places:
    sys.exit("no spare cells in " + final)
middle = (1250000, 1250000)
group = min(places, key=lambda name: abs(places[name][0][0] - middle[0]) + abs(places[name][0][1] - middle[1]))

outputs = " ".join("( spare_%s_%s %s )" % (group, role, pin)
                   for role, pin in (("inv", "Y"), ("nand", "Y"), ("nor", "Y"), ("aoi", "Y"), ("oai", "Y"), ("mux", "X")))
net = re.search(r"(- spare_%s_tied_0 )" % group, text)
if net is None:
    sys.exit("no tied net in group " + group)
open(target, "w").write(text[:net.end()] + outputs + " " + text[net.end():])
print("group %s: every gate in use" % group)
