#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import scoreboard  # noqa: E402
import stimulus    # noqa: E402

BUILD = os.environ.get("FAP_TB_BUILD", os.path.join(ROOT, "build", "tb"))
CASES = os.path.join(ROOT, "tests", "cases", "tb")
LISTS = {
    "short": ["models", "ref_model", "short", "r9"],
    "accept": ["accept"],
    "all": ["models", "ref_model", "short", "accept", "r1", "r2", "r3_512", "r3_1522", "bound8", "r4", "r5", "r8",
            "r9", "downlink", "trace", "reset_core", "reset_domains", "slip", "marker_fault", "bursty", "bunching",
            "ecc", "rebuild", "class_change", "class_change_1200", "table_update", "reserve_mix", "late_answer",
            "usb_timeout", "mdio", "gates", "rgmii_rx_delay", "hram_moved", "hram_no_window", "first_cycle",
            "first_cycle_rx", "usb_throttle", "ecc_tables", "cov_registers", "cov_trace_storm", "cov_pull_access",
            "qm_cap", "mh_accept", "mh_bound_1522", "mh_bound_65", "mh_bound_512", "mh_bound_65x4", "m3_yield",
            "mh_receive", "mh_pull", "mh_reset_open", "mh_reset_suspended", "mh_class", "mh_guard", "mh_late",
            "first_cycle_mh", "mh_smoke", "mh_forced_idle", "mh_idle_stream", "mh_abut_65", "mh_abut_1522",
            "trace_wrap", "trace_wrap_loss", "split_512", "split_1522", "split_mh", "split_any_mix", "split_s1",
            "split_over", "split_accept", "split_mh_bound", "split_reset_open", "split_reset_suspended", "split_pull",
            "split_pull_suspended", "split_rebuild", "split_class", "split_wait0", "accept_wait0"],
    "midhaul": ["ref_model", "mh_accept", "mh_bound_1522", "mh_bound_65", "mh_bound_512", "mh_bound_65x4", "m3_yield",
                "mh_receive", "mh_pull", "mh_reset_open", "mh_reset_suspended", "mh_class", "mh_guard", "mh_late",
                "first_cycle_mh", "mh_smoke", "mh_forced_idle", "mh_idle_stream"],
    "split": ["r3_512", "r3_1522", "split_512", "split_1522", "split_mh", "split_any_mix", "split_s1", "split_over",
              "split_accept", "split_mh_bound", "split_reset_open", "split_reset_suspended", "split_pull",
              "split_pull_suspended", "split_rebuild", "split_class", "split_wait0", "accept_wait0"],
}
# -O3 on the evaluation code instead of Verilator's -Os made the two-board testbench about 1.5 times faster for some
# 70 s more compile time. Never -march=native, which gcc 12 miscompiles on some hosts.
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-ZERODLY", "-O3", "-MAKEFLAGS", "OPT_FAST=-O3", "+define+FAP_LVDS_SIM_MARKER_BLOCKS=128"]
# Line coverage: a build of its own (FAP_TB_BUILD must name another folder), and each run writes coverage.dat.
COVERAGE = os.environ.get("FAP_TB_COVERAGE") == "1"
if COVERAGE:
    VERILATOR.append("--coverage-line")


def rtl_directories():
    return sorted(path for path in glob.glob(os.path.join(ROOT, "rtl", "*")) if os.path.isdir(path)) + \
        [os.path.join(ROOT, "sim", "ecp5")]


def packages():
    # Modules are found by file name, packages are named: the shared ones first, then those of the units.
    shared = [os.path.join(ROOT, "rtl", "pkg", "fap_pkg.sv"), os.path.join(ROOT, "rtl", "pkg", "fap_ecc_pkg.sv")]
    units = sorted(set(glob.glob(os.path.join(ROOT, "rtl", "*", "*_pkg.sv"))) - set(shared))
    return shared + units


def core_has_midhaul():
    # The probe logs the midhaul heads and slots only when the core wires them.
    with open(os.path.join(ROOT, "rtl", "top", "fap_core.sv")) as handle:
        return "qm_mh_slot" in handle.read()


def core_has_split():
    with open(os.path.join(ROOT, "rtl", "top", "fap_core.sv")) as handle:
        return "qm_commit_split" in handle.read()


def build_name(stand_in, ring_log2=None):
    # A case that asks for a trace ring of its own size gets a build folder of its own.
    if stand_in:
        return "stand_in"
    return f"ring{ring_log2}" if ring_log2 is not None else ""


