#!/usr/bin/env python3
# ============================================================================
# full_check_plant.py
# Planted faults in copies of a routed seed's files
# ============================================================================
"""Usage: full_check_plant.py PLANT_DIR SEED FLOORPLAN

PLANT_DIR holds timings/, logic/ and delay/, each with a copy of seedSEED.
timings loses the detailed net timings, logic gets one link stage register
turned into a LUT in the placed netlist, and delay gets 10 ns added to the
routes of one link stage's output."""
import importlib.util
import json
import os
import sys

plant_dir, seed, floorplan_path = sys.argv[1:4]
spec = importlib.util.spec_from_file_location(
    "floorplan", os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py"))
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)
plan = floorplan.load(floorplan_path)


def seed_file(plant, name):
    return os.path.join(plant_dir, plant, f"seed{seed}", name)


def stage_registers(placed):
    cells = list(placed["modules"].values())[0]["cells"]
    return [name for name, cell in sorted(cells.items())
            if cell["type"] == "TRELLIS_FF"
            and floorplan.link_side(plan, cell.get("attributes", {}).get("src", "")) == "stage"]


# Detailed timings left out
report = json.load(open(seed_file("timings", "report.json")))
del report["detailed_net_timings"]
json.dump(report, open(seed_file("timings", "report.json"), "w"))

# A stage register turned into a LUT
placed = json.load(open(seed_file("logic", "placed.json")))
registers = stage_registers(placed)
if not registers:
    sys.exit("full_check_plant: no link stage register in the placed netlist")
list(placed["modules"].values())[0]["cells"][registers[0]]["type"] = "TRELLIS_COMB"
json.dump(placed, open(seed_file("logic", "placed.json"), "w"))
print(f"logic: {registers[0]} made a LUT")

# A stage output routed 10 ns longer
report = json.load(open(seed_file("delay", "report.json")))
for net in report["detailed_net_timings"]:
    if net["driver"] in registers:
        for endpoint in net["endpoints"]:
            endpoint["delay"] = [value + 10.0 for value in endpoint["delay"]]
        print(f"delay: {net['net']} routed 10 ns longer")
        break
else:
    sys.exit("full_check_plant: no timed net from a link stage register")
json.dump(report, open(seed_file("delay", "report.json"), "w"))
