#!/usr/bin/env python3
# ============================================================================
# rates_record.py
# Core rate run record beside the model's figures
# ============================================================================
"""Write runs/core-rates/README.md from the full-length core runs."""

import os
import sys

SETS = ("text", "repetitive", "random", "mix")


def read_summary(path):
    values = {}
    with open(path) as f:
        for line in f:
            key, _, value = line.strip().partition("=")
            if key:
                values[key] = value
    return values


def read_model(path):
    rows, header = {}, None
    with open(path) as f:
        lines = f.read().splitlines()
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "set":
            if header:
                break
            header = fields
        elif header and fields and fields[0] in SETS and len(fields) == len(header):
            rows[fields[0]] = dict(zip(header, fields))
    return lines, rows


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: rates_record.py RUN_DIR README [SOURCE]")
    run_dir, readme = sys.argv[1], sys.argv[2]
    source = sys.argv[3] if len(sys.argv) == 4 else "the working tree"
    model_lines, model = read_model(os.path.join(run_dir, "model.txt"))
    missing = [s for s in SETS if s not in model]
    if missing:
        sys.exit(f"rates_record: model table has no row for {missing}")

    core = {}
    for s in SETS:
        path = os.path.join(run_dir, f"rate_{s}.txt")
        if not os.path.exists(path):
            sys.exit(f"rates_record: {path} is missing")
        core[s] = read_summary(path)
        if "aggregate" not in core[s]:
            sys.exit(f"rates_record: {path} has no rate figures")

    logs = {}
    for s in SETS:
        with open(os.path.join(run_dir, f"rate_{s}.log")) as f:
            logs[s] = [l.rstrip() for l in f if l.strip()]

    out = []
    out.append("# Core rates at full length\n\n")
    out.append(
        "Every set of the frozen corpus (256 blocks of 4096 bytes) was sent through "
        "verify_core in Verilator with jobs offered in every cycle and the result port "
        "always ready. Every record was checked bit for bit against the model, and L_AC, "
        "the decode cycles and the bytes of every copy cycle against the model's decoder "
        "schedule. The rate window opens at the twelfth engine completion, to leave out "
        "start-up, and each engine is measured from its first completion in the window to "
        "its last completion, where it has no job left. The runs "
        f"were made from {source} with make verification-core-full, and this file was "
        "written by tb/core/rates_record.py from their output.\n\n")
    out.append("Table 1 sets the core's figures beside the model's rate table.\n\n")
    header = ("Set", "Core B/cycle", "Model B/cycle", "Core MB/s", "Model MB/s",
              "Core decoder", "Model decoder", "Core stall %", "Model stall %",
              "Lost cycles", "Records")
    rows = []
    for s in SETS:
        c, m = core[s], model[s]
        decoder = c["decoder_rate_fill"] if float(c["decoder_rate"]) > 0 else "none decoded"
        rows.append((s, c["aggregate"], m["B/cycle"], c["aggregate_mbps"], m["MB/s"],
                     decoder, m["dec_rate"], f"{100 * float(c['stall_rate']):.3f}", m["stall%"],
                     c["lost_cycles"],
                     "all match" if c.get("failures") == "0" else f"{c.get('failures')} failures"))
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    out.append("Table 1. Core and model rates\n\n")
    out.append("| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |\n")
    out.append("|" + "|".join("-" * (w + 2) for w in widths) + "|\n")
    for r in rows:
        out.append("| " + " | ".join(str(v).ljust(w) for v, w in zip(r, widths)) + " |\n")
    out.append("\n")
    out.append(
        "The decoder columns are source bytes over the decoder occupancy of every job "
        "(from its start_valid to the earliest start_valid of the next job, the fill "
        "included), as in the model's dec_rate. A lost cycle is a cycle in the "
        "window in which an engine holds a loaded job whose start conditions hold (an "
        "entry for a first attempt, a free compressed FIFO half and room in staging) and "
        "takes no byte, counted from the engine's byte-take strobe. The three fetch cycles "
        "after a job is loaded are not lost. Stalls are the other cycles in which the "
        "engine's stalled output is high. Each run fails on any lost cycle or stall in "
        "the window. The runs do not measure the rates with the result port stalled, which the "
        "host link does at its own rate.\n\n")

    out.append("## Per-engine figures\n\n")
    for s in SETS:
        out.append(f"{s}:\n\n")
        for line in logs[s]:
            if line.startswith(("engine", "aggregate")) or line[:1].isdigit() or \
                    "rate window" in line:
                out.append("    " + line + "\n")
        out.append("\n")

    out.append("## Model rate table\n\n")
    for line in model_lines:
        out.append("    " + line + "\n")
    out.append("\n")

    failed = [s for s in SETS if core[s].get("failures") != "0"]
    if failed:
        out.append("## Failures\n\n")
        for s in failed:
            out.append(f"{s}:\n\n")
            for line in logs[s]:
                if "FAIL" in line:
                    out.append("    " + line + "\n")
            out.append("\n")

    os.makedirs(os.path.dirname(readme), exist_ok=True)
    with open(readme, "w") as f:
        f.writelines(out)
    print(f"rates_record: wrote {readme}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
