#!/usr/bin/env python3
"""Check every routed clock crossing against the bound of its synchronizer and print the crossing table.

The input is the list that flow/crossing_paths.py writes from a routed netlist: one record per capture pin fed
from another clock, with the latest arrival over all paths. Records are sorted into five kinds:

  gray     first synchronizer stage of a Gray-coded pointer or count; the bits of one instance must not differ
           in delay by a destination or source period, whichever is shorter
  level    first synchronizer stage of a level, toggle or handshake signal; the delay must stay below one
           destination period, which the round trips in the clock and reset plan assume
  payload  data held still while a pointer or a flag crosses, which the record must show from the netlist: the
           memory of a crossing FIFO read behind its synchronized pointer, or a handshake register taken under
           the synchronized request; it is taken at least one destination period after the synchronizer's first
           stage, so the delay must stay below that
  reset    asynchronous assertion into a reset synchronizer stage; no bound, the release is synchronized
  phase    the two outputs of PLL B, whose edges are a fixed 2.5 ns apart
Paths from input pads go to the I/O timing budgets and are only counted here. A synchronizer stage fed through
logic, a payload without that evidence, a reset pin of an ordinary flop driven from another clock, an unknown
clock or a bound exceeded fails.
"""
import argparse
import collections
import json
import re
import sys

PERIOD_NS = {"core_clk": 25.6, "rgmii_tx_clk": 8.0, "trunk_tx_clk": 7 / 0.6, "trunk_rx_clk": 7 / 0.6,
             "hram_clk": 10.0, "hram_clk90": 10.0, "usb_clk": 1000 / 60.0}
PERIOD_NS.update({f"rgmii_rxc[{port}]": 8.0 for port in range(8)})

# hram_clk90 is one VCO cycle and four eighths (2.5 ns) behind hram_clk
PHASE_BOUND_NS = {("hram_clk", "posedge hram_clk90"): 2.5, ("hram_clk", "negedge hram_clk90"): 7.5}

GRAY = re.compile(r"\.(u_rd_pointer_at_wr|u_wr_pointer_at_rd|u_gray_sync|u_event\.u_sync)\.meta$")
META = re.compile(r"\.meta(\[\d+\])?$")
MANGLED = re.compile(r"(_LUT4|_TRELLIS|_CCU2|_DO_|\$).*$")
HELD_KINDS = ("fifo", "handshake")


def clock(domain):
    return domain.split()[-1]


def port_free(name):
    return re.sub(r"(g_rgmii|g_rx_monitor|rgmii_rxc|g_client|g_domain|g_reg_stage)\[\d+\]", r"\1[n]", name)


def group_name(record, kind):
    if kind in ("gray", "level", "reset"):
        name = re.sub(r"\[\d+\]$", "", record["sink_net"])
        name = MANGLED.sub("", name)
    else:
        name = MANGLED.sub("", record["source_cell"])
        name = re.sub(r"\.memory\.\d+\.\d+$", ".memory", name)
    return name


