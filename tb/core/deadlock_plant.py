#!/usr/bin/env python3
# ============================================================================
# deadlock_plant.py
# Core RTL copy with planted tracker and dispatcher rules
# ============================================================================
import shutil
import sys
from pathlib import Path

# Each edit must match exactly one line of its file
EDITS = {
    "ahead": [
        ("dispatcher.sv",
         "assign take_retry   = state == IDLE && retry_valid && retry_pick_valid;",
         "assign take_retry   = state == IDLE && retry_valid && retry_pick_valid &&\n"
         "                        !(port_open && job_valid && job_pick_valid);"),
    ],
    "refuse": [
        ("compressor_engine.sv",
         "assign retry_ready = !retry_valid && (!first_valid || first_loaded) && half_busy != 2'b11;",
         "assign retry_ready = !retry_valid && !first_valid && half_busy != 2'b11;"),
    ],
    "single_hold": [
        ("tracker.sv",
         "held_second[e]       = held_stay[2*e];",
         "held_second[e]       = 1'b0;"),
    ],
}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: deadlock_plant.py SOURCE_DIR OUT_DIR EDIT [EDIT ...]")
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    names = sys.argv[3:]
    for name in names:
        if name not in EDITS:
            sys.exit(f"deadlock_plant: unknown edit {name}")

    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    for name in names:
        for file, old, new in EDITS[name]:
            path = out / file
            text = path.read_text()
            count = text.count(old)
            if count != 1:
                sys.exit(f"deadlock_plant: edit {name} matches {count} lines of {file}, expected 1")
            path.write_text(text.replace(old, new))
            print(f"deadlock_plant: {name} applied to {file}")


if __name__ == "__main__":
    main()
