#!/usr/bin/env python3
# ============================================================================
# coverage_record.py
# Coverage record of the RTL from merged benches
# ============================================================================
"""Write a coverage record from merged Verilator coverage.

Procedural lines come from the lcov info file of the line and branch points.
Continuous assignments come from the design trees and the merged toggle
points (coverage_assign.py). --scope core writes the core's table only.
--scope all takes every RTL file, groups the files by unit, fails on a file
with procedural code that no bench instrumented, and lists the lines no bench
reached. Either scope fails on an assignment that cannot be mapped and on a
combined figure below the target.
"""

import argparse
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coverage_assign  # noqa: E402

UNITS = [
    (r"rtl/core/(compressor_engine|engine_matcher|engine_coder)\.sv", "Compressor engine"),
    (r"rtl/core/decoder\w*\.sv", "Decoder"),
    (r"rtl/core/staging\w*\.sv", "Staging"),
    (r"rtl/core/compressed_fifo\.sv", "Compressed FIFO"),
    (r"rtl/core/(tracker|dispatcher|read_share)\.sv", "Tracker and dispatcher"),
    (r"rtl/core/result_(assembly|slice)\.sv", "Result assembly"),
    (r"rtl/core/adler32\w*\.sv", "Adler-32 units"),
    (r"rtl/core/(register_file|fault_control)\.sv", "Register file and fault control"),
    (r"rtl/core/(verify_core|verify_pkg|core_reset_fan_out)\.sv", "Core top level"),
    (r"rtl/cells/asic/.*\.sv", "ASIC cell library"),
    (r"rtl/cells/fpga/.*\.sv", "FPGA cell library"),
    (r"rtl/top/(hif\w*|rgmii_\w+)\.sv", "Host interface"),
    (r"rtl/top/sdram\w*\.sv", "SDRAM controller"),
    (r"rtl/top/trace\w*\.sv", "Trace capture"),
    (r"rtl/top/(clocks\w*|resets)\.sv", "Clocks and resets"),
    (r"rtl/top/verify_top\.sv", "Chip top level"),
]

PROCEDURAL = re.compile(r"^\s*(always(_ff|_comb|_latch)?|initial|final)\b", re.MULTILINE)
KINDS = ("Procedural", "Assignment", "Combined")


def unit_of(name):
    for pattern, unit in UNITS:
        if re.fullmatch(pattern, name):
            return unit
    return "Other"


def read_info(path, root):
    files = {}
    current = None
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.relpath(line[3:])
                files.setdefault(current, {})
            elif line.startswith("DA:") and current is not None:
                number, hits = line[3:].split(",")[:2]
                lines = files[current]
                lines[int(number)] = lines.get(int(number), 0) + int(hits)
            elif line and not line.startswith(("TN:", "FN", "BR", "LF:", "LH:", "end_of_record")):
                sys.exit(f"coverage_record: unparsed line in {path}: {line}")
    return {k: v for k, v in files.items() if k.startswith(root)}


def ranges(numbers):
    out = []
    numbers = sorted(numbers)
    start = previous = None
    for n in numbers + [None]:
        if start is not None and (n is None or n != previous + 1):
            out.append(str(start) if start == previous else f"{start}-{previous}")
            start = None
        if n is not None and start is None:
            start = n
        previous = n
    return ", ".join(out)


def paragraph(text):
    return textwrap.fill(text, width=78) + "\n\n"


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def figure_text(hit, total):
    return f"{percent(hit, total):.1f}%" if total else "-"


def table(rows, header, align=None):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    text = "| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |\n"
    text += "|" + "|".join("-" * (w + 2) for w in widths) + "|\n"
    for r in rows:
        if align:
            cells = [str(c).rjust(w) if a == "r" else str(c).ljust(w) for c, w, a in zip(r, widths, align)]
        else:
            cells = [str(c).rjust(w) if re.fullmatch(r"[0-9.,]+%?|-", str(c)) else str(c).ljust(w)
                     for c, w in zip(r, widths)]
        text += "| " + " | ".join(cells) + " |\n"
    return text


