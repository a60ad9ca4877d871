# ============================================================================
# floorplan.py
# Placement regions of the floorplan for nextpnr-ecp5
# ============================================================================
"""Run by nextpnr-ecp5 --pre-place, with FLOORPLAN naming the floorplan file,
it constrains every logic cell of a unit to the unit's region. full_check.py
imports it to give each placed cell the same unit and link side."""
import os
import re
import sys

# Cell types the regions apply to; I/O cells are fixed by their pins
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


class Floorplan:
    def __init__(self):
        self.regions = {}
        self.names = []
        self.sources = []
        self.links = []
        self.local = set()


def load(path):
    plan = Floorplan()
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "region" and len(fields) == 6:
            plan.regions[fields[1]] = tuple(int(value) for value in fields[2:])
        elif fields[0] in ("name", "source") and len(fields) == 3:
            rules = plan.names if fields[0] == "name" else plan.sources
            rules.append((fields[1], re.compile(fields[2])))
        elif fields[0] == "link" and len(fields) == 3:
            plan.links.append((fields[1], re.compile(fields[2])))
        elif fields[0] == "local" and len(fields) == 3:
            plan.local.add(frozenset(fields[1:]))
        else:
            raise SystemExit(f"floorplan: {path}:{number}: unparsed line")
    for unit, _ in plan.names + plan.sources:
        if unit not in plan.regions:
            raise SystemExit(f"floorplan: {path}: unit {unit} has no region")
    if not plan.regions or not plan.links:
        raise SystemExit(f"floorplan: {path}: no region or no link side")
    return plan


def source_file(src):
    return src.split("|", 1)[0].rsplit(":", 1)[0] if src else ""


def link_side(plan, src):
    path = source_file(src)
    for side, pattern in plan.links:
        if pattern.search(path):
            return side
    return None


def unit_of(plan, name, src):
    """Region unit of a cell. Link stages belong to no unit, because a stage
    register can carry the name of a net at either end of its link."""
    if link_side(plan, src) == "stage":
        return None
    for unit, pattern in plan.names:
        if pattern.search(name):
            return unit
    path = source_file(src)
    for unit, pattern in plan.sources:
        if pattern.search(path):
            return unit
    return None


def side_of(plan, name, src):
    return link_side(plan, src) or unit_of(plan, name, src)


def distance(region, x, y):
    """Tiles from (x, y) to the nearest tile of the region, 0 inside it."""
    x0, y0, x1, y1 = region
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def constrain(ctx, plan):
    for unit, (x0, y0, x1, y1) in plan.regions.items():
        ctx.createRectangularRegion(unit, x0, y0, x1, y1)
    counts = {unit: 0 for unit in plan.regions}
    for name, cell in ctx.cells:
        if cell.type not in PLACED_TYPES:
            continue
        src = ""
        for key, value in cell.attrs:
            if key == "src":
                src = str(value)
        unit = unit_of(plan, name, src)
        if unit is not None:
            ctx.constrainCellToRegion(name, unit)
            counts[unit] += 1
    for unit, count in counts.items():
        print(f"floorplan: {count} cells constrained to {unit} {plan.regions[unit]}")
        if count == 0:
            raise SystemExit(f"floorplan: no cell matches unit {unit}")
    sys.stdout.flush()


if "ctx" in globals():
    constrain(ctx, load(os.environ["FLOORPLAN"]))  # noqa: F821 (nextpnr's context)
