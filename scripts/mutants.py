#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# FAULT OPERATORS
# Each operator rewrites the first match on a line; the list is fixed, draws only choose from it.
OPERATORS = {
    "eq_to_ne":      (r"(?<![=!<>])==(?!=)", "!="),
    "ne_to_eq":      (r"!=(?!=)", "=="),
    "and_to_or":     (r"&&", "||"),
    "or_to_and":     (r"\|\|", "&&"),
    "add_to_sub":    (r"(?<=\w) \+ (?=\w)", " - "),
    "invert_if":     (r"\bif \((.+)\)(?=\s*(begin)?\s*$)", r"if (!(\1))"),
    "const_plus_one": (r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None),
    "lpf_site":      (r'SITE "([A-Z]+)([0-9]+)"', None),
    "lpf_io_type":   (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
}

DESIGN_OPERATORS = ["eq_to_ne", "ne_to_eq", "and_to_or", "or_to_and", "add_to_sub", "invert_if", "const_plus_one"]
CONSTRAINT_OPERATORS = ["lpf_site", "lpf_io_type"]

CHECKS = {
    "design": "lint tb-short",
    "constraints": "pins-check",
    "queue": "unit-qm",
    "scheduler": "unit-scheduler",
    "queue-split": "unit-qm-split",
    "trunk-midhaul": "unit-trunk-mh",
    "lvds": "unit-lvds-good",
}

# A unit kind draws only from the files that its bench compiles. The CI cases of the two-board testbench set no
# port to midhaul, so faults in midhaul logic are drawn for the benches that run it.
UNIT_FILES = {
    "queue": ["rtl/uplink/fap_queue_manager.sv"],
    "scheduler": ["rtl/uplink/fap_uplink_scheduler.sv"],
    "queue-split": ["rtl/uplink/fap_queue_manager.sv"],
    "trunk-midhaul": ["rtl/trunk/fap_trunk_rx.sv", "rtl/trunk/fap_trunk_rx_fcs.sv", "rtl/trunk/fap_trunk_rx_lookup.sv",
                      "rtl/trunk/fap_trunk_rx_midhaul.sv", "rtl/trunk/fap_trunk_rx_read.sv",
                      "rtl/trunk/fap_trunk_rx_write.sv"],
    "lvds": ["rtl/trunk/fap_lvds_tx.sv", "rtl/trunk/fap_lvds_rx.sv", "rtl/trunk/fap_lvds_rx_lane.sv",
             "rtl/trunk/fap_lvds_rx_train.sv", "rtl/trunk/fap_lvds_period.sv"],
}


def apply(operator, text):
    pattern, replacement = OPERATORS[operator]
    if operator == "const_plus_one":
        return re.sub(pattern, lambda m: str(int(m.group(1)) + 1), text, count=1)
    if operator == "lpf_site":
        return re.sub(pattern, lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"', text, count=1)
    return re.sub(pattern, replacement, text, count=1)


def applicable(operator, text):
    if text.lstrip().startswith(("//", "#", "`")):
        return False
    if re.search(OPERATORS[operator][0], text) is None:
        return False
    return apply(operator, text) != text


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def changed_lines(path, since):
    """Line numbers of path that are new or changed since a commit."""
    diff = subprocess.run(["git", "diff", "-U0", since, "--", path], capture_output=True, text=True, check=True).stdout
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.MULTILINE):
        start, count = int(match.group(1)), int(match.group(2) or 1)
        numbers.update(range(start, start + count))
    return numbers


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    if args.kind == "constraints":
        files = ["constraints/fap_top.lpf"]
        operators = CONSTRAINT_OPERATORS
    else:
        files = sorted(line for line in subprocess.run(
            ["git", "ls-files"] + args.scope, capture_output=True, text=True, check=True).stdout.split()
            if line.endswith(".sv") and "/pkg/" not in line)
        if args.kind in UNIT_FILES:
            files = [path for path in files if path in UNIT_FILES[args.kind]]
        operators = DESIGN_OPERATORS
    # Lines already in the table are not drawn again, nor the simulation checks under `ifndef SYNTHESIS.
    taken = {(row["file"], row["line"]) for row in rows}
    candidates = []
    for path in files:
        wanted = changed_lines(path, args.since) if args.since else None
        checks = 0
        with open(path) as handle:
            for number, text in enumerate(handle, start=1):
                directive = text.strip()
                if directive.startswith("`ifndef SYNTHESIS") or (checks and directive.startswith(("`ifdef", "`ifndef"))):
                    checks += 1
                elif checks and directive.startswith("`endif"):
                    checks -= 1
                if checks or (path, str(number)) in taken or (wanted is not None and number not in wanted):
                    continue
                usable = [op for op in operators if applicable(op, text.rstrip("\n"))]
                if usable:
                    candidates.append((path, number, text.rstrip("\n"), usable))
    if len(candidates) < args.count:
        sys.exit("mutants: nothing to draw from")
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for path, number, text, usable in rng.sample(candidates, args.count):
        operator = rng.choice(usable)
        rows.append({
            "id": str(next_id), "file": path, "line": str(number), "operator": operator,
            "original": text.strip(), "mutated": apply(operator, text).strip(),
            "check": CHECKS[args.kind], "status": "drawn",
        })
        print(f"drew {next_id}: {path}:{number} {operator}")
        next_id += 1
    write_table(rows)


def prepare(row, tracked, build):
    """Copy the tree and plant the row's fault. Returns the copy's root, or None when the line is gone."""
    root = os.path.abspath(os.path.join(build, "mutants", row["id"]))
    shutil.rmtree(root, ignore_errors=True)
    for path in tracked:
        target = os.path.join(root, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    target = os.path.join(root, row["file"])
    with open(target) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    notes = []
    if index >= len(lines) or lines[index].strip() != row["original"]:
        # Edits above a drawn line move it. The row follows its line when the text is still there exactly once.
        matches = [number for number, text in enumerate(lines) if text.strip() == row["original"]]
        if len(matches) != 1:
            return None, [f"mutant {row['id']}: line {row['file']}:{row['line']} is gone or changed"]
        index = matches[0]
        notes.append(f"mutant {row['id']}: line {row['file']}:{row['line']} has moved to line {index + 1}")
    lines[index] = apply(row["operator"], lines[index])
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return root, notes


def check(row, tracked, args):
    root, notes = prepare(row, tracked, args.build)
    if root is None:
        return False, notes
    log = os.path.join(root, "check.log")
    # The copy's make must not join the job server of a make that called this script. The copy is no repository,
    # so git is pointed at the tree's own, or a check that reads an older commit (unit-qm) fails for that alone.
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment["GIT_DIR"] = args.git_dir
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", root] + row["check"].split() + [f"PYTHON={args.python}"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    where = f"({row['file']}:{row['line']} {row['operator']})"
    if result.returncode != 0:
        return True, notes + [f"mutant {row['id']}: caught by {row['check']} {where}"]
    return False, notes + [f"mutant {row['id']}: MISSED by {row['check']} {where}, see {log}"]


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutants: the table is empty")
    selected = [row for row in rows if not args.ids or row["id"] in args.ids]
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    args.git_dir = subprocess.run(["git", "rev-parse", "--absolute-git-dir"], capture_output=True, text=True,
                                  check=True).stdout.strip()
    active = []
    for row in selected:
        # A listed survivor is run only when named, and must then still be reported as missed.
        if row["status"].startswith("equivalent") or row["status"].startswith("removed") or \
                (row["status"].startswith("survived") and not args.ids):
            print(f"mutant {row['id']}: {row['status']}, not run")
        else:
            active.append(row)
    if not active:
        sys.exit("mutants: no row to run")

    # Each row has its own copy of the tree, so the checks run side by side.
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        results = list(pool.map(lambda row: check(row, tracked, args), active))
    caught = missed = 0
    for ok, notes in results:
        for note in notes:
            print(note)
        caught += ok
        missed += not ok
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Planted faults: draw them into the table, or run the checks on them.")
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--kind", choices=sorted(CHECKS), required=True)
    draw_parser.add_argument("--scope", nargs="*", default=["rtl"], help="folders or files to draw design lines from")
    draw_parser.add_argument("--since", help="draw only lines new or changed since this commit")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default="build")
    run_parser.add_argument("--python", default=sys.executable)
    run_parser.add_argument("--parallel", type=int, default=1, help="rows checked side by side")
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
