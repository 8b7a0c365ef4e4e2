#!/usr/bin/env python3
"""Logic cells, flops and block RAMs of each unit in a routed netlist of nextpnr-ecp5."""
import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("routed", help="routed netlist (--write of nextpnr-ecp5)")
parser.add_argument("--log", required=True, help="nextpnr log whose TRELLIS_COMB count the total must equal")
args = parser.parse_args()

with open(args.routed) as handle:
    modules = json.load(handle)["modules"]
if len(modules) != 1:
    sys.exit(f"unit utilization: expected one module, found {len(modules)}")
cells = next(iter(modules.values()))["cells"]

# UNIT OF A CELL
# Core units are named one level down; the eight client ports and RGMII bridges count as one unit each kind.
# Cells that yosys named without a hierarchy (wide logic it merged across units) stay unattributed.
def unit(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "(no hierarchy)"
    depth = 2 if parts[0] == "u_core" and len(parts) > 2 else 1
    key = ".".join(parts[:depth])
    key = re.sub(r"\[\d+\]", "[*]", key)
    return re.sub(r"^(u_core\.)?g_reg_stage\[\*\]$", r"\1register bus stages", key)

counts = collections.defaultdict(collections.Counter)
for name, cell in cells.items():
    counts[unit(name)][cell["type"]] += 1

total = collections.Counter()
for counter in counts.values():
    total.update(counter)
if total["TRELLIS_COMB"] == 0:
    sys.exit("unit utilization: no TRELLIS_COMB cells in the netlist")

if args.log:
    with open(args.log) as handle:
        found = re.findall(r"TRELLIS_COMB:\s+(\d+)/", handle.read())
    if not found:
        sys.exit(f"unit utilization: no TRELLIS_COMB line in {args.log}")
    if int(found[-1]) != total["TRELLIS_COMB"]:
        sys.exit(f"unit utilization: {total['TRELLIS_COMB']} logic cells in the netlist, {found[-1]} in the log")

# TABLE
print(f"{'unit':32s} {'LUT':>7s} {'share':>6s} {'FF':>7s} {'EBR':>4s}")
for name in sorted(counts, key=lambda key: -counts[key]["TRELLIS_COMB"]):
    counter = counts[name]
    share = 100.0 * counter["TRELLIS_COMB"] / total["TRELLIS_COMB"]
    print(f"{name:32s} {counter['TRELLIS_COMB']:7d} {share:5.1f}% {counter['TRELLIS_FF']:7d} {counter['DP16KD']:4d}")
print(f"{'total':32s} {total['TRELLIS_COMB']:7d} {100.0:5.1f}% {total['TRELLIS_FF']:7d} {total['DP16KD']:4d}")
