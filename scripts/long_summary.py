#!/usr/bin/env python3
import argparse
import os
import sys

import midhaul_bound

MIDHAUL_WORST = round(midhaul_bound.worst(4, 2), 1)

# Every run that a release needs, with the figures that its log must hold.
RUNS = {
    "long_min64": {"length_ms": 20.0, "ports": [f"a{port}" for port in range(8)], "trunk": ["a"], "delay": ["a"],
                   "trace": ["a"]},
    "long_max1522": {"length_ms": 10.0, "ports": [f"{board}{port}" for board in "ab" for port in range(8)],
                     "trunk": ["a", "b"], "delay": ["a"]},
    "long_trunk65": {"length_ms": 10.0, "ports": [f"a{port}" for port in range(8)], "trunk": ["a"], "delay": ["a"],
                     "trunk_load": 0.9026},
    "long_train": {"marker": 1024, "delay": ["a", "b"], "training": ["a", "b"],
                   "recovery": ["pull_a", "pull_b", "phy_a6", "phy_b2"]},
    "long_midhaul": {"length_ms": 10.0, "ports": [f"a{port}" for port in range(8)], "saturated": ["a6", "a7"],
                     "delivered_by_count": True,
                     "delay": ["a"], "midhaul": {"a": {"bound": 1890, "worst": MIDHAUL_WORST}},
                     "drops": [f"a{port}" for port in range(8)], "no_drop": [f"a{port}" for port in range(6)]},
    "long_split": {"length_ms": 10.0, "ports": [f"a{port}" for port in range(7)] + [f"b{port}" for port in range(8)],
                   "delivered_by_count": ["a4", "a5", "a6"], "delay": ["a", "b"], "split": ["a"], "load": ["a"],
                   "backhaul": ["a", "b"], "drops": [f"{board}{port}" for board in "ab" for port in range(8)],
                   "no_drop": [f"{board}{port}" for board in "ab" for port in range(8)],
                   "drop_reasons": ("buffer_full", "disabled", "cap", "full", "unplaceable", "uncorrectable",
                                    "no_room")},
}
RATE_TOLERANCE = 0.001
TRACE_TOLERANCE = 0.005
HOLD = 52
RECOVERY_LIMIT_MS = 10.0
MIDHAUL_FIELDS = ("frames", "sent", "min", "max", "late", "over_worst", "bound", "target", "worst", "mh_frames",
                  "mh_cuts", "yields", "forced_idle", "late_counted")
DROP_REASONS = ("buffer_full", "disabled", "cap", "full", "unplaceable", "uncorrectable")
TRACE_HISTORY_MS = (87.0, 89.0)
SPLIT_FIELDS = ("counted", "model", "trunk", "never_fit")
LOAD_FIELDS = ("fronthaul", "backhaul_slots", "limit", "trunk", "expected_trunk")
# Backhaul is offered at the limit of requirement 3 and not above it, and the trunk must carry what was offered.
LOAD_SHARE_MIN = 0.99
TRUNK_TOLERANCE = 0.005


def fields_of(words):
    if len(words) % 2:
        raise ValueError("a name without its value")
    return {words[i]: words[i + 1] for i in range(0, len(words), 2)}


