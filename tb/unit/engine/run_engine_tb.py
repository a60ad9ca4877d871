#!/usr/bin/env python3
# ============================================================================
# run_engine_tb.py
# Engine unit test cases and result checks
# ============================================================================

import argparse
import os
import random
import subprocess
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import engine_ref as ref  # noqa: E402


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def job(data, retry=0, entry=0, job_id=0, hold=0, gate=0, zlib_job=0):
    return {"data": bytes(data), "retry": retry, "entry": entry, "id": job_id, "hold": hold, "gate": gate,
            "zlib": zlib_job}


def case_directed(rng):
    jobs = []
    jobs.append(job(ref.text_like(rng, 4096)))
    jobs.append(job(ref.repetitive(rng, 4096)))
    jobs.append(job(ref.random_bytes(rng, 4096)))
    jobs.append(job(ref.run_of(0x41, 4096)))
    jobs.append(job(ref.long_match(rng)))
    for length in (1, 2, 3, 7, 8, 9, 4095, 4096):
        jobs.append(job(ref.text_like(rng, length)))
    for length in (1, 2, 3, 4, 5, 7, 8, 9, 16, 17):
        jobs.append(job(ref.run_of(rng.randrange(256), length)))
    # Short jobs after long ones, over the same words, so that stale head
    # entries point below the current position
    long_text = ref.text_like(rng, 4096)
    jobs.append(job(long_text))
    jobs.append(job(long_text[3000:3100]))
    jobs.append(job(long_text[:37]))
    jobs.append(job(ref.run_of(0x20, 4096)))
    jobs.append(job(ref.text_like(rng, 64)))
    # Retries
    jobs.append(job(ref.text_like(rng, 1000), retry=1, entry=7, job_id=77))
    jobs.append(job(ref.random_bytes(rng, 33), retry=1, entry=3, job_id=78))
    for index, item in enumerate(jobs):
        item["id"] = item["id"] or 1000 + index
    return jobs


def case_back_to_back(rng):
    jobs = []
    for index in range(8):
        kind = index % 4
        if kind == 0:
            data = ref.text_like(rng, 4096)
        elif kind == 1:
            data = ref.repetitive(rng, rng.randrange(600, 4097))
        elif kind == 2:
            data = ref.random_bytes(rng, rng.randrange(600, 4097))
        else:
            data = ref.run_of(rng.randrange(256), rng.randrange(600, 4097))
        jobs.append(job(data, job_id=2000 + index, retry=int(index == 5), entry=9))
    return jobs


def case_random(rng, count):
    jobs = []
    for index in range(count):
        length = rng.choice([rng.randrange(1, 40), rng.randrange(1, 600), rng.randrange(1, 4097), 4096])
        generator = rng.choice([ref.text_like, ref.repetitive, ref.random_bytes])
        data = generator(rng, length)
        retry = int(rng.random() < 0.2)
        jobs.append(job(data, retry=retry, entry=rng.randrange(16), job_id=3000 + index,
                        hold=rng.choice([0, 0, 0, rng.randrange(200)])))
    # Half of the first attempts just before a retry wait for an entry
    # until that retry moves on (gates as in case_retry_wait)
    gates = random.Random(rng.random())
    for first, after in zip(jobs, jobs[1:]):
        if not first["retry"] and after["retry"] and gates.random() < 0.5:
            first["gate"] = gates.randrange(1, 4)
    return jobs


def case_idle_start(rng):
    # Each job arrives at an idle engine, which must take byte 0 in the fourth
    # cycle after its last data word
    return [job(ref.text_like(rng, rng.randrange(1, 300)), job_id=4000 + index, hold=400)
            for index in range(12)]


def case_short(rng):
    # Short first attempts in a row with slow staging, so that words wait in
    # the spare register and starts wait for it
    return [job(rng.choice([ref.text_like, ref.random_bytes, ref.repetitive])(rng, rng.randrange(1, 24)),
                job_id=5000 + index) for index in range(80)]


