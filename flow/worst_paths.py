#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst setup paths per clock from routed delays
# ============================================================================
import argparse
import json
import os
import re
import sys
from collections import defaultdict

# The worst path of a clock must match nextpnr's to TOLERANCE. Arrival times
# at endpoints are sums of the same picosecond delays, so they must match to
# ARRIVAL_TOLERANCE, which covers the rounding of the report's figures.
TOLERANCE = 0.05
ARRIVAL_TOLERANCE = 0.002
SDF_NAME = "routed.sdf"


class MissingData(Exception):
    pass


# ----------------------------------------------------------------------------
# SDF from nextpnr
# ----------------------------------------------------------------------------

TRIPLE = r"\((-?[0-9.e+-]+):-?[0-9.e+-]+:(-?[0-9.e+-]+)\)"
INTERCONNECT = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
IOPATH = re.compile(rf"^\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
SETUPHOLD = re.compile(rf"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {TRIPLE} {TRIPLE}\)$")
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE ?(\S*)\)$")
HEADER = re.compile(r'^\((DELAYFILE|SDFVERSION "[^"]*"\)|DESIGN "[^"]*"\)|VENDOR "nextpnr"\)|PROGRAM "nextpnr"\)'
                    r"|DIVIDER /\)|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")
ESCAPE = re.compile(r"\\(.)")


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def pin(text):
    cell, port = unescape(text).rsplit("/", 1)
    return cell, port


def worst(rise, fall):
    return max(float(rise), float(fall)) / 1000.0


def read_sdf(path):
    """Cell arcs, setup checks and routed connections, in ns, as nextpnr
    wrote them (maximum of rise and fall, picoseconds in the file)."""
    if not os.path.exists(path):
        raise MissingData(f"{path} missing (nextpnr --sdf)")
    arcs, checks, routes = defaultdict(list), defaultdict(list), []
    cell = None
    timescale = False
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line == ")":
            continue
        found = INTERCONNECT.match(line)
        if found:
            routes.append((pin(found.group(1)), pin(found.group(2)), worst(found.group(4), found.group(6))))
            continue
        found = IOPATH.match(line)
        if found:
            arcs[cell].append((unescape(found.group(1)), unescape(found.group(2)), worst(found.group(4), found.group(6))))
            continue
        found = SETUPHOLD.match(line)
        if found:
            check = (unescape(found.group(1)), unescape(found.group(3)), found.group(2), float(found.group(5)) / 1000.0)
            if check not in checks[cell]:
                checks[cell].append(check)
            continue
        found = INSTANCE.match(line)
        if found:
            cell = unescape(found.group(1))
            continue
        if line == "(TIMESCALE 1ps)":
            timescale = True
            continue
        if HEADER.match(line) or CELLTYPE.match(line):
            continue
        raise MissingData(f"{path}:{number}: unparsed line: {line[:120]}")
    if not timescale:
        raise MissingData(f"{path}: no TIMESCALE 1ps line")
    if not routes or not checks:
        raise MissingData(f"{path}: no routed connection or no setup check")
    return arcs, checks, routes


# ----------------------------------------------------------------------------
# Net names from the routed netlist
# ----------------------------------------------------------------------------

