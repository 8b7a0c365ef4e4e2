#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mutants  # noqa: E402

# PROOF FLOW
# Memories stay whole. Their unread columns are removed first, and equiv_struct then merges a memory of the gold
# copy with the one of the same name in the planted copy once their inputs are matched, so the data the two
# memories hold is never enumerated. The data ports of the memory wrapper are hidden, so that a memory net carries
# the name it has in the unit, which stays the same when the wrapper is made wider. A memory whose inputs only
# match after a proof is merged in a second round, after the proven $equiv cells are removed. Every $equiv cell
# left over must still be proven.
PREPARE = ("hierarchy -top {top}; proc; flatten; rename -hide w:*.wr_data w:*.rd_data; opt_clean; "
           "memory -nomap; opt_mem; opt_clean; wreduce; opt_clean; async2sync; opt_clean")


def design_files(root, unit):
    files = [os.path.join(root, "rtl/pkg/fap_pkg.sv"), os.path.join(root, "rtl/pkg/fap_ecc_pkg.sv")]
    files += sorted(os.path.join(root, "rtl/common", name) for name in os.listdir(os.path.join(root, "rtl/common"))
                    if name.endswith(".sv"))
    return files + [os.path.join(root, unit)]


def prove(row, tracked, build):
    planted, notes = mutants.prepare(row, tracked, build)
    if planted is None:
        return False, notes
    top = os.path.splitext(os.path.basename(row["file"]))[0]
    script = []
    for name, root in (("gold", "."), ("gate", planted)):
        script += [f"read_slang {' '.join(design_files(root, row['file']))} --top {top}", PREPARE.format(top=top),
                   f"rename {top} {name}", f"design -stash {name}"]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "equiv_make gold gate equiv", "hierarchy -top equiv",
               "equiv_struct -icells", "equiv_simple -seq 2", "equiv_status", "equiv_remove",
               "equiv_struct -icells", "equiv_simple -seq 2", "equiv_induct", "equiv_status -assert"]
    log = os.path.join(planted, "equiv.log")
    path = os.path.join(planted, "equiv.ys")
    with open(path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=environment)
    if not os.path.exists(log):
        return False, notes + [f"mutant {row['id']}: yosys left no log"]

    # The first count covers the whole unit, the last one what is left after the proven cells are removed.
    with open(log) as handle:
        counts = [line.strip() for line in handle if line.strip().startswith("Of those cells")]
    if not counts:
        return False, notes + [f"mutant {row['id']}: no equiv_status count in {log}"]
    if len(counts) > 1:
        summary = f"{counts[0]} Then: {counts[-1]}"
    else:
        summary = f"{counts[0]} Then: {'no cell left' if result.returncode == 0 else 'no count, see the log'}"
    if result.returncode == 0:
        return True, notes + [f"mutant {row['id']}: equivalent ({summary})"]
    return False, notes + [f"mutant {row['id']}: NOT proven equivalent ({summary}), see {log}"]


def main():
    parser = argparse.ArgumentParser(description="Prove a planted fault equal to the original unit with yosys.")
    parser.add_argument("--build", default="build")
    parser.add_argument("ids", nargs="+")
    args = parser.parse_args()
    rows = {row["id"]: row for row in mutants.read_table()}
    missing = [number for number in args.ids if number not in rows]
    if missing:
        sys.exit(f"mutant_equiv: no row {', '.join(missing)}")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    failed = 0
    for number in args.ids:
        ok, notes = prove(rows[number], tracked, os.path.join(args.build, "equiv"))
        for note in notes:
            print(note)
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
