#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
import types

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import run_tb      # noqa: E402
import scoreboard  # noqa: E402

BUILD = run_tb.BUILD
CASES = ["long_min64", "long_max1522", "long_trunk65", "long_train"]

def variant_dir(marker_blocks):
    return os.path.join(BUILD, f"m{marker_blocks}")


def binary_path(marker_blocks):
    return os.path.join(variant_dir(marker_blocks), "obj", "fap_tb")


def build(marker_blocks, jobs):
    flags = [flag for flag in run_tb.VERILATOR if not flag.startswith("+define+FAP_LVDS_SIM_MARKER_BLOCKS")]
    flags = [flag for flag in flags if flag != "--coverage-line"]
    if marker_blocks != 1024:
        flags.append(f"+define+FAP_LVDS_SIM_MARKER_BLOCKS={marker_blocks}")
    run_tb.VERILATOR = flags
    run_tb.BUILD = variant_dir(marker_blocks)
    started = time.time()
    source = commit()
    binary = run_tb.build_top(None, jobs)
    if binary:
        with open(os.path.join(variant_dir(marker_blocks), "commit.txt"), "w") as handle:
            handle.write(source + "\n")
    print(f"marker {marker_blocks}: {'built' if binary else 'build failed'} in {time.time() - started:.0f} s, "
          f"log {run_tb.build_log(False)}")
    return binary is not None


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, cwd=ROOT)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           cwd=ROOT)
    name = head.stdout.strip() or "unknown"
    return name + ("+dirty" if dirty.stdout.strip() else "")


def build_commit(marker_blocks):
    try:
        with open(os.path.join(variant_dir(marker_blocks), "commit.txt")) as handle:
            return handle.read().strip()
    except OSError:
        return "unknown"