def case_retry_wait(rng):
    # The bench withholds the entry of a gated first attempt until the next
    # retry in the list is loaded (gate 1), has started (gate 2) or is done
    # (gate 3). The engine stops with the first attempt loaded, and must take
    # the retry into its free half and run it first.
    jobs = [
        job(ref.text_like(rng, 2000)),
        job(ref.text_like(rng, 1500), gate=2),
        job(ref.text_like(rng, 1200), retry=1, entry=5),
        job(ref.repetitive(rng, 900), gate=1),
        job(ref.random_bytes(rng, 700), retry=1, entry=6),
        job(ref.text_like(rng, 600), gate=3),
        job(ref.text_like(rng, 300), retry=1, entry=7),
        job(ref.text_like(rng, 17), gate=2),
        job(ref.run_of(0x5A, 40), retry=1, entry=8),
        job(ref.text_like(rng, 9), gate=1),
        job(ref.random_bytes(rng, 4096), retry=1, entry=9),
        job(ref.text_like(rng, 100)),
        job(ref.text_like(rng, 3), retry=1, entry=10, hold=50),
    ]
    for index, item in enumerate(jobs):
        item["id"] = 6000 + index
    return jobs


def three_word_end(rng):
    """A zlib job whose last symbol is a match of 131 to 257 bytes at a
    distance above 2048 (28 bits with its extra bits), starting at bit 62 or
    63 of a stream word, so that the last item leaves 97 or 98 bits in the
    packer and the end with the trailer takes three words. Literals below 144
    are 8 bits long, and each one from 144 up adds a bit to the start."""
    for _ in range(200):
        prefix = bytearray(rng.randrange(144) for _ in range(rng.randrange(2100, 3800)))
        length = rng.randrange(131, min(257, 4096 - len(prefix)) + 1)
        for nine in range(64):
            data = bytes(prefix + prefix[:length])
            expect = ref.Engine(fill_seed=7).compress(data, 3)
            if ref.end_words(zlib_framed(expect, data), 1) == 3:
                return data
            prefix[rng.randrange(len(prefix))] = rng.randrange(144, 256)
    raise RuntimeError("no job found whose zlib end takes three words")


def case_zlib(rng):
    # A zlib job followed at once by raw and zlib jobs of 1 to 8 bytes, so
    # that their sums are final before its trailer is packed; streams that
    # end at every byte offset of a word; the expanded boundary; retries
    jobs = []
    for length in range(1, 9):
        jobs.append(job(ref.text_like(rng, 4096), zlib_job=1))
        jobs.append(job(ref.text_like(rng, length), zlib_job=length % 2))
        jobs.append(job(ref.random_bytes(rng, length), zlib_job=1))
    ends = set()
    for _ in range(400):
        length = rng.randrange(30, 400)
        data = ref.text_like(rng, length)
        end = (len(ref.Engine(fill_seed=7).compress(data, 3)["stream"]) + 2) % 8
        if end not in ends:
            ends.add(end)
            jobs.append(job(data, zlib_job=1))
            jobs.append(job(ref.run_of(rng.randrange(256), rng.randrange(1, 6)), zlib_job=1))
    for length in (4096, 2048, 100):
        jobs.append(job(ref.random_bytes(rng, length), zlib_job=1))
        jobs.append(job(ref.run_of(0x41, length), zlib_job=1))
    jobs.append(job(ref.text_like(rng, 1500), retry=1, entry=4, zlib_job=1))
    jobs.append(job(ref.repetitive(rng, 700), retry=1, entry=5, zlib_job=1))
    # Ends of three words, one followed at once by a one-byte zlib job whose
    # two end words fill the output queue, and one retried
    for follow in (b"Z", b"zlib end"):
        jobs.append(job(three_word_end(rng), zlib_job=1))
        jobs.append(job(follow, zlib_job=1))
    jobs.append(job(three_word_end(rng), retry=1, entry=6, zlib_job=1))
    for index, item in enumerate(jobs):
        item["id"] = 7000 + index
    return jobs