def netlist(design):
    """Net of every connected pin, and the source line and tile of every
    cell. The source is the first one outside the synthesis library."""
    module = list(design["modules"].values())[0]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit] = name
    nets, places = {}, {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if len(bits) == 1 and isinstance(bits[0], int) and bits[0] in names:
                nets[(cell_name, port)] = names[bits[0]]
        attributes = cell.get("attributes", {})
        sources = [re.sub(r"\.[0-9.-]*$", "", entry) for entry in attributes.get("src", "").split("|")
                   if entry and "/share/yosys/" not in entry]
        tile = re.match(r"X(\d+)/Y(\d+)/", attributes.get("NEXTPNR_BEL", ""))
        places[cell_name] = (sources[0] if sources else "-",
                             f"({tile.group(1)},{tile.group(2)})" if tile else "(unplaced)")
    return nets, places


# ----------------------------------------------------------------------------
# Arrival times
# ----------------------------------------------------------------------------

def arrival_times(arcs, checks, routes, nets):
    """Latest arrival at every pin from each launching clock edge, with the
    pin it came from. Clock pins stop the walk, as in nextpnr's analyser."""
    clock_nets = {nets.get((cell, check[1])) for cell, cell_checks in checks.items() for check in cell_checks}
    clock_nets.discard(None)

    # nextpnr 0.11 counts the routed delay of the clock net to each clock pin
    # (its clk-skew step), which is zero on the global network but not on a
    # clock in general routing
    clock_delays, routed_clocks = {}, set()
    for driver, sink, delay in routes:
        if nets.get(sink) in clock_nets:
            clock_delays[sink] = delay
            routed_clocks.add(nets[sink])

    def clock_delay(cell, port):
        if (cell, port) in clock_delays:
            return clock_delays[(cell, port)]
        if nets[(cell, port)] in routed_clocks:
            raise MissingData(f"no routed connection of clock {nets[(cell, port)]} to {cell}/{port}")
        return 0.0

    edges = defaultdict(list)
    start = {}
    for cell, cell_arcs in arcs.items():
        edge_of = {clock: edge for _, clock, edge, _ in checks.get(cell, ())}
        for source, target, delay in cell_arcs:
            if nets.get((cell, source)) in clock_nets:
                if source not in edge_of:
                    raise MissingData(f"no setup check gives the clock edge of {cell}/{source}")
                domain = (nets[(cell, source)], edge_of[source])
                launch = (clock_delay(cell, source) + delay, clock_delay(cell, source))
                previous = start.get((cell, target), {}).get(domain)
                if previous is None or launch[0] > previous[0]:
                    start.setdefault((cell, target), {})[domain] = launch
            else:
                edges[(cell, source)].append(((cell, target), delay, "logic"))
    for driver, sink, delay in routes:
        if nets.get(sink) not in clock_nets:
            edges[driver].append((sink, delay, "route"))

    incoming = defaultdict(int)
    for source, targets in edges.items():
        for target, _, _ in targets:
            incoming[target] += 1
    ready = [node for node in set(edges) | set(start) if incoming[node] == 0]
    arrival = defaultdict(dict)
    for node, domains in start.items():
        for domain, (delay, skew) in domains.items():
            arrival[node][domain] = (delay, None, skew)
    while ready:
        node = ready.pop()
        times = arrival.get(node)
        for target, delay, kind in edges.get(node, ()):
            if times:
                target_times = arrival[target]
                for domain, (time, _, _) in times.items():
                    candidate = time + delay
                    if domain not in target_times or candidate > target_times[domain][0]:
                        target_times[domain] = (candidate, node, kind)
            incoming[target] -= 1
            if incoming[target] == 0:
                ready.append(target)
    pending = [node for node, count in incoming.items() if count > 0]
    if pending:
        raise MissingData(f"combinational loop through {len(pending)} pins, first {pending[0][0]}/{pending[0][1]}")
    return arrival, clock_delay


def trace(arrival, endpoint, domain):
    """The pins of the worst path into endpoint from domain, start first,
    with their arrival times and the kind of step into each. The start's step
    is its clock's routed delay."""
    steps = []
    node = endpoint
    while node is not None:
        time, previous, kind = arrival[node][domain]
        steps.append((node, time, kind))
        node = previous
    return list(reversed(steps))


# ----------------------------------------------------------------------------
# Worst endpoints per clock
# ----------------------------------------------------------------------------

def worst_paths(sdf_path, design, count):
    arcs, checks, routes = read_sdf(sdf_path)
    nets, places = netlist(design)
    arrival, clock_delay = arrival_times(arcs, checks, routes, nets)

    endpoints = defaultdict(dict)
    for cell, cell_checks in checks.items():
        for data, clock, edge, setup in cell_checks:
            node = (cell, data)
            clock_net = nets.get((cell, clock))
            if clock_net is None or node not in arrival:
                continue
            for launch, (time, _, _) in arrival[node].items():
                if launch[0] != clock_net:
                    continue
                delay = time + setup - clock_delay(cell, clock)
                # A path from one edge to the other has half a period, so it
                # ranks at twice its delay, as nextpnr's fmax does
                figure = delay if launch[1] == edge else 2 * delay
                best = endpoints[clock_net].get(node)
                if best is None or figure > best["figure"]:
                    endpoints[clock_net][node] = {"figure": figure, "delay": delay, "setup": setup,
                                                  "capture_delay": clock_delay(cell, clock),
                                                  "launch": launch, "capture": (clock_net, edge)}

    clocks = {}
    for clock, found in endpoints.items():
        ranked = sorted(found.items(), key=lambda item: -item[1]["figure"])[:count]
        paths = []
        for node, path in ranked:
            steps = trace(arrival, node, path["launch"])
            skew = steps[0][2] - path["capture_delay"]
            logic = steps[0][1] - steps[0][2] + path["setup"]
            routing, passed, largest = 0.0, 0, (0.0, None)
            for (previous, previous_time, _), (here, time, kind) in zip(steps, steps[1:]):
                if kind == "route":
                    routing += time - previous_time
                    if time - previous_time >= largest[0]:
                        largest = (time - previous_time, nets.get(previous, f"{previous[0]}/{previous[1]}"))
                else:
                    logic += time - previous_time
                    passed += 1
            paths.append({"delay": path["delay"], "figure": path["figure"], "logic": logic, "routing": routing,
                          "skew": skew,
                          "half": path["launch"][1] != path["capture"][1],
                          "from": f"{steps[0][0][0]}/{steps[0][0][1]}", "to": f"{node[0]}/{node[1]}",
                          "net": largest[1], "net_delay": largest[0], "cells": passed,
                          "start": places.get(steps[0][0][0], ("-", "-")), "end": places.get(node[0], ("-", "-"))})
        clocks[clock] = {"endpoints": len(found), "paths": paths}
    return clocks, arrival, checks, nets


# ----------------------------------------------------------------------------
# Comparison with nextpnr's own report
# ----------------------------------------------------------------------------

def event_domain(event):
    found = re.match(r"^(posedge|negedge) (.+)$", event)
    return (found.group(2), found.group(1)) if found else None


def compare(clocks, arrival, checks, nets, report, report_path, count):
    """Problems found against nextpnr's fmax, critical paths and per-endpoint
    arrival times, as text; none means the lists agree."""
    problems = []
    if "detailed_net_timings" not in report:
        raise MissingData(f"{report_path} has no detailed_net_timings section (--detailed-timing-report)")

    # Worst path of each clock
    for clock in sorted(set(report["fmax"]) | set(clocks)):
        if clock not in report["fmax"]:
            problems.append(f"{clock}: {len(clocks[clock]['paths'])} paths found, but nextpnr reports no such clock")
            continue
        if clock not in clocks or not clocks[clock]["paths"]:
            problems.append(f"{clock}: nextpnr reports {report['fmax'][clock]['achieved']:.2f} MHz, no path found")
            continue
        nextpnr = 1000.0 / report["fmax"][clock]["achieved"]
        found = clocks[clock]["paths"][0]["figure"]
        clocks[clock]["nextpnr"] = nextpnr
        if abs(found - nextpnr) > TOLERANCE:
            problems.append(f"{clock}: worst path {found:.3f} ns, nextpnr's fmax gives {nextpnr:.3f} ns")
        expected = min(count, clocks[clock]["endpoints"])
        if len(clocks[clock]["paths"]) != expected:
            problems.append(f"{clock}: {len(clocks[clock]['paths'])} paths listed of {expected}")
    for path in report["critical_paths"]:
        launch, capture = event_domain(path["from"]), event_domain(path["to"])
        if launch is None or launch != capture or launch[0] not in clocks:
            continue
        delay = sum(step["delay"] for step in path["path"])
        if abs(delay - clocks[launch[0]]["paths"][0]["delay"]) > TOLERANCE:
            problems.append(f"{launch[0]}: worst path {clocks[launch[0]]['paths'][0]['delay']:.3f} ns, "
                            f"nextpnr's critical path {delay:.3f} ns")

    # Every clocked arrival at every endpoint, against nextpnr's. nextpnr
    # also times paths from the pins, which this walk leaves out, so one of
    # its arrival times at an endpoint may be left over.
    reported = defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            reported[(endpoint["cell"], endpoint["port"], endpoint["event"])].append(endpoint["delay"][1])
    found = set()
    for cell, cell_checks in checks.items():
        for data, clock, edge, _ in cell_checks:
            if (cell, data) in arrival and (cell, clock) in nets:
                found.add((cell, data, f"{edge} {nets[(cell, clock)]}"))
    compared = 0
    for key in sorted(found | set(reported)):
        times = arrival.get(key[:2], {}) if key in found else {}
        unmatched = list(reported.get(key, []))
        for launch, (time, _, _) in times.items():
            close = [value for value in unmatched if abs(value - time) <= ARRIVAL_TOLERANCE]
            if not close:
                listed = ", ".join(f"{value:.3f}" for value in reported.get(key, [])) or "none"
                problems.append(f"{key[0]}/{key[1]}: arrival {time:.3f} ns from {launch[1]} {launch[0]}, "
                                f"nextpnr has {listed}")
                continue
            unmatched.remove(min(close, key=lambda value: abs(value - time)))
            compared += 1
        if len(unmatched) > 1:
            problems.append(f"{key[0]}/{key[1]}: {len(unmatched)} of nextpnr's arrival times at {key[2]} not found")
    if compared == 0:
        problems.append("no endpoint arrival time could be compared with nextpnr's")
    return problems, compared


def check_seed(directory, report, design, count):
    report_path = os.path.join(directory, "report.json")
    clocks, arrival, checks, nets = worst_paths(os.path.join(directory, SDF_NAME), design, count)
    problems, compared = compare(clocks, arrival, checks, nets, report, report_path, count)
    return {"clocks": clocks, "problems": problems, "compared": compared, "count": count}


def summary_lines(seed, result):
    lines = []
    for clock, found in sorted(result["clocks"].items()):
        reason = "" if found["endpoints"] >= result["count"] else f", the clock has only {found['endpoints']}"
        nextpnr = f"{found['nextpnr']:.3f}" if "nextpnr" in found else "-"
        lines.append(f"seed {seed}: {clock}, {len(found['paths'])} of {found['endpoints']} endpoints{reason}, "
                     f"worst {found['paths'][0]['figure']:.3f} ns, nextpnr {nextpnr} ns")
        lines.append(f"  {'rank':>4s} {'path':>6s} {'logic':>6s} {'route':>6s} {'skew':>6s} {'cells':>6s} {'net':>6s}  "
                     f"start -> end")
        for rank, path in enumerate(found["paths"], 1):
            half = " (half period)" if path["half"] else ""
            lines.append(f"  {rank:4d} {path['delay']:6.2f} {path['logic']:6.2f} {path['routing']:6.2f} {path['skew']:6.2f} "
                         f"{path['cells']:6d} {path['net_delay']:6.2f}  {path['from']} -> {path['to']}{half}")
            lines.append(f"  {'':4s} {'':6s} {'':6s} {'':6s} {'':6s} {'':6s} {'':6s}  {path['start'][0]} {path['start'][1]} -> "
                         f"{path['end'][0]} {path['end'][1]}, net {path['net']}")
    for problem in result["problems"]:
        lines.append(f"seed {seed}: DISAGREES {problem}")
    lines.append(f"seed {seed}: {result['compared']} endpoint arrival times compared with nextpnr's, "
                 f"{len(result['problems'])} disagreements")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths per clock of one routed seed")
    parser.add_argument("--dir", required=True, help="folder with report.json, placed.json and routed.sdf")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    try:
        for name in ("report.json", "placed.json"):
            if not os.path.exists(os.path.join(args.dir, name)):
                raise MissingData(f"{args.dir}/{name} missing")
        report = json.load(open(os.path.join(args.dir, "report.json")))
        design = json.load(open(os.path.join(args.dir, "placed.json")))
        result = check_seed(args.dir, report, design, args.count)
    except MissingData as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(2)
    print("\n".join(summary_lines(os.path.basename(os.path.normpath(args.dir)), result)))
    sys.exit(1 if result["problems"] else 0)


if __name__ == "__main__":
    main()
