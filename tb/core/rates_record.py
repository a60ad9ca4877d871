#!/usr/bin/env python3
# ============================================================================
# rates_record.py
# Core rate run record beside the model's figures
# ============================================================================
"""Write runs/core-rates/README.md from the full-length core runs.

Usage: rates_record.py RUN_DIR README [SOURCE]
       rates_record.py --self-test WORK_DIR
"""

import os
import re
import sys
import textwrap

GROUPS = (
    ("rate", ("text", "repetitive", "random", "mix"), "model.txt", "tests/cases/corpus.def"),
    ("short", ("text", "repetitive", "mix"), "model_short.txt", "tests/cases/short_jobs.def"),
)
FULL_RATE = "6.0000"
# Decoder B/cycle of the earlier decoder (8-cycle fill, ready at its last
# out_valid), runs/core-rates at 889bdab
BEFORE = {"text": "7.3864", "repetitive": "7.8278", "mix": "7.5914"}
MODEL_COLUMNS = ("set blocks ratio expand% dec_rate dec_min dec_cyc dec_occ stall% idle% "
                 "B/cycle MB/s entries halves res_B/c dec_use").split()


class RecordError(Exception):
    pass


def read_summary(path):
    values = {}
    with open(path) as f:
        for line in f:
            key, _, value = line.strip().partition("=")
            if key:
                values[key] = value
    return values


def read_model(path, sets):
    rows, header = {}, None
    with open(path) as f:
        lines = f.read().splitlines()
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "set":
            if header:
                break
            header = fields
        elif header and fields and fields[0] in sets and len(fields) == len(header):
            rows[fields[0]] = dict(zip(header, fields))
    missing = [s for s in sets if s not in rows]
    if missing:
        raise RecordError(f"{path} has no row for {', '.join(missing)}")
    return lines, rows


def read_run(run_dir, scenario):
    summary_path = os.path.join(run_dir, f"{scenario}.txt")
    log_path = os.path.join(run_dir, f"{scenario}.log")
    for path in (summary_path, log_path):
        if not os.path.exists(path):
            raise RecordError(f"{path} is missing")
    summary = read_summary(summary_path)
    for key in ("aggregate", "aggregate_mbps", "lost_cycles", "stall_rate", "failures",
                "decoder_bytes", "decoder_occupancy", "model_decoder_bytes",
                "model_decoder_occupancy"):
        if key not in summary:
            raise RecordError(f"{summary_path} has no {key}")
    with open(log_path) as f:
        log = [l.rstrip() for l in f if l.strip()]
    totals = None
    for line in log:
        m = re.match(rf"{scenario}: (\d+) jobs, (\d+) records, (\d+) aborted, (\d+) decodes, "
                     r"(\d+) cycles$", line)
        if m:
            totals = [int(v) for v in m.groups()]
    if totals is None:
        raise RecordError(f"{log_path} has no job and record totals")
    summary["totals"] = totals
    return summary, log


def rate_over(bytes_text, cycles_text):
    cycles = int(cycles_text)
    return int(bytes_text) / cycles if cycles else 0.0


