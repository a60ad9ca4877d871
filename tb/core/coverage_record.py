#!/usr/bin/env python3
# ============================================================================
# coverage_record.py
# Line coverage record of the RTL from merged benches
# ============================================================================
"""Write a coverage record from a Verilator lcov info file.

--scope core writes the core's table only. --scope all takes every RTL file,
groups the files by unit, fails on a file with procedural code that no bench
instrumented, and lists the lines no bench reached.
"""

import argparse
import os
import re
import sys
import textwrap

UNITS = [
    (r"rtl/core/(compressor_engine|engine_matcher|engine_coder)\.sv", "Compressor engine"),
    (r"rtl/core/decoder\w*\.sv", "Decoder"),
    (r"rtl/core/staging\w*\.sv", "Staging"),
    (r"rtl/core/compressed_fifo\.sv", "Compressed FIFO"),
    (r"rtl/core/(tracker|dispatcher|read_share)\.sv", "Tracker and dispatcher"),
    (r"rtl/core/result_assembly\.sv", "Result assembly"),
    (r"rtl/core/(register_file|fault_control)\.sv", "Register file and fault control"),
    (r"rtl/core/verify_(core|pkg)\.sv", "Core top level"),
    (r"rtl/cells/asic/.*\.sv", "ASIC cell library"),
    (r"rtl/cells/fpga/.*\.sv", "FPGA cell library"),
    (r"rtl/top/(hif\w*|rgmii_\w+)\.sv", "Host interface"),
    (r"rtl/top/sdram\w*\.sv", "SDRAM controller"),
    (r"rtl/top/trace\w*\.sv", "Trace capture"),
    (r"rtl/top/(clocks\w*|resets)\.sv", "Clocks and resets"),
    (r"rtl/top/verify_top\.sv", "Chip top level"),
]

PROCEDURAL = re.compile(r"^\s*(always(_ff|_comb|_latch)?|initial|final)\b", re.MULTILINE)


def unit_of(name):
    for pattern, unit in UNITS:
        if re.fullmatch(pattern, name):
            return unit
    return "Other"


def read_info(path):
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
    return {k: v for k, v in files.items() if k.startswith("rtl/")}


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


def table(rows, header, align=None):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    text = "| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |\n"
    text += "|" + "|".join("-" * (w + 2) for w in widths) + "|\n"
    for r in rows:
        if align:
            cells = [str(c).rjust(w) if a == "r" else str(c).ljust(w) for c, w, a in zip(r, widths, align)]
        else:
            cells = [str(c).rjust(w) if re.fullmatch(r"[0-9.]+%?", str(c)) else str(c).ljust(w)
                     for c, w in zip(r, widths)]
        text += "| " + " | ".join(cells) + " |\n"
    return text


def core_record(files, args):
    core = {k: v for k, v in files.items() if k.startswith(("rtl/core/", "rtl/cells/asic/"))}
    if not core:
        sys.exit("coverage_record: no core RTL lines in " + args.info)
    rows = []
    total = hit = 0
    for name in sorted(core):
        lines = len(core[name])
        hits = sum(1 for c in core[name].values() if c > 0)
        total += lines
        hit += hits
        rows.append((name, lines, hits, f"{percent(hits, lines):.1f}%"))
    rows.append(("total", total, hit, f"{percent(hit, total):.1f}%"))
    figure = percent(hit, total)
    verdict = "meets" if figure >= args.target else "does not meet"
    text = "# Core line coverage\n\n" + paragraph(
            "The core testbench was built with Verilator line coverage and run on every CI "
            f"scenario of make verification-core, from {args.source}. Table 1 gives the lines hit "
            "in each RTL file of the core and its cell library. Verilator counts a line for "
            "each block of statements it instruments, so declarations and comments are not "
            "counted and a block counts once, however many lines it spans. This file was "
            "written by tb/core/coverage_record.py with make verification-coverage. The whole "
            "RTL is measured in runs/coverage.")
    text += "Table 1. Lines hit per file\n\n"
    text += table(rows, ("File", "Lines", "Hit", "Percent"))
    text += f"\nThe total of {figure:.1f}% {verdict} the release target of {args.target:.0f}%.\n"
    return text, figure, hit, total, []


