#!/usr/bin/env python3
# usage: tests/cases/size_top_buffer.py NETLIST CELL_COUNT_REPORT OUT_NETLIST OUT_REPORT top|floating
# top: a buffer on test_mode that feeds only the host_tx_data test-mode muxes ahead of the pads
# floating: a buffer whose input has no driver and whose output has no load
import re
import sys

netlist_path, count_path, out_netlist, out_count, case = sys.argv[1:]
text = open(netlist_path).read()
statements = re.findall(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S)


def net_of(body, pin):
    found = re.search(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, body)
    return found.group(1).strip() if found else None


test_net = None
pad_nets = []
for cell, name, body in statements:
    if name == "u_pad_test_mode":
        test_net = net_of(body, "p2c")
    elif name.startswith("u_pad_host_tx_data_"):
        pad_nets.append(net_of(body, "c2p"))
if not test_net or len(pad_nets) != 8:
    sys.exit("no test_mode pad or not eight host_tx_data pads in " + netlist_path)

# the cells that read test_mode and whose every path ends at a host_tx_data pad
loads = {}
outputs = {}
pad_loads = set()
for cell, name, body in statements:
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
        if pin in ("X", "Y"):
            outputs[name] = net.strip()
        elif name.startswith("u_pad_host_tx_data_"):
            pad_loads.add(net.strip())
        else:
            loads.setdefault(net.strip(), []).append(name)
only_pads = {}


def pads_only(name):
    if name not in only_pads:
        only_pads[name] = False
        net = outputs.get(name)
        only_pads[name] = net is not None and (net in pad_loads or net in loads) and \
            all(pads_only(load) for load in loads.get(net, []))
    return only_pads[name]


mux_names = set()
for cell, name, body in statements:
    if re.search(r"\(\s*%s\s*\)" % re.escape(test_net), body) and not name.startswith("u_pad_") and pads_only(name):
        mux_names.add(name)
if case == "top" and not mux_names:
    sys.exit("no test_mode cell ahead of the host_tx_data pads")

if case == "top":
    for name in mux_names:
        pattern = re.compile(r"(\n\s*\S+\s+%s\s*\(.*?\);)" % re.escape(name), re.S)
        text = pattern.sub(lambda found: found.group(1).replace("(%s)" % test_net, "(_top_test_mode_)"), text, count=1)
    added = "  sg13g2_buf_2 _900001_ (\n    .A(%s),\n    .X(_top_test_mode_)\n  );\n" % test_net
    wires = "  wire _top_test_mode_;\n"
else:
    added = "  sg13g2_buf_2 _900002_ (\n    .A(_floating_in_),\n    .X(_floating_out_)\n  );\n"
    wires = "  wire _floating_in_;\n  wire _floating_out_;\n"
head, tail = text.rsplit("endmodule", 1)
head = re.sub(r"(\n  wire )", "\n" + wires.rstrip("\n").replace("\n", "\n") + r"\1", head, count=1)
open(out_netlist, "w").write(head + added + "endmodule" + tail)

lines = []
for line in open(count_path):
    words = line.split()
    if words and words[0] in ("cells", "instances", "buffers"):
        line = re.sub(r"\d+$", lambda found: str(int(found.group(0)) + 1), line.rstrip("\n")) + "\n"
    lines.append(line)
open(out_count, "w").write("".join(lines))
print("%s: %d cells rewired" % (case, len(mux_names)))
