#!/usr/bin/env python3
# usage: scripts/at_speed_toggle.py NETLIST.v PATHS.txt REPLAY.saif SCOPE [REPORT]
# PATHS.txt from scripts/at_speed_paths.tcl, REPLAY.saif from the replay on NETLIST.v, SCOPE the die's instance in it
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


def read_paths(name):
    header = {}
    paths = []
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                words = line[1:].split(None, 1)
                if len(words) == 2:
                    header[words[0]] = words[1]
                continue
            fields = line.split()
            if len(fields) != 8:
                raise Failure(f"{name} line {number}: unparsed line: {line}")
            rank, slack, kind, instance, master, pin, net, endpoint = fields
            if kind not in ("register", "macro", "port"):
                raise Failure(f"{name} line {number}: unknown launch kind {kind}")
            try:
                paths.append(dict(rank=int(rank), slack=float(slack), kind=kind, instance=instance,
                                  master=master, pin=pin, net=net, endpoint=endpoint))
            except ValueError:
                raise Failure(f"{name} line {number}: unparsed line: {line}")
    if not paths:
        raise Failure(f"{name} holds no path")
    ranks = [path["rank"] for path in paths]
    if ranks != list(range(1, len(paths) + 1)):
        raise Failure(f"{name}: the ranks do not run from 1 to {len(paths)}")
    return header, paths


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[.(){},]")


def connections(text):
    """Pin to net of one instance's port list; a bus given as a concatenation is split most significant first."""
    tokens = TOKEN.findall(text)
    pins = {}
    k = 0
    while k < len(tokens):
        if tokens[k] != "." or k + 2 >= len(tokens) or tokens[k + 2] != "(":
            k += 1
            continue
        pin = tokens[k + 1]
        k += 3
        items = []
        depth = 0
        while k < len(tokens) and not (tokens[k] == ")" and depth == 0):
            if tokens[k] == "{":
                depth += 1
            elif tokens[k] == "}":
                depth -= 1
            elif tokens[k] != ",":
                items.append(plain(tokens[k]))
            k += 1
        if len(items) == 1:
            pins[pin] = items[0]
        for position, item in enumerate(items):
            pins[f"{pin}[{len(items) - 1 - position}]"] = item
    return pins


def read_netlist(name):
    """Instances of the top module with their master and the net on each pin."""
    instances = {}
    statement = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    with open(name) as handle:
        for line in handle:
            if not statement:
                stripped = line.strip()
                if not stripped or stripped.split()[0].rstrip(";") in keywords or stripped.startswith("//"):
                    continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                match = pattern.match(text)
                if not match:
                    continue
                master, instance, ports = match.groups()
                instances[plain(instance)] = (master, connections(ports))
    if not instances:
        raise Failure(f"{name} holds no instance")
    return instances


def read_activity(name, scope):
    """Toggle count and unknown time of every net of SCOPE, and the file's duration."""
    nets = {}
    path = []
    in_net = False
    duration = None
    net_line = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?.*\)$")
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r"^\(DURATION (\d+)\)$", text)
            if match:
                duration = int(match.group(1))
                continue
            match = re.match(r"^\(INSTANCE (\S+)$", text)
            if match:
                path.append(plain(match.group(1)))
                continue
            if text == "(NET":
                in_net = True
                continue
            if text == ")":
                if in_net:
                    in_net = False
                elif path:
                    path.pop()
                continue
            if in_net and "/".join(path) == scope:
                match = net_line.match(text)
                if not match:
                    raise Failure(f"{name} line {number}: unparsed line: {text}")
                net, t0, t1, tx, tc = match.groups()
                nets[plain(net)] = (int(tc or 0), int(tx), int(t0) + int(t1) + int(tx))
    if not duration:
        raise Failure(f"{name} gives no duration")
    if not nets:
        raise Failure(f"{name} has no net under {scope}")
    return nets, duration


