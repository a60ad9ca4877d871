#!/usr/bin/env python3
# ============================================================================
# fuzz_check.py
# Compare model decoder verdicts on damaged streams with zlib
# ============================================================================

import argparse
import subprocess
import sys
import zlib


def inflate(stream, wbits=-15):
    # Returns output, end reached, unused bytes, zlib error text
    inflater = zlib.decompressobj(wbits)
    try:
        output = inflater.decompress(stream) + inflater.flush()
    except zlib.error as error:
        return None, False, b"", str(error)
    return output, inflater.eof, inflater.unused_data, ""


def judge_zlib(n, code, stream, output):
    zout, ended, unused, error = inflate(stream, 15)
    header = int.from_bytes(stream[:2], "big") if len(stream) >= 2 else None
    good_header = header == 0x7801
    if code == 0x0C:
        if "incorrect header check" not in error:
            return f"code 0C, zlib gives '{error or 'no error'}'"
    elif code == 0x0D:
        # zlib checks the method and window ahead of FDICT, the decoder after it
        if not (header % 31 == 0 and stream[1] & 0x20 and error):
            return f"code 0D, zlib gives '{error or 'no error'}'"
        if header >> 8 == 0x78 and "Error 2 " not in error:
            return f"code 0D with 78, zlib gives '{error}'"
    elif code == 0x0E:
        if not (header % 31 == 0 and not stream[1] & 0x20 and not good_header):
            return "code 0E for a header that zlib's rules or 78 01 accept"
    elif not good_header and not (code == 0x0A and len(stream) < 2):
        return f"code {code:02x} after a header other than 78 01"
    elif code == 0x0F:
        if "incorrect data check" not in error:
            return f"code 0F, zlib gives '{error or 'no error'}'"
    elif code == 0x0B:
        # Non-zero padding passes zlib, and a trailer damaged as well fails it
        if error and "incorrect data check" not in error:
            return f"code 0B, zlib gives '{error}'"
        if not error and (not ended or len(zout) != n or zout[:len(output)] != output):
            return f"code 0B, zlib gives end {ended} and {len(zout)} bytes for n = {n}"
    elif code == 0x0A:
        if ended:
            return "code 0A, zlib reaches the end of the stream"
    elif code == 0x00:
        if error or not ended or unused or zout != output or len(output) != n:
            return f"accepted, but zlib gives error '{error}', end {ended}, {len(unused)} unused bytes"
    else:
        # Deflate checks behind the header are those of a raw stream, and
        # zlib fails the trailer only after them
        return judge(n, code, stream[2:], output)
    return ""


def judge(n, code, stream, output):
    zout, ended, unused, error = inflate(stream)
    if code == 0x00:
        if error or not ended or unused or zout != output or len(output) != n:
            return f"accepted, but zlib gives error '{error}', end {ended}, {len(unused)} unused bytes"
    elif code == 0x05:
        if "invalid literal/length code" not in error:
            return f"code 05, zlib gives '{error or 'no error'}'"
    elif code == 0x06:
        if "invalid distance code" not in error:
            return f"code 06, zlib gives '{error or 'no error'}'"
    elif code == 0x07:
        if "invalid distance too far back" not in error:
            return f"code 07, zlib gives '{error or 'no error'}'"
    elif code == 0x09:
        if not error and ended and len(zout) >= n:
            return f"code 09, zlib inflates {len(zout)} bytes for n = {n}"
    elif code == 0x0A:
        if ended:
            return "code 0A, zlib reaches the end of the block"
    elif code == 0x0B:
        if error or not ended or len(zout) != n or zout[:len(output)] != output:
            return f"code 0B, zlib gives error '{error}', end {ended}"
    elif code == 0x08:
        if not error and ended and len(zout) <= n:
            return f"code 08, zlib inflates {len(zout)} bytes for n = {n}"
    elif code not in (0x01, 0x02, 0x03, 0x04):
        return f"unknown code {code:02x}"

    # Output before an error is a prefix of what zlib produces
    if code in (0x08, 0x09, 0x0A, 0x0B) and zout is not None and not zout.startswith(output):
        return f"code {code:02x}, output is not a prefix of zlib's"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--format", choices=("raw", "zlib"), default="raw")
    parser.add_argument("--plant", action="store_true",
                        help="alter the model's output of the first accepted case and, for zlib, relabel the "
                             "first 0F case as 0E and the first 0C case as 0F; each must be reported")
    args = parser.parse_args()

    listing = subprocess.run([args.tool, "fuzz", "--count", str(args.count), "--seed", str(args.seed),
                              "--format", args.format], check=True, capture_output=True, text=True).stdout
    codes = {}
    failures = []
    planted = False
    relabel = {0x0F: 0x0E, 0x0C: 0x0F} if args.format == "zlib" else {}
    for number, line in enumerate(listing.splitlines()):
        fields = line.split(" ")
        if len(fields) != 4:
            failures.append(f"case {number}: unparsed line")
            continue
        n, code = int(fields[0]), int(fields[1], 16)
        stream, output = bytes.fromhex(fields[2]), bytes.fromhex(fields[3])
        if args.plant and code == 0 and not planted:
            output = bytes([output[0] ^ 1]) + output[1:]
            planted = True
        elif args.plant and code in relabel:
            code = relabel.pop(code)
        codes[code] = codes.get(code, 0) + 1
        verdict = (judge_zlib if args.format == "zlib" else judge)(n, code, stream, output)
        if verdict:
            failures.append(f"case {number}: {verdict}")

    summary = " ".join(f"{code:02x}:{count}" for code, count in sorted(codes.items()))
    print(f"fuzz_check: {sum(codes.values())} cases, codes {summary}")
    for failure in failures[:10]:
        print("FAIL " + failure)
    if sum(codes.values()) != args.count:
        print("FAIL case count differs from the request")
        return 1
    if args.plant:
        caught = planted and not relabel and len(failures) == 1 + (2 if args.format == "zlib" else 0)
        print(f"fuzz_check: planted fault {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    print(f"fuzz_check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