# ----------------------------------------------------------------------------
# Figures per file: procedural and assignment lines, hit and missed
# ----------------------------------------------------------------------------

class Figures:
    def __init__(self):
        self.counts = {kind: [0, 0] for kind in KINDS}

    def add(self, kind, lines, hit):
        self.counts[kind][0] += lines
        self.counts[kind][1] += hit
        self.counts["Combined"][0] += lines
        self.counts["Combined"][1] += hit

    def merge(self, other):
        for kind in KINDS:
            self.counts[kind][0] += other.counts[kind][0]
            self.counts[kind][1] += other.counts[kind][1]

    def cells(self):
        out = []
        for kind in KINDS:
            lines, hit = self.counts[kind]
            out += [lines, hit, lines - hit, figure_text(hit, lines)]
        return out

    def combined(self):
        return self.counts["Combined"]


HEADER = ("Proc. lines", "Hit", "Missed", "Percent",
          "Assign lines", "Hit", "Missed", "Percent",
          "All lines", "Hit", "Missed", "Percent")


def measure(procedural, assignments, names):
    per_file = {}
    for name in names:
        figures = Figures()
        if name in procedural:
            lines = procedural[name]
            figures.add("Procedural", len(lines), sum(1 for c in lines.values() if c > 0))
        if name in assignments:
            lines = assignments[name]
            figures.add("Assignment", len(lines), sum(1 for covered, _ in lines.values() if covered))
        per_file[name] = figures
    return per_file


def assignment_rule(target):
    return ("Verilator counts a procedural line for each block of statements it instruments, "
            "so declarations and comments are not counted and a block counts once, however many "
            "lines it spans. An assignment line is an assign statement or a net declaration with "
            "an initializer, one per source line that holds one. It is hit when every bit that "
            "its assignments drive, in every elaborated copy, rose and fell at least once, "
            "counted over every instance and run (Verilator toggle points on the same runs). A "
            "constant select or index limits this to the bits or element it names, and a "
            "variable select takes the whole variable. An assignment whose left-hand side has "
            "no toggle point fails the record. An assign statement that no bench elaborates "
            "counts as missed. One whose whole right-hand side is constant (literals and "
            "parameters) is a tie-off and is listed but not counted. Verilator folds some tie-offs "
            "away before the tree is written, and these are recognized in the source by a "
            "right-hand side of literals and upper-case names alone. Bits that a concatenation or "
            "a zero extension sets to a constant are still required, so a line such as "
            "{28'd0, flags} can never be hit and is listed with its cause. "
            "A port connection whose expression holds an operator (an inversion or a compare, "
            "say) is logic as well and counts the same way, judged on the input port it drives "
            "at the instances of that name. Connections of a signal, a select, a concatenation "
            "or a constant are wiring and are not counted. "
            f"The release target of {target:.0f}% applies to the combined figure.")


def judge_assignments(args, names):
    try:
        lines, errors, tie_offs, ports = coverage_assign.judge(args.design, args.toggle, names)
    except (coverage_assign.AssignError, OSError, json.JSONDecodeError, KeyError) as error:
        sys.exit(f"coverage_record: {error}")
    lines = {k: v for k, v in lines.items() if k in names}
    return lines, errors, [t for t in tie_offs if t[0] in names], ports


# ----------------------------------------------------------------------------
# Core record
# ----------------------------------------------------------------------------