def unit_of(path):
    name = path["instance"] if path["kind"] != "port" else path["pin"]
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main(argv):
    if len(argv) not in (5, 6):
        raise Failure("usage: scripts/at_speed_toggle.py NETLIST.v PATHS.txt REPLAY.saif SCOPE [REPORT]")
    netlist_name, paths_name, activity_name, scope = argv[1:5]
    header, paths = read_paths(paths_name)
    instances = read_netlist(netlist_name)
    nets, duration = read_activity(activity_name, scope)

    # every launching instance and net must be the netlist's, and every launching net must have activity
    for path in paths:
        if path["kind"] != "port":
            if path["instance"] not in instances:
                raise Failure(f"path {path['rank']}: no instance {path['instance']} in {netlist_name}")
            master, pins = instances[path["instance"]]
            if master != path["master"]:
                raise Failure(f"path {path['rank']}: {path['instance']} is a {master} in {netlist_name}, "
                              f"not a {path['master']}")
            pin = path["pin"].rsplit("/", 1)[-1]
            if pins.get(pin) != path["net"]:
                raise Failure(f"path {path['rank']}: pin {pin} of {path['instance']} is on {pins.get(pin)} "
                              f"in {netlist_name}, not on {path['net']}")
        if path["net"] not in nets:
            raise Failure(f"path {path['rank']}: no activity for the net {path['net']} in {activity_name}")
        path["toggles"] = nets[path["net"]][0]

    total = len(paths)
    toggled = [path for path in paths if path["toggles"] >= 1]
    both_ways = [path for path in paths if path["toggles"] >= 2]
    lines = []
    lines.append(f"netlist    {netlist_name}")
    lines.append(f"paths      {paths_name} ({header.get('source', '?')}, {header.get('sdc', '?')}, "
                 f"{header.get('parasitics', '?')})")
    lines.append(f"activity   {activity_name}, {duration / 1e6:.1f} us of {scope}")
    lines.append(f"slack      {paths[0]['slack']:+.3f} ns to {paths[-1]['slack']:+.3f} ns")
    lines.append("")
    lines.append(f"launching net toggles           {len(toggled):5d} of {total} paths  {100.0 * len(toggled) / total:6.1f} %")
    lines.append(f"launching net toggles both ways {len(both_ways):5d} of {total} paths  {100.0 * len(both_ways) / total:6.1f} %")
    launchers = {}
    for path in paths:
        launchers.setdefault((path["instance"], path["net"]), path["toggles"])
    moving = sum(1 for toggles in launchers.values() if toggles >= 1)
    lines.append(f"distinct launching nets         {moving:5d} of {len(launchers)} toggle")
    lines.append("")
    lines.append(f"{'launch':10s} {'paths':>6s} {'toggled':>8s}")
    for kind in ("register", "macro", "port"):
        group = [path for path in paths if path["kind"] == kind]
        if group:
            lines.append(f"{kind:10s} {len(group):6d} {sum(1 for path in group if path['toggles'] >= 1):8d}")
    lines.append("")
    units = defaultdict(lambda: [0, 0, None])
    for path in paths:
        entry = units[unit_of(path)]
        entry[0] += 1
        entry[1] += path["toggles"] >= 1
        entry[2] = path["slack"] if entry[2] is None else min(entry[2], path["slack"])
    lines.append(f"{'unit':32s} {'paths':>6s} {'toggled':>8s} {'worst slack':>12s}")
    for unit, (count, moved, worst) in sorted(units.items(), key=lambda item: item[1][2]):
        lines.append(f"{unit:32s} {count:6d} {moved:8d} {worst:+12.3f}")
    quiet = [path for path in paths if path["toggles"] == 0]
    if quiet:
        lines.append("")
        lines.append("launching nets that never toggle, worst path of each")
        shown = set()
        for path in quiet:
            key = path["net"]
            if key in shown:
                continue
            shown.add(key)
            count = sum(1 for other in quiet if other["net"] == key)
            lines.append(f"  {path['slack']:+.3f} ns  {count:4d} paths  {path['pin']} ({path['master']})")
            if len(shown) == 25:
                lines.append(f"  and {len({other['net'] for other in quiet}) - len(shown)} more nets")
                break
    lines.append("")
    lines.append(f"AT-SPEED TOGGLE SHARE {100.0 * len(toggled) / total:.1f} % of the {total} worst setup paths")
    text = "\n".join(lines) + "\n"
    if len(argv) == 6:
        with open(argv[5], "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (Failure, OSError) as problem:
        print(f"AT-SPEED TOGGLE FAIL: {problem}")
        sys.exit(1)
