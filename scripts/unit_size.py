#!/usr/bin/env python3
# usage: scripts/unit_size.py NETLIST CELL_COUNT_REPORT RTL_DIR [--kept NETLIST] [--variant LABEL=CELL_COUNT_REPORT]..
#        [--table TABLE.rst]
import glob
import os
import re
import sys

units = ["sample_capture", "sample_fifo", "gearbox", "delay_line", "matched_filter", "accumulator", "leading_edge",
         "sfd_detect", "dll", "despreader", "template_unit", "rx_control", "config_regs", "host_rx", "packet_parser",
         "cir_dump", "out_buffer", "host_tx"]
bridges = "reset bridges and synchronizers"
top = "clock muxes and scan-out ties"
pads = "pads"
between = "logic between kept units"
rows = units + [bridges, top, pads]
crossing_modules = ("reset_bridge", "reset_sync", "sync_2ff")

# the plan's totals (instances with pads and macros, flops, cell area with scan flops in um2)
plan = {"instances": 32000, "flops": 7300, "scan_area": 740000.0}

# function added after the plan, as register groups (unit, name pattern) whose logic the attribution gives them
features = [
    ("reset bridges and port holds", "S3", [
        (bridges, r"u_\w+_bridge\..*"),
        ("sample_fifo", r"open_delay|read_clear_seen"),
        ("host_rx", r"core_hold|open_delay|core_clear_seen"),
        ("out_buffer", r"core_hold|open_delay")]),
    ("packet framing: 0x7E markers, escaping, check bytes", "S5", [
        ("host_tx", r"check|escape"),
        ("packet_parser", r"check|escape|malformed")]),
    ("phase reference and its update", "S2", [
        ("template_unit", r"phase_\w+|step_(real|imag)|chosen_\w+|error_\w+|ref_(real|imag)|product_(sum|carry)|sum_carry|"
                          r"multiplier_\w+|bit_index|first_bit")]),
    ("tracking correlator", "S4", [
        ("despreader", r"track\w*")]),
    ("delimiter time-out", "S1", [
        ("sfd_detect", r"timeout"),
        ("config_regs", r"sfd_timeout")]),
    ("event packets, lost and error counts", "S1, S5, S6", [
        ("rx_control", r"event_\w+|last_event|last_error|frame_lost|lost_\w+"),
        ("out_buffer", r"event_\w+|drop_backlog|dropped"),
        ("config_regs", r"\w+_count")]),
]


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


arguments = sys.argv[1:]
options = {"--kept": [], "--variant": [], "--table": []}
positional = []
while arguments:
    word = arguments.pop(0)
    if word in options:
        if not arguments:
            fail("%s needs a value" % word)
        options[word].append(arguments.pop(0))
    else:
        positional.append(word)
if len(positional) != 3:
    fail("usage: unit_size.py NETLIST CELL_COUNT_REPORT RTL_DIR [--kept NETLIST] [--variant LABEL=REPORT].. "
         "[--table TABLE.rst]")
netlist_path, count_path, rtl_dir = positional
kept_path = options["--kept"][-1] if options["--kept"] else None
table_path = options["--table"][-1] if options["--table"] else None
variants = []
for value in options["--variant"]:
    if "=" not in value:
        fail("a variant is LABEL=CELL_COUNT_REPORT, not " + value)
    variants.append(tuple(value.split("=", 1)))
for path in [netlist_path, count_path, rtl_dir] + ([kept_path] if kept_path else []) + [path for label, path in variants]:
    if not os.path.exists(path):
        fail("missing " + path)

