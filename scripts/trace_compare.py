#!/usr/bin/env python3
import argparse
import concurrent.futures
import copy
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import run_tb       # noqa: E402
import scoreboard   # noqa: E402
import stimulus     # noqa: E402

BOARDS = ("a", "b")


# TRUNK DUMPS
KIND_MIDHAUL = 3
KIND_DIGIT = 3      # the hex digit of word bits 259:256, whose low two bits are the kind


def read_dump(path):
    """Lines of one board's trunk dump without its END line, or an error text."""
    if not os.path.exists(path):
        return None, f"{path} is missing"
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        return None, f"{path} is empty"
    end = lines[-1].split()
    if len(end) != 3 or end[0] != "END" or not end[1].isdigit() or not end[2].isdigit():
        return None, f"{path} has no END line, so the run stopped before its report"
    words = lines[:-1]
    if int(end[2]) != sum(1 for line in words if not line.startswith("RESET")):
        return None, f"{path}: END counts {end[2]} words, the file holds {len(words)} lines"
    if not any(not line.startswith("RESET") for line in words):
        return None, f"{path} holds no trunk word"
    for number, line in enumerate(words, 1):
        fields = line.split()
        good = (len(fields) == 3 and fields[0] == "RESET") or \
            (len(fields) == 2 and fields[0].isdigit() and len(fields[1]) == 68)
        if not good:
            return None, f"{path} line {number} is not a trunk word: {line[:80]}"
    return words, None


def midhaul_words(path):
    """Cycles whose trunk word is of kind 3 in one dump. A line holds its word until the next line, a reset or the
    end. None for a dump that read_dump rejects."""
    words, error = read_dump(path)
    if error:
        return None
    with open(path) as handle:
        end = int(handle.read().splitlines()[-1].split()[1])
    count = 0
    marks = [(int(line.split()[1]) if line.startswith("RESET") else int(line.split()[0]), line) for line in words]
    for (cycle, line), (following, _) in zip(marks, marks[1:] + [(end + 1, "END")]):
        if not line.startswith("RESET") and int(line.split()[1][KIND_DIGIT], 16) & 3 == KIND_MIDHAUL:
            count += following - cycle
    return count


def compare(run_dirs, midhaul=False):
    """Differences between the trunk dumps of several runs, board by board. With midhaul, a dump without a kind 3
    word is an error too, since the comparison would then say nothing about midhaul."""
    errors = []
    for board in BOARDS:
        dumps = []
        for run_dir in run_dirs:
            path = os.path.join(run_dir, f"trunk_{board}.txt")
            words, error = read_dump(path)
            if error:
                errors.append(error)
            elif midhaul and not midhaul_words(path):
                errors.append(f"{path} holds no kind 3 word")
            dumps.append(words)
        if any(words is None for words in dumps):
            continue
        reference = dumps[0]
        for run_dir, words in zip(run_dirs[1:], dumps[1:]):
            for index, (one, two) in enumerate(zip(reference, words)):
                if one != two:
                    errors.append(f"{board}: {run_dirs[0]} and {run_dir} differ at change {index + 1}: "
                                  f"{one[:40]} against {two[:40]}")
                    break
            else:
                if len(reference) != len(words):
                    errors.append(f"{board}: {run_dirs[0]} has {len(reference)} word changes, {run_dir} "
                                  f"{len(words)}")
    return errors