CASES = {
    "zlib": (case_zlib, []),
    "idle-start": (case_idle_start, []),
    "short": (case_short, ["--stage-rate", "0.1", "--stage-wait", "5", "--spare-rule", "1"]),
    "directed": (case_directed, ["--word-rate", "0.6", "--stage-rate", "0.5", "--half-free-rate", "0.7",
                                 "--grant-delay", "3"]),
    "back-to-back": (case_back_to_back, ["--back-to-back", "1"]),
    "retry-wait": (case_retry_wait, ["--word-rate", "0.7", "--gate-follow", "1", "--max-cycles", "200000"]),
    "random": (lambda rng: case_random(rng, 60), ["--word-rate", "0.5", "--stage-rate", "0.3",
                                                   "--half-free-rate", "0.8", "--grant-delay", "2"]),
    "random-full": (lambda rng: case_random(rng, 400), ["--word-rate", "0.5", "--stage-rate", "0.3",
                                                         "--half-free-rate", "0.8", "--grant-delay", "2"]),
}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(jobs, results_path, min_match, name):
    failures = []
    engine = ref.Engine(fill_seed=7)
    cleared = ref.Engine(fill_seed=7)
    done = []
    ends = None
    with open(results_path) as results:
        for line in results:
            fields = line.split()
            if fields and fields[0] == "done":
                done.append(fields)
            if fields and fields[0] == "ends":
                ends = [int(count) for count in fields[1:5]]
    if len(done) != len(jobs):
        failures.append(f"{len(done)} done events for {len(jobs)} jobs")
    symbols = set()

    for fields in done:
        index = int(fields[1])
        bytes_out = int(fields[4])
        expanded = fields[5] == "1"
        crc = int(fields[6], 16)
        stream = bytes.fromhex(fields[9]) if len(fields) > 9 else b""
        data = jobs[index]["data"]
        n = len(data)
        expect = engine.compress(data, min_match)
        symbols.update(item for item in expect["symbols"] if isinstance(item, tuple))

        # The head table's old contents must never change the output
        cleared.head = [4095] * ref.HASH_ENTRIES
        if cleared.compress(data, min_match)["stream"] != expect["stream"]:
            failures.append(f"job {index}: reference output depends on stale head entries")
        if jobs[index]["zlib"]:
            expect = zlib_framed(expect, data)

        tag = f"job {index} (n={n})"
        if crc != expect["crc"]:
            failures.append(f"{tag}: CRC {crc:08x}, expected {expect['crc']:08x}")
        if expanded != expect["expanded"]:
            failures.append(f"{tag}: expanded {expanded}, expected {expect['expanded']}")
        if not expected_prefix(stream, expect["stream"]):
            failures.append(f"{tag}: stream words differ from the reference")
        if not expect["expanded"]:
            if bytes_out != len(expect["stream"]):
                failures.append(f"{tag}: done_bytes {bytes_out}, expected {len(expect['stream'])}")
            if len(stream) != (len(expect["stream"]) + 7) // 8 * 8:
                failures.append(f"{tag}: {len(stream)} stream bytes written")
            payload = stream[:bytes_out]
            if len(stream) < bytes_out or stream[bytes_out:] != bytes(len(stream) - bytes_out):
                failures.append(f"{tag}: word padding is not zero")
            try:
                output, eof, unused = inflate_zlib(payload) if jobs[index]["zlib"] else ref.inflate(payload)
                if output != data or not eof or unused:
                    failures.append(f"{tag}: zlib inflate does not return the source")
            except zlib.error as error:
                failures.append(f"{tag}: zlib inflate fails: {error}")
        else:
            if len(stream) > n:
                failures.append(f"{tag}: expanded job wrote {len(stream)} bytes")
    # The directed jobs must reach the cases they are there for
    if name == "zlib":
        expected = sum(1 for item in jobs if item["zlib"] and ref.end_words(
            zlib_framed(ref.Engine(fill_seed=7).compress(item["data"], min_match), item["data"]), 1) == 3)
        if ends is None:
            failures.append("no ends line in the results")
        elif expected == 0 or ends[3] != expected:
            failures.append(f"{ends[3]} job ends of three words, {expected} expected")
    if name == "directed":
        if (258, 300) not in symbols:
            failures.append("no match of 258 bytes at distance 300")
        if (258, 1) not in symbols or not any(d == 1 and l < 258 for l, d in symbols):
            failures.append("no matches at distance 1")
        if engine.stale_below == 0:
            failures.append("no stale head entry below the current position was read")
    return failures


