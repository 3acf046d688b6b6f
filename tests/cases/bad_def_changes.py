#!/usr/bin/env python3
"""usage: tests/cases/bad_def_changes.py ECO.def OUT_DIR

writes spoiled copies of a revision's DEF that the change report must refuse: a chip pin moved, and a net
of the release left out"""
import os
import re
import sys

source, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
text = open(source).read()

pins = text.index("\nPINS ")
match = re.compile(r"\+ FIXED \( (\d+) (\d+) \)").search(text, pins)
moved = text[:match.start()] + "+ FIXED ( %d %s )" % (int(match.group(1)) + 1000, match.group(2)) + text[match.end():]
open(os.path.join(out, "pin_moved.def"), "w").write(moved)

nets = text.index("\nNETS ")
first = text.index("\n    - ", nets)
end = text.index(";\n", first) + 2
count = re.compile(r"\nNETS (\d+) ;").search(text, nets - 1)
dropped = text[:count.start()] + "\nNETS %d ;" % (int(count.group(1)) - 1) + text[count.end():first] + "\n" + text[end:]
open(os.path.join(out, "net_removed.def"), "w").write(dropped)
