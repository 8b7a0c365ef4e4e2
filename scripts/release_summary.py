#!/usr/bin/env python3
"""Table of the release steps: exit status and the lines of each log that carry its figures."""
import pathlib
import re
import sys

# Lines worth quoting from each step's log
FIGURES = {
    # The lookup bench without its check codes must fail; its FAIL lines are expected and not quoted.
    "test": r"^(PASS|FAIL) (?!lookup)|mutants?:|caught|^\d+ passed, \d+ failed",
    "full": r"pnr summary:|^core_clk|^trunk_rx_clk|misses$|capture pins",
    "ooc": r"Max frequency for clock",
    "tb-all": r"^(PASS|FAIL) ",
    "tb-coverage": r"^RTL line coverage|^uncovered lines by cause|^(FAIL) ",
    "io-timing": r"^io timing:",
    "tb-trace-compare": r"^(PASS|FAIL) ",
    "netlist-smoke": r"^(PASS|FAIL) |planted netlist|netlist smoke",
    "four-state": r"^\d+ signals, \d+ samples|^four-state check|^caught |^planted unknown|^FAIL ",
    "tb-long": r"^long_\w+ +[0-9a-f]{7}|^long runs:|RESULT FAIL",
    "synth": r"End of script|^stage",
}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: release_summary.py RELEASE_DIR STEP...")
    folder = pathlib.Path(sys.argv[1])
    failed = []
    print("| step | status | figures |")
    print("|---|---|---|")
    for step in sys.argv[2:]:
        status_file, log_file = folder / f"{step}.status", folder / f"{step}.log"
        if not status_file.is_file() or not log_file.is_file():
            failed.append(step)
            print(f"| {step} | no status or log | |")
            continue
        status = status_file.read_text().strip()
        if status != "0":
            failed.append(step)
        pattern = re.compile(FIGURES.get(step, r"$^"))
        lines = [line.strip() for line in log_file.read_text(errors="replace").splitlines() if pattern.search(line)]
        quoted = "<br>".join(line.replace("|", "/") for line in lines[-12:])
        # A step that passed but left none of its figure lines has not shown what it measured.
        if status == "0" and not lines:
            failed.append(step)
            print(f"| {step} | FAIL (no figures in its log) | |")
            continue
        print(f"| {step} | {'pass' if status == '0' else 'FAIL (' + status + ')'} | {quoted} |")
    print(f"\nrelease: {len(sys.argv) - 2 - len(failed)} of {len(sys.argv) - 2} steps passed"
          + (f", failed: {' '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
