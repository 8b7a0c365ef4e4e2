#!/usr/bin/env python3
"""Midhaul delay target and worst case of the design, in core cycles.

Prints the rows of the table in the specification, section Midhaul delay bound, and fails when the worst case
exceeds the target for any count of fronthaul and midhaul clients. With --check FILE it also compares the table
in FILE with the computed rows.
"""
import argparse
import re
import sys

RECEPTION = 476          # a 1522-byte frame, stamp to arrival
FIXED_PATH = 20          # descriptor to first read 4, last read to enqueue 6, enqueue to head 6, commit 2, lead 2
STORE_FORWARD = 475.6    # 1522 bytes at the client rate
FIXED_TARGET = 55.47     # 142 ns
WORDS_PER_CYCLE = 3 / 26.5625   # 65-byte frames at line rate
FRAME = 48
YIELD = 128
PREFETCH_LOSS = 8        # slots lost per frame while the next frame is read in
SHOWN = [(4, 2), (4, 4), (4, 1), (1, 7), (2, 6), (0, 8), (6, 2), (7, 1)]


def target(f, m, y=YIELD):
    return STORE_FORWARD + y + (96 * f + 97 * (m + 1)) / (1 - WORDS_PER_CYCLE * f) + FIXED_TARGET


def worst(f, m, y=YIELD):
    rate = 1 - WORDS_PER_CYCLE * f - 1 / 1024
    if WORDS_PER_CYCLE * m >= rate:
        return float("inf")
    read_mux = (FRAME * f + FRAME + 3 * (m + 1)) / rate
    trunk = y + (FRAME * f + 49 + 1 + PREFETCH_LOSS * (m + 1)) / rate
    return RECEPTION + FIXED_PATH + read_mux + trunk + FRAME * m / rate


def rows():
    for f, m in SHOWN:
        t, w = target(f, m), worst(f, m)
        yield [str(f), str(m), f"{t:,.1f}", f"{w:,.1f}", f"{t - w:,.1f}"]


def table_text():
    out = []
    for row in rows():
        out.append("   * - " + row[0])
        out.extend("     - " + cell for cell in row[1:])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="document whose table must match")
    args = parser.parse_args()

    failures = []
    for f in range(0, 8):
        for m in range(1, 9 - f):
            if worst(f, m) > target(f, m):
                failures.append(f"F={f} M={m}: worst case {worst(f, m):.1f} above target {target(f, m):.1f}")

    if args.check:
        text = open(args.check, encoding="utf-8").read()
        start = text.find("Midhaul delay, worst case of the design against the target")
        if start < 0:
            failures.append(f"{args.check}: midhaul bound table not found")
        else:
            body = text[start:].split("\n\n", 2)
            block = body[1] if len(body) > 1 else ""
            found = [line for line in block.splitlines() if re.match(r"\s+(\* )?- ", line)]
            expected = table_text().splitlines()
            header = found[:5]
            if found[5:] != expected:
                failures.append(f"{args.check}: midhaul bound table differs from the computed rows")
            if len(header) != 5:
                failures.append(f"{args.check}: midhaul bound table has no header")
    else:
        print(table_text())

    for line in failures:
        print("midhaul_bound:", line, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
