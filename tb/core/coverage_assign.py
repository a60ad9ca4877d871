#!/usr/bin/env python3
# ============================================================================
# coverage_assign.py
# Continuous assignments judged by their toggle points
# ============================================================================
"""Continuous assignments of the RTL, each judged by the toggle points of
its left-hand side.

The assignments come from the design trees that Verilator wrote for every
merged bench (--json-only, beside each coverage build). A source line is
covered when every bit that its assignments drive, in every elaborated copy,
rose and fell at least once, counted over every instance and run. A constant
select names its bits and a constant index its element. A variable select is
judged on the whole variable. A port connection whose expression holds an
operator is judged the same way on the input port it drives, at the instances
of that name. Points that a bench wrote added up over instances of different
names (Verilator's default) cannot be given to one instance. Any such point
of the module that a connection feeds is an error that names the module and
its hierarchy, whether or not other benches wrote points of that instance,
because every bench is meant to write per instance.

An assignment whose left-hand side has no toggle point, or a left-hand side
this script cannot read, is an error. An assignment of a constant (literals
and parameters) is a tie-off and is not counted. An assign statement of the
source that no design tree holds is counted as a missed line, unless its
right-hand side holds no name other than upper-case constants, which makes it
a tie-off that Verilator folds away before the tree is written.

Run alone, it prints the assignment lines of the given trees and toggle file.
"""

import argparse
import json
import os
import re
import sys

ASSIGN_START = re.compile(r"^\s*(assign\b|wire\b[^;]*=)")
RHS_NAME = re.compile(r"(?<!['\w$])([A-Za-z_]\w*)")
LITERAL = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+'\s*\(|'[01xXzZ]")
WIRING = {"VARREF", "SEL", "ARRAYSEL", "CONST", "CONCAT", "EXTEND", "EXTENDS", "REPLICATE"}
POINT_NAME = re.compile(r"^(?P<name>.*?)(?P<index>(\[\d+\])*)$")


NOT_BUILT = "not elaborated by any merged bench"


class AssignError(Exception):
    pass


# ----------------------------------------------------------------------------
# Toggle points
# ----------------------------------------------------------------------------

def module_of(name):
    """Module name without the suffix of a parameterized copy."""
    return name.split("__", 1)[0]


def read_toggles(path):
    """Return {(file, module, variable): {index tuple: [rises, falls]}} from a .dat,
    with the same per instance name under (file, module, variable, instance), and
    {(file, module, variable): hierarchies} of the points added up over instances."""
    points = {}
    combined = {}
    with open(path, encoding="latin-1") as f:
        header = f.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise AssignError(f"{path} is not a Verilator coverage file")
        for line in f:
            if not line.startswith("C '"):
                if line.strip():
                    raise AssignError(f"unparsed line in {path}: {line.strip()[:80]}")
                continue
            key, count = line[3:].rstrip("\n").rsplit("' ", 1)
            fields = {}
            for item in key.split("\x01")[1:]:
                name, _, value = item.partition("\x02")
                fields[name] = value
            if fields.get("t") != "toggle":
                raise AssignError(f"{path} holds a point of type {fields.get('t')}")
            file_name = os.path.relpath(fields["f"])
            page = fields.get("page", "")
            if not page.startswith("v_toggle/"):
                raise AssignError(f"toggle point without a module in {path}: {fields.get('o')}")
            module = module_of(page[len("v_toggle/"):])
            signal, _, direction = fields["o"].rpartition(":")
            if direction not in ("0->1", "1->0"):
                raise AssignError(f"toggle point without a direction in {path}: {fields['o']}")
            match = POINT_NAME.match(signal)
            index = tuple(int(i) for i in re.findall(r"\[(\d+)\]", match.group("index")))
            hierarchy = fields.get("h", "")
            instance = hierarchy.rsplit(".", 1)[-1]
            variable = (file_name, module, match.group("name"))

            # Two modules of one file may declare variables of the same name
            tables = [points.setdefault(variable, {})]

            # Unless told to write per instance, Verilator adds up the points of
            # every instance of a module and puts a * where their names differ
            if "*" in instance:
                combined.setdefault(variable, set()).add(hierarchy)
            else:
                tables.append(points.setdefault(variable + (instance,), {}))
            for table in tables:
                entry = table.setdefault(index, [0, 0])
                entry[0 if direction == "0->1" else 1] += int(count)
    return points, combined


