#!/usr/bin/env python3
import argparse
import sys

DOMAINS = ["core", "rgmii_tx", "trunk_tx", "hram", "usb", "board", "trunk_rx"]


def expected_signals():
    names = {}
    for port in range(8):
        names[f"rgmii_txc[{port}]"] = "rgmii_tx"
        names[f"rgmii_tx_ctl[{port}]"] = "rgmii_tx"
    for bit in range(32):
        names[f"rgmii_txd[{bit}]"] = "rgmii_tx"
    for lane in range(19):
        names[f"lvds_tx_p[{lane}]"] = "trunk_tx"
    names.update({"mdc": "core", "mdio": "core", "mdio_oe": "core", "phy_rst_n": "board",
                  "hram_ck": "hram", "hram_ck_n": "hram", "hram_cs_n": "hram", "hram_rst_n": "hram",
                  "hram_dq_oe": "hram", "hram_rwds_oe": "hram", "hram_dq": "hram", "hram_rwds": "hram",
                  "usb_rd_n": "usb", "usb_wr_n": "usb", "usb_oe_n": "usb", "usb_siwu_n": "usb",
                  "usb_data_tristate": "usb", "usb_data": "usb", "led[0]": "board", "led[3:1]": "core"})
    return names


def check(path):
    errors = []
    notes = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"], notes, {}

    settings = None
    released = {}
    signals = {}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if not fields:
                raise ValueError("empty line")
            kind = fields[0]
            if kind == "RUN" and len(fields) == 7:
                settings = {fields[1]: float(fields[2]), fields[3]: float(fields[4]), fields[5]: float(fields[6])}
            elif kind == "RELEASED" and len(fields) == 2:
                notes.append(f"every domain released at {float(fields[1]):.1f} ns")
            elif kind == "REASSERT" and len(fields) == 3:
                errors.append(f"domain {fields[1]} entered reset again at {float(fields[2]):.1f} ns after its release")
            elif kind == "DOMAIN" and len(fields) == 3:
                released[fields[1]] = float(fields[2])
            elif kind == "SIGNAL" and len(fields) == 6:
                if fields[1] in signals:
                    raise ValueError(f"signal {fields[1]} twice")
                signals[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), float(fields[5]))
            elif kind == "END" and len(fields) == 2:
                ended = True
            elif kind == "LIMIT" and len(fields) == 2:
                errors.append(f"the run hit its time limit at {float(fields[1]):.1f} ns before every domain was out "
                              f"of reset for the whole check")
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            errors.append(f"line {number} not understood ({error}): {line[:80]}")

    if settings is None or not {"sample_ns", "run_after_ns"} <= set(settings):
        errors.append("no RUN line with the sample period and the run length")
        settings = {"sample_ns": 1.0, "run_after_ns": 0.0}
    if not ended:
        errors.append("no END line: the run did not finish its check")

    for domain in DOMAINS:
        if domain not in released:
            errors.append(f"domain {domain} missing from the log")
        elif released[domain] < 0.0:
            errors.append(f"domain {domain} never left reset")

    # Every sample after the last release is counted, so each signal needs at least the run length in samples.
    needed = int(settings["run_after_ns"] / settings["sample_ns"]) - 1
    expected = expected_signals()
    for name, domain in expected.items():
        if name not in signals:
            errors.append(f"signal {name} missing from the log")
            continue
        logged_domain, samples, unknowns, first = signals[name]
        if logged_domain != domain:
            errors.append(f"signal {name} judged in domain {logged_domain}, not {domain}")
        if samples < max(needed, 1):
            errors.append(f"signal {name}: {samples} samples, at least {max(needed, 1)} needed")
        if unknowns:
            errors.append(f"signal {name}: {unknowns} of {samples} samples unknown, the first at {first:.3f} ns")
    for name in signals:
        if name not in expected:
            errors.append(f"signal {name} is not in the list of checked outputs")
    return errors, notes, {"signals": len(signals), "samples": sum(item[1] for item in signals.values()),
                           "released": released}


def example():
    """A log that passes, from which the bad cases in tests/cases/fourstate are made."""
    lines = ["RUN reset_release_ns 500.000 sample_ns 1.000 run_after_ns 5000.000", "RELEASED 4000.137"]
    lines += [f"DOMAIN {domain} {3000.0 + 100.0 * index:.3f}" for index, domain in enumerate(DOMAINS)]
    lines += [f"SIGNAL {name} {domain} 5500 0 -1.000" for name, domain in expected_signals().items()]
    lines.append("END 9000.137")
    return "\n".join(lines) + "\n"


def plant(source, removed, output):
    """Copy a unit with one line of its reset branch taken out."""
    with open(source) as handle:
        text = handle.read()
    found = [line for line in text.splitlines() if line.strip() == removed.strip()]
    if len(found) != 1:
        sys.exit(f"check_fourstate: {len(found)} lines of {source} read '{removed}', one is needed")
    kept = [line for line in text.splitlines() if line.strip() != removed.strip()]
    with open(output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"planted: {source} without '{removed.strip()}' in {output}")


def main():
    parser = argparse.ArgumentParser(description="Check the log of the four-state run of the whole top.")
    parser.add_argument("log", nargs="?")
    parser.add_argument("--expect-unknown", nargs="+", default=[],
                        help="signals that must show unknowns, for a planted run; every other must not")
    parser.add_argument("--example", action="store_true", help="print a log that passes")
    parser.add_argument("--plant", help="unit to copy with one reset line removed")
    parser.add_argument("--remove", help="the reset line to remove")
    parser.add_argument("--output", help="the planted copy")
    args = parser.parse_args()
    if args.example:
        sys.stdout.write(example())
        return 0
    if args.plant:
        plant(args.plant, args.remove, args.output)
        return 0
    if not args.log:
        parser.error("name a log")

    errors, notes, summary = check(args.log)
    for line in notes:
        print(line)
    if summary:
        for domain, time in sorted(summary["released"].items(), key=lambda item: item[1]):
            print(f"  {domain:9s} released at {time:10.3f} ns")
        print(f"{summary['signals']} signals, {summary['samples']} samples")
    if args.expect_unknown:
        caught = [line for line in errors if any(line.startswith(f"signal {name}: ") and "unknown" in line
                                                 for name in args.expect_unknown)]
        others = [line for line in errors if line not in caught]
        for line in caught:
            print(f"caught {line}")
        for line in others:
            print(f"FAIL {line}")
        missed = [name for name in args.expect_unknown
                  if not any(line.startswith(f"signal {name}: ") for line in caught)]
        for name in missed:
            print(f"FAIL the planted unknown on {name} was not seen")
        passed = not others and not missed
        print("planted unknown " + ("caught" if passed else "not caught cleanly"))
        return 0 if passed else 1
    for line in errors[:60]:
        print(f"FAIL {line}")
    if len(errors) > 60:
        print(f"FAIL ... {len(errors) - 60} more")
    print("four-state check " + ("failed" if errors else "passed"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
