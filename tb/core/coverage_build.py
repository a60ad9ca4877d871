#!/usr/bin/env python3
# ============================================================================
# coverage_build.py
# Coverage build and its elaborated design tree
# ============================================================================
"""Usage: coverage_build.py DESIGN.tree.json verilator ARGUMENTS...

Runs the Verilator build as given, then the same sources and options again
with --json-only, so that the record knows every continuous assignment that
this bench elaborated.
"""

import os
import subprocess
import sys

DROP = {"--binary", "--cc", "--exe", "--build", "--coverage-line", "--coverage-toggle"}
DROP_WITH_VALUE = {"-j", "--build-jobs", "-o", "-CFLAGS", "-LDFLAGS", "--Mdir", "-Mdir",
                   "--coverage-max-width"}
BUILD_FILES = (".cpp", ".cc", ".c", ".a", ".o", ".so")


def main():
    if len(sys.argv) < 3 or os.path.basename(sys.argv[2]) != "verilator":
        sys.exit("coverage_build: usage: coverage_build.py DESIGN.tree.json verilator ARGUMENTS...")
    design = sys.argv[1]
    command = sys.argv[2:]
    if not design.endswith(".tree.json"):
        sys.exit(f"coverage_build: {design} must end in .tree.json")

    build = subprocess.run(command)
    if build.returncode != 0:
        return build.returncode

    # Same sources and options, tree only. -O0 keeps every assignment, which
    # the optimizer would otherwise fold into its readers before the dump.
    dump = [command[0]]
    arguments = command[1:]
    i = 0
    while i < len(arguments):
        argument = arguments[i]
        if argument in DROP_WITH_VALUE:
            i += 2
            continue
        if argument in DROP or argument.endswith(BUILD_FILES) or \
           (argument.startswith("-O") and len(argument) == 3):
            i += 1
            continue
        dump.append(argument)
        i += 1
    folder = os.path.dirname(os.path.abspath(design))
    os.makedirs(folder, exist_ok=True)
    for stale in (design, design.replace(".tree.json", ".tree.meta.json")):
        if os.path.exists(stale):
            os.remove(stale)
    dump += ["--json-only", "-O0", "--Mdir", os.path.join(folder, "design-obj"),
             "--json-only-output", design,
             "--json-only-meta-output", design.replace(".tree.json", ".tree.meta.json")]
    tree = subprocess.run(dump)
    if tree.returncode != 0 or not os.path.exists(design):
        print("coverage_build: the design tree was not written: " + " ".join(dump), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