def core_record(procedural, args):
    core = sorted({k for k in procedural} | set(os.path.relpath(r) for r in args.rtl))
    core = [k for k in core if k.startswith(("rtl/core/", "rtl/cells/asic/"))]
    if not core:
        sys.exit("coverage_record: no core RTL lines in " + args.info)
    assignments, errors, tie_offs, ports = judge_assignments(args, core)

    # Files that the core bench does not build at all belong to other benches
    built = [name for name in core if name in procedural or
             any(reason != coverage_assign.NOT_BUILT for _, reason in assignments.get(name, {}).values())]
    core = [name for name in core if name in built]
    per_file = measure(procedural, assignments, core)
    rows = []
    total = Figures()
    for name in core:
        figures = per_file[name]
        if figures.combined()[0] == 0:
            continue
        total.merge(figures)
        rows.append([name] + figures.cells())
    rows.append(["total"] + total.cells())
    hit_total = total.combined()
    figure = percent(hit_total[1], hit_total[0])
    verdict = "meets" if figure >= args.target else "does not meet"
    text = "# Core coverage\n\n" + paragraph(
            "The core testbench was built with Verilator line and toggle coverage and run on "
            f"every CI scenario of make verification-core, from {args.source}. Table 1 gives the "
            "procedural lines, the continuous-assignment lines and both together for each RTL "
            "file of the core and its cell library. " + assignment_rule(args.target) + " The "
            "testbench writes its coverage points per instance, so a port connection is judged "
            "on the points of its own instance and not on their sum with another instance of "
            "the same module. This file was written by tb/core/coverage_record.py with make "
            "verification-coverage. The whole RTL is measured in runs/coverage.")
    text += "Table 1. Lines hit per file\n\n"
    text += table(rows, ("File",) + HEADER)
    text += f"\nThe combined total of {figure:.1f}% {verdict} the release target of {args.target:.0f}%.\n"
    if errors:
        text += "\n" + paragraph("The record fails all the same, because the lines of Table 2 could "
                                  "not be judged. They are counted as missed in Table 1.")
        text += "Table 2. Lines that could not be judged\n\n"
        text += table([unjudged(error) for error in errors], ("File", "Line", "Cause"), "lrl")
    return text, hit_total, errors


def unjudged(error):
    match = re.fullmatch(r"(\S+?):(\d+): (.*)", error, re.DOTALL)
    if not match:
        sys.exit(f"coverage_record: unparsed assignment error: {error}")
    return match.groups()


# ----------------------------------------------------------------------------
# Whole-RTL record
# ----------------------------------------------------------------------------