def all_record(files, args):
    problems = []
    measured = {}
    silent = []
    for name in args.rtl:
        name = os.path.relpath(name)
        if name in files:
            measured[name] = files[name]
            continue
        with open(name) as f:
            source = f.read()
        if PROCEDURAL.search(source):
            problems.append(f"{name} has procedural code but no bench instrumented it")
        else:
            silent.append(name)
    for name in files:
        if name not in measured:
            problems.append(f"{name} is in the coverage data but not in the RTL list")

    units = {}
    file_rows = []
    uncovered = {}
    for name in sorted(measured):
        lines = len(measured[name])
        hits = sum(1 for c in measured[name].values() if c > 0)
        unit = unit_of(name)
        units.setdefault(unit, [0, 0])
        units[unit][0] += lines
        units[unit][1] += hits
        file_rows.append((name, unit, lines, hits, f"{percent(hits, lines):.1f}%"))
        missed = [n for n, c in measured[name].items() if c == 0]
        if missed:
            uncovered[name] = missed
    total = sum(v[0] for v in units.values())
    hit = sum(v[1] for v in units.values())
    figure = percent(hit, total)

    order = [u for _, u in UNITS] + ["Other"]
    unit_rows = [(u, units[u][0], units[u][1], units[u][0] - units[u][1], f"{percent(units[u][1], units[u][0]):.1f}%")
                 for u in order if u in units]
    unit_rows.append(("whole RTL", total, hit, total - hit, f"{figure:.1f}%"))

    verdict = "meets" if figure >= args.target else "does not meet"
    text = "# Line coverage of the whole RTL\n\n" + paragraph(
            "Every Verilator bench whose design files are the RTL itself was built with "
            "line coverage, and the coverage files of all their runs were merged by file and "
            f"line. The runs were made from {args.source} with make coverage-all, which "
            "fails when an input coverage file is missing, when a run fails, when a file with "
            "procedural code is not instrumented by any bench, or when the whole-RTL figure "
            f"is below {args.target:.0f}%. Verilator counts a line for each block of statements "
            "it instruments, so declarations, continuous assignments and comments are not "
            "counted and a block counts once, however many lines it spans. This file was "
            "written by tb/core/coverage_record.py from the merged coverage; the notes at the "
            "end are kept in runs/coverage/notes.md.")
    text += "## 1. Figures\n\n"
    text += "Table 1 gives the figure of each unit and of the whole RTL.\n\n"
    text += "Table 1. Lines hit per unit\n\n"
    text += table(unit_rows, ("Unit", "Lines", "Hit", "Missed", "Percent"))
    text += "\n" + paragraph(f"The whole-RTL figure of {figure:.1f}% {verdict} the release target of "
                              f"{args.target:.0f}%.")
    text += "Table 2 gives the figure of each file.\n\n"
    text += "Table 2. Lines hit per file\n\n"
    text += table(file_rows, ("File", "Unit", "Lines", "Hit", "Percent"))
    if silent:
        text += "\n" + paragraph("These files hold no procedural code, so Verilator instruments no line "
                                  "in them: " + ", ".join(silent) + ".").rstrip("\n") + "\n"
    text += "\n## 2. Uncovered lines\n\n"
    text += paragraph("Table 3 lists, by unit and file, the first line of every instrumented block "
                      "that no run reached.")
    text += "Table 3. Uncovered lines\n\n"
    rows = []
    for u in order:
        for name in sorted(uncovered):
            if unit_of(name) == u:
                rows.append((u, name, len(uncovered[name]), ranges(uncovered[name])))
    text += table(rows, ("Unit", "File", "Missed", "Lines"), "llrl") if rows else "No line was missed.\n"
    if args.notes:
        with open(args.notes) as f:
            text += "\n" + f.read()
    return text, figure, hit, total, problems, uncovered, units, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--scope", choices=("core", "all"), required=True)
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--readme", required=True)
    parser.add_argument("--notes")
    parser.add_argument("--uncovered")
    parser.add_argument("--source", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    args = parser.parse_args()

    files = read_info(args.info)
    if not files:
        sys.exit("coverage_record: no RTL lines in " + args.info)

    if args.scope == "core":
        text, figure, hit, total, problems = core_record(files, args)
    else:
        if not args.rtl:
            sys.exit("coverage_record: --scope all needs the RTL file list")
        text, figure, hit, total, problems, uncovered, units, order = all_record(files, args)
        for u in order:
            if u in units:
                print(f"coverage: {u:34s} {units[u][1]:5d} of {units[u][0]:5d} lines, "
                      f"{percent(units[u][1], units[u][0]):5.1f}%")
        for u in order:
            for name in sorted(uncovered):
                if unit_of(name) == u:
                    print(f"uncovered: {u}: {name}: {ranges(uncovered[name])}")
        if args.uncovered:
            with open(args.uncovered, "w") as out:
                for name in sorted(uncovered):
                    with open(name) as f:
                        source = f.read().split("\n")
                    for n in sorted(uncovered[name]):
                        out.write(f"{name}:{n}: {source[n - 1].strip()}\n")

    os.makedirs(os.path.dirname(args.readme), exist_ok=True)
    with open(args.readme, "w") as f:
        f.write(text)
    for problem in problems:
        print("coverage: FAIL, " + problem)
    print(f"coverage_record: {hit} of {total} lines, {figure:.1f}% against {args.target:.0f}%, wrote {args.readme}")
    if figure < args.target:
        print(f"coverage: FAIL, {figure:.1f}% is below {args.target:.0f}%")
    return 0 if figure >= args.target and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
