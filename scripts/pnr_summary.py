#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 log: Fmax of every clock of the specification, hold, crossings, utilisation.

nextpnr prints a frequency table after placement and another after routing; a clock that fails is printed
with ERROR: instead of Info:. The summary takes the last table whole, so a failing routed clock is never
replaced by its placement estimate. Every clock of the specification must be in it with its own target, and
no other clock may be. nextpnr prints "N Hold/min time violations" only when N is not zero, in the timing
analysis that follows routing, so a routed log with that analysis and without the line has no hold violation.
Exit status 0 only when the design routed, every clock is present and passes, and hold has no violation.
"""
import re
import sys

# Clocks of the specification and their targets in MHz. The edge clocks (300 MHz) drive only the gearing cells,
# which have no register-to-register path, so nextpnr lists them only when such a path exists.
CLOCKS = {"core_clk": 39.0625, "rgmii_tx_clk": 125.0, "trunk_tx_clk": 600.0 / 7, "trunk_rx_clk": 600.0 / 7,
          "hram_clk": 100.0, "hram_clk90": 100.0, "usb_clk": 60.0}
CLOCKS.update({f"rgmii_rxc[{port}]": 125.0 for port in range(8)})
OPTIONAL_CLOCKS = {"trunk_tx_eclk": 300.0, "trunk_rx_eclk": 300.0, "lvds_rx_p[18]": 300.0}
# nextpnr rounds a derived target through its period in picoseconds (85.714 MHz prints as 85.73).
TARGET_TOLERANCE = 0.001

FREQ = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)\s*$")
HOLD = re.compile(r"^Info: (\d+) Hold/min time violations")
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

    routed = bool(re.search(r"^Info: Router[12] time", text, re.MULTILINE)) and "Routing complete." in text \
        and "Program finished normally" in text

    # The hold count follows the routed timing analysis; an error line without its count is not understood.
    hold_counts = [int(m.group(1)) for m in (HOLD.match(line) for line in lines) if m]
    hold_errors = len(re.findall(r"^ERROR: Hold/min time violation", text, re.MULTILINE))
    if hold_errors and not hold_counts:
        sys.exit("pnr summary: hold violation reported without its count")
    hold = sum(hold_counts)
    if routed:
        print(f"hold: {hold} violations in the routed timing analysis")
    else:
        print("hold: not checked, the design did not route")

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

    stage = "routed" if routed else "placement estimate"
    failed = 0
    table = {clock_name(name): value for name, value in tables[-1].items()}
    for name, (fmax, verdict, target) in sorted(table.items()):
        expected = CLOCKS.get(name, OPTIONAL_CLOCKS.get(name))
        note = ""
        if expected is None:
            note = "  not a clock of the specification"
            failed += 1
        elif abs(target - expected) > TARGET_TOLERANCE * expected:
            note = f"  target should be {expected:.3f} (unconstrained or wrong constraint)"
            failed += 1
        print(f"{name:28s} {fmax:8.2f} MHz  target {target:7.2f}  {verdict}  ({stage}){note}")
        failed += verdict == "FAIL"
    for name in sorted(set(CLOCKS) - set(table)):
        print(f"{name:28s} missing from the timing table")
        failed += 1

    if routed:
        # The routed crossing table is the last run of consecutive "Max delay" lines; the one before is the placer's.
        crossings, previous = [], False
        for line in lines:
            match = CROSS.match(line)
            if match and not previous:
                crossings = []
            if match:
                crossings.append(match)
            previous = bool(match)
        if not crossings:
            sys.exit("pnr summary: routed log without clock crossing delays")
        worst = max(crossings, key=lambda m: float(m.group(3)))
        print(f"{len(crossings)} crossing and I/O delay bounds, the longest "
              f"{clock_name(worst.group(1))} -> {clock_name(worst.group(2))} {float(worst.group(3)):.2f} ns")

    usage = re.search(r"Info: Device utilisation:\n((?:Info:\s+\S+:\s+\d+/\s*\d+\s+\d+%\n)+)", text)
    if not usage:
        sys.exit("pnr summary: no utilisation section")
    for name, used, total, percent in re.findall(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%", usage.group(1)):
        if name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA", "TRELLIS_RAMW"):
            print(f"{name:28s} {used:>8s} / {total} ({percent}%)")

    print(f"pnr summary: {'routed' if routed else 'not routed'}, {failed} clock problems, {hold} hold violations")
    sys.exit(0 if routed and failed == 0 and hold == 0 else 1)


if __name__ == "__main__":
    main()