def collect(run_dir):
    """Runs, model tables and the misses of every set"""
    groups = []
    for prefix, sets, model_file, corpus in GROUPS:
        model_lines, model = read_model(os.path.join(run_dir, model_file), sets)
        rows, misses = [], []
        for s in sets:
            scenario = f"{prefix}_{s}"
            core, log = read_run(run_dir, scenario)
            m = model[s]
            jobs, records, aborted, decodes, cycles = core["totals"]
            decoder = rate_over(core["decoder_bytes"], core["decoder_occupancy"])
            model_decoder = float(m["dec_rate"])

            # Misses of the set
            fails = [l for l in log if ": FAIL cycle" in l or "more failures not shown" in l]
            if core["failures"] != "0":
                misses.append((scenario, f"{core['failures']} bench failures", fails))
            if core["aggregate"] != FULL_RATE:
                misses.append((scenario, f"{core['aggregate']} B/cycle over the window, "
                               f"not {FULL_RATE}", []))
            if core["lost_cycles"] != "0":
                misses.append((scenario, f"{core['lost_cycles']} lost cycles", []))
            if float(core["stall_rate"]) != 0:
                misses.append((scenario, f"stall rate {core['stall_rate']}", []))
            if f"{decoder:.3f}" != m["dec_rate"]:
                misses.append((scenario, f"decoder {decoder:.4f} B/cycle over occupancy, model "
                               f"table {m['dec_rate']}", []))
            if (core["decoder_bytes"], core["decoder_occupancy"]) != \
                    (core["model_decoder_bytes"], core["model_decoder_occupancy"]):
                misses.append((scenario, f"decoder {core['decoder_bytes']} bytes over "
                               f"{core['decoder_occupancy']} cycles, model "
                               f"{core['model_decoder_bytes']} over "
                               f"{core['model_decoder_occupancy']}", []))
            if records != jobs or aborted:
                misses.append((scenario, f"{records} records of {jobs} jobs, {aborted} aborted",
                               []))

            rows.append({
                "set": s, "scenario": scenario, "core": core, "model": m, "log": log,
                "decoder": f"{decoder:.4f}" if int(core["decoder_bytes"]) else "none decoded",
                "model_decoder": m["dec_rate"] if model_decoder else "none decoded",
                "records": f"{records} of {jobs}" + (", exact" if core["failures"] == "0"
                                                     else ", see misses"),
                "decodes": decodes, "cycles": cycles,
            })
        groups.append({"prefix": prefix, "corpus": corpus, "rows": rows, "misses": misses,
                       "model_lines": model_lines})
    return groups


def table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    out = ["| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |\n",
           "|" + "|".join("-" * (w + 2) for w in widths) + "|\n"]
    for r in rows:
        out.append("| " + " | ".join(str(v).ljust(w) for v, w in zip(r, widths)) + " |\n")
    return out


def paragraph(text):
    return textwrap.fill(text, width=90) + "\n\n"


def rate_table(group):
    header = ("Set", "Core B/cycle", "Core MB/s", "Lost cycles", "Core stall %",
              "Core decoder", "Model decoder", "Model B/cycle", "Model stall %", "Records")
    rows = []
    for r in group["rows"]:
        c, m = r["core"], r["model"]
        rows.append((r["set"], c["aggregate"], c["aggregate_mbps"], c["lost_cycles"],
                     f"{100 * float(c['stall_rate']):.3f}", r["decoder"], r["model_decoder"],
                     m["B/cycle"], m["stall%"], r["records"]))
    return table(header, rows)


