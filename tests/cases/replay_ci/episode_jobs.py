#!/usr/bin/env python3
# ============================================================================
# episode_jobs.py
# Writes the job files of the coincidence episodes
# ============================================================================

import os
import sys

WORDS = ("the decoder compares every stream with the source held in staging and a failed job "
         "is retried on another engine or returned as a stored block while the tracker keeps "
         "each entry in order of arrival").split()


def text(length, seed):
    state = seed
    out = bytearray()
    while len(out) < length:
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        out += WORDS[(state >> 16) % len(WORDS)].encode() + b" "
    return bytes(out[:length])


# In the order of an episode: retried, granted, held in the granted job's
# engine, stored, rising in the meeting cycle
JOBS = {
    "episode_1_retried.bin": text(4096, 1),
    "episode_2_granted.bin": text(224, 2),
    "episode_3_holder.bin": b"hold",
    "episode_4_stored.bin": b"retry",
    "episode_5_rising.bin": b"one job",
}

folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
for name, data in JOBS.items():
    with open(os.path.join(folder, name), "wb") as f:
        f.write(data)
