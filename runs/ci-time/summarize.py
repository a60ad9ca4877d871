#!/usr/bin/env python3
# ============================================================================
# summarize.py
# Busy time and span of each CI target from a recipe log
# ============================================================================
"""summarize.py RECIPE_LOG START_EPOCH [COUNT]: the targets of the top make
with the most recipe time, each with its first start and last end in
seconds after START_EPOCH, and the sum of all their recipe time."""
import collections
import sys

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
start = float(sys.argv[2])
count = int(sys.argv[3]) if len(sys.argv) == 4 else 12
spans = collections.defaultdict(lambda: [float("inf"), 0.0, 0.0])
for number, line in enumerate(open(sys.argv[1]), 1):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 6:
        sys.exit(f"summarize: {sys.argv[1]}:{number}: unparsed line")
    level, target, begun, seconds = fields[0], fields[1], float(fields[2]), float(fields[3])
    if level != "1":
        continue
    span = spans[target]
    span[0] = min(span[0], begun - start)
    span[1] = max(span[1], begun - start + seconds)
    span[2] += seconds
if not spans:
    sys.exit("summarize: no recipe line of the top make")
print(f"recipe time of the top make: {sum(s[2] for s in spans.values()):.0f} s, "
      f"last end {max(s[1] for s in spans.values()):.0f} s")
print(f"{'target':50s} {'start':>6s} {'end':>6s} {'busy':>6s}")
for target, (first, last, busy) in sorted(spans.items(), key=lambda item: -item[1][2])[:count]:
    print(f"{target[:50]:50s} {first:6.0f} {last:6.0f} {busy:6.0f}")