def classify(record):
    source, sink = clock(record["from"]), record["to"]
    if source in ("hram_clk",) and clock(sink) == "hram_clk90":
        return "phase"
    if record["sink_port"] == "LSR":
        return "reset"
    if META.search(record["sink_net"]):
        return "gray" if GRAY.search(re.sub(r"\[\d+\]$", "", record["sink_net"])) else "level"
    if record["source_pad"] or record["from"] == "<async>":
        return "io"
    return "payload"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="output of flow/crossing_paths.py")
    parser.add_argument("--rst", help="write the crossing table as a reStructuredText list table")
    parser.add_argument("--run", default="", help="commit and seed named in the table's caption")
    parser.add_argument("--excerpt", help="write the latest record of every row, the good case of the check")
    args = parser.parse_args()

    try:
        records = json.load(open(args.paths))
    except (OSError, ValueError) as error:
        sys.exit(f"crossing report: cannot read {args.paths}: {error}")
    if not records:
        sys.exit("crossing report: no crossing in the input, which cannot be right for this design")

    misses = []
    unheld = set()
    groups = collections.OrderedDict()
    io_paths = 0
    latest_io = None
    for record in sorted(records, key=lambda r: (r["from"], r["to"], r["sink_net"])):
        for key in ("from", "to", "sink_net", "sink_port", "source_cell", "delay_ns", "from_flop", "source_pad",
                    "reset_chain", "held_by", "unheld_source"):
            if key not in record:
                sys.exit(f"crossing report: record without {key}: {record}")
        kind = classify(record)
        source, destination = clock(record["from"]), clock(record["to"])
        if kind == "io":
            io_paths += 1
            if latest_io is None or record["delay_ns"] > latest_io["delay_ns"]:
                latest_io = record
            continue
        if destination not in PERIOD_NS or (source not in PERIOD_NS and record["from"] != "<async>"):
            misses.append(f"unknown clock in {record['from']} -> {record['to']}")
            continue
        if kind in ("gray", "level") and not record["from_flop"] and not record["source_pad"]:
            misses.append(f"synchronizer {record['sink_net']} is fed through logic from {record['source_cell']}")
        if kind == "reset" and not record["reset_chain"]:
            misses.append(f"reset pin of {record['sink_cell']} driven from {record['from']} outside a synchronizer")
        instance = group_name(record, kind)
        key = (record["from"], record["to"], kind, instance)
        groups.setdefault(key, []).append(record)
        if kind == "payload":
            held = record["held_by"]
            if not held:
                unheld.add(key)
                misses.append(f"payload {record['sink_cell']} takes {record['unheld_source'] or record['source_cell']} "
                              f"from {record['from']} with nothing to hold it still")
            elif held.get("kind") not in HELD_KINDS or (held.get("launch_clock"), held.get("capture_clock")) != \
                    (source, destination):
                unheld.add(key)
                misses.append(f"payload {record['sink_cell']} from {record['from']}: {held.get('kind')} evidence for "
                              f"{held.get('launch_clock')} -> {held.get('capture_clock')}")

    # One row per kind, clock pair and group, the eight RGMII ports folded together at their worst
    rows = collections.OrderedDict()
    for (launch, capture, kind, instance), members in groups.items():
        delays = [m["delay_ns"] for m in members]
        worst, skew = max(delays), max(delays) - min(delays)
        source, destination = clock(launch), clock(capture)
        if kind == "gray":
            bound = min(PERIOD_NS[source], PERIOD_NS[destination])
            figure, ok = skew, skew < bound
        elif kind in ("level", "payload"):
            bound = PERIOD_NS[destination]
            figure, ok = worst, worst < bound
        elif kind == "phase":
            bound = PHASE_BOUND_NS.get((source, capture))
            figure = worst
            ok = bound is not None and worst < bound
        else:
            bound, figure, ok = None, worst, True
        if not ok:
            misses.append(f"{kind} {instance} {launch} -> {capture}: {figure:.2f} ns against {bound:.2f} ns")
        ok = ok and (launch, capture, kind, instance) not in unheld
        row_key = (port_free(launch), port_free(capture), kind, port_free(instance))
        row = rows.setdefault(row_key, {"paths": 0, "instances": 0, "worst": 0.0, "figure": 0.0, "bound": bound,
                                        "ok": True, "latest": members[0]})
        row["latest"] = max([row["latest"]] + members, key=lambda member: member["delay_ns"])
        row["paths"] += len(members)
        row["instances"] += 1
        row["worst"] = max(row["worst"], worst)
        row["figure"] = max(row["figure"], figure)
        row["ok"] = row["ok"] and ok

    print(f"{'from':<22} {'to':<24} {'kind':<8} {'paths':>5} {'worst':>7} {'figure':>7} {'bound':>7}  group")
    for (launch, capture, kind, instance), row in rows.items():
        bound = f"{row['bound']:.2f}" if row["bound"] is not None else "-"
        state = "" if row["ok"] else "  MISS"
        print(f"{launch:<22} {capture:<24} {kind:<8} {row['paths']:>5} {row['worst']:>7.2f} {row['figure']:>7.2f} "
              f"{bound:>7}  {instance}{state}")
    print(f"{len(records)} capture pins fed from another clock, {io_paths} of them from input pads (I/O budgets), "
          f"{len(rows)} rows, {len(misses)} misses")

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(f".. Generated by scripts/crossing_report.py from the routed netlist of {args.run}.\n\n")
            out.write(".. list-table:: Routed clock crossings, " + args.run + "\n   :header-rows: 1\n\n")
            out.write("   * - From\n     - To\n     - Kind\n     - Group\n     - Paths\n     - Worst delay (ns)\n"
                      "     - Checked figure (ns)\n     - Bound (ns)\n")
            for (launch, capture, kind, instance), row in rows.items():
                bound = f"{row['bound']:.2f}" if row["bound"] is not None else "none"
                out.write(f"   * - {launch}\n     - {capture}\n     - {kind}\n     - ``{instance}``\n"
                          f"     - {row['paths']}\n     - {row['worst']:.2f}\n     - {row['figure']:.2f}\n"
                          f"     - {bound}{'' if row['ok'] else ' (miss)'}\n")

    if args.excerpt:
        with open(args.excerpt, "w") as out:
            json.dump([row["latest"] for row in rows.values()] + ([latest_io] if latest_io else []), out, indent=0)

    for miss in misses:
        print(f"MISS {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
