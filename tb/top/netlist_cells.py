#!/usr/bin/env python3
# ============================================================================
# netlist_cells.py
# Yosys ECP5 cell models for the netlist bench
# ============================================================================

# Verilator rejects the unknown test on T in the yosys TRELLIS_IO model, so
# the bench supplies its own TRELLIS_IO and this copy leaves the yosys one out.
# The yosys DP16KD is an empty black box whose outputs simulate as constants,
# so it is left out for the project's model. Any other black box left in the
# copy stops the build.

import os
import re
import sys

source, output = sys.argv[1], sys.argv[2]
seen = set()


def inline(path):
    if path in seen:
        return ""
    seen.add(path)
    text = open(path).read()
    folder = os.path.dirname(path)
    return re.sub(r'^\s*`include\s+"([^"]+)"\s*$',
                  lambda match: inline(os.path.join(folder, match.group(1))),
                  text, flags=re.M)


text = inline(source)
for name in ("TRELLIS_IO", "DP16KD"):
    pattern = r"^(\(\*[^*]*\*\)\s*)?module " + name + r"\b.*?^endmodule\s*$"
    text, removed = re.subn(pattern, "", text, flags=re.M | re.S)
    if removed != 1:
        sys.exit(f"netlist_cells: expected one {name} module in {source}, found {removed}")

boxes = re.findall(r"\(\*[^*]*\bblackbox\b[^*]*\*\)\s*module\s+(\S+?)\s*[(#]", text)
if boxes:
    sys.exit(f"netlist_cells: black boxes left in the cell models: {' '.join(boxes)}")
open(output, "w").write(text)