# cell outlines and output pins, as the floorplan counts them
refs = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
lef_files = [os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"), os.path.join(refs, "sg13g2_io/lef/sg13g2_io.lef")]
lef_files += sorted(glob.glob(os.path.join(refs, "sg13g2_sram/lef/RM_IHPSG13_*.lef")))
areas = {}
outputs = {}
for path in lef_files:
    if not os.path.isfile(path):
        fail("missing cell outlines " + path)
    cell = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            cell, pin = words[1], None
            outputs.setdefault(cell, set())
        elif cell and words[0] == "SIZE" and len(words) >= 4 and pin is None:
            areas[cell] = float(words[1]) * float(words[3])
        elif cell and words[0] == "PIN" and len(words) > 1:
            pin = words[1].split("[")[0]
        elif cell and pin and words[0] == "DIRECTION" and len(words) > 1 and words[1].startswith("OUTPUT"):
            outputs[cell].add(pin)
        elif cell and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

# instance names of the crossing modules
crossing_names = set()
for path in sorted(glob.glob(os.path.join(rtl_dir, "*.v"))):
    for found in re.finditer(r"^\s*(%s)\s+(\w+)\s*\(" % "|".join(crossing_modules), open(path).read(), re.M):
        crossing_names.add(found.group(2))
if not crossing_names:
    fail("no reset bridge or synchronizer instance in " + rtl_dir)


def read_modules(path):
    modules = {}
    text = open(path).read()
    for module in re.finditer(r"^module\s+(\S+)\s*\([^;]*\);(.*?)^endmodule", text, re.M | re.S):
        instances = []
        for statement in module.group(2).split(";"):
            statement = re.sub(r"/\*.*?\*/", "", statement, flags=re.S).strip()
            if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
                continue
            found = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not found:
                fail("unread statement in %s: %s" % (path, statement[:120]))
            cell, name, connections = found.groups()
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                nets = nets.replace("{", " ").replace("}", " ").replace(",", " ")
                pins[pin] = re.findall(r"\\\S+|[\w'\[\]:]+", nets)
            instances.append((cell, name.lstrip("\\"), pins))
        modules[module.group(1)] = instances
    if not modules:
        fail("no module in " + path)
    return modules


def named_unit(name):
    parts = name.split(".")
    if parts[0].startswith("u_pad_"):
        return pads
    if parts[0] != "u_core" or len(parts) < 2:
        return None
    if any(part in crossing_names for part in parts[1:]):
        return bridges
    unit = parts[1][2:] if parts[1].startswith("u_") else None
    if unit in units:
        return unit
    return top


modules = read_modules(netlist_path)
if len(modules) != 1:
    fail("%s is not flat: %d modules" % (netlist_path, len(modules)))
instances = list(modules.values())[0]
for cell, name, pins in instances:
    if cell not in areas:
        fail("cell %s of %s has no outline" % (cell, name))

# drivers and loads of each net
unit_of = {}
drivers = {}
loads = {}
for index, (cell, name, pins) in enumerate(instances):
    if not re.fullmatch(r"_\d+_", name):
        unit_of[index] = named_unit(name)
        if unit_of[index] is None:
            fail("instance %s belongs to no unit" % name)
    for pin, nets in pins.items():
        for net in nets:
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            if pin in outputs[cell]:
                drivers.setdefault(net, []).append(index)
            else:
                loads.setdefault(net, []).append(index)


def vote(counts):
    if not counts:
        return None
    best = max(counts.values())
    return min((rows.index(unit), unit) for unit, count in counts.items() if count == best)[1]


# a combinational cell goes to the unit that most of its loads belong to, through other such cells,
# and where its loads are only pads or nothing, to the unit of most of its drivers
sys.setrecursionlimit(100000)
forward = {}
backward = {}


def forward_unit(index, path=()):
    if index in unit_of:
        return unit_of[index] if unit_of[index] != pads else None
    if index in forward:
        return forward[index]
    if index in path:
        fail("combinational loop through " + instances[index][1])
    counts = {}
    cell, name, pins = instances[index]
    for pin, nets in pins.items():
        if pin in outputs[cell]:
            for net in nets:
                for load in loads.get(net, []):
                    unit = forward_unit(load, path + (index,))
                    if unit:
                        counts[unit] = counts.get(unit, 0) + 1
    forward[index] = vote(counts)
    return forward[index]


def backward_unit(index, path=()):
    if index in unit_of:
        return unit_of[index] if unit_of[index] != pads else None
    if forward_unit(index):
        return forward_unit(index)
    if index in backward:
        return backward[index]
    if index in path:
        fail("combinational loop through " + instances[index][1])
    counts = {}
    cell, name, pins = instances[index]
    for pin, nets in pins.items():
        if pin not in outputs[cell]:
            for net in nets:
                for driver in drivers.get(net, []):
                    unit = backward_unit(driver, path + (index,))
                    if unit:
                        counts[unit] = counts.get(unit, 0) + 1
    backward[index] = vote(counts)
    return backward[index]


# Logic that reaches no unit but lies between pads on both sides, such as a buffer on test_mode
# that feeds only the host_tx_data test-mode muxes, is the top's own and goes to its row.
def pad_reached(index, toward_loads):
    seen = {index}
    queue = [index]
    while queue:
        cell, name, pins = instances[queue.pop()]
        for pin, nets in pins.items():
            if (pin in outputs[cell]) != toward_loads:
                continue
            for net in nets:
                for other in (loads if toward_loads else drivers).get(net, []):
                    if other in seen:
                        continue
                    seen.add(other)
                    if unit_of.get(other) == pads:
                        return True
                    if other not in unit_of:
                        queue.append(other)
    return False


between_pads = {}


def assigned_unit(index):
    unit = unit_of.get(index) or backward_unit(index)
    if unit is None:
        if index not in between_pads:
            between_pads[index] = pad_reached(index, True) and pad_reached(index, False)
        unit = top if between_pads[index] else None
    if unit is None:
        fail("no unit reached from or to %s (%s)" % (instances[index][1], instances[index][0]))
    return unit


# within its unit, a combinational cell goes likewise to the register group (a register's name
# without its indices) that most of its loads in that unit belong to
grouped = {}


def named_group(name):
    parts = name.split(".")
    rest = ".".join(parts[2:]) if parts[0] == "u_core" else name
    rest = re.sub(r"\$_\w+$", "", rest)
    return re.sub(r"(\[\d+\])+$", "", rest)


def group_of(index):
    if index in grouped:
        return grouped[index]
    cell, name, pins = instances[index]
    if index in unit_of:
        grouped[index] = named_group(name)
        return grouped[index]
    unit = assigned_unit(index)
    counts = {}
    for pin, nets in pins.items():
        if pin in outputs[cell]:
            for net in nets:
                for load in loads.get(net, []):
                    if assigned_unit(load) == unit:
                        group = group_of(load)
                        counts[group] = counts.get(group, 0) + 1
    grouped[index] = min((-count, group) for group, count in counts.items())[1] if counts else ""
    return grouped[index]


def empty():
    return {"instances": 0, "cells": 0, "flops": 0, "macros": 0, "pads": 0, "area": 0.0, "scan_area": 0.0}


def add(entry, cell):
    entry["instances"] += 1
    if cell.startswith("sg13g2_IOPad"):
        entry["pads"] += 1
    elif cell.startswith("RM_IHPSG13_"):
        entry["macros"] += 1
    else:
        entry["cells"] += 1
        entry["area"] += areas[cell]
        if cell.startswith("sg13g2_df"):
            twin = "sg13g2_sdf" + cell[len("sg13g2_df"):]
            if twin not in areas:
                fail("%s has no scan twin" % cell)
            entry["flops"] += 1
            entry["scan_area"] += areas[twin]
        else:
            entry["scan_area"] += areas[cell]


# sizes per unit, with each flop's area as its scan twin's, and of the function added after the plan
table = {unit: empty() for unit in rows}
added = {label: empty() for label, review, parts in features}
added_in_unit = {unit: empty() for unit in rows}
for index, (cell, name, pins) in enumerate(instances):
    unit = assigned_unit(index)
    add(table[unit], cell)
    for label, review, parts in features:
        if any(unit == part_unit and re.fullmatch(pattern, group_of(index)) for part_unit, pattern in parts):
            add(added[label], cell)
            add(added_in_unit[unit], cell)
            break


def read_counts(path):
    counts = {}
    for line in open(path):
        if line.strip():
            found = re.match(r"(.*\S)\s+(\d+)$", line)
            if not found:
                fail("unread line in %s: %s" % (path, line.rstrip()))
            counts[found.group(1)] = int(found.group(2))
    for key in ("instances", "cells", "flops", "macros", "pads"):
        if key not in counts:
            fail("%s gives no count of %s" % (path, key))
    return counts


# the totals must be those that synthesis counted
reported = read_counts(count_path)
totals = empty()
for unit in rows:
    for key in totals:
        totals[key] += table[unit][key]
for key in ("instances", "cells", "flops", "macros", "pads"):
    if totals[key] != reported[key]:
        fail("%d %s attributed to units, %d in %s" % (totals[key], key, reported[key], count_path))
for label, review, parts in features:
    if added[label]["instances"] == 0:
        fail("no cell matches the added function " + label)

# the plan sized only the delay line (its 2,904 flops), the pads and the macros; they keep their netlist
# size, and what is left of each total is shared by the other rows in proportion to their planned part
fixed = {"delay_line", pads}


def shares(total, weights):
    whole = sum(weights.values())
    exact = {key: total * weight / whole for key, weight in weights.items()}
    result = {key: int(value) for key, value in exact.items()}
    left = int(round(total)) - sum(result.values())
    for key in sorted(exact, key=lambda key: (result[key] - exact[key], rows.index(key)))[:left]:
        result[key] += 1
    return result


estimate = {unit: {} for unit in rows}
macros = sum(table[unit]["macros"] for unit in rows)
for key, plan_key in (("cells", "instances"), ("flops", "flops"), ("scan_area", "scan_area")):
    held = sum(table[unit][key] for unit in fixed)
    if key == "cells":
        held += macros + sum(table[unit]["pads"] for unit in rows)
    weights = {unit: table[unit][key] - added_in_unit[unit][key] for unit in rows if unit not in fixed}
    if min(weights.values()) < 0:
        fail("added function larger than its unit")
    split = shares(plan[plan_key] - held, {unit: weight for unit, weight in weights.items() if weight > 0})
    for unit in rows:
        if unit in fixed:
            estimate[unit][key] = table[unit][key]
        else:
            estimate[unit][key] = split.get(unit, 0)
for unit in rows:
    estimate[unit]["instances"] = estimate[unit]["cells"] + table[unit]["macros"] + table[unit]["pads"]


def number(value):
    return "{:,.0f}".format(value)


def simple_table(columns, body, total=None):
    widths = [max(len(title), max(len(line[column]) for line in body + ([total] if total else [])))
              for column, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    if total:
        lines.append("  ".join(value.ljust(width) for value, width in zip(total, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def label(unit):
    return "``%s``" % unit if unit in units else unit


body = []
for unit in rows:
    entry, plan_entry = table[unit], estimate[unit]
    body.append([label(unit), number(plan_entry["instances"]), number(entry["instances"]), number(plan_entry["flops"]),
                 number(entry["flops"]), number(plan_entry["scan_area"]), number(entry["scan_area"]),
                 number(added_in_unit[unit]["instances"])])
total_line = ["total", number(plan["instances"]), number(totals["instances"]), number(plan["flops"]),
              number(totals["flops"]), number(plan["scan_area"]), number(totals["scan_area"]),
              number(sum(added_in_unit[unit]["instances"] for unit in rows))]
unit_table = simple_table(["Unit", "Est. inst.", "Instances", "Est. flops", "Flops", "Est. um2", "Area um2",
                           "Added inst."], body, total_line)

body = [[label_text, review, number(added[label_text]["instances"]), number(added[label_text]["flops"]),
         number(added[label_text]["scan_area"])] for label_text, review, parts in features]
added_total = empty()
for label_text, review, parts in features:
    for key in added_total:
        added_total[key] += added[label_text][key]
feature_table = simple_table(["Function", "Review", "Instances", "Flops", "Area um2"], body,
                             ["total", "", number(added_total["instances"]), number(added_total["flops"]),
                              number(added_total["scan_area"])])

sections = [unit_table, feature_table]
summary = ["netlist %s: %d instances, %d flops, %.0f um2 of cells, %.0f um2 with scan flops" %
           (netlist_path, totals["instances"], totals["flops"], totals["area"], totals["scan_area"])]

# the same RTL and script with the units' hierarchy kept, counted by module
if kept_path:
    kept_modules = read_modules(kept_path)
    kept = {unit: 0 for unit in rows + [between]}
    tops = [name for name in kept_modules if name not in units]
    if len(tops) != 1:
        fail("%s holds modules other than the units and one top: %s" % (kept_path, " ".join(tops)))
    for module, module_instances in kept_modules.items():
        for cell, name, pins in module_instances:
            if cell in kept_modules:
                continue
            if cell not in areas:
                fail("cell %s of %s in %s has no outline" % (cell, name, kept_path))
            if module in units:
                parts = name.split(".")
                kept[bridges if any(part in crossing_names for part in parts) else module] += 1
            elif re.fullmatch(r"_\d+_", name):
                kept[between] += 1
            else:
                kept[named_unit(name) or between] += 1
    kept_counts = sum(kept.values())
    body = [[label(unit), number(table[unit]["instances"]), number(kept[unit])] for unit in rows]
    body.append([between, "", number(kept[between])])
    sections.append(simple_table(["Unit", "Attributed", "Kept hierarchy"], body,
                                 ["total", number(totals["instances"]), number(kept_counts)]))
    summary.append("kept hierarchy %s: %d instances" % (kept_path, kept_counts))

if variants:
    body = [["frozen netlist", number(reported["instances"]), number(reported["flops"]), ""]]
    for variant_label, path in variants:
        counts = read_counts(path)
        body.append([variant_label, number(counts["instances"]), number(counts["flops"]),
                     "{:+.1f}%".format(100.0 * (counts["instances"] - reported["instances"]) / reported["instances"])])
    sections.append(simple_table(["Synthesis", "Instances", "Flops", "Change"], body))

print("\n".join(summary))
print("\n\n".join(sections))
if table_path:
    with open(table_path, "w") as out:
        out.write(".. generated by scripts/unit_size.py from %s; do not edit\n\n" % netlist_path)
        out.write("\n\n".join(sections) + "\n")