def write(readme, groups, source):
    corpus, short = groups
    misses = corpus["misses"] + short["misses"]
    out = ["# Core rates at full length\n\n"]
    out.append(paragraph(
        "Every set of the frozen corpus (256 blocks of 4096 bytes) and of the short jobs (512 "
        "blocks per set at the shortest keep-pace length of its class, 630, 588 and 642 bytes) "
        "was sent through verify_core in Verilator with a job word offered in every cycle and "
        "the result port always ready. Every record was checked bit for bit against the "
        "model, and L_AC, the decode cycles, the end cycle, the verdict cycle and the bytes of "
        "every copy cycle against the model's decoder schedule. The rate window opens at the "
        "twelfth engine completion, to leave out start-up, and each engine is measured from "
        "its first completion in the window to its last completion, where it has no job "
        f"left. The runs were made from {source} with make verification-core-full, and this "
        "file was written by tb/core/rates_record.py from their output."))

    out.append(paragraph("Table 1 sets the core's figures on the frozen corpus beside the "
                         "model's rate table for tests/cases/corpus.def."))
    out.append("Table 1. Core and model rates on the frozen corpus\n\n")
    out += rate_table(corpus)
    out.append("\n")
    out.append(paragraph("Table 2 gives the same figures for the short jobs "
                         "(tests/cases/short_jobs.def), at whose lengths the slowest decoded "
                         "job of each set occupies the decoder for exactly n / 6 cycles in "
                         "the model."))
    out.append("Table 2. Core and model rates on the short jobs\n\n")
    out += rate_table(short)
    out.append("\n")
    out.append(paragraph(
        "The decoder columns are source bytes over the decoder occupancy of every decoded "
        "job, from its start_valid to the earliest start_valid of the next job (its end cycle "
        "plus 2), as in the model's dec_rate. The bench also sums the model's occupancy over "
        "the same jobs and fails on any difference in bytes or cycles. A lost cycle is a "
        "cycle in the window in which an engine holds a loaded job whose start conditions "
        "hold (an entry for a first attempt, a free compressed FIFO half and room in staging) "
        "and takes no byte, counted from the engine's byte-take strobe. The three fetch "
        "cycles after a job is loaded are not lost. Stalls are the other cycles in which the "
        "engine's stalled output is high. A set is a miss when the bench fails, when the "
        f"aggregate does not read {FULL_RATE} B/cycle, on any lost cycle or stall in the "
        "window, or when the decoder rate differs from the model's."))

    out.append(paragraph(
        "Table 3 compares the decoder rates with those of the earlier decoder (8-cycle fill, "
        "ready at its last out_valid), recorded here at 889bdab. The earlier figures count "
        "8 cycles of fill a job and the rebuilt decoder's occupancy counts F + 1 = 22."))
    out.append("Table 3. Decoder rate on the frozen corpus before and after the rebuild\n\n")
    rows = [(r["set"], BEFORE[r["set"]], r["decoder"], r["core"]["aggregate"])
            for r in corpus["rows"] if r["set"] in BEFORE]
    out += table(("Set", "Decoder before", "Decoder after", "Core B/cycle after"), rows)
    out.append("\n")

    out.append("## Misses\n\n")
    if not misses:
        out.append(paragraph("None. Every set reads 6.0000 B/cycle with no lost cycle or "
                             "stall, and its decoder rate equals the model's."))
    else:
        for scenario, text, fails in misses:
            out.append(f"- {scenario}: {text}\n")
            for line in fails[:20]:
                out.append(f"      {line}\n")
        out.append("\n")

    out.append("## Per-engine figures\n\n")
    for group in groups:
        for r in group["rows"]:
            out.append(f"{r['scenario']}:\n\n")
            for line in r["log"]:
                if line.startswith(("engine", "aggregate")) or line[:1].isdigit() or \
                        "rate window" in line or "occupied cycles" in line:
                    out.append("    " + line + "\n")
            out.append("\n")

    out.append("## Model rate tables\n\n")
    for group in groups:
        out.append(f"verify_model rates --corpus {group['corpus']} --min-match 3:\n\n")
        for line in group["model_lines"]:
            out.append(("    " + line).rstrip() + "\n")
        out.append("\n")

    out.append("## Not checked here\n\n")
    out.append(paragraph(
        "The rates were not measured with the result port stalled, which the host link "
        "does at its own rate. The window is the bench's (completion to completion per "
        "engine), not the specification's window from the cycle in which all six engines "
        "have started to the last load, so an engine's figure moves by a cycle with the "
        "position of its done strobe after the last byte. Retries and error records do not "
        "occur in these runs.").rstrip("\n") + "\n")

    os.makedirs(os.path.dirname(readme) or ".", exist_ok=True)
    with open(readme, "w") as f:
        f.writelines(out)
    return misses


# ----------------------------------------------------------------------------
# Self-test on made-up run output
# ----------------------------------------------------------------------------

