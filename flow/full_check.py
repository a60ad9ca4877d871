#!/usr/bin/env python3
# ============================================================================
# full_check.py
# Timing, crossing and utilization check of routed seeds
# ============================================================================
"""Exit status 0 only if the committed seed and one other seed meet every
clock, every clock-domain pair is a listed crossing within its bound on every
seed that completed, and every report parsed. With a floorplan, a seed also
needs most of each unit's cells inside its region and every connection across
an SDRAM link flop to flop within the clk_sys period, read from nextpnr's
detailed net timings (--detailed-timing-report). With --worst N, each clock
of each routed seed also lists its N worst setup endpoints from the SDF, and
the check fails unless their arrival times are nextpnr's own."""
import argparse
import importlib.util
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import worst_paths


def fail(message):
    print(f"full_check: {message}", file=sys.stderr)
    sys.exit(2)


def load_crossings(path):
    domains, bounds = [], {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "domain" and len(fields) == 3:
            domains.append((fields[1], re.compile(fields[2])))
        elif fields[0] == "crossing" and len(fields) == 4:
            bounds[(fields[1], fields[2])] = float(fields[3])
        else:
            fail(f"{path}:{number}: unparsed line")
    return domains, bounds


def domain_of(clock, domains):
    if clock == "<async>":
        return "io"
    name = re.sub(r"^(posedge|negedge)\s+", "", clock)
    found = [d for d, pattern in domains if pattern.search(name)]
    if len(found) != 1:
        fail(f"clock {clock} matches {len(found)} domains")
    return found[0]


def check_seed(directory, domains, bounds, plan, worst):
    status_path = os.path.join(directory, "status")
    report_path = os.path.join(directory, "report.json")
    if not os.path.exists(status_path):
        fail(f"{status_path} missing")
    status = int(open(status_path).read().strip())
    if not os.path.exists(report_path):
        return {"status": status, "clocks": {}, "crossings": [], "hold": None, "pass": False,
                "utilization": {}, "regions": None, "links": None, "worst": None}
    report = json.load(open(report_path))
    for key in ("fmax", "critical_paths", "utilization"):
        if key not in report:
            fail(f"{report_path} has no {key} section")

    clocks = {}
    for name, figures in report["fmax"].items():
        clocks[domain_of(name, domains)] = (figures["achieved"], figures["constraint"])
    if not clocks:
        fail(f"{report_path} reports no clock")

    log = open(os.path.join(directory, "nextpnr.log")).read()
    if "Max frequency for clock" not in log:
        fail(f"{directory}/nextpnr.log has no clock figures")
    hold = len(re.findall(r"Hold/min time violation for", log))

    crossings = []
    for path in report["critical_paths"]:
        source, sink = domain_of(path["from"], domains), domain_of(path["to"], domains)
        if source == sink or "io" in (source, sink):
            continue
        delay = sum(step["delay"] for step in path["path"])
        bound = bounds.get((source, sink))
        crossings.append((source, sink, delay, bound))

    clocks_met = all(achieved >= constraint for achieved, constraint in clocks.values())
    crossings_met = all(bound is not None and delay <= bound for _, _, delay, bound in crossings)

    regions = links = design = None
    floorplan_met = True
    if plan is not None or worst:
        placed_path = os.path.join(directory, "placed.json")
        if not os.path.exists(placed_path):
            fail(f"{placed_path} missing, regions, links and paths cannot be checked")
        design = json.load(open(placed_path))
    if plan is not None:
        cells = placed_cells(design, placed_path)
        regions = check_regions(plan, cells)
        if "sys" not in clocks:
            fail(f"{report_path} has no sys clock for the link paths")
        links = check_links(plan, cells, report, 1000.0 / clocks["sys"][1], report_path)
        floorplan_met = all(region["met"] for region in regions.values()) and links["met"]

    paths = None
    if worst:
        try:
            paths = worst_paths.check_seed(directory, report, design, worst)
        except worst_paths.MissingData as error:
            fail(str(error))
    paths_met = paths is None or not paths["problems"]
    return {"status": status, "clocks": clocks, "crossings": crossings, "hold": hold,
            "pass": status == 0 and clocks_met and crossings_met and hold == 0 and floorplan_met and paths_met,
            "utilization": report["utilization"], "regions": regions, "links": links, "worst": paths}


def load_floorplan(path):
    spec = importlib.util.spec_from_file_location(
        "floorplan", os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module, module.load(path)


def placed_cells(design, path):
    modules = list(design["modules"].values())
    if len(modules) != 1:
        fail(f"{path}: expected one flattened module")
    cells = {}
    for name, cell in modules[0]["cells"].items():
        attributes = cell.get("attributes", {})
        bel = attributes.get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel) if bel else None
        cells[name] = (cell["type"], attributes.get("src", ""),
                       (int(match.group(1)), int(match.group(2))) if match else None)
    return cells


def check_regions(plan, cells):
    """Cells inside and outside each region, of the cells the pre-place
    script constrained, and the farthest distance outside in tiles.

    nextpnr 0.11's annealer checks the region of the cell it moves but not
    of the cell it displaces, so a few constrained cells end up just outside
    their region. A region therefore fails only when most of its cells lie
    outside, which is what a constraint that was never applied gives."""
    module, rules = plan
    counts = {unit: [0, 0, 0] for unit in rules.regions}
    for name, (cell_type, src, location) in cells.items():
        if cell_type not in module.PLACED_TYPES:
            continue
        unit = module.unit_of(rules, name, src)
        if unit is None:
            continue
        if location is None:
            fail(f"cell {name} of unit {unit} is not placed")
        distance = module.distance(rules.regions[unit], *location)
        counts[unit][0 if distance == 0 else 1] += 1
        counts[unit][2] = max(counts[unit][2], distance)
    for unit, (inner, outer, _) in counts.items():
        if inner + outer == 0:
            fail(f"no placed cell belongs to unit {unit}; the floorplan's rules match nothing")
    return {unit: {"inside": inner, "outside": outer, "farthest": farthest, "met": inner > outer}
            for unit, (inner, outer, farthest) in counts.items()}


def check_links(plan, cells, report, period, report_path):
    """Every connection between two link sides that are not local to each
    other, with its routed delay. A path is clock to output, route and setup."""
    module, rules = plan
    if "detailed_net_timings" not in report:
        fail(f"{report_path} has no detailed_net_timings section (--detailed-timing-report)")
    # Every link connection must be flop to flop, so the clock to output and
    # setup are taken from flip-flops only; a block RAM's 4 ns clock to output
    # on another clock's critical path says nothing of a link
    steps = defaultdict(float)
    for path in report["critical_paths"]:
        for step in path["path"]:
            end = "from" if step["type"] == "clk-to-q" else "to"
            if step["type"] in ("clk-to-q", "setup") and cells.get(step[end]["cell"], ("",))[0] == "TRELLIS_FF":
                steps[step["type"]] = max(steps[step["type"]], step["delay"])
    if "clk-to-q" not in steps or "setup" not in steps:
        fail(f"{report_path}: no flip-flop clock-to-output or setup step in any critical path")
    overhead = steps["clk-to-q"] + steps["setup"]

    buses = {}
    count = 0
    for net in report["detailed_net_timings"]:
        driver = net["driver"]
        if driver not in cells:
            fail(f"{report_path}: driver {driver} of {net['net']} is not in the placed netlist")
        driver_type, driver_src, driver_location = cells[driver]
        driver_side = module.side_of(rules, driver, driver_src)
        if driver_side is None:
            continue
        for endpoint in net["endpoints"]:
            if endpoint["port"] == "CLK":
                continue
            sink = endpoint["cell"]
            if sink not in cells:
                fail(f"{report_path}: sink {sink} of {net['net']} is not in the placed netlist")
            sink_type, sink_src, sink_location = cells[sink]
            sink_side = module.side_of(rules, sink, sink_src)
            if sink_side is None or frozenset((driver_side, sink_side)) in rules.local:
                continue
            if driver_side == sink_side and driver_side != "stage":
                continue
            count += 1
            flop_to_flop = (driver_type == "TRELLIS_FF" and net["port"] == "Q"
                            and sink_type == "TRELLIS_FF")
            # nextpnr gives the arrival time at the sink, which holds the
            # driving flop's clock to output already
            arrival = max(endpoint["delay"])
            route = arrival - steps["clk-to-q"]
            key = (driver_side, sink_side, re.sub(r"\[\d+\]$", "", net["net"]))
            worst = buses.get(key)
            if worst is None or route > worst["route"]:
                buses[key] = {"route": route, "path": arrival + steps["setup"], "from": driver_location,
                              "to": sink_location, "bits": 0 if worst is None else worst["bits"],
                              "flop": True if worst is None else worst["flop"]}
            buses[key]["bits"] += 1
            buses[key]["flop"] = buses[key]["flop"] and flop_to_flop
    if count == 0:
        fail(f"{report_path}: no connection across an SDRAM link; the floorplan's link rules match nothing")
    met = all(bus["flop"] and bus["path"] <= period for bus in buses.values())
    return {"buses": buses, "count": count, "period": period, "overhead": overhead, "met": met}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--worst", type=int, default=0)
    args = parser.parse_args()

    domains, bounds = load_crossings(args.crossings)
    plan = load_floorplan(args.floorplan) if args.floorplan else None
    seeds = args.seeds.split()
    results = {seed: check_seed(os.path.join(args.dir, f"seed{seed}"), domains, bounds, plan, args.worst)
               for seed in seeds}

    lines = []
    lines.append("Clock figures per seed (achieved / constraint, MHz)")
    all_domains = sorted({d for r in results.values() for d in r["clocks"]})
    lines.append(f"{'seed':6s}{'exit':>6s}  " + "  ".join(f"{d:>16s}" for d in all_domains) + "  hold  result")
    for seed in seeds:
        r = results[seed]
        cells = []
        for d in all_domains:
            if d in r["clocks"]:
                achieved, constraint = r["clocks"][d]
                cells.append(f"{achieved:7.2f}/{constraint:<7.2f}")
            else:
                cells.append(f"{'-':>16s}")
        hold = "-" if r["hold"] is None else str(r["hold"])
        lines.append(f"{seed:6s}{r['status']:>6d}  " + "  ".join(f"{c:>16s}" for c in cells)
                     + f"  {hold:>4s}" + ("  PASS" if r["pass"] else "  FAIL"))

    lines.append("")
    lines.append("Clock crossings, worst routed path per domain pair (ns)")
    for seed in seeds:
        for source, sink, delay, bound in results[seed]["crossings"]:
            verdict = "UNLISTED" if bound is None else ("ok" if delay <= bound else "OVER")
            bound_text = "-" if bound is None else f"{bound:.2f}"
            lines.append(f"seed {seed}: {source:>6s} -> {sink:<6s} {delay:6.2f} bound {bound_text:>6s}  {verdict}")

    if plan is not None:
        lines.append("")
        lines.append("Floorplan regions, cells of each unit inside and outside its region")
        for seed in seeds:
            if results[seed]["regions"] is None:
                lines.append(f"seed {seed}: no report")
                continue
            for unit, region in sorted(results[seed]["regions"].items()):
                lines.append(f"seed {seed}: {unit:6s} {region['inside']:6d} inside {region['outside']:5d} outside, "
                             f"farthest {region['farthest']} tiles  {'ok' if region['met'] else 'NOT APPLIED'}")

        lines.append("")
        lines.append("SDRAM link connections on clk_sys, worst bit of each net (ns)")
        for seed in seeds:
            links = results[seed]["links"]
            if links is None:
                lines.append(f"seed {seed}: no report")
                continue
            worst = max(bus["path"] for bus in links["buses"].values())
            lines.append(f"seed {seed}: {links['count']} connections in {len(links['buses'])} nets, "
                         f"worst path {worst:.2f} of {links['period']:.2f} "
                         f"(route plus {links['overhead']:.2f} clock to output and setup)")
            lines.append(f"  {'from':>10s} -> {'to':<10s} {'sinks':>5s} {'route':>6s} {'path':>6s}  "
                         f"{'placed':21s}  {'verdict':8s} net")
            for (source, sink, net), bus in sorted(links["buses"].items(), key=lambda item: -item[1]["path"]):
                verdict = "LOGIC" if not bus["flop"] else ("ok" if bus["path"] <= links["period"] else "OVER")
                placed = f"{bus['from']}->{bus['to']}".replace(" ", "")
                lines.append(f"  {source:>10s} -> {sink:<10s} {bus['bits']:5d} {bus['route']:6.2f} "
                             f"{bus['path']:6.2f}  {placed:21s}  {verdict:8s} {net}")

    if args.worst:
        lines.append("")
        lines.append(f"Worst {args.worst} setup endpoints per clock (ns, logic includes clock to output and setup)")
        for seed in seeds:
            if results[seed]["worst"] is None:
                lines.append(f"seed {seed}: no report")
                continue
            lines.extend(worst_paths.summary_lines(seed, results[seed]["worst"]))

    lines.append("")
    lines.append("Utilization, committed seed")
    for bel, figures in sorted(results[args.committed]["utilization"].items()):
        if figures["used"]:
            lines.append(f"{bel:16s} {figures['used']:7d} of {figures['available']:7d}")

    committed_pass = results[args.committed]["pass"]
    others_pass = [s for s in seeds if s != args.committed and results[s]["pass"]]
    # A list that disagrees with nextpnr on any seed fails the run, since the
    # method and not the seed is then in doubt
    disagreeing = [s for s in seeds if results[s]["worst"] and results[s]["worst"]["problems"]]
    lines.append("")
    lines.append(f"committed seed {args.committed}: {'PASS' if committed_pass else 'FAIL'}; "
                 f"other seeds passing: {' '.join(others_pass) if others_pass else 'none'}")
    if args.worst:
        lines.append(f"worst path lists: {'DISAGREE on seed ' + ' '.join(disagreeing) if disagreeing else 'agree with nextpnr'}")
    summary = "\n".join(lines)
    print(summary)
    open(os.path.join(args.dir, "summary.txt"), "w").write(summary + "\n")

    placed = os.path.join(args.dir, f"seed{args.committed}", "placed.json")
    if os.path.exists(placed):
        subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "placement_png.py"),
                        placed, args.png], check=True)
    else:
        fail(f"{placed} missing, no placement picture")

    sys.exit(0 if committed_pass and others_pass and not disagreeing else 1)


if __name__ == "__main__":
    main()
