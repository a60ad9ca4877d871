#!/usr/bin/env python3
# ============================================================================
# docs_numbers.py
# Table numbers, references and crossing bounds of the datasheets
# ============================================================================
import argparse
import re
import sys

from docutils import nodes
from docutils.core import publish_doctree

SETTINGS = {"halt_level": 2, "report_level": 2, "input_encoding": "utf-8"}
TABLE = re.compile(r"Table (\d+)\.(\d+) ")
REFERENCE = re.compile(r"\b([Tt]ables?|[Ss]ections?) (\d+(?:\.\d+)?(?:(?:, \d+(?:\.\d+)?)*(?: and| or| to) \d+(?:\.\d+)?)?)"
                       r"( of the specification| of Interfaces)?")

errors = []


def fail(message):
    errors.append(message)


def outline(path):
    """Top sections in order, and the tables of each with their titles."""
    document = publish_doctree(open(path, encoding="utf-8").read(), source_path=path,
                               settings_overrides=SETTINGS)
    sections = [child for child in document.children if isinstance(child, nodes.section)]
    tables = {}
    for number, section in enumerate(sections, 1):
        expected = 1
        for table in section.findall(nodes.table):
            titles = [child for child in table.children if isinstance(child, nodes.title)]
            if not titles:
                fail(f"{path}: table without a caption in section {number}")
                continue
            caption = titles[0].astext()
            match = TABLE.match(caption)
            if not match:
                fail(f"{path}: caption '{caption}' is not numbered")
                continue
            major, minor = int(match.group(1)), int(match.group(2))
            if major != number or minor != expected:
                fail(f"{path}: '{caption}' in section {number}, expected Table {number}.{expected}")
            expected = minor + 1
            tables[f"{major}.{minor}"] = table
    return document, len(sections), tables


def check_references(path, document, own, others):
    for text in document.findall(nodes.Text):
        if isinstance(text.parent, (nodes.literal_block, nodes.title)):
            continue
        line = re.sub(r"\s+", " ", text.astext())
        for match in REFERENCE.finditer(line):
            prefix = line[max(0, match.start() - 20):match.start()]
            if re.search(r"RFC \d+ $", prefix):
                continue
            if re.search(r"Interfaces,? $", prefix):
                target = "Interfaces"
            else:
                target = {" of the specification": "specification", " of Interfaces": "Interfaces"}.get(
                    match.group(3), "own")
            sections, tables = own if target == "own" else others[target]
            for item in re.findall(r"\d+(?:\.\d+)?", match.group(2)):
                if match.group(1).lower().startswith("table"):
                    if item not in tables:
                        fail(f"{path}: '{match.group(0)}' names no table of the {target} document")
                elif int(item.split(".")[0]) > sections:
                    fail(f"{path}: '{match.group(0)}' names no section of the {target} document")


def domains_of(field, patterns):
    found = []
    for token in re.split(r",\s*", field.strip()):
        names = [name for name, pattern in patterns if name == token or pattern.fullmatch(token)]
        found.append(names[0] if len(names) == 1 else None)
    return found


def check_crossings(path, tables, crossings_path):
    patterns, bounds = [], {}
    for number, line in enumerate(open(crossings_path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "domain" and len(fields) == 3:
            patterns.append((fields[1], re.compile(fields[2])))
        elif fields[0] == "crossing" and len(fields) == 4:
            bounds[(fields[1], fields[2])] = float(fields[3])
        else:
            fail(f"{crossings_path}:{number}: unparsed line")
    if "4.1" not in tables:
        fail(f"{path}: no table 4.1")
        return
    rows = []
    for row in tables["4.1"].findall(nodes.row):
        rows.append([entry.astext() for entry in row.findall(nodes.entry)])
    header, rows = rows[0], rows[1:]
    column = {name: index for index, name in enumerate(header)}
    for name in ("Crossing", "From", "To", "Bound"):
        if name not in column:
            fail(f"{path}: table 4.1 has no {name} column")
            return
    listed = set()
    for row in rows:
        bound = row[column["Bound"]]
        if bound == "none":
            continue
        match = re.fullmatch(r"(\d+(?:\.\d+)?) ns", bound)
        if not match:
            fail(f"{path}: table 4.1 row {row[0]} has bound '{bound}'")
            continue
        for source in domains_of(row[column["From"]], patterns):
            for sink in domains_of(row[column["To"]], patterns):
                if source is None or sink is None or source == sink:
                    continue
                listed.add((source, sink))
                if bounds.get((source, sink)) != float(match.group(1)):
                    fail(f"{path}: table 4.1 row {row[0]}: {source} to {sink} bound {bound}, "
                         f"{crossings_path} gives {bounds.get((source, sink))}")
    for pair in sorted(set(bounds) - listed):
        fail(f"{crossings_path}: crossing {pair[0]} to {pair[1]} has no bounded row in table 4.1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--specification", required=True)
    parser.add_argument("--interfaces", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--handoff")
    args = parser.parse_args()

    specification, spec_sections, spec_tables = outline(args.specification)
    interfaces, interface_sections, interface_tables = outline(args.interfaces)
    others = {"specification": (spec_sections, spec_tables),
              "Interfaces": (interface_sections, interface_tables)}
    check_references(args.specification, specification, others["specification"], others)
    check_references(args.interfaces, interfaces, others["Interfaces"], others)
    check_crossings(args.specification, spec_tables, args.crossings)
    if args.handoff:
        handoff, handoff_sections, handoff_tables = outline(args.handoff)
        check_references(args.handoff, handoff, (handoff_sections, handoff_tables), others)

    for message in errors:
        print(f"docs_numbers: {message}", file=sys.stderr)
    print(f"docs_numbers: {len(spec_tables)} tables in {spec_sections} sections, "
          f"{len(interface_tables)} tables in {interface_sections} sections, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