def parse(path):
    log = {"ports": {}, "trunk": {}, "delay": {}, "trace": {}, "training": {}, "recovery": {}, "midhaul": {},
           "drops": {}, "load": {}, "split": {}, "backhaul": {}, "errors": [], "unparsed": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind in ("CASE", "COMMIT", "SCRIPTS"):
                    log[kind.lower()] = words[1]
                elif kind in ("MARKER", "WALL_S"):
                    log[kind.lower()] = int(words[1])
                elif kind in ("SIM_MS", "LENGTH_MS"):
                    log[kind.lower()] = float(words[1])
                elif kind == "PORT":
                    values = {key: float(value) for key, value in fields_of(words[3:]).items()}
                    log["ports"].setdefault(words[1], {})[words[2]] = values
                elif kind == "DROPS":
                    fields = fields_of(words[2:])
                    values = {key: float(value) for key, value in fields.items() if key != "class"}
                    log["drops"][words[1]] = dict(values, **{"class": fields["class"]})
                elif kind in ("TRUNK", "DELAY", "TRACE", "TRAINING", "RECOVERY", "MIDHAUL", "LOAD", "SPLIT",
                              "BACKHAUL"):
                    values = {key: float(value) for key, value in fields_of(words[2:]).items()}
                    log[kind.lower()][words[1]] = values
                elif kind == "ERROR":
                    log["errors"].append(" ".join(words[1:]))
                elif kind == "RESULT":
                    log["result"] = words[1]
                else:
                    log["unparsed"].append(number)
            except (IndexError, ValueError):
                log["unparsed"].append(number)
    return log


def check(name, need, log, length_from_log=False):
    problems = [f"line {number} not understood" for number in log["unparsed"]]
    if "length_ms" in need:
        if log.get("length_ms") is None:
            problems.append("no LENGTH_MS line")
        elif length_from_log:
            need = dict(need, length_ms=log["length_ms"])
        elif log["length_ms"] < need["length_ms"]:
            problems.append(f"planned for {log['length_ms']:g} ms of traffic, {need['length_ms']:g} ms needed")
    if log.get("case") != name:
        problems.append(f"log names case {log.get('case')}")
    for key in ("commit", "marker", "wall_s", "sim_ms", "result"):
        if key not in log:
            problems.append(f"no {key.upper()} line")
    if log.get("result") != "PASS":
        problems.append(f"result {log.get('result')}")
    problems += [f"run error: {text}" for text in log["errors"][:5]]
    if "marker" in need and log.get("marker") != need["marker"]:
        problems.append(f"marker period {log.get('marker')} blocks, {need['marker']} needed")

    # rates at each port and on the trunk
    for port in need.get("ports", []):
        for where in ("offered", "core", "delivered"):
            if where == "delivered" and port in need.get("saturated", []):
                continue
            row = log["ports"].get(port, {}).get(where)
            if row is None or "line_frames_per_ms" not in row:
                problems.append(f"{port}: no {where} rate")
                continue
            if where == "delivered" and by_count(need, port):
                offered = log["ports"][port].get("offered", {}).get("frames", 0.0)
                if row["frames"] != offered:
                    problems.append(f"{port}: {row['frames']:.0f} of {offered:.0f} frames delivered")
                continue
            ratio = row["frames_per_ms"] / (row["line_frames_per_ms"] * row.get("rate", 1.0))
            if abs(ratio - 1.0) > RATE_TOLERANCE:
                problems.append(f"{port}: {where} rate {ratio:.5f} of line rate")
            if row["span_ms"] < need["length_ms"] * (1.0 - RATE_TOLERANCE):
                problems.append(f"{port}: {where} traffic spans {row['span_ms']} ms of {need['length_ms']}")
    for board in need.get("trunk", []):
        row = log["trunk"].get(board)
        if row is None or "expected_load" not in row:
            problems.append(f"{board}: no trunk figures")
            continue
        if abs(row["load"] / row["expected_load"] - 1.0) > RATE_TOLERANCE:
            problems.append(f"{board}: trunk load {row['load']:.5f} against {row['expected_load']:.5f}")
        if abs(row["frames_per_ms"] / row["line_frames_per_ms"] - 1.0) > RATE_TOLERANCE:
            problems.append(f"{board}: trunk {row['frames_per_ms']:.1f} frames/ms against "
                            f"{row['line_frames_per_ms']:.1f}")
        if row["load"] < need.get("trunk_load", 0.0):
            problems.append(f"{board}: trunk load {row['load']:.5f} below {need['trunk_load']}")

    # fronthaul delay
    for board in need.get("delay", []):
        row = log["delay"].get(board)
        if row is None:
            problems.append(f"{board}: no fronthaul delay")
            continue
        if row["max"] > row["bound"]:
            problems.append(f"{board}: fronthaul delay {row['max']:.0f} above the bound {row['bound']}")
        if row["hold_min"] != HOLD:
            problems.append(f"{board}: shortest hold {row['hold_min']:.0f} cycles, {HOLD} expected")

    # midhaul delay against MIDHAUL_BOUND and the design worst case, and the counters behind it
    for board, limits in need.get("midhaul", {}).items():
        row = log["midhaul"].get(board)
        if row is None:
            problems.append(f"{board}: no midhaul figures")
            continue
        absent = [name for name in MIDHAUL_FIELDS if name not in row]
        if absent:
            problems.append(f"{board}: no midhaul {', '.join(absent)}")
            continue
        if row["frames"] <= 0:
            problems.append(f"{board}: no midhaul frame on the trunk")
        if row["frames"] != row["sent"] or row["mh_frames"] != row["frames"]:
            problems.append(f"{board}: {row['sent']:.0f} midhaul frames at the core, {row['frames']:.0f} on the "
                            f"trunk, MH_FRAMES {row['mh_frames']:.0f}")
        if row["bound"] != limits["bound"]:
            problems.append(f"{board}: MIDHAUL_BOUND {row['bound']:.0f}, {limits['bound']} expected")
        if row["max"] > limits["bound"] or row["late"]:
            problems.append(f"{board}: midhaul delay up to {row['max']:.0f} cycles, {row['late']:.0f} frames above "
                            f"the bound {limits['bound']}")
        if row["max"] > limits["worst"] or row["over_worst"]:
            problems.append(f"{board}: midhaul delay up to {row['max']:.0f} cycles above the worst case "
                            f"{limits['worst']}")
        if row["late_counted"]:
            problems.append(f"{board}: MH_LATE counts {row['late_counted']:.0f} frames")

    # drops by reason; only the listed ports must have none
    reasons = need.get("drop_reasons", DROP_REASONS)
    for port in need.get("drops", []):
        row = log["drops"].get(port)
        absent = [name for name in reasons if row is None or name not in row]
        if absent:
            problems.append(f"{port}: no drop count {', '.join(absent)}")
        elif port in need.get("no_drop", []) and any(row[name] for name in reasons):
            problems.append(f"{port}: {row['class']} port dropped " +
                            ", ".join(f"{row[name]:.0f} {name}" for name in reasons if row[name]))

    # split frames as counted by SPLITS_p, decided by the model and seen on the trunk
    for board in need.get("split", []):
        row = log["split"].get(board)
        absent = [name for name in SPLIT_FIELDS if row is None or name not in row]
        if absent:
            problems.append(f"{board}: no split count {', '.join(absent)}")
            continue
        if row["counted"] <= 0:
            problems.append(f"{board}: no frame was split")
        if row["counted"] < row["never_fit"]:
            problems.append(f"{board}: {row['counted']:.0f} frames split, {row['never_fit']:.0f} fit no gap")
        if not row["counted"] == row["model"] == row["trunk"]:
            problems.append(f"{board}: SPLITS counts {row['counted']:.0f} split frames, the model {row['model']:.0f}, "
                            f"the trunk carried {row['trunk']:.0f}")

    # offered load at the limit of requirement 3, and the trunk load that carries it
    for board in need.get("load", []):
        row = log["load"].get(board)
        absent = [name for name in LOAD_FIELDS if row is None or name not in row]
        if absent:
            problems.append(f"{board}: no load figures {', '.join(absent)}")
            continue
        share = row["backhaul_slots"] / row["limit"]
        if not LOAD_SHARE_MIN <= share <= 1.0:
            problems.append(f"{board}: backhaul offers {row['backhaul_slots']:.5f} of the trunk, {share:.4f} of the "
                            f"limit {row['limit']:.5f}")
        if abs(row["trunk"] / row["expected_trunk"] - 1.0) > TRUNK_TOLERANCE:
            problems.append(f"{board}: trunk load {row['trunk']:.5f} against {row['expected_trunk']:.5f} offered")

    # backhaul delivered at the far board
    for board in need.get("backhaul", []):
        row = log["backhaul"].get(board)
        if row is None or "offered" not in row or "delivered" not in row:
            problems.append(f"{board}: no backhaul delivered")
        elif row["offered"] <= 0 or row["delivered"] != row["offered"]:
            problems.append(f"{board}: {row['delivered']:.0f} of {row['offered']:.0f} backhaul frames delivered")

    # trace
    for board in need.get("trace", []):
        row = log["trace"].get(board)
        if row is None:
            problems.append(f"{board}: no trace figures")
            continue
        if row["dropped"] != 0:
            problems.append(f"{board}: DROPPED {row['dropped']:.0f}")
        if row["frames_at_core"] <= 0 or abs(row["records"] / row["frames_at_core"] - 1.0) > TRACE_TOLERANCE:
            problems.append(f"{board}: {row['records']:.0f} records for {row['frames_at_core']:.0f} frames")
        if row["span_ms"] < need["length_ms"] - 1.0:
            problems.append(f"{board}: record rate measured over {row['span_ms']} ms")
        if not TRACE_HISTORY_MS[0] <= row["history_ms"] <= TRACE_HISTORY_MS[1]:
            problems.append(f"{board}: history {row['history_ms']:.2f} ms")

    # training and recovery
    for group in ("training", "recovery"):
        for key in need.get(group, []):
            row = log[group].get(key)
            if row is None:
                problems.append(f"no {group} time {key}")
            elif row["ms"] > RECOVERY_LIMIT_MS:
                problems.append(f"{group} {key} took {row['ms']:.3f} ms, limit {RECOVERY_LIMIT_MS}")
    return problems


def by_count(need, port):
    listed = need.get("delivered_by_count", False)
    return port in listed if isinstance(listed, list) else listed


def span(values, digits):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if round(low, digits) == round(high, digits) else f"{low:.{digits}f}..{high:.{digits}f}"


def row_of(name, log, need):
    # far ports judged by their count of frames show no rate here
    shown = [row for name, port in log["ports"].items() for where, row in port.items()
             if "line_frames_per_ms" in row and not (where == "delivered" and by_count(need, name))]
    ratios = [row["frames_per_ms"] / row["line_frames_per_ms"] for row in shown]
    rates = [row["frames_per_ms"] for row in shown]
    trunk = " ".join(f"{board}:{row['frames_per_ms']:.0f}/{100 * row['load']:.2f}%"
                     for board, row in sorted(log["trunk"].items()))
    delay = " ".join(f"{board}:{row['min']:.0f}-{row['max']:.0f}/{row['bound']:.0f}"
                     for board, row in sorted(log["delay"].items()))
    trace = " ".join(f"{board}:{row['records_per_s'] / 1e6:.3f}M/s {row['bytes_per_s'] / 1e6:.2f}MB/s "
                     f"drop {row['dropped']:.0f} {row['history_ms']:.1f}ms"
                     for board, row in sorted(log["trace"].items()))
    times = " ".join(f"{key}:{row['ms']:.3f}" for key, row in
                     sorted(log["training"].items()) + sorted(log["recovery"].items()))
    midhaul = " ".join(f"{board}:{row.get('min', 0):.0f}-{row.get('max', 0):.0f}/{row.get('bound', 0):.0f} "
                       f"W{row.get('worst', 0):g}" for board, row in sorted(log["midhaul"].items()))
    reasons = need.get("drop_reasons", DROP_REASONS)
    drops = " ".join(f"{port}:" + (",".join(f"{reason} {row[reason]:.0f}" for reason in reasons if row.get(reason))
                                   or "0")
                     for port, row in sorted(log["drops"].items()) if row["class"] == "backhaul")
    split = " ".join(f"{board}:{row.get('counted', 0):.0f}" for board, row in sorted(log["split"].items()))
    load = " ".join(f"{board}:{100 * row.get('backhaul_slots', 0):.2f}/{100 * row.get('limit', 0):.2f}%"
                    for board, row in sorted(log["load"].items()))
    return [name, log.get("commit", "-"), str(log.get("marker", "-")), f"{log.get('sim_ms', 0):.2f}",
            f"{log.get('wall_s', 0) / 60:.0f}", span(rates, 2), span(ratios, 5), trunk or "-", delay or "-",
            midhaul or "-", drops or "-", split or "-", load or "-", trace or "-", times or "-"]


def logs_in(folders):
    """Log of each run; a later folder replaces a run's log, and <run>.missing removes it."""
    found = {}
    for folder in folders:
        if not os.path.isdir(folder):
            raise SystemExit(f"no folder {folder}")
        for entry in sorted(os.listdir(folder)):
            name, _, suffix = entry.partition(".")
            if suffix == "long.log":
                found[name] = os.path.join(folder, entry)
            elif suffix == "missing":
                found.pop(name, None)
    return found


def main():
    parser = argparse.ArgumentParser(description="Table and limits of the full-length runs.")
    parser.add_argument("folders", nargs="+", help="folders with one <run>.long.log per run, later ones first")
    parser.add_argument("--length-from-log", action="store_true",
                        help="hold each run to the traffic length in its own log instead of the stated one")
    parser.add_argument("--run", action="append", choices=sorted(RUNS),
                        help="check only this run, for a shortened trial (all runs by default)")
    args = parser.parse_args()
    header = ["run", "commit", "marker", "sim ms", "wall min", "frames/ms per port", "of line rate",
              "trunk frames/ms and load", "fronthaul delay min-max/bound", "midhaul delay min-max/bound",
              "backhaul drops", "split frames", "backhaul load/limit", "trace", "training and recovery ms"]
    rows = [header]
    failures = []
    paths = logs_in(args.folders)
    for name in args.run or RUNS:
        if name not in paths:
            failures.append(f"{name}: no log")
            continue
        log = parse(paths[name])
        rows.append(row_of(name, log, RUNS[name]))
        failures += [f"{name}: {text}" for text in check(name, RUNS[name], log, args.length_from_log)]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for text in failures:
        print(f"FAIL {text}")
    print("long runs: " + ("all figures inside their limits" if not failures else f"{len(failures)} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
