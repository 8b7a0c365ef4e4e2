#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 log: Fmax per clock from the last timing table, crossings, utilisation.

nextpnr prints a frequency table after placement and another after routing; a clock that fails is printed
with ERROR: instead of Info:. The summary takes the last table whole, so a failing routed clock is never
replaced by its placement estimate. Exit status 0 only when the design routed and every clock passes.
"""
import re
import sys

FREQ = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)\s*$")
CROSS = re.compile(r"^Info: Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([0-9.]+) ns\s*$")


def clock_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace("posedge ", "+").replace("negedge ", "-")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pnr_summary.py NEXTPNR_LOG")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"pnr summary: cannot read {sys.argv[1]}: {error.strerror}")
    text = "\n".join(lines)

    # Tables are runs of consecutive frequency lines; the last one is the routed one when routing finished.
    tables, current = [], None
    for line in lines:
        match = FREQ.match(line)
        if match:
            if current is None:
                current = {}
                tables.append(current)
            current[match.group(2)] = (float(match.group(3)), match.group(4), float(match.group(5)))
        elif line.strip() not in ("", "Info:"):
            current = None
    if not tables:
        sys.exit("pnr summary: no clock frequency lines in the log")

    routed = bool(re.search(r"^Info: Router[12] time", text, re.MULTILINE)) and "Routing complete." in text \
        and "Program finished normally" in text
    stage = "routed" if routed else "placement estimate"
    failed = 0
    for name, (fmax, verdict, target) in sorted(tables[-1].items()):
        print(f"{clock_name(name):28s} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}  ({stage})")
        failed += verdict == "FAIL"

    if routed:
        crossings = [m for m in (CROSS.match(line) for line in lines) if m]
        if not crossings:
            sys.exit("pnr summary: routed log without clock crossing delays")
        worst = max(crossings, key=lambda m: float(m.group(3)))
        print(f"{len(crossings)} crossing and I/O delay bounds, the longest "
              f"{clock_name(worst.group(1))} -> {clock_name(worst.group(2))} {float(worst.group(3)):.2f} ns")

    hold = re.findall(r"hold (?:violation|slack)[^\n]*", text, re.IGNORECASE)
    for line in hold[:5]:
        print(line)

    usage = re.search(r"Info: Device utilisation:\n((?:Info:\s+\S+:\s+\d+/\s*\d+\s+\d+%\n)+)", text)
    if not usage:
        sys.exit("pnr summary: no utilisation section")
    for name, used, total, percent in re.findall(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%", usage.group(1)):
        if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA", "TRELLIS_RAMW"):
            print(f"{name:28s} {used:>8s} / {total} ({percent}%)")

    print(f"pnr summary: {'routed' if routed else 'not routed'}, {failed} clocks failing")
    sys.exit(0 if routed and failed == 0 else 1)


if __name__ == "__main__":
    main()
