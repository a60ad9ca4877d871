#!/usr/bin/env python3
# ============================================================================
# chip_checks.py
# Verdicts of chip bench runs replayed on the core
# ============================================================================

import argparse
import os
import re
import sys

RECORD = 16
GRANT, COMPLETION, RETRY, DROPPED, JOB, REGISTER = 0x01, 0x02, 0x03, 0x0F, 0x11, 0x12

AGREES = re.compile(r"^REPLAY AGREES: window of (\d+) cycles, (\d+) grants, (\d+) completions, (\d+) retries, "
                    r"(\d+) record ends, (\d+) records, (\d+) log records after the window$")
DIFFERS = re.compile(r"^REPLAY DIFFERS at cycle (\d+): (.*)$")


class CheckFailed(Exception):
    pass


def lines_of(path):
    if not os.path.exists(path):
        raise CheckFailed("%s is missing" % path)
    with open(path, errors="replace") as f:
        return f.read().splitlines()


def records_of(path):
    with open(path, "rb") as f:
        data = f.read()
    if not data or len(data) % RECORD:
        raise CheckFailed("%s holds %d bytes, not a whole number of records" % (path, len(data)))
    return [data[i:i + RECORD] for i in range(0, len(data), RECORD)]


def cycle_of(record):
    return int.from_bytes(record[0:6], "little")


def word(record, offset):
    return int.from_bytes(record[offset:offset + 4], "little")


def verdict_of(path):
    """The replay's single verdict line."""
    verdicts = [line for line in lines_of(path) if line.startswith("REPLAY ")]
    if len(verdicts) != 1:
        raise CheckFailed("%s holds %d verdict lines, not one" % (path, len(verdicts)))
    return verdicts[0]


def matches(pattern, lines, what):
    found = [m for m in (re.search(pattern, line) for line in lines) if m]
    if not found:
        raise CheckFailed("no line of %s matches '%s'" % (what, pattern))
    return found


def log_records(path):
    return sum(1 for line in lines_of(path) if line.startswith("record "))


def check_agrees(replay, log, trace, least_retries=0):
    """Agreement over the whole run: every record of the log inside the window."""
    verdict = verdict_of(replay)
    m = AGREES.match(verdict)
    if not m:
        raise CheckFailed("%s: %s" % (replay, verdict))
    cycles, retries, records, after = int(m.group(1)), int(m.group(4)), int(m.group(6)), int(m.group(7))
    if after != 0:
        raise CheckFailed("%s: %d log records after the window" % (replay, after))
    if records != log_records(log):
        raise CheckFailed("%s: %d records replayed, the log holds %d" % (replay, records, log_records(log)))
    if retries < least_retries:
        raise CheckFailed("%s: %d retries, at least %d expected" % (replay, retries, least_retries))
    dropped = [cycle_of(r) for r in records_of(trace) if r[6] == DROPPED]
    if dropped:
        raise CheckFailed("%s: records dropped from cycle %d" % (trace, dropped[0]))
    return cycles, records


# ----------------------------------------------------------------------------
# Subcommands
# ----------------------------------------------------------------------------

def agrees(args):
    cycles, records = check_agrees(args.replay, args.log, args.trace, args.retries)
    print("%s: agrees over %d cycles and all %d records of the log" % (args.replay, cycles, records))


