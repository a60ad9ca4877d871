#!/usr/bin/env python3
# ============================================================================
# worst_paths_plant.py
# Planted faults in copies of a seed's SDF
# ============================================================================
"""Usage: worst_paths_plant.py PLANT_DIR SEED

PLANT_DIR holds paths/, sdf/, unparsed/ and detail/, each with a copy of
seedSEED. paths gets 1 ns more on the last route of nextpnr's critical path
of the first clock, so the worst path of that clock no longer matches
nextpnr's figure. sdf loses the SDF, unparsed gets a line the reader does not
know, and detail loses the report's detailed net timings."""
import json
import os
import re
import sys

import worst_paths


def seed_file(plant_dir, plant, seed, name):
    return os.path.join(plant_dir, plant, f"seed{seed}", name)


def slower_route(plant_dir, seed):
    report = json.load(open(seed_file(plant_dir, "paths", seed, "report.json")))
    for path in report["critical_paths"]:
        if path["from"] == path["to"] and path["from"] != "<async>":
            route = [step for step in path["path"] if step["type"] == "routing"][-1]
            break
    else:
        sys.exit("worst_paths_plant: no critical path within one clock")
    driver = (route["from"]["cell"], route["from"]["port"])
    sink = (route["to"]["cell"], route["to"]["port"])

    sdf_path = seed_file(plant_dir, "paths", seed, worst_paths.SDF_NAME)
    lines = open(sdf_path).read().splitlines(keepends=True)
    for number, line in enumerate(lines):
        found = worst_paths.INTERCONNECT.match(line.strip())
        if found and worst_paths.pin(found.group(1)) == driver and worst_paths.pin(found.group(2)) == sink:
            names = line[:line.index(found.group(2)) + len(found.group(2))]
            delays = line[len(names):]
            lines[number] = names + re.sub(r"-?[0-9.]+", lambda value: f"{float(value.group(0)) + 1000:g}", delays)
            break
    else:
        sys.exit(f"worst_paths_plant: no SDF route from {driver} to {sink}")
    open(sdf_path, "w").writelines(lines)
    print(f"paths: route {route['net']} into {sink[0]}/{sink[1]} ({path['from']}) 1 ns longer")


def plant(plant_dir, seed):
    slower_route(plant_dir, seed)

    os.remove(seed_file(plant_dir, "sdf", seed, worst_paths.SDF_NAME))
    print("sdf: SDF removed")

    sdf_path = seed_file(plant_dir, "unparsed", seed, worst_paths.SDF_NAME)
    lines = open(sdf_path).read().splitlines(keepends=True)
    lines.insert(len(lines) // 2, "        (COND enable (IOPATH A F (1:1:1) (1:1:1)))\n")
    open(sdf_path, "w").writelines(lines)
    print("unparsed: conditional delay added")

    report_path = seed_file(plant_dir, "detail", seed, "report.json")
    report = json.load(open(report_path))
    del report["detailed_net_timings"]
    json.dump(report, open(report_path, "w"))
    print("detail: detailed net timings removed")


if __name__ == "__main__":
    plant(sys.argv[1], sys.argv[2])