def write_figures(path, case, plan, marker_blocks, wall, errors, figures, finish, scripts):
    lines = [f"CASE {case}", f"COMMIT {build_commit(marker_blocks)}", f"SCRIPTS {scripts}", f"MARKER {marker_blocks}",
             f"WALL_S {wall:.0f}"]
    if "length_ms" in plan:
        lines.append(f"LENGTH_MS {plan['length_ms']:g}")
    if finish is not None:
        lines.append(f"SIM_MS {finish / 1.0e6:.3f}")
    for key, row in sorted(figures["ports"].items()):
        for where in ("offered", "core", "delivered"):
            found = row.get(where)
            if found:
                lines.append(f"PORT {key} {where} frames {found['frames']} span_ms {found['span_ms']} "
                             f"frames_per_ms {found['frames_per_ms']:.3f} bytes_per_ms {found['bytes_per_ms']:.1f}"
                             + (f" line_frames_per_ms {row['line_frames_per_ms']:.3f}" if "line_frames_per_ms" in row
                                else ""))
    for board, row in sorted(figures["trunk"].items()):
        line = (f"TRUNK {board} frames {row['frames']} span_ms {row['span_ms']} frames_per_ms "
                f"{row['frames_per_ms']:.2f} bytes_per_ms {row['bytes_per_ms']:.1f} load {row['load']:.5f}")
        if "expected_load" in row:
            line += f" expected_load {row['expected_load']:.5f} line_frames_per_ms {row['line_frames_per_ms']:.2f}"
        lines.append(line)
    for board, row in sorted(figures["delay"].items()):
        lines.append(f"DELAY {board} frames {row['frames']} min {row['min']} max {row['max']} hold_min "
                     f"{row['hold_min']} hold_max {row['hold_max']} bound {row['bound']}")
    for board, row in sorted(figures["trace"].items()):
        lines.append(f"TRACE {board} span_ms {row['span_ms']} records {row['records']} frames_at_core "
                     f"{row['frames_at_core']} records_per_s {row['records_per_s']:.0f} bytes_per_s "
                     f"{row['bytes_per_s']:.0f} dropped {row['dropped']} samples {row['samples']} "
                     f"history_ms {row['history_ms']:.2f}")
    for board, row in sorted(figures["training"].items()):
        lines.append(f"TRAINING {board} ms {row['ms']:.4f}")
    for key, row in sorted(figures["recovery"].items()):
        extra = " ".join(f"{name} {value:.4f}" for name, value in row.items() if name != "ms" and value is not None)
        lines.append(f"RECOVERY {key} ms {row['ms']:.4f} {extra}".rstrip())
    for text in errors[:50]:
        lines.append(f"ERROR {text}")
    if len(errors) > 50:
        lines.append(f"ERROR {len(errors) - 50} more")
    lines.append(f"RESULT {'PASS' if not errors else 'FAIL'} {len(errors)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def shortened(case, length_ms):
    """The case cut to its first length_ms of traffic, to measure the simulation speed."""
    scale = length_ms / case["long"]["length_ms"]
    case = json.loads(json.dumps(case))
    for stream in case["streams"]:
        stream["count"] = max(2, int(stream["count"] * scale + 0.5))
    case["long"]["length_ms"] = length_ms
    case["events"] = [event for event in case.get("events", []) if event["at_us"] < 1000.0 * length_ms]
    for event in case["events"]:
        if event["do"] == "sample":
            event["every_us"] *= scale
    return case


def run_case(name, wall_limit, length_ms=None):
    with open(os.path.join(run_tb.CASES, f"{name}.json")) as handle:
        case = json.load(handle)
    marker_blocks = case.get("long", {}).get("marker_blocks", 128)
    binary = binary_path(marker_blocks)
    scripts = commit()
    label = name if length_ms is None else f"{name}.{length_ms:g}ms"
    if length_ms is not None:
        case = shortened(case, length_ms)
    run_dir = os.path.join(BUILD, "runs", label)
    figures_path = os.path.join(BUILD, "runs" if length_ms is None else f"runs_{length_ms:g}ms", f"{name}.long.log")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    if not os.path.exists(binary):
        os.makedirs(os.path.dirname(figures_path), exist_ok=True)
        write_figures(figures_path, name, case.get("long", {}), marker_blocks, 0.0, [f"no testbench binary {binary}"],
                      {key: {} for key in ("ports", "trunk", "delay", "trace", "training", "recovery")}, None,
                      scripts)
        return False
    args = types.SimpleNamespace(wall_limit=wall_limit)
    started = time.time()
    errors, elapsed = run_tb.simulate(binary, case, run_dir, None, args)
    figures, long_errors = scoreboard.long_figures(run_dir)
    wall = time.time() - started
    finish = None
    for line in scoreboard.long_events(os.path.join(run_dir, "run.log"))["FINISH"] if \
            os.path.exists(os.path.join(run_dir, "run.log")) else []:
        finish = float(line[1])
    os.makedirs(os.path.dirname(figures_path), exist_ok=True)
    with open(os.path.join(run_dir, "wall_s.txt"), "w") as handle:
        handle.write(f"{wall:.0f}\n")
    lines = write_figures(figures_path, name, case.get("long", {}), marker_blocks, wall, errors + long_errors,
                          figures, finish, scripts)
    print(f"{label}: simulation {elapsed:.0f} s, with checks {wall:.0f} s")
    for line in lines:
        print(f"    {line}")
    return not errors and not long_errors


def figures_again(name, length_ms, wall):
    """Figures of a finished run written again from its run folder, without simulating."""
    with open(os.path.join(run_tb.CASES, f"{name}.json")) as handle:
        case = json.load(handle)
    marker_blocks = case.get("long", {}).get("marker_blocks", 128)
    label = name if length_ms is None else f"{name}.{length_ms:g}ms"
    if length_ms is not None:
        case = shortened(case, length_ms)
    run_dir = os.path.join(BUILD, "runs", label)
    figures_path = os.path.join(BUILD, "runs" if length_ms is None else f"runs_{length_ms:g}ms", f"{name}.long.log")
    errors, _ = scoreboard.check_run(run_dir)
    figures, long_errors = scoreboard.long_figures(run_dir)
    finish = None
    for line in scoreboard.long_events(os.path.join(run_dir, "run.log"))["FINISH"]:
        finish = float(line[1])
    if wall is None:
        with open(os.path.join(run_dir, "wall_s.txt")) as handle:
            wall = float(handle.read())
    os.makedirs(os.path.dirname(figures_path), exist_ok=True)
    lines = write_figures(figures_path, name, case.get("long", {}), marker_blocks, wall, errors + long_errors,
                          figures, finish, commit())
    for line in lines:
        print(f"    {line}")
    return not errors and not long_errors


def main():
    parser = argparse.ArgumentParser(description="Build and run the full-length testbench cases.")
    parser.add_argument("command", choices=["build", "run", "figures"])
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--marker", type=int, default=128, help="marker period in blocks of the build")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall", type=float, help="wall time in seconds of a run whose figures are written again")
    parser.add_argument("--wall-limit", type=float, default=4.0 * 3600, help="seconds per simulation")
    parser.add_argument("--length-ms", type=float, help="run only this much traffic, in a folder of its own")
    args = parser.parse_args()
    if args.command == "build":
        return 0 if build(args.marker, args.jobs) else 1
    if args.command == "figures":
        results = [figures_again(name, args.length_ms, args.wall) for name in args.cases]
        return 0 if all(results) else 1
    results = [run_case(name, args.wall_limit, args.length_ms) for name in (args.cases or CASES)]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
