#!/usr/bin/env python3
# ============================================================================
# adler32_cases.py
# Jobs and their Adler-32 for the unit benches
# ============================================================================
import argparse
import os
import random
import zlib

MODULUS = 65521


def fold(value):
    return 15 * (value >> 16) + (value & 0xFFFF)


def unreduced(job):
    a, b = 1, 0
    for value in job:
        a += value
        b += a
    return a, b


def final_subtracts(job):
    """Whether A and B each need the last subtraction after folding."""
    a, b = unreduced(job)
    return fold(a) >= MODULUS, fold(fold(b)) >= MODULUS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=40)
    args = parser.parse_args()

    generator = random.Random(args.seed)

    # Fixed cases first: the largest B, a single byte, each partial last word
    jobs = [bytes([0xFF]) * 4096, bytes([0x5A]), bytes([0xFF]), bytes(4096)]
    jobs += [bytes(generator.randrange(256) for _ in range(length)) for length in range(2, 17)]

    # Jobs whose folded A or B still lies at or above the modulus
    jobs.append(bytes([0xFF]) * 256 + bytes([0xF5]))
    found = 0
    while found < 3:
        job = bytes(generator.randrange(256) for _ in range(generator.randint(1, 600)))
        if final_subtracts(job)[1]:
            jobs.append(job)
            found += 1
    if not all(any(final_subtracts(job)[k] for job in jobs) for k in range(2)):
        raise SystemExit("adler32_cases: no job needs the last subtraction")
    while len(jobs) < args.jobs:
        length = generator.choice([generator.randint(1, 64), generator.randint(1, 4096), 4096])
        if generator.random() < 0.3:
            jobs.append(bytes([generator.choice([0, 0xFF, generator.randrange(256)])]) * length)
        else:
            jobs.append(bytes(generator.randrange(256) for _ in range(length)))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "bytes.hex"), "w") as stream:
        for job in jobs:
            stream.writelines(f"{value:02x}\n" for value in job)
    with open(os.path.join(args.out, "jobs.hex"), "w") as stream:
        for job in jobs:
            stream.write(f"{len(job):04x}{zlib.adler32(job):08x}\n")
    print(f"adler32_cases: {len(jobs)} jobs, {sum(map(len, jobs))} bytes, seed {args.seed}")


if __name__ == "__main__":
    main()
