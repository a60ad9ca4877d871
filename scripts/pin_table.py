#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Bank and pin tables of the hand-off from the LPF
# ============================================================================
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
VOLTAGE = {"LVCMOS33": "3.3 V", "LVCMOS25": "2.5 V", "LVCMOS18": "1.8 V", "LVCMOS15": "1.5 V",
           "LVCMOS12": "1.2 V"}
DIRECTION = {"input": "in", "output": "out", "inout": "io"}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_lpf(path):
    """Ports in LPF order with their site, I/O settings and frequency."""
    order, sites, settings, frequencies = [], {}, {}, {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";$', text)
        if match:
            port, site = match.groups()
            if port in sites:
                fail(f"{path}:{number}: second LOCATE of {port}")
            sites[port] = site
            order.append(port)
            continue
        match = re.match(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);$', text)
        if match:
            port = match.group(1)
            if port in settings:
                fail(f"{path}:{number}: second IOBUF of {port}")
            settings[port] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.match(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;$', text)
        if match:
            frequencies[match.group(1)] = match.group(2)
            continue
        fail(f"{path}:{number}: unparsed line")
    for port in settings:
        if port not in sites:
            fail(f"{path}: IOBUF of {port} without a LOCATE")
    return order, sites, settings, frequencies


def read_ports(path):
    """Pin names of the top module, one per bit, with their direction."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+verify_top\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"{path}: no verify_top port list")
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             header.group(1)):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = DIRECTION[direction]
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = DIRECTION[direction]
    if not ports:
        fail(f"{path}: no ports found")
    return ports


def package_sites():
    iodb = json.load(open(IODB))
    package = iodb["packages"][PACKAGE]
    metadata = {(m["col"], m["row"], m["pio"]): m for m in iodb["pio_metadata"]}
    sites = {site: metadata[(place["col"], place["row"], place["pio"])] | {"col": place["col"], "row": place["row"]}
             for site, place in package.items()}
    return sites


def side_of(entries, columns, rows):
    votes = Counter()
    for entry in entries:
        if entry["row"] == 0:
            votes["top"] += 1
        elif entry["row"] == rows:
            votes["bottom"] += 1
        elif entry["col"] == 0:
            votes["left"] += 1
        elif entry["col"] == columns:
            votes["right"] += 1
    return votes.most_common(1)[0][0]


def function_of(entry):
    function = entry.get("function", "")
    if "GPLL" in function and function.endswith("_IN"):
        return "GPLL input"
    if function.startswith("PCLK"):
        return "PCLK input"
    return ""


def rst_table(caption, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", border,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines) + "\n"


def generate(lpf, top):
    order, sites, settings, frequencies = read_lpf(lpf)
    ports = read_ports(top)
    package = package_sites()
    errors = []

    for port in ports:
        if port not in sites:
            errors.append(f"{port}: port of verify_top without a LOCATE")
        elif port not in settings or "IO_TYPE" not in settings[port]:
            errors.append(f"{port}: no IO_TYPE")
    for port in order:
        if port not in ports:
            errors.append(f"{port}: constrained but not a port of verify_top")
        elif sites[port] not in package:
            errors.append(f"{port}: site {sites[port]} not in the {PACKAGE} package")
        elif settings.get(port, {}).get("IO_TYPE") not in VOLTAGE:
            errors.append(f"{port}: unknown IO_TYPE {settings.get(port, {}).get('IO_TYPE')}")
    used = Counter(sites.values())
    errors += [f"site {site} used {count} times" for site, count in used.items() if count > 1]
    if errors:
        fail("; ".join(errors))

    # Banks
    columns = max(entry["col"] for entry in package.values())
    rows_max = max(entry["row"] for entry in package.values())
    bank_sites = defaultdict(list)
    for entry in package.values():
        bank_sites[entry["bank"]].append(entry)
    bank_voltage, bank_used = defaultdict(set), Counter()
    for port in order:
        bank = package[sites[port]]["bank"]
        bank_voltage[bank].add(VOLTAGE[settings[port]["IO_TYPE"]])
        bank_used[bank] += 1
    bank_rows = []
    for bank in sorted(bank_sites):
        if len(bank_voltage[bank]) > 1:
            fail(f"bank {bank} mixes VCCIO {', '.join(sorted(bank_voltage[bank]))}")
        voltage = next(iter(bank_voltage[bank])) if bank_used[bank] else "-"
        bank_rows.append([bank, side_of(bank_sites[bank], columns, rows_max), voltage, bank_used[bank],
                          len(bank_sites[bank])])

    # Pins
    pin_rows = []
    for port in order:
        entry = package[sites[port]]
        setting = settings[port]
        special = [function_of(entry)] if function_of(entry) else []
        if port in frequencies:
            special.append(f"{frequencies[port]} MHz")
        pin_rows.append([port, ports[port], sites[port], entry["bank"], VOLTAGE[setting["IO_TYPE"]],
                         setting["IO_TYPE"], setting.get("DRIVE", "-"), setting.get("SLEWRATE", "-"),
                         setting.get("PULLMODE", "-"), ", ".join(special) or "-"])

    text = (".. Generated by scripts/pin_table.py from constraints/top.lpf, the ports of\n"
            "   rtl/top/verify_top.sv and the package data of Project Trellis. Do not edit.\n\n")
    text += rst_table("Table 1.1 Banks", ["Bank", "Side", "VCCIO", "Pins used", "Package pins"], bank_rows)
    text += "\n"
    text += rst_table("Table 1.2 Pins", ["Port", "Dir", "Site", "Bank", "VCCIO", "I/O standard", "Drive (mA)",
                                         "Slew", "Pull", "Site function, clock"], pin_rows)
    return text, sites, settings, package


def check_interface(path, sites, settings, package):
    """The hand-written pin table of the chip top level against the LPF."""
    errors, seen = [], set()
    lines = open(path).read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith(".. table:: Table 1.1 Pins"))
    except StopIteration:
        fail(f"{path}: no Table 1.1 Pins")
    borders = 0
    for line in lines[start + 1:]:
        if re.match(r"^   =+( +=+)*$", line):
            borders += 1
            if borders == 3:
                break
            continue
        if borders != 2 or not line.strip():
            continue
        fields = line.split()
        name, direction, bank, standard = fields[0], fields[1], fields[2], fields[3]
        listed = [site.rstrip(",") for site in fields[4:] if re.match(r"^[A-Z]\d+,?$", site)]
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        bits = ([f"{match.group(1)}[{bit}]" for bit in range(int(match.group(3)), int(match.group(2)) + 1)]
                if match else [name])
        if len(bits) != len(listed):
            errors.append(f"{name}: {len(listed)} sites for {len(bits)} bits")
            continue
        for bit, site in zip(bits, listed):
            seen.add(bit)
            if sites.get(bit) != site:
                errors.append(f"{bit}: site {site}, the LPF gives {sites.get(bit)}")
            elif str(package[site]["bank"]) != bank:
                errors.append(f"{bit}: bank {bank}, site {site} is in bank {package[site]['bank']}")
            if settings.get(bit, {}).get("IO_TYPE") != standard:
                errors.append(f"{bit}: {standard}, the LPF gives {settings.get(bit, {}).get('IO_TYPE')}")
    errors += [f"{port}: in the LPF but not in {path} table 1.1" for port in sites if port not in seen]
    return [f"{path}: {error}" for error in errors]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/top.lpf")
    parser.add_argument("--top", default="rtl/top/verify_top.sv")
    parser.add_argument("--interface", help="check Table 1.1 of this document against the LPF")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", help="write the generated tables to this file")
    action.add_argument("--check", help="fail unless this file holds the generated tables")
    args = parser.parse_args()

    text, sites, settings, package = generate(args.lpf, args.top)
    errors = check_interface(args.interface, sites, settings, package) if args.interface else []

    if args.write:
        open(args.write, "w").write(text)
    elif open(args.check).read() != text:
        errors.append(f"{args.check} differs from the tables generated from {args.lpf}; "
                      f"run scripts/pin_table.py --write {args.check}")

    for error in errors:
        print(f"pin_table: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    print(f"pin_table: {len(sites)} pins in banks "
          + ", ".join(sorted({str(package[site]['bank']) for site in sites.values()}))
          + (f", {args.interface} table 1.1 agrees" if args.interface else ""))


if __name__ == "__main__":
    main()