# ----------------------------------------------------------------------------
# Design trees
# ----------------------------------------------------------------------------

def walk(node, visit, path=()):
    if isinstance(node, dict):
        descend = visit(node, path)
        if node.get("type") == "GENBLOCK" and node.get("name"):
            name = node["name"]
            # A loop's outer block is named like its iterations without the index
            if path and name.startswith(path[-1] + "["):
                path = path[:-1]
            path = path + (name,)
        if descend is not False:
            for value in node.values():
                if isinstance(value, (dict, list)):
                    walk(value, visit, path)
    elif isinstance(node, list):
        for item in node:
            walk(item, visit, path)


def location(node, files):
    file_id, position = node["loc"].split(",")[:2]
    return files[file_id], int(position.split(":")[0])


def constant(node):
    if node.get("type") != "CONST":
        return None
    text = node["name"]
    match = re.fullmatch(r"(\d+)?'s?([hbdo])([0-9a-fA-F_]+)", text)
    if not match:
        return None
    base = {"h": 16, "b": 2, "d": 10, "o": 8}[match.group(2)]
    return int(match.group(3).replace("_", ""), base)


def declared_low(declared):
    match = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", declared or "")
    if not match:
        return None, None
    left, right = int(match.group(1)), int(match.group(2))
    return min(left, right), left < right


def targets(node, variables, where):
    """Left-hand side as a list of (variable, element indices, bit range)."""
    kind = node.get("type")
    if kind == "VARREF":
        if node["varp"] not in variables:
            raise AssignError(f"{where}: variable {node['name']} is not declared in the tree")
        return [(variables[node["varp"]], (), None)]
    if kind == "CONCAT":
        return targets(node["lhsp"][0], variables, where) + targets(node["rhsp"][0], variables, where)
    if kind == "ARRAYSEL":
        inner = targets(node["fromp"][0], variables, where)
        value = constant(node["bitp"][0])
        if value is None:
            return [(variable, elements, None) for variable, elements, _ in inner]
        low, _ = declared_low(node.get("declRange"))
        index = value + (low or 0)
        return [(variable, elements + (index,), bits) for variable, elements, bits in inner]
    if kind == "SEL":
        inner = targets(node["fromp"][0], variables, where)
        value = constant(node["lsbp"][0])
        width = node.get("widthConst")
        low, ascending = declared_low(node.get("declRange"))
        element_width = node.get("declElWidth", 1)
        if value is None or width is None or low is None or ascending:
            return [(variable, elements, None) for variable, elements, _ in inner]
        # A select in a packed array of elements names whole elements, which
        # Verilator numbers as an index of their own ahead of the bit index
        first = value // element_width
        last = (value + width - 1) // element_width
        return [(variable, elements, (low + first, low + last)) for variable, elements, _ in inner]
    raise AssignError(f"{where}: left-hand side {kind} cannot be mapped to toggle points")


