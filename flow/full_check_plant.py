#!/usr/bin/env python3
# ============================================================================
# full_check_plant.py
# Planted faults in copies of a routed seed's files
# ============================================================================
"""Usage: full_check_plant.py PLANT_DIR SEED FLOORPLAN

PLANT_DIR holds timings/, logic/, delay/ and region/, each with a copy of
seedSEED. timings loses the detailed net timings, logic gets one link stage
register turned into a LUT in the placed netlist, delay gets 10 ns added to
the routes of one link stage's output, and region has every cell of the
first region's unit moved 60 tiles to the right, as if unconstrained. The
SDF faults of worst_paths_plant.py go into paths/, sdf/, unparsed/ and
detail/."""
import re
import importlib.util
import json
import os
import sys

import worst_paths_plant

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

# A unit placed as if its region had not been applied
placed = json.load(open(seed_file("region", "placed.json")))
unit = next(iter(plan.regions))
moved = 0
for name, cell in list(placed["modules"].values())[0]["cells"].items():
    attributes = cell.get("attributes", {})
    if cell["type"] in floorplan.PLACED_TYPES and floorplan.unit_of(plan, name, attributes.get("src", "")) == unit:
        attributes["NEXTPNR_BEL"] = re.sub(r"^X(\d+)/", lambda m: f"X{int(m.group(1)) + 60}/",
                                           attributes["NEXTPNR_BEL"])
        moved += 1
json.dump(placed, open(seed_file("region", "placed.json"), "w"))
print(f"region: {moved} cells of {unit} moved 60 tiles")

# Worst path lists
worst_paths_plant.plant(plant_dir, seed)
