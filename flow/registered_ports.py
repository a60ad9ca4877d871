#!/usr/bin/env python3
# ============================================================================
# registered_ports.py
# Named output ports driven straight from flip-flops
# ============================================================================
import argparse
import json
import sys

FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
         "$dffsre"}


def drivers(module):
    """Map each driven bit to the type and name of the cell that drives it."""
    driven = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    driven[bit] = (cell["type"], name, port)
    return driven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="yosys JSON after proc")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        print(f"registered_ports: FAIL module {args.top} is not in {args.json}")
        return 1
    module = design["modules"][args.top]
    driven = drivers(module)

    problems = []
    checked = 0
    for port in args.ports:
        if port not in module["ports"]:
            problems.append(f"{args.top}.{port} is not a port")
            continue
        entry = module["ports"][port]
        if entry["direction"] != "output":
            problems.append(f"{args.top}.{port} is not an output")
            continue
        for index, bit in enumerate(entry["bits"]):
            checked += 1
            if isinstance(bit, str):
                problems.append(f"{args.top}.{port}[{index}] is the constant {bit}")
                continue
            cell_type, cell, pin = driven.get(bit, ("none", "", ""))
            if cell_type not in FLOPS or pin != "Q":
                problems.append(f"{args.top}.{port}[{index}] is driven by {cell_type} {cell}".rstrip())

    for problem in problems[:20]:
        print(f"registered_ports: FAIL {problem}")
    if len(problems) > 20:
        print(f"registered_ports: FAIL {len(problems) - 20} more")
    if problems:
        return 1
    print(f"registered_ports: {args.top}, {len(args.ports)} ports, {checked} bits, each from a flip-flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