def read_tree(path, names):
    meta_path = path.replace(".tree.json", ".tree.meta.json")
    with open(path) as f:
        tree = json.load(f)
    with open(meta_path) as f:
        meta = json.load(f)
    files = {key: os.path.relpath(value["filename"]) if not value["filename"].startswith("<")
             else value["filename"] for key, value in meta["files"].items()}

    variables = {}
    parameters = set()

    def declarations(module):
        def declare(node, path):
            if node.get("type") == "VAR" and "loc" in node:
                file_name, _ = location(node, files)
                variables[node["addr"]] = (file_name, module, ".".join(path + (node["name"],)))
                if node.get("isParam"):
                    parameters.add(node["addr"])
        return declare
    for module in tree.get("modulesp", []):
        walk(module, declarations(module_of(module.get("origName") or module["name"])))
    walk({key: value for key, value in tree.items() if key != "modulesp"}, declarations(""))

    assignments = []
    ports = []
    outside = set()
    tied = set()

    def collect(node, path):
        if node.get("type") == "CELL":
            for pin in node.get("pinsp", []):
                if not pin.get("exprp") or not operators(pin["exprp"][0]):
                    continue
                file_name, line = location(pin, files)
                if file_name not in names:
                    continue
                if pin.get("modVarp") not in variables:
                    raise AssignError(f"{file_name}:{line}: port {pin['name']} of {node['name']} "
                                      "is not declared in the tree")
                port = variables[pin["modVarp"]]
                if port[0] in names:
                    ports.append((file_name, line, port, node["name"]))
                else:
                    outside.add((file_name, line))
            return False
        if node.get("type") != "ASSIGNW":
            return True
        file_name, line = location(node, files)
        if file_name not in names:
            return False
        where = f"{file_name}:{line}"
        if constant_expression(node["rhsp"][0], parameters):
            tied.add((file_name, line))
        else:
            assignments.append((file_name, line, targets(node["lhsp"][0], variables, where)))
        return False
    walk(tree, collect)
    return assignments, ports, outside, tied


def constant_expression(node, parameters):
    if node.get("type") == "VARREF":
        return node["varp"] in parameters
    if node.get("type") in ("FUNCREF", "TASKREF"):
        return False
    return all(constant_expression(child, parameters) for value in node.values() if isinstance(value, list)
               for child in value if isinstance(child, dict) and "type" in child)


def operators(node):
    if node.get("type") not in WIRING:
        return True
    return any(operators(child) for value in node.values() if isinstance(value, list)
               for child in value if isinstance(child, dict) and "type" in child)


# ----------------------------------------------------------------------------
# Judgement per source line
# ----------------------------------------------------------------------------

def points_of(target, toggles, where):
    (file_name, module, name), elements, bits = target
    table = toggles.get((file_name, module, name))
    if not table:
        raise AssignError(f"{where}: {name} ({file_name}) has no toggle point")
    chosen = []
    position = len(elements)
    for index, counts in table.items():
        if index[:position] != elements:
            continue
        if bits is not None:
            if len(index) <= position:
                raise AssignError(f"{where}: bits {bits[0]} to {bits[1]} of {name} do not match its "
                                  f"toggle points ({name}{''.join(f'[{i}]' for i in index)})")
            if not bits[0] <= index[position] <= bits[1]:
                continue
        chosen.append((index, counts))
    selected = "" if bits is None else f"[{bits[1]}:{bits[0]}]"
    if not chosen or (bits is not None and
                      {index[position] for index, _ in chosen} != set(range(bits[0], bits[1] + 1))):
        raise AssignError(f"{where}: {name}{''.join(f'[{i}]' for i in elements)}{selected} has "
                          f"{len(chosen)} toggle points")
    return chosen


def statement_lines(file_name):
    """Start and '=' line of every assign statement and net initializer."""
    with open(file_name) as f:
        text = f.read().split("\n")
    found = []
    for number, line in enumerate(text, 1):
        code = line.split("//")[0]
        if not ASSIGN_START.match(code):
            continue
        statement, equals, current = "", None, number
        while True:
            piece = text[current - 1].split("//")[0]
            if equals is None and re.search(r"(?<![=!<>])=(?![=>])", piece):
                equals = current
            statement += " " + piece
            if ";" in piece or current == len(text):
                break
            current += 1
        rhs = statement.split("=", 1)[1] if "=" in statement else ""
        found.append((number, equals, rhs))
    return found