def phases(args):
    bench = lines_of(args.bench)
    requests = [re.search(r"core reset request at clk_sys edge (\d+) after word (\d+) before the last of job "
                          r"([0-9a-f]{8}), (\d+) ps after that clk_core edge, phase (\d+) ps of (\d+)", line)
                for line in bench]
    requests = [m for m in requests if m]
    outcomes = [m for m in (re.search(r"first job after the core reset ([0-9a-f]{8}), (.*)$", line)
                            for line in bench) if m]
    if len(requests) != args.cases or len(outcomes) != args.cases:
        raise CheckFailed("%d core reset requests and %d outcomes in %s, %d cases expected" %
                          (len(requests), len(outcomes), args.bench, args.cases))

    again = 0
    for round_first in range(0, args.cases, 5):
        seen = sorted(int(m.group(5)) for m in requests[round_first:round_first + 5])
        period = int(requests[round_first].group(6))
        wanted = sorted((seen[0] + step * period // 5) % period for step in range(5))
        if len(seen) != 5 or any(abs(a - b) > 500 for a, b in zip(seen, wanted)):
            raise CheckFailed("round of cases %d to %d puts the request on phases %s ps, not five a fifth apart" %
                              (round_first + 1, round_first + 5, seen))

    for case, (request, outcome) in enumerate(zip(requests, outcomes), 1):
        job = request.group(3)
        offered_again = outcome.group(2) == "the job of the anchor word again"
        if offered_again != (outcome.group(1) == job):
            raise CheckFailed("case %d: outcome line '%s' for job %s" % (case, outcome.group(0), job))
        program = lines_of(os.path.join(args.folder, "%s%d.log" % (args.prefix, case)))
        missing = [line for line in program if line.startswith("RECORD MISSING")]
        if offered_again:
            again += 1
            matches(r"^RUN PASSED", program, "case %d" % case)
            if missing:
                raise CheckFailed("case %d: job offered again, yet %s" % (case, missing[0]))
        else:
            matches(r"^RUN FAILED", program, "case %d" % case)
            if [line.split()[3] for line in missing] != [job] or \
                    not any(line == "CHECK FAILED: 1 jobs without a record" for line in program):
                raise CheckFailed("case %d: job %s lost in the core reset, the program reports %s" %
                                  (case, job, missing or "no job missing"))
        base = os.path.join(args.folder, "%s%d" % (args.prefix, case))
        check_agrees(base + ".replay", base + ".run", base + ".trace")
        print("case %d: request %s ps after word %s before the last of job %s (phase %s ps), %s, replay agrees" %
              (case, request.group(4), request.group(2), job, request.group(5),
               "offered again" if offered_again else "lost in the core, the next job follows"))
    if again == 0 or again == args.cases:
        raise CheckFailed("every case has the same outcome, so the requests do not straddle the job's last word")
    print("phases: %d cases on the five clk_sys phases, %d offered again and %d lost, each replay agrees" %
          (args.cases, again, args.cases - again))


def res_ready(args):
    bench = lines_of(args.bench)
    low = matches(r"res_ready plant: core res_ready low in window cycle (\d+), word 2 of record (\d+) "
                  r"\(job ([0-9a-f]{8})\)", bench, args.bench)[0]
    end = matches(r"res_ready plant: record (\d+) \(job ([0-9a-f]{8})\) ends in window cycle (\d+)",
                  bench, args.bench)[0]
    job, record, end_cycle = low.group(3), int(low.group(2)), int(end.group(3))
    if end.group(2) != job:
        raise CheckFailed("the planted record is of job %s, its end of job %s" % (job, end.group(2)))
    program = lines_of(args.program)
    matches(r"^RUN FAILED", program, args.program)
    matches(r"^RECORD CHECK FAILED: job %s," % job, program, args.program)
    if args.status != 1:
        raise CheckFailed("replay exit status %d, 1 expected" % args.status)
    verdict = verdict_of(args.replay)
    m = DIFFERS.match(verdict)
    if not m:
        raise CheckFailed("%s: %s" % (args.replay, verdict))
    cycle, field = int(m.group(1)), m.group(2)
    names_record = re.match(r"record %d \(log line \d+, job %s\) byte \d+, board [0-9a-f]{2}, replay [0-9a-f]{2}$" %
                            (record - 1, job), field)
    names_end = field.startswith("record end, ")
    if cycle not in (end_cycle - 1, end_cycle) or not (names_record or names_end):
        raise CheckFailed("the difference '%s' is not at record %d (job %s), which ends in cycle %d" %
                          (verdict, record - 1, job, end_cycle))
    print("res_ready plant: res_ready low in cycle %s inside record %d of job %s; the program fails the record "
          "and replay differs at its end, cycle %d: %s" % (low.group(1), record - 1, job, cycle, field))


def region(args):
    bench = lines_of(args.bench)
    full = matches(r"trace region of (\d+) records full in window (\d+) after (\d+) event records, records "
                   r"dropped from cycle (\d+)", bench, args.bench)
    full = full[-1]
    if int(full.group(1)) != args.records:
        raise CheckFailed("the bench has a region of %s records, %d expected" % (full.group(1), args.records))
    drop_cycle = int(full.group(4))
    program = lines_of(args.program)
    matches(r"^RUN PASSED", program, args.program)
    matches(r"^trace: TRACE_WRITE 8[0-9a-f]{7}, %d words, REGION_FULL" % (4 * args.records), program, args.program)
    records = records_of(args.trace)
    if len(records) != args.records:
        raise CheckFailed("%s holds %d records, the region %d" % (args.trace, len(records), args.records))
    drops = [i for i, r in enumerate(records) if r[6] == DROPPED]
    if not drops:
        raise CheckFailed("%s holds no records-dropped record" % args.trace)
    first = records[drops[0]]
    if cycle_of(first) != drop_cycle or not first[13] & 1:
        raise CheckFailed("records-dropped record %d carries cycle %d and byte 13 %02x, the bench expects cycle %d "
                          "for want of room" % (drops[0], cycle_of(first), first[13], drop_cycle))
    if drops[-1] != len(records) - 1:
        raise CheckFailed("the region's last record is not a records-dropped record")
    verdict = verdict_of(args.replay)
    m = AGREES.match(verdict)
    if not m or int(m.group(1)) != drop_cycle or int(m.group(7)) == 0:
        raise CheckFailed("%s: '%s', a window of %d cycles with log records after it expected" %
                          (args.replay, verdict, drop_cycle))
    print("region: %d records, REGION_FULL, the window ends at the records-dropped record of cycle %d (record %d) "
          "as the bench gives it, replay agrees over %s cycles with %s log records after the window" %
          (len(records), drop_cycle, drops[0], m.group(1), m.group(7)))


def coincide(args):
    bench = lines_of(args.bench)
    met = matches(r"coincide: met in window cycle (\d+): register, grant of ([0-9a-f]{8}), completion of "
                  r"([0-9a-f]{8}), retry of ([0-9a-f]{8}), job ([0-9a-f]{8})", bench, args.bench)[0]
    cycle = int(met.group(1))
    grant, completion, retry, job = (int(met.group(k), 16) for k in range(2, 6))
    records = records_of(args.trace)
    at = [r for r in records if cycle_of(r) == cycle]
    wanted = {GRANT: grant, COMPLETION: completion, RETRY: retry, JOB: job}
    for event, identifier in wanted.items():
        if not any(r[6] == event and word(r, 8) == identifier for r in at):
            raise CheckFailed("no %02x record of job %08x in cycle %d of %s" % (event, identifier, cycle, args.trace))
    if not any(r[6] == REGISTER and r[8] == 0x04 and not r[7] & 1 for r in at):
        raise CheckFailed("no REGISTER record of the CORE_STATUS read in cycle %d" % cycle)
    length = [int.from_bytes(r[12:14], "little") & 0x1FFF for r in at if r[6] == JOB][0]
    if length > 8:
        raise CheckFailed("the job rising in cycle %d has %d bytes, not one word" % (cycle, length))
    check_agrees(args.replay, args.log, args.trace, 1)

    # The program fails exactly the records of the jobs that a bench fault retried
    retried = {word(r, 8) for r in records if r[6] == RETRY}
    program = lines_of(args.program)
    failed = {int(m.group(1), 16) for m in (re.match(r"^RECORD CHECK FAILED: job ([0-9a-f]{8}),", line)
                                            for line in program) if m}
    other = [line for line in program if line.startswith("CHECK FAILED") or line.startswith("RECORD MISSING")]
    if failed != retried or other:
        raise CheckFailed("the program fails the records of %s and reports %s, the trace retries %s" %
                          (sorted("%08x" % j for j in failed), other or "nothing else",
                           sorted("%08x" % j for j in retried)))
    print("coincide: in cycle %d a CORE_STATUS read, the grant of %08x, the completion of %08x, the retry of %08x "
          "and the %d-byte job %08x, %d records in the cycle, none dropped; replay agrees; the program fails only "
          "the %d retried records" % (cycle, grant, completion, retry, length, job, len(at), len(retried)))


def main():
    parser = argparse.ArgumentParser(description="Checks of chip bench runs and their replays")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("agrees")
    command.add_argument("--replay", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--retries", type=int, default=0)
    command.set_defaults(run=agrees)

    command = commands.add_parser("phases")
    command.add_argument("--bench", required=True)
    command.add_argument("--folder", required=True)
    command.add_argument("--prefix", default="phase")
    command.add_argument("--cases", type=int, required=True)
    command.set_defaults(run=phases)

    command = commands.add_parser("res-ready")
    command.add_argument("--bench", required=True)
    command.add_argument("--program", required=True)
    command.add_argument("--replay", required=True)
    command.add_argument("--status", type=int, required=True)
    command.set_defaults(run=res_ready)

    command = commands.add_parser("region")
    command.add_argument("--bench", required=True)
    command.add_argument("--program", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--replay", required=True)
    command.add_argument("--records", type=int, required=True)
    command.set_defaults(run=region)

    command = commands.add_parser("coincide")
    command.add_argument("--bench", required=True)
    command.add_argument("--program", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--trace", required=True)
    command.add_argument("--replay", required=True)
    command.set_defaults(run=coincide)

    args = parser.parse_args()
    try:
        args.run(args)
    except CheckFailed as error:
        print("CHECK FAILED: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
