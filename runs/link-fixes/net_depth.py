#!/usr/bin/env python3
# ============================================================================
# net_depth.py
# Logic levels behind one net of a synthesized netlist
# ============================================================================
# Usage: net_depth.py design.json top net [count]

import collections
import json
import sys

design = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]
start  = sys.argv[3]
count  = int(sys.argv[4]) if len(sys.argv) > 4 else 10
cells  = design["cells"]

net_name = {}
for name, net in design["netnames"].items():
    for bit in net["bits"]:
        if bit not in net_name or len(name) < len(net_name[bit]):
            net_name[bit] = name

# Loads of every bit
loads = collections.defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            for bit in bits:
                loads[bit].append((name, port))

bits = [bit for bit in design["netnames"][start]["bits"] if isinstance(bit, int)]
if not bits:
    sys.exit(f"net {start} not found or constant")

# Longest LUT and carry levels from the net to every flop or RAM input
levels = {}
endpoints = {}
work = collections.deque((bit, 0, 0) for bit in bits)
while work:
    bit, luts, carries = work.popleft()
    for name, port in loads[bit]:
        cell = cells[name]
        kind = cell["type"]
        if kind in ("LUT4", "CCU2C"):
            step = (luts + (kind == "LUT4"), carries + (kind == "CCU2C"))
            if levels.get(name, (-1, -1)) >= step:
                continue
            levels[name] = step
            for out_port, out_bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) == "output":
                    for out_bit in out_bits:
                        work.append((out_bit, *step))
        else:
            key = (name, port)
            endpoints[key] = max(endpoints.get(key, (0, 0)), (luts, carries))

ranked = sorted(endpoints.items(), key=lambda item: item[1], reverse=True)
print(f"{start}: {len(endpoints)} endpoints, deepest {ranked[0][1][0]} LUT levels")
for (name, port), (luts, carries) in ranked[:count]:
    target = name
    q = cells[name]["connections"].get("Q")
    if q and isinstance(q[0], int):
        target = net_name.get(q[0], name)
    print(f"  {luts:2d} LUT {carries:2d} carry  {cells[name]['type']}.{port}  {target[:90]}")