def all_record(procedural, args, root):
    problems = []
    names = sorted(os.path.relpath(r) for r in args.rtl)
    silent = []
    for name in names:
        if name in procedural:
            continue
        with open(name) as f:
            source = f.read()
        if PROCEDURAL.search(source):
            problems.append(f"{name} has procedural code but no bench instrumented it")
    for name in procedural:
        if name not in names:
            problems.append(f"{name} is in the coverage data but not in the RTL list")

    assignments, errors, tie_offs, ports = judge_assignments(args, names)
    problems += errors
    per_file = measure(procedural, assignments, names)

    order = [u for _, u in UNITS] + ["Other"]
    units = {}
    file_rows = []
    for name in names:
        figures = per_file[name]
        if figures.combined()[0] == 0:
            silent.append(name)
            continue
        units.setdefault(unit_of(name), Figures()).merge(figures)
        file_rows.append([name, unit_of(name)] + figures.cells())
    whole = Figures()
    for figures in units.values():
        whole.merge(figures)
    unit_rows = [[u] + units[u].cells() for u in order if u in units]
    unit_rows.append(["whole RTL"] + whole.cells())
    combined = whole.combined()
    figure = percent(combined[1], combined[0])
    procedural_figure = whole.counts["Procedural"]
    assignment_figure = whole.counts["Assignment"]

    verdict = "meets" if figure >= args.target else "does not meet"
    text = "# Line coverage of the whole RTL\n\n" + paragraph(
            "Every Verilator bench whose design files are the RTL itself was built with line "
            "and toggle coverage, and the coverage files of all their runs were merged. The "
            f"runs were made from {args.source} with make coverage-all, which fails when an "
            "input coverage file or design tree is missing, when a run fails, when a file with "
            "procedural code is not instrumented by any bench, when an assignment cannot be "
            f"mapped to toggle points, or when the combined figure is below {args.target:.0f}%.")
    text += paragraph(assignment_rule(args.target))
    text += paragraph("Every bench writes its toggle points per instance. Verilator would "
                      "otherwise add up the instances of a module under one hierarchy name, with "
                      "a star where their names differ (tb_top.dut.core.*). A coverage file that "
                      "holds such a point of a module fed by a port connection with logic fails "
                      "the record, because that connection could not be judged on its own "
                      "instance.")
    text += paragraph("This file was written by tb/core/coverage_record.py from the merged "
                      "coverage and the design trees. The notes at the end are kept in "
                      "runs/coverage/notes.md.")
    text += "## 1. Figures\n\n"
    text += "Table 1 gives the figure of each unit and of the whole RTL.\n\n"
    text += "Table 1. Lines hit per unit\n\n"
    text += table(unit_rows, ("Unit",) + HEADER)
    text += "\n" + paragraph(
        f"The combined whole-RTL figure of {figure:.1f}% {verdict} the release target of "
        f"{args.target:.0f}%. The procedural lines alone give "
        f"{figure_text(procedural_figure[1], procedural_figure[0])} and the assignment lines "
        f"alone {figure_text(assignment_figure[1], assignment_figure[0])}.")
    text += "Table 2 gives the figure of each file.\n\n"
    text += "Table 2. Lines hit per file\n\n"
    text += table(file_rows, ("File", "Unit") + HEADER)
    if silent:
        text += "\n" + paragraph("These files hold neither procedural code nor an elaborated "
                                  "continuous assignment: " + ", ".join(silent) + ".").rstrip("\n") + "\n"
    if tie_offs:
        text += "\n" + paragraph("These assign statements are tie-offs and are not counted: " +
                                  ", ".join(f"{f} line {n}" for f, n in tie_offs) + ".").rstrip("\n") + "\n"

    if ports:
        text += "\n" + paragraph("These port connections hold logic but drive a cell outside the RTL, "
                                  "a primitive that the benches model with coverage turned off, so "
                                  "they have no toggle point of their own and are not counted: " +
                                  ", ".join(f"{f} line {n}" for f, n in ports) + ".").rstrip("\n") + "\n"
    text += "\n## 2. Uncovered lines\n\n"
    text += paragraph("Table 3 lists, by unit and file, the first line of every instrumented block "
                      "that no run reached.")
    text += "Table 3. Uncovered procedural lines\n\n"
    uncovered = {n: [k for k, c in procedural[n].items() if c == 0] for n in procedural}
    rows = []
    for u in order:
        for name in names:
            if unit_of(name) == u and uncovered.get(name):
                rows.append((u, name, len(uncovered[name]), ranges(uncovered[name])))
    text += table(rows, ("Unit", "File", "Missed", "Lines"), "llrl") if rows else "No line was missed.\n"
    text += "\n" + paragraph("Table 4 lists every missed assignment line with the first signal "
                             "that did not toggle both ways, or the reason it was not measured.")
    text += "Table 4. Uncovered assignment lines\n\n"
    rows = []
    for u in order:
        for name in names:
            if unit_of(name) != u:
                continue
            for line, (covered, reason) in sorted(assignments.get(name, {}).items()):
                if not covered:
                    rows.append((u, name, line, reason))
    text += table(rows, ("Unit", "File", "Line", "Cause"), "llrl") if rows else "No line was missed.\n"
    if args.alone:
        text += alone_table(args, names, procedural, assignments, uncovered)
    if args.notes:
        with open(args.notes) as f:
            text += "\n" + f.read()

    report = []
    for u in order:
        if u in units:
            lines, hit = units[u].combined()
            report.append(f"coverage: {u:34s} {hit:5d} of {lines:5d} lines, {percent(hit, lines):5.1f}%")
    for u in order:
        for name in names:
            if unit_of(name) == u and uncovered.get(name):
                report.append(f"uncovered: {u}: {name}: {ranges(uncovered[name])}")
    for u, name, line, reason in rows:
        report.append(f"uncovered assignment: {u}: {name}:{line}: {reason}")
    if args.uncovered:
        with open(args.uncovered, "w") as out:
            for name in sorted(uncovered):
                with open(name) as f:
                    source = f.read().split("\n")
                for n in sorted(uncovered[name]):
                    out.write(f"{name}:{n}: {source[n - 1].strip()}\n")
            for u, name, line, reason in rows:
                out.write(f"{name}:{line}: assignment, {reason}\n")
    return text, combined, problems, report