def build_log(stand_in, ring_log2=None):
    name = build_name(stand_in, ring_log2)
    return os.path.join(BUILD, f"build_{name}.log" if name else "build.log")


def case_ring(name):
    if name in ("models", "ref_model"):
        return None
    with open(os.path.join(CASES, f"{name}.json")) as handle:
        return json.load(handle).get("trace_ring_log2")


def build_top(stand_in, jobs, ring_log2=None):
    """Verilate the two-board testbench against the RTL, or against a stand-in top for testbench work."""
    name = build_name(stand_in, ring_log2)
    target = os.path.join(BUILD, f"{name}_obj" if name else "obj")
    command = VERILATOR + ["-j", str(jobs), "--Mdir", target, "-o", "fap_tb", "--top-module", "fap_tb_top"]
    if not stand_in and core_has_midhaul():
        command.append("+define+FAP_TB_MIDHAUL")
    if not stand_in and core_has_split():
        command.append("+define+FAP_TB_SPLIT")
    if ring_log2 is not None:
        command.append(f"-GTRACE_RING_LOG2={int(ring_log2)}")
    command += packages() + [os.path.join(ROOT, "tb", "fap_tb_pkg.sv")]
    directories = [stand_in] if stand_in else rtl_directories()
    for directory in directories + [os.path.join(ROOT, "tb"), os.path.join(ROOT, "tb", "models")]:
        command += ["-y", directory]
    command.append(os.path.join(ROOT, "tb", "fap_tb_top.sv"))
    os.makedirs(BUILD, exist_ok=True)
    with open(build_log(stand_in, ring_log2), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    binary = os.path.join(target, "fap_tb")
    if result.returncode != 0:
        if os.path.exists(binary):
            os.remove(binary)
        return None
    return binary


def build_models(jobs):
    target = os.path.join(BUILD, "models_obj")
    command = VERILATOR + ["-j", str(jobs), "--Mdir", target, "-o", "fap_tb_models", "--top-module", "fap_tb_models"]
    command += packages() + [os.path.join(ROOT, "tb", "fap_tb_pkg.sv")]
    command += sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    command.append(os.path.join(ROOT, "tb", "fap_tb_models.sv"))
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, "build_models.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    return os.path.join(target, "fap_tb_models") if result.returncode == 0 else None


def last_lines(path, count=15):
    try:
        with open(path) as handle:
            return handle.read().splitlines()[-count:]
    except OSError:
        return [f"{path} is missing"]


def build_errors(path, count=6):
    try:
        with open(path) as handle:
            errors = [line for line in handle.read().splitlines() if line.startswith("%Error")]
    except OSError:
        return [f"{path} is missing"]
    return errors[:count] or last_lines(path, count)


# TESTS
def test_models(args):
    binary = build_models(args.jobs)
    if binary is None:
        return False, build_errors(os.path.join(BUILD, "build_models.log"))
    run_dir = os.path.join(BUILD, "runs", "models")
    os.makedirs(run_dir, exist_ok=True)
    command = [binary, f"+run_dir={run_dir}"]
    if COVERAGE:
        command.append(f"+verilator+coverage+file+{os.path.join(run_dir, 'coverage.dat')}")
    output = subprocess.run(command, capture_output=True, text=True, timeout=600)
    passed = "MODELS PASS" in output.stdout
    return passed, [line for line in output.stdout.splitlines() if line.startswith(("models:", "FAIL", "MODELS"))]


def test_ref_model(args):
    output = subprocess.run([sys.executable, "-m", "unittest", "-q", "test_ref_model"], capture_output=True,
                            text=True, cwd=os.path.join(ROOT, "tb"), timeout=600)
    return output.returncode == 0, output.stderr.splitlines()[-12:]


def simulate(binary, case, run_dir, variant, args):
    if os.path.exists(run_dir):
        shutil.rmtree(run_dir)
    limit = stimulus.prepare(case, run_dir, variant)
    command = [binary, f"+commands={os.path.join(run_dir, 'commands.txt')}", f"+log={os.path.join(run_dir, 'run.log')}",
               f"+timeout_ns={limit:.0f}"]
    if COVERAGE:
        command.append(f"+verilator+coverage+file+{os.path.join(run_dir, 'coverage.dat')}")
    started = time.time()
    with open(os.path.join(run_dir, "simulator.log"), "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.wall_limit)
        except subprocess.TimeoutExpired:
            log.write(f"wall-clock limit of {args.wall_limit} s\n")
    elapsed = time.time() - started
    errors, stats = scoreboard.check_run(run_dir)
    return errors, elapsed


def test_case(name, binaries, args):
    path = os.path.join(CASES, f"{name}.json")
    with open(path) as handle:
        case = json.load(handle)
    ring_log2 = case.get("trace_ring_log2")
    binary = binaries.get(ring_log2)
    if binary is None:
        return False, ["the testbench did not build"] + build_errors(build_log(args.stand_in, ring_log2))
    if "pair" in case:
        details = []
        run_dirs = []
        passed = True
        for variant in case["pair"]:
            run_dir = os.path.join(BUILD, "runs", f"{name}.{variant}")
            errors, elapsed = simulate(binary, case, run_dir, variant, args)
            details.append(f"{variant}: {len(errors)} errors in {elapsed:.0f} s")
            details += errors[:10]
            passed = passed and not errors
            run_dirs.append(run_dir)
        if all(os.path.exists(os.path.join(run_dir, "result.json")) for run_dir in run_dirs):
            errors = scoreboard.compare_pair(*run_dirs)
        else:
            errors = ["a run of the pair left no result"]
        details.append(f"pair: {len(errors)} differences")
        details += errors[:10]
        return passed and not errors, details
    run_dir = os.path.join(BUILD, "runs", name)
    errors, elapsed = simulate(binary, case, run_dir, None, args)
    return not errors, [f"{len(errors)} errors in {elapsed:.0f} s"] + errors[:20]


# Stored runs are scored again with the scoreboard of this tree, so a later scoreboard change reaches them.
def score_case(name):
    path = os.path.join(CASES, f"{name}.json")
    if not os.path.exists(path):
        return False, [f"no case {path}"]
    with open(path) as handle:
        case = json.load(handle)
    variants = case.get("pair", [None])
    run_dirs = [os.path.join(BUILD, "runs", name if variant is None else f"{name}.{variant}") for variant in variants]
    missing = [run_dir for run_dir in run_dirs if not os.path.exists(os.path.join(run_dir, "run.log"))]
    if missing:
        return False, [f"no stored run in {run_dir}" for run_dir in missing]
    details = []
    passed = True
    for run_dir in run_dirs:
        errors, stats = scoreboard.check_run(run_dir)
        details.append(f"{os.path.basename(run_dir)}: {len(errors)} errors")
        details += errors[:10]
        passed = passed and not errors
    if len(run_dirs) == 2:
        errors = scoreboard.compare_pair(*run_dirs)
        details.append(f"pair: {len(errors)} differences")
        details += errors[:10]
        passed = passed and not errors
    return passed, details


def main():
    parser = argparse.ArgumentParser(description="Build and run the two-board testbench, or score its stored runs.")
    parser.add_argument("command", choices=["build", "run", "score"])
    parser.add_argument("tests", nargs="*")
    parser.add_argument("--list", choices=sorted(LISTS))
    parser.add_argument("--stand-in", help="directory with a stand-in fap_top and fap_core, for testbench work only")
    parser.add_argument("--jobs", type=int, default=4, help="parallel C++ compile jobs")
    parser.add_argument("--parallel", type=int, default=1, help="simulations run side by side")
    parser.add_argument("--wall-limit", type=float, default=3600.0, help="seconds per simulation")
    args = parser.parse_args()

    if args.command == "build":
        binary = build_top(args.stand_in, args.jobs)
        print("built" if binary else f"build failed, see {build_log(args.stand_in)}")
        return 0 if binary else 1

    names = list(args.tests) + (LISTS[args.list] if args.list else [])
    if not names:
        parser.error("name tests or a list")
    if args.command == "score":
        passed = failed = 0
        for name in names:
            if name in ("models", "ref_model"):
                continue
            ok, details = score_case(name)
            print(f"{'PASS' if ok else 'FAIL'} {name} (scored again)")
            for line in details:
                print(f"    {line}")
            passed += ok
            failed += not ok
        print(f"{passed} passed, {failed} failed")
        return 0 if failed == 0 and passed > 0 else 1

    binaries = {}
    for ring_log2 in sorted({case_ring(name) for name in names if name not in ("models", "ref_model")},
                            key=lambda value: -1 if value is None else value):
        binaries[ring_log2] = build_top(args.stand_in, args.jobs, ring_log2)

    def run_one(name):
        started = time.time()
        if name == "models":
            ok, details = test_models(args)
        elif name == "ref_model":
            ok, details = test_ref_model(args)
        else:
            ok, details = test_case(name, binaries, args)
        return name, ok, details, time.time() - started

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        for name, ok, details, seconds in pool.map(run_one, names):
            print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.0f} s)")
            for line in details:
                print(f"    {line}")
            sys.stdout.flush()
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
