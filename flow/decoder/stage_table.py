#!/usr/bin/env python3
# ============================================================================
# stage_table.py
# Cell counts of decoder stages from yosys stat
# ============================================================================
import re
import sys

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]


def counts(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+(?:\S+\s+)?(\$?\w+)\s*$", line) or \
                re.match(r"\s+(\w+)\s+(\d+)\s*$", line)
        if not match:
            continue
        first, second = match.groups()
        name, number = (second, first) if first.isdigit() else (first, second)
        if name in CELLS:
            found[name] = int(number)
    if "LUT4" not in found:
        sys.exit(f"stage_table: no LUT4 count in {path}")
    return found


# The last column counts a CCU2C as two LUT4
print(f"{'Stage':<20}" + "".join(f"{name:>17}" for name in CELLS) + f"{'LUT4+2*CCU2C':>15}")
for path in sys.argv[1:]:
    found = counts(path)
    stage = path.rsplit("/", 1)[-1].removesuffix(".stat")
    logic = found.get("LUT4", 0) + 2 * found.get("CCU2C", 0)
    print(f"{stage:<20}" + "".join(f"{found.get(name, 0):>17,}" for name in CELLS) + f"{logic:>15,}")