def alone_table(args, names, procedural, assignments, uncovered):
    bench, info, toggle, design = args.alone
    extra_procedural = read_info(info, args.root)
    try:
        extra_assignments, errors, _, _ = coverage_assign.judge([design], toggle, names)
    except (coverage_assign.AssignError, OSError, json.JSONDecodeError, KeyError) as error:
        sys.exit(f"coverage_record: {bench}: {error}")
    if errors:
        sys.exit(f"coverage_record: {bench}: " + "; ".join(errors))
    rows = []
    for name in names:
        reached = [n for n in uncovered.get(name, []) if extra_procedural.get(name, {}).get(n, 0) > 0]
        if reached:
            rows.append((unit_of(name), name, "procedural", ranges(reached)))
        reached = [n for n, (covered, _) in assignments.get(name, {}).items()
                   if not covered and extra_assignments.get(name, {}).get(n, (False, ""))[0]]
        if reached:
            rows.append((unit_of(name), name, "assignment", ranges(reached)))
    text = "\n" + paragraph(f"{bench} is built in Verilator with the same coverage but kept out "
                            "of the figure. Table 5 lists the missed procedural lines that it "
                            "reaches and the missed assignment lines that it covers on its own.")
    text += f"Table 5. Missed lines reached by {bench} alone\n\n"
    text += table(rows, ("Unit", "File", "Kind", "Lines"), "llll") if rows else "It reaches none.\n"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--toggle", required=True)
    parser.add_argument("--design", nargs="+", required=True)
    parser.add_argument("--scope", choices=("core", "all"), required=True)
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--root", default="rtl/")
    parser.add_argument("--readme", required=True)
    parser.add_argument("--notes")
    parser.add_argument("--uncovered")
    parser.add_argument("--source", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--alone", nargs=4, metavar=("BENCH", "INFO", "TOGGLE", "DESIGN"),
                        help="a bench kept out of the figure, whose extra lines are listed")
    args = parser.parse_args()

    for path in [args.info, args.toggle] + args.design + (args.alone[1:] if args.alone else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"coverage_record: input {path} is missing or empty")
    procedural = read_info(args.info, args.root)
    if not procedural:
        sys.exit("coverage_record: no RTL lines in " + args.info)

    if args.scope == "core":
        text, combined, problems = core_record(procedural, args)
        report = []
    else:
        if not args.rtl:
            sys.exit("coverage_record: --scope all needs the RTL file list")
        text, combined, problems, report = all_record(procedural, args, args.root)
    for line in report:
        print(line)

    os.makedirs(os.path.dirname(args.readme) or ".", exist_ok=True)
    with open(args.readme, "w") as f:
        f.write(text)
    for problem in problems:
        print("coverage: FAIL, " + problem)
    total, hit = combined
    figure = percent(hit, total)
    print(f"coverage_record: {hit} of {total} lines, {figure:.1f}% against {args.target:.0f}%, wrote {args.readme}")
    if figure < args.target:
        print(f"coverage: FAIL, {figure:.1f}% is below {args.target:.0f}%")
    return 0 if figure >= args.target and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
