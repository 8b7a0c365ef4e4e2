#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import run_tb  # noqa: E402

# Checks of a case that need the design hierarchy, and so stay out of a pin-level run.
HIERARCHY_CHECKS = [
    "uplink against the scheduler reference model (client ingress and trunk egress cycles, order, content)",
    "trunk transmit word dump and trunk_tx_valid at the core boundary",
    "domain reset edges (DRST) and register accesses around a release (REGISSUE)",
    "crossing FIFO watches at each release",
    "clock gate watches",
    "first-cycle watches and the forced releases, FIFO requests and edge accesses of first_cycle and first_cycle_rx",
]
PIN_CHECKS = [
    "every frame received at each PHY: content, FCS, destination, no duplicate, order per flow",
    "every frame meant for delivery delivered, or lost in a stated window",
    "drop, error and miss counters read over USB against the frames sent",
    "register reads and raw host exchanges over USB with their expected answers",
    "testbench errors from the PHY, USB host, HyperRAM and cable models",
]


def yosys_datdir():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit("netsim: yosys-config --datdir failed")
    return result.stdout.strip()


# PLANTED FAULT
def plant(args):
    """Invert the LUT that drives one named net, in a copy of the netlist."""
    with open(args.netlist) as handle:
        text = handle.read()
    # Synthesis renames the net in front of a flop from run to run, so a flop is found by the net it drives.
    if args.flop:
        flops = re.findall(r"  TRELLIS_FF #\([^;]*?\.DI\(([^\n]*?) ?\),\n(?:    \.[A-Z]+\([^\n]*\n)*?    \.Q\("
                           + re.escape(args.flop) + r" ?\)\n", text)
        if len(flops) != 1:
            sys.exit(f"netsim: {len(flops)} TRELLIS_FF cells drive {args.flop}, one is needed")
        args.net = flops[0]
    driver = re.compile(r"(  LUT4 #\(\n    \.INIT\(16'h)([0-9a-f]{4})(\)\n  \) [^\n]+\n(?:    \.[A-D]\([^\n]*\n)*"
                        r"    \.Z\(" + re.escape(args.net) + r" ?\)\n)")
    found = list(driver.finditer(text))
    if len(found) != 1:
        sys.exit(f"netsim: {len(found)} LUT4 cells drive {args.net}, one is needed")
    match = found[0]
    before = int(match.group(2), 16)
    after = before ^ 0xFFFF
    text = text[:match.start(2)] + f"{after:04x}" + text[match.end(2):]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"planted: LUT4 driving {args.net}, INIT {before:04x} -> {after:04x}")
    return 0


# BUILD
def build(args):
    datdir = yosys_datdir()
    command = run_tb.VERILATOR + ["+define+FAP_TB_PINS", "-Wno-MODDUP", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                                  "-j", str(args.jobs), "--Mdir", args.obj, "-o", "fap_tb", "--top-module",
                                  "fap_tb_top", "-I" + os.path.join(datdir, "ecp5")]
    # At -Os the C++ of the testbench root, whose eval functions hold every netlist trigger, took over an hour;
    # -O1 compiles it in minutes.
    command += ["-MAKEFLAGS", f"OPT_FAST={args.opt}", "-MAKEFLAGS", f"OPT_GLOBAL={args.opt}"]
    command += run_tb.packages() + [os.path.join(ROOT, "tb", "fap_tb_pkg.sv")]
    # The project's TRELLIS_IO and DP16KD models are given as source files, so they take the place of the library
    # models. The Yosys DP16KD has ports and parameters only.
    command += [os.path.abspath(args.netlist), os.path.join(ROOT, "sim", "ecp5", "TRELLIS_IO.v"),
                os.path.join(ROOT, "sim", "ecp5", "DP16KD.v")]
    command += ["-v", os.path.join(datdir, "ecp5", "cells_sim.v"), "-v", os.path.join(datdir, "simcells.v")]
    for directory in (os.path.join(ROOT, "sim", "ecp5"), os.path.join(ROOT, "tb"), os.path.join(ROOT, "tb", "models")):
        command += ["-y", directory]
    command.append(os.path.join(ROOT, "tb", "fap_tb_top.sv"))
    os.makedirs(args.obj, exist_ok=True)
    log_path = os.path.join(args.obj, "build.log")
    binary = os.path.join(args.obj, "fap_tb")
    if os.path.exists(binary):
        os.remove(binary)
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    print(f"netlist testbench build: {time.time() - started:.0f} s, exit {result.returncode}")
    if result.returncode != 0 or not os.path.exists(binary):
        for line in run_tb.build_errors(log_path):
            print(f"    {line}")
        return 1
    return 0


# RUN
def run(args):
    if not os.path.exists(args.binary):
        print(f"FAIL: no netlist testbench at {args.binary}")
        return 1
    options = argparse.Namespace(wall_limit=args.wall_limit, stand_in=None)
    failed = 0
    for name in args.cases:
        started = time.time()
        ok, details = run_tb.test_case(name, {None: args.binary}, options)
        level = pin_level(os.path.join(run_tb.BUILD, "runs", name))
        if level != "pins":
            ok = False
            details.append(f"the run log does not say it ran at pin level ({level})")
        print(f"{'PASS' if ok else 'FAIL'} {name} at pin level ({time.time() - started:.0f} s)")
        for line in details:
            print(f"    {line}")
        failed += not ok
    print("checked at pin level:")
    for line in PIN_CHECKS:
        print(f"    {line}")
    print("left out at pin level:")
    for line in HIERARCHY_CHECKS:
        print(f"    {line}")
    return 1 if failed else 0


def pin_level(run_dir):
    try:
        with open(os.path.join(run_dir, "run.log")) as handle:
            for line in handle:
                if line.split() == ["LEVEL", "pins"]:
                    return "pins"
    except OSError:
        return "no run log"
    return "no LEVEL line"


def main():
    parser = argparse.ArgumentParser(description="Two-board testbench on the synthesized netlist, pin level only.")
    commands = parser.add_subparsers(dest="command", required=True)

    planting = commands.add_parser("plant")
    planting.add_argument("netlist")
    target = planting.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="net whose LUT4 driver is inverted")
    target.add_argument("--flop", help="output net of a TRELLIS_FF whose data input's LUT4 driver is inverted")
    planting.add_argument("--output", required=True)

    building = commands.add_parser("build")
    building.add_argument("netlist")
    building.add_argument("--obj", required=True)
    building.add_argument("--jobs", type=int, default=2)
    building.add_argument("--opt", default="-O1", help="gcc optimization of the generated C++")

    running = commands.add_parser("run")
    running.add_argument("cases", nargs="+")
    running.add_argument("--binary", required=True)
    running.add_argument("--wall-limit", type=float, default=7200.0)

    args = parser.parse_args()
    return {"plant": plant, "build": build, "run": run}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
