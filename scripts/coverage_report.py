#!/usr/bin/env python3
"""Merge the line coverage of testbench runs and report it for the RTL of flow/rtl_files.f.

A line with a coverage point counts as covered when any point on it was hit. Lines that verilator_coverage
marks below the minimum count are listed as uncovered blocks, file by file.
"""
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MARK = re.compile(r"^([ %~])(\d{6})")


def rtl_files():
    with open(os.path.join(ROOT, "flow", "rtl_files.f")) as handle:
        return [line.strip() for line in handle if line.strip()]


def annotate(runs, out):
    data = sorted(glob.glob(os.path.join(runs, "*", "coverage.dat")))
    if not data:
        sys.exit(f"coverage: no coverage.dat below {runs}")
    os.makedirs(out, exist_ok=True)
    merged = os.path.join(out, "merged.dat")
    annotated = os.path.join(out, "annotated")
    for command in (["verilator_coverage", "--write", merged] + data,
                    ["verilator_coverage", "--annotate", annotated, "--annotate-all", "--annotate-min", "1", merged]):
        if subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL).returncode != 0:
            sys.exit(f"coverage: {command[1]} of verilator_coverage failed")
    return data, annotated


def blocks(numbers):
    ranges = []
    for number in numbers:
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", required=True, help="folder holding one folder per run, each with coverage.dat")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=90.0, help="per cent of RTL lines")
    args = parser.parse_args()

    data, annotated = annotate(args.runs, args.out)
    total_lines = total_hit = 0
    rows = []
    for path in rtl_files():
        target = os.path.join(annotated, os.path.basename(path))
        if not os.path.exists(target):
            # A package may hold no coverage point; a module without one was never elaborated by the testbench.
            # Such a module counts as wholly uncovered: each of its lines that ends a statement is a missed line.
            with open(os.path.join(ROOT, path)) as handle:
                source = handle.read().splitlines()
            code = "\n".join(line.split("//")[0] for line in source)
            if not re.search(r"\b(always|always_ff|always_comb|always_latch|initial)\b", code):
                # Continuous assignments and instances carry no line coverage point in Verilator.
                print(f"{path}: no procedural block, no coverage point")
                rows.append((path, 0, 0, []))
            elif any(re.match(r"\s*module\s", line) for line in source):
                missed = [number for number, line in enumerate(source, start=1)
                          if line.split("//")[0].rstrip().endswith(";") and not re.match(r"\s*(module|endmodule)", line)]
                print(f"{path}: not elaborated by the testbench, {len(missed)} statement lines counted as missed")
                total_lines += len(missed)
                rows.append((path, 0, len(missed), blocks(missed)))
            else:
                rows.append((path, 0, 0, []))
            continue
        hit, missed = 0, []
        with open(target) as handle:
            for number, line in enumerate(handle, start=0):
                match = MARK.match(line)
                if not match:
                    continue
                if match.group(1) == "%":
                    missed.append(number)
                else:
                    hit += 1
        lines = hit + len(missed)
        total_lines += lines
        total_hit += hit
        rows.append((path, hit, lines, blocks(missed)))

    print(f"{len(data)} runs merged")
    print(f"{'file':48s} {'lines':>7s} {'covered':>8s}")
    for path, hit, lines, missed in rows:
        percent = 100.0 * hit / lines if lines else 100.0
        print(f"{path:48s} {lines:7d} {percent:7.1f}%")
    with open(os.path.join(args.out, "uncovered.txt"), "w") as handle:
        for path, hit, lines, missed in rows:
            for first, last in missed:
                handle.write(f"{path}:{first}" + (f"-{last}" if last != first else "") + "\n")
    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    print(f"RTL line coverage: {total_hit} of {total_lines} lines, {percent:.1f}% (target {args.target:.0f}%)")
    print(f"uncovered blocks in {os.path.join(args.out, 'uncovered.txt')}")
    return 0 if percent >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