def zlib_framed(expect, data):
    stream = b"\x78\x01" + expect["stream"] + zlib.adler32(data).to_bytes(4, "big")
    return dict(expect, stream=stream, expanded=len(stream) > len(data))


def inflate_zlib(stream):
    decoder = zlib.decompressobj()
    data = decoder.decompress(stream) + decoder.flush()
    return data, decoder.eof, decoder.unused_data


def expected_prefix(stream, expect):
    padded = expect + bytes(-len(expect) % 8)
    return padded[:len(stream)] == stream


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--min-match", type=int, default=3)
    parser.add_argument("--cases", default="directed,back-to-back,random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--expect-failure", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    failed = []
    for name in args.cases.split(","):
        generator, bench_options = CASES[name]
        rng = random.Random(f"{name}-{args.seed}")
        jobs = generator(rng)
        jobs_path = os.path.join(args.build, f"{name}.jobs")
        results_path = os.path.join(args.build, f"{name}.results")
        with open(jobs_path, "w") as out:
            for item in jobs:
                out.write(f"{item['retry']} {item['entry']} {item['id']} {item['hold']} {item['gate']} "
                          f"{item['data'].hex()} {item['zlib']}\n")
        if args.simulator == "icarus":
            descriptors_path = os.path.join(args.build, f"{name}.descriptors")
            data_path = os.path.join(args.build, f"{name}.data")
            with open(descriptors_path, "w") as out:
                for item in jobs:
                    out.write(f"{(item['retry'] << 17) | (item['entry'] << 13) | len(item['data']):05x}\n")
            with open(data_path, "w") as out:
                for item in jobs:
                    out.write("\n".join(f"{byte:02x}" for byte in item["data"]) + "\n")
            command = ["vvp", "-n", args.bench, f"+descriptors={descriptors_path}", f"+data={data_path}",
                       f"+results={results_path}", f"+jobs={len(jobs)}"]
        else:
            command = [args.bench, "--jobs", jobs_path, "--results", results_path,
                       "--seed", str(args.seed)] + bench_options
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if args.simulator == "icarus" and "engine_xbench: PASS" not in run.stdout:
            run = subprocess.CompletedProcess(command, 1, run.stdout, run.stdout + run.stderr)
        failures = []
        if run.returncode != 0:
            # Verilator writes assertion messages to standard output
            output = run.stderr if args.simulator == "icarus" else run.stdout + run.stderr
            failures.append(f"bench exit {run.returncode}: {output.strip()[-2000:]}")
        if os.path.exists(results_path):
            failures += check(jobs, results_path, args.min_match, name)
        else:
            failures.append("no results file")
        cycles = ""
        load_to_start = None
        spare = None
        overtakes = None
        if os.path.exists(results_path):
            with open(results_path) as results:
                for line in results:
                    if line.startswith("cycles"):
                        cycles = line.split()[1]
                        if len(line.split()) > 11:
                            load_to_start = int(line.split()[5])
                            spare = int(line.split()[9])
                            overtakes = int(line.split()[11])
        if name == "short" and args.simulator == "verilator" and not spare:
            failures.append("no staging word waited in the spare register")
        gated = sum(1 for item in jobs if item["gate"])
        if name == "retry-wait" and overtakes != gated:
            failures.append(f"{overtakes} retries started ahead of a waiting first attempt, expected {gated}")
        if args.simulator == "verilator" and overtakes is not None and overtakes < gated:
            failures.append(f"{overtakes} retries started ahead of a waiting first attempt, at least {gated} expected")
        if name == "idle-start" and load_to_start != 4:
            failures.append(f"byte 0 at the earliest {load_to_start} cycles after the last data word, not 4")
        total = sum(len(item["data"]) for item in jobs)
        status = "FAIL" if failures else "pass"
        print(f"engine {name:13s} min_match {args.min_match}: {len(jobs):4d} jobs, {total:8d} bytes, "
              f"{cycles:>8s} cycles: {status}")
        for failure in failures[:12]:
            print(f"  {failure}")
        if failures:
            failed.append(name)

    if args.expect_failure:
        if failed:
            print(f"engine: planted fault caught by {', '.join(failed)}")
            return 0
        print("engine: planted fault was not caught")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
