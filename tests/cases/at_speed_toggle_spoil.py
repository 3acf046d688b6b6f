#!/usr/bin/env python3
# usage: tests/cases/at_speed_toggle_spoil.py CASE TOGGLE_DIR OUT_DIR
# spoiled inputs of the toggle share, each of which scripts/at_speed_toggle.py must refuse: the activity without
# the first path's launching net, and a path line with a field missing
import os
import sys

case, toggle, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
paths = open(os.path.join(toggle, "paths.txt")).read().splitlines(keepends=True)
first = next(line for line in paths if not line.startswith("#"))
net = first.split()[6]

if case == "activity_missing_net":
    escaped = "".join("\\" + c if c in ".[]$" else c for c in net)
    kept = []
    removed = 0
    for line in open(os.path.join(toggle, "replay.saif")):
        if line.strip().startswith(f"({escaped} ") or line.strip().startswith(f"({net} "):
            removed += 1
            continue
        kept.append(line)
    if removed == 0:
        sys.exit(f"no activity line for {net}")
    open(os.path.join(out, "replay.saif"), "w").writelines(kept)
    open(os.path.join(out, "paths.txt"), "w").writelines(paths)
    print(f"activity of {net} taken out")
elif case == "paths_unparsed":
    k = paths.index(first)
    paths[k] = " ".join(first.split()[:7]) + "\n"
    open(os.path.join(out, "paths.txt"), "w").writelines(paths)
    os.symlink(os.path.abspath(os.path.join(toggle, "replay.saif")), os.path.join(out, "replay.saif"))
    print("the first path's endpoint taken out")
else:
    sys.exit(f"unknown case {case}")
