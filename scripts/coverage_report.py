#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MARK = re.compile(r"^([ %~])(\d{6,}) ")
CAUSES = os.path.join(ROOT, "doc", "coverage_causes.csv")
CAUSE_KINDS = ("no case", "not run", "unreachable", "elaboration", "tool", "testbench limit")


def expected_runs(list_name):
    # One run per case of the list, two for a pair. models and ref_model simulate no RTL.
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import run_tb
    names = []
    for case in run_tb.LISTS[list_name]:
        if case in ("models", "ref_model"):
            continue
        with open(os.path.join(ROOT, "tests", "cases", "tb", f"{case}.json")) as handle:
            variants = json.load(handle).get("pair")
        names += [f"{case}.{variant}" for variant in variants] if variants else [case]
    return names


def rtl_files():
    found = []
    for pattern in ("*.sv", "*.v", "*.svh"):
        found += glob.glob(os.path.join(ROOT, "rtl", "**", pattern), recursive=True)
    return sorted(os.path.relpath(path, ROOT) for path in found)


# INPUT CHECKS
def check_runs(runs, names, binary):
    problems, data = [], []
    built = os.path.getmtime(binary) if binary else None
    if binary and not os.path.exists(binary):
        return [f"no coverage build at {binary}"], []
    for name in names:
        path = os.path.join(runs, name, "coverage.dat")
        if not os.path.exists(path):
            problems.append(f"{name}: no coverage.dat, the run is missing or did not finish")
            continue
        with open(path, errors="replace") as handle:
            points = sum(1 for line in handle if line.startswith("C '"))
        if points == 0:
            problems.append(f"{name}: coverage.dat holds no coverage point")
            continue
        if built is not None and os.path.getmtime(path) < built:
            problems.append(f"{name}: coverage.dat is older than the coverage build")
            continue
        data.append(path)
    return problems, data


def scoreboard_errors(runs, names):
    failed = []
    for name in names:
        path = os.path.join(runs, name, "result.json")
        if not os.path.exists(path):
            failed.append(f"{name} (no scoreboard result)")
            continue
        with open(path) as handle:
            count = len(json.load(handle)["errors"])
        if count:
            failed.append(f"{name} ({count} scoreboard errors)")
    return failed


def source_files(merged):
    names = set()
    with open(merged, errors="replace") as handle:
        for line in handle:
            match = re.search("\x01f\x02([^\x01']*)", line)
            if match:
                names.add(match.group(1))
    return names


# MERGE AND ANNOTATE
def annotate(data, out):
    os.makedirs(out, exist_ok=True)
    merged = os.path.join(out, "merged.dat")
    annotated = os.path.join(out, "annotated")
    for command in (["verilator_coverage", "--write", merged] + data,
                    ["verilator_coverage", "--annotate", annotated, "--annotate-all", "--annotate-min", "1", merged]):
        if subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL).returncode != 0:
            sys.exit(f"coverage: {command[1]} of verilator_coverage failed")
    return merged, annotated


def count_annotated(path, source):
    # The annotated copy has a header line, then every source line behind an 8-column count field, which is blank
    # on a line without a coverage point and starts with % below the minimum count.
    hit, missed, counted = 0, [], []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or "verilator_coverage" not in lines[0]:
        sys.exit(f"coverage: {path} does not start with the annotation header")
    body = lines[1:]
    while len(body) > len(source) and not body[-1].strip():
        body.pop()
    if len(body) != len(source):
        sys.exit(f"coverage: {path} has {len(body)} lines against {len(source)} in the source")
    for number, (line, text) in enumerate(zip(body, source), start=1):
        match = MARK.match(line)
        rest = line[match.end():] if match else line[8:]
        if (not match and line[:8].strip()) or rest.strip() != text.strip():
            sys.exit(f"coverage: {path} line {number} does not parse: {line[:60]}")
        if match:
            counted.append(number)
            if match.group(1) == "%":
                missed.append(number)
            else:
                hit += 1
    return hit, missed, counted


def prototype_form(source):
    # Source lines as the testbench compiles them, with neither FAP_SILICON nor SYNTHESIS defined.
    kept, stack = [], []
    for line in source:
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b", line)
        if directive:
            word = directive.group(1)
            if word in ("ifdef", "ifndef"):
                stack.append([word == "ifndef", word == "ifndef"])
            elif word == "elsif" and stack:
                stack[-1] = [False, stack[-1][1]]
            elif word == "else" and stack:
                stack[-1] = [not stack[-1][1], True]
            elif word == "endif" and stack:
                stack.pop()
            kept.append("")
            continue
        kept.append(line if all(level[0] for level in stack) else "")
    return kept


def count_unannotated(source):
    # Verilator gives no point to a package or a file of continuous assignments. A module with procedural code and
    # no annotated copy was never elaborated, so each line of it that ends a statement counts as missed.
    source = prototype_form(source)
    code = "\n".join(line.split("//")[0] for line in source)
    if not re.search(r"\b(always|always_ff|always_comb|always_latch|initial)\b", code):
        return "no coverage point", []
    if not any(re.match(r"\s*module\s", line) for line in source):
        return "no coverage point", []
    missed = [number for number, line in enumerate(source, start=1)
              if line.split("//")[0].rstrip().endswith(";") and not re.match(r"\s*(module|endmodule)", line)]
    return "not elaborated", missed