def fake_run(run_dir, planted):
    """Clean run output, with a rate below 6, a lost cycle and a decoder rate
    off the model's planted when asked"""
    os.makedirs(run_dir, exist_ok=True)
    for prefix, sets, model_file, _ in GROUPS:
        model = ["min_match 3", "", " ".join(MODEL_COLUMNS)]
        for s in sets:
            dec_bytes, dec_cycles = (0, 0) if s == "random" else (100000, 14000)
            dec_rate = f"{dec_bytes / dec_cycles:.3f}" if dec_cycles else "0.000"
            model.append(f"{s} 256 1.4 0.0 {dec_rate} 7.0 500.0 520.0 0.000 0.000 6.000 300.0 "
                         "7.0 1.2 4.0 0.8")
        with open(os.path.join(run_dir, model_file), "w") as f:
            f.write("\n".join(model) + "\n")
        for s in sets:
            scenario = f"{prefix}_{s}"
            dec_bytes, dec_cycles = (0, 0) if s == "random" else (100000, 14000)
            aggregate, lost = "6.0000", 0
            if planted and scenario == "rate_text":
                aggregate = "5.9990"
            if planted and scenario == "rate_repetitive":
                lost = 1
            model_cycles = dec_cycles
            if planted and scenario == "short_mix":
                dec_cycles += 100
            with open(os.path.join(run_dir, f"{scenario}.txt"), "w") as f:
                f.write(f"decoder_bytes={dec_bytes}\ndecoder_occupancy={dec_cycles}\n"
                        f"model_decoder_bytes={dec_bytes}\nmodel_decoder_occupancy={model_cycles}\n"
                        f"aggregate={aggregate}\naggregate_mbps=300.0\nstall_rate=0.00000\n"
                        f"lost_cycles={lost}\nfailures=0\n")
            with open(os.path.join(run_dir, f"{scenario}.log"), "w") as f:
                f.write(f"aggregate {aggregate} bytes/cycle\n"
                        f"{scenario}: 256 jobs, 256 records, 0 aborted, 200 decodes, 1000 cycles\n"
                        f"{scenario}: PASS\n")


def self_test(work_dir):
    status = 0
    fake_run(os.path.join(work_dir, "clean"), False)
    clean = write(os.path.join(work_dir, "clean", "README.md"),
                  collect(os.path.join(work_dir, "clean")), "made-up output")
    if clean:
        print(f"record self-test: FAIL, clean output gave misses {clean}")
        status = 1
    fake_run(os.path.join(work_dir, "planted"), True)
    misses = write(os.path.join(work_dir, "planted", "README.md"),
                   collect(os.path.join(work_dir, "planted")), "made-up output")
    expected = (("rate_text", "5.9990 B/cycle"), ("rate_repetitive", "1 lost cycles"),
                ("short_mix", "model table"), ("short_mix", "model 100000 over 14000"))
    for scenario, text in expected:
        if any(m[0] == scenario and text in m[1] for m in misses):
            print(f"plant record {scenario} ({text}): caught")
        else:
            print(f"plant record {scenario} ({text}): FAIL, not listed as a miss")
            status = 1
    if len(misses) != len(expected):
        print(f"record self-test: FAIL, {len(misses)} misses listed, {len(expected)} planted")
        status = 1
    os.remove(os.path.join(work_dir, "planted", "rate_mix.log"))
    try:
        collect(os.path.join(work_dir, "planted"))
        print("plant record missing log: FAIL, a missing log was accepted")
        status = 1
    except RecordError as e:
        print(f"plant record missing log: caught ({e})")
    return status


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--self-test":
        return self_test(sys.argv[2])
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    run_dir, readme = sys.argv[1], sys.argv[2]
    source = sys.argv[3] if len(sys.argv) == 4 else "the working tree"
    try:
        groups = collect(run_dir)
    except RecordError as e:
        sys.exit(f"rates_record: {e}")
    misses = write(readme, groups, source)
    print(f"rates_record: wrote {readme}")
    for scenario, text, _ in misses:
        print(f"rates_record: miss, {scenario}: {text}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