def tie_off(rhs):
    text = LITERAL.sub(" ", rhs)
    names = RHS_NAME.findall(text)
    return all(name.isupper() or name.startswith("$") for name in names)


def judge(trees, toggle_path, rtl):
    """Return ({file: {line: (covered, reason)}}, errors, tie-offs)."""
    toggles, combined = read_toggles(toggle_path)
    lines = {}
    errors = []
    unmeasured = set()
    constants = set()
    for tree in trees:
        assignments, ports, outside, tied = read_tree(tree, set(rtl))
        unmeasured |= outside
        constants |= tied
        for file_name, line, port, cell in ports:
            where = f"{file_name}:{line}"
            entry = lines.setdefault(file_name, {}).setdefault(line, [True, ""])
            table = toggles.get(port + (cell,))

            # A bench that added up the instances hides its runs from this one
            # even where another bench wrote points of its own
            reason = None
            if port in combined:
                hierarchies = ", ".join(sorted(combined[port]))
                if table:
                    reason = (f"port {port[2]} of {cell} is not judged, because a coverage file holds "
                              f"the points of {port[1]} ({port[0]}) added up over its instances "
                              f"({hierarchies})")
                else:
                    reason = (f"port {port[2]} of {cell} has no toggle point of its own, because the "
                              f"points of {port[1]} ({port[0]}) were written added up over its "
                              f"instances ({hierarchies})")
            elif not table:
                reason = f"port {port[2]} of {cell} has no toggle point"
            if reason:
                errors.append(f"{where}: {reason}")
                entry[0] = False
                entry[1] = entry[1] or reason
                continue
            quiet = [index for index, (rise, fall) in table.items() if rise == 0 or fall == 0]
            if quiet:
                entry[0] = False
                if not entry[1]:
                    entry[1] = f"port {port[2]} of {cell}: {len(quiet)} of {len(table)} bits never toggled both ways"
        for file_name, line, lhs in assignments:
            where = f"{file_name}:{line}"
            entry = lines.setdefault(file_name, {}).setdefault(line, [True, ""])
            for target in lhs:
                try:
                    chosen = points_of(target, toggles, where)
                except AssignError as error:
                    errors.append(str(error))
                    entry[0] = False
                    continue
                quiet = [index for index, (rise, fall) in chosen if rise == 0 or fall == 0]
                if quiet:
                    entry[0] = False
                    name = target[0][2]
                    if not entry[1]:
                        entry[1] = f"{name}: {len(quiet)} of {len(chosen)} bits never toggled both ways"

    tie_offs = sorted((f, n) for f, n in constants if n not in lines.get(f, {}))
    for file_name in rtl:
        known = lines.get(file_name, {})
        for start, equals, rhs in statement_lines(file_name):
            if equals in known or start in known or (file_name, equals) in constants:
                continue
            if tie_off(rhs):
                tie_offs.append((file_name, start))
            else:
                lines.setdefault(file_name, {})[equals or start] = [False, NOT_BUILT]
    # Every tree and every elaborated copy repeats the same connection
    errors = list(dict.fromkeys(errors))
    return lines, errors, tie_offs, sorted(unmeasured - {(f, n) for f in lines for n in lines[f]})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toggle", required=True)
    parser.add_argument("--design", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()
    try:
        lines, errors, tie_offs, ports = judge(args.design, args.toggle, [os.path.relpath(r) for r in args.rtl])
    except (AssignError, OSError, json.JSONDecodeError) as error:
        sys.exit(f"coverage_assign: {error}")
    for file_name in sorted(lines):
        for line in sorted(lines[file_name]):
            covered, reason = lines[file_name][line]
            print(f"{file_name}:{line}: {'hit' if covered else 'missed'} {reason}")
    for file_name, line in tie_offs:
        print(f"{file_name}:{line}: tie-off")
    for file_name, line in ports:
        print(f"{file_name}:{line}: port connection with logic into a cell outside the RTL, not measured")
    for error in errors:
        print("coverage_assign: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
