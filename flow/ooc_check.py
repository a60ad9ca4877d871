#!/usr/bin/env python3
# ============================================================================
# ooc_check.py
# Every clock of an out-of-context run meets its frequency
# ============================================================================
import argparse
import os
import re
import sys

FREQUENCY = re.compile(r"^(Info|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def check(log, required):
    """Problems of one seed's log and exit status, and its clocks."""
    if not os.path.exists(log):
        return [f"{log} is missing"], {}
    status_file = os.path.splitext(log)[0] + ".status"
    problems = []
    if not os.path.exists(status_file):
        problems.append(f"{status_file} is missing")
    else:
        status = open(status_file).read().strip()
        if status != "0":
            problems.append(f"nextpnr exited with status {status or 'unknown'}")

    # Only the figures after routing count
    lines = open(log, errors="replace").read().splitlines()
    routed = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    if not routed:
        return problems + ["routing did not complete"], {}
    clocks = {}
    for line in lines[routed[-1]:]:
        found = FREQUENCY.match(line)
        if found:
            clocks[found.group(2)] = (float(found.group(3)), float(found.group(5)))
    if not clocks:
        problems.append("no clock frequency after routing")
    for clock, (reached, target) in sorted(clocks.items()):
        if target != required:
            problems.append(f"clock '{clock}' was placed for {target:.2f} MHz, not {required:.2f} MHz")
        if reached < required:
            problems.append(f"clock '{clock}' reaches {reached:.2f} MHz, below {required:.2f} MHz")
    return problems, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mhz", type=float, required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failed = False
    for log in args.logs:
        problems, clocks = check(log, args.mhz)
        figures = ", ".join(f"{clock} {reached:.2f} MHz" for clock, (reached, _) in sorted(clocks.items()))
        if problems:
            failed = True
            for problem in problems:
                print(f"ooc: FAIL {log}: {problem}")
        else:
            print(f"ooc: {log}: {figures}, {args.mhz:.2f} MHz needed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
