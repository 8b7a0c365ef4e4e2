#!/usr/bin/env python3
import argparse
import re
import sys

# GATED UNITS
# Each unit's file, the clocks of its gated flops, and the module that the watches are bound into.
UNITS = [
    ("rtl/uplink/fap_queue_manager.sv", "fap_queue_manager", ["gated_clk"]),
    ("rtl/client/fap_client_rx.sv", "fap_client_rx", ["gated_clk"]),
    ("rtl/client/fap_client_tx.sv", "fap_client_tx", ["gated_clk"]),
    ("rtl/trace/fap_trace.sv", "fap_trace", ["capture_clk", "record_clk"]),
]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def gated_flops(text, clocks):
    """Names assigned in the always_ff blocks clocked by one of the clocks."""
    names = set()
    blocks = 0
    for match in re.finditer(r"always_ff\s*@\s*\(\s*posedge\s+(\w+)", text):
        if match.group(1) not in clocks:
            continue
        blocks += 1
        depth = 0
        position = match.end()
        body_start = None
        for token in re.finditer(r"\b(begin|end)\b|;", text[position:]):
            if token.group(1) == "begin":
                depth += 1
                body_start = body_start if body_start is not None else position + token.start()
            elif token.group(1) == "end":
                depth -= 1
            if depth == 0 and (token.group(1) == "end" or (token.group(0) == ";" and body_start is None)):
                body = text[position:position + token.end()]
                break
        else:
            sys.exit(f"check_gate_watch: an always_ff block has no end at offset {match.start()}")
        for name in re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)?<=", body):
            names.add(name)
    return names, blocks


def bound_names(text, module):
    """Identifiers named in every bind into the module."""
    names = set()
    found = 0
    for match in re.finditer(r"\bbind\s+" + module + r"\b(.*?)\);", text, flags=re.DOTALL):
        found += 1
        names.update(re.findall(r"\b[A-Za-z_]\w*\b", match.group(1)))
    return names, found


def main():
    parser = argparse.ArgumentParser(description="Every gated flop of a gated unit must be in its gate watch.")
    parser.add_argument("--binds", default="tb/fap_tb_gate_binds.sv")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    try:
        with open(args.binds) as handle:
            binds = strip_comments(handle.read())
    except OSError as error:
        sys.exit(f"check_gate_watch: {error}")

    failed = False
    for path, module, clocks in UNITS:
        try:
            with open(f"{args.root}/{path}") as handle:
                rtl = strip_comments(handle.read())
        except OSError as error:
            sys.exit(f"check_gate_watch: {error}")
        flops, blocks = gated_flops(rtl, clocks)
        watched, found = bound_names(binds, module)
        if blocks == 0 or not flops:
            print(f"{module}: no gated flop found on {', '.join(clocks)}")
            failed = True
            continue
        if found == 0:
            print(f"{module}: no gate watch is bound into it")
            failed = True
            continue
        missing = sorted(flops - watched)
        if missing:
            print(f"{module}: {len(missing)} of {len(flops)} gated flops not watched: {', '.join(missing)}")
            failed = True
        else:
            print(f"{module}: {len(flops)} gated flops in {blocks} blocks, all watched")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