# RUNS
def run_case(binary, case, run_dir, variant, wall_limit):
    if os.path.exists(run_dir):
        shutil.rmtree(run_dir)
    limit = stimulus.prepare(case, run_dir, variant)
    command = [binary, f"+commands={os.path.join(run_dir, 'commands.txt')}", f"+log={os.path.join(run_dir, 'run.log')}",
               f"+timeout_ns={limit:.0f}", f"+trunk_dump={run_dir}"]
    started = time.time()
    with open(os.path.join(run_dir, "simulator.log"), "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=wall_limit)
        except subprocess.TimeoutExpired:
            log.write(f"wall-clock limit of {wall_limit} s\n")
    errors, _ = scoreboard.check_run(run_dir)
    return errors, time.time() - started


def lost_records(run_dir, board):
    if not os.path.exists(os.path.join(run_dir, "manifest.json")):
        return None
    for fields in scoreboard.Run(run_dir).kind("REGR"):
        if fields[1] == board and fields[2] == "trace.dropped" and fields[4] == "00":
            return int(fields[5], 16)
    return None


def split_commits(run_dir, board):
    if not os.path.exists(os.path.join(run_dir, "manifest.json")):
        return None
    return sum(1 for item in scoreboard.Run(run_dir).log["QC"] if item[0] == board and item[3])


def records_written(run_dir, board):
    if not os.path.exists(os.path.join(run_dir, "manifest.json")):
        return None
    written = [int(fields[2]) for fields in scoreboard.Run(run_dir).kind("HRAM") if fields[1] == board]
    return written[0] if written else None


def run_all(args):
    with open(os.path.join(run_tb.CASES, f"{args.case}.json")) as handle:
        plan = json.load(handle)
    with open(os.path.join(run_tb.CASES, f"{plan['base']}.json")) as handle:
        base = json.load(handle)
    binary = os.path.join(run_tb.BUILD, "obj", "fap_tb") if args.no_build else run_tb.build_top(None, args.jobs)
    if binary is None or not os.path.exists(binary):
        print(f"build failed, see {run_tb.build_log(None)}")
        return 1

    names = list(plan["runs"])
    run_dirs = [os.path.join(run_tb.BUILD, "runs", f"{args.case}.{name}") for name in names]

    # The plan's traffic replaces the base case's classes and streams in every run.
    def one(index):
        case = copy.deepcopy(base)
        case.update(copy.deepcopy(plan.get("traffic", {})))
        case.update(plan["runs"][names[index]])
        return run_case(binary, case, run_dirs[index], plan["variant"], args.wall_limit)

    # A run left out with --skip keeps the folder of an earlier run, which the checks below read like any other.
    chosen = [index for index, name in enumerate(names) if name not in args.skip]
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        for index, (errors, seconds) in zip(chosen, pool.map(one, chosen)):
            name = names[index]
            print(f"{'PASS' if not errors else 'FAIL'} {args.case}.{name} ({seconds:.0f} s)")
            for line in errors[:10]:
                print(f"    {line}")
            failed = failed or bool(errors)

    for name, boards in plan.get("checks", {}).get("lost_records", {}).items():
        run_dir = run_dirs[names.index(name)]
        for board in boards:
            count = lost_records(run_dir, board)
            print(f"{name}: board {board} lost {count} trace records")
            if not count:
                print(f"    FAIL {name}: board {board} lost no record, so the run shows nothing")
                failed = True

    for name, boards in plan.get("checks", {}).get("captured", {}).items():
        run_dir = run_dirs[names.index(name)]
        for board in boards:
            count = records_written(run_dir, board)
            print(f"{name}: board {board} wrote {count} trace bursts to the HyperRAM")
            if not count:
                print(f"    FAIL {name}: board {board} wrote no trace burst")
                failed = True

    # Split backhaul frames are kind 3 words like midhaul, so the dumps cannot tell them apart; the commits that the
    # core probe logs with the split flag can.
    for board in plan.get("checks", {}).get("split_frames", []):
        counts = [split_commits(run_dir, board) for run_dir in run_dirs]
        print(f"board {board}: {' '.join(f'{name} {count}' for name, count in zip(names, counts))} split frames")
        for name, count in zip(names, counts):
            if not count:
                print(f"    FAIL {name}: board {board} sent no split frame, so the run shows nothing of them")
                failed = True

    midhaul = bool(plan.get("checks", {}).get("midhaul_words"))
    errors = compare(run_dirs, midhaul)
    for board in BOARDS:
        paths = [os.path.join(run_dir, f"trunk_{board}.txt") for run_dir in run_dirs]
        counts = [len(read_dump(path)[0] or []) for path in paths]
        print(f"board {board}: {' '.join(f'{name} {count}' for name, count in zip(names, counts))} word changes")
        print(f"board {board}: {' '.join(f'{name} {midhaul_words(path)}' for name, path in zip(names, paths))} "
              f"kind 3 words")
    print(f"{'PASS' if not errors else 'FAIL'} trunk words equal in {', '.join(names)}")
    for line in errors[:20]:
        print(f"    {line}")
    return 1 if failed or errors else 0


def main():
    parser = argparse.ArgumentParser(description="Run the trace comparison, or compare trunk dumps of runs.")
    parser.add_argument("command", choices=["run", "compare"])
    parser.add_argument("items", nargs="*", help="run: the case (trace_compare by default); compare: run folders")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--wall-limit", type=float, default=5400.0)
    parser.add_argument("--skip", action="append", default=[], help="a run not to make again")
    parser.add_argument("--no-build", action="store_true", help="use the testbench already built")
    parser.add_argument("--midhaul", action="store_true", help="compare: every dump must hold kind 3 words")
    args = parser.parse_intermixed_args()

    if args.command == "compare":
        if len(args.items) < 2:
            parser.error("name at least two run folders")
        errors = compare(args.items, args.midhaul)
        for board in BOARDS:
            counts = [midhaul_words(os.path.join(item, f"trunk_{board}.txt")) for item in args.items]
            print(f"board {board}: {' '.join(str(count) for count in counts)} kind 3 words")
        for line in errors[:20]:
            print(line)
        print(f"{'PASS' if not errors else 'FAIL'} trunk words equal in {len(args.items)} runs")
        return 1 if errors else 0

    args.case = args.items[0] if args.items else "trace_compare"
    return run_all(args)


if __name__ == "__main__":
    sys.exit(main())