def blocks(missed, counted):
    # Missed lines with no covered line between them form one block: [first, last, missed lines].
    ranges = []
    previous = None
    for number in sorted(counted):
        if number in missed:
            if ranges and previous == ranges[-1][1]:
                ranges[-1][1] = number
                ranges[-1][2] += 1
            else:
                ranges.append([number, number, 1])
        previous = number
    return ranges


# CAUSES
def load_causes(path):
    rows = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle), start=1):
            if number == 1 or not row:
                continue
            if len(row) != 4 or row[2] not in CAUSE_KINDS:
                sys.exit(f"coverage: {path} row {number} needs file, lines, one of {CAUSE_KINDS} and a reason")
            first, _, last = row[1].partition("-")
            rows.append({"file": row[0], "first": int(first), "last": int(last or first), "kind": row[2],
                         "reason": row[3], "used": False})
    return rows


def cause_of(causes, path, first, last):
    for row in causes:
        if row["file"] == path and row["first"] <= first and last <= row["last"]:
            row["used"] = True
            return row
    return None


def main():
    parser = argparse.ArgumentParser(description="Merge the line coverage of testbench runs over the RTL.")
    parser.add_argument("--runs", required=True, help="folder with one folder per run, each with coverage.dat")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", default="all", help="case list of scripts/run_tb.py whose runs must be present")
    parser.add_argument("--expect", nargs="+", help="run names, in place of a case list")
    parser.add_argument("--binary", help="coverage build that every run must be newer than")
    parser.add_argument("--causes", default=CAUSES)
    parser.add_argument("--target", type=float, default=90.0, help="per cent of RTL lines")
    args = parser.parse_args()

    names = args.expect or expected_runs(args.list)
    problems, data = check_runs(args.runs, names, args.binary)
    for text in problems:
        print(f"coverage: {text}")
    if problems:
        print(f"coverage: {len(problems)} of {len(names)} runs unusable, no figure")
        return 2

    merged, annotated = annotate(data, args.out)
    sources = source_files(merged)
    rtl = rtl_files()
    for path in rtl:
        clashes = sorted(name for name in sources
                         if os.path.basename(name) == os.path.basename(path) and not name.endswith(path))
        if clashes:
            print(f"coverage: {path} shares its annotated name with {clashes[0]}")
            return 2

    total_lines = total_hit = 0
    rows = []
    for path in rtl:
        with open(os.path.join(ROOT, path)) as handle:
            source = handle.read().splitlines()
        target = os.path.join(annotated, os.path.basename(path))
        if os.path.exists(target):
            hit, missed, counted = count_annotated(target, source)
            note = ""
        else:
            note, missed = count_unannotated(source)
            hit, counted = 0, missed
        total_lines += hit + len(missed)
        total_hit += hit
        rows.append((path, hit, hit + len(missed), blocks(set(missed), counted), source, note))

    print(f"{len(data)} runs merged")
    failed = scoreboard_errors(args.runs, names)
    if failed:
        print(f"runs with scoreboard errors, counted all the same: {', '.join(failed)}")
    print(f"{'file':48s} {'lines':>6s} {'covered':>8s} {'':>7s}")
    for path, hit, lines, missed, source, note in rows:
        figure = f"{100.0 * hit / lines:6.1f}%" if lines else "      -"
        print(f"{path:48s} {lines:6d} {hit:8d} {figure}  {note}".rstrip())

    causes = load_causes(args.causes)
    unexplained = 0
    kinds = {}
    with open(os.path.join(args.out, "uncovered.txt"), "w") as handle:
        for path, hit, lines, missed, source, note in rows:
            for first, last, count in missed:
                row = cause_of(causes, path, first, last)
                span = f"{path}:{first}" + (f"-{last}" if last != first else "")
                kind = row["kind"] if row else "no cause listed"
                kinds[kind] = kinds.get(kind, 0) + count
                if row is None:
                    unexplained += 1
                    handle.write(f"{span}\t{count}\t{kind}\t{source[first - 1].strip()[:60]}\n")
                else:
                    handle.write(f"{span}\t{count}\t{kind}\t{row['reason']}\n")
    for row in causes:
        if not row["used"]:
            print(f"cause listed for {row['file']}:{row['first']}-{row['last']} but no uncovered block lies there")

    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    print("uncovered lines by cause: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"RTL line coverage: {total_hit} of {total_lines} lines, {percent:.1f}% (target {args.target:.0f}%)")
    print(f"uncovered blocks in {os.path.join(args.out, 'uncovered.txt')}")
    if unexplained:
        print(f"coverage: {unexplained} uncovered blocks have no cause in {os.path.relpath(args.causes, ROOT)}")
    return 0 if percent >= args.target and not unexplained else 1


if __name__ == "__main__":
    sys.exit(main())
