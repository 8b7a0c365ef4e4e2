#!/usr/bin/env python3
"""Fixed path of a midhaul frame through the uplink, measured from a testbench event log.

For every midhaul frame on the trunk (TMH) matched by board and hash to its client frame (CIN), the path is the
cycle of its first trunk word less its arrival cycle and less its word count, which the read mux needs to move it.
The smallest path over a run is that of a frame that met no other traffic, and it must not exceed the fixed path
of the delay derivation.
"""
import argparse
import sys

FIXED_PATH = 20


def paths(log):
    clients, found = {}, []
    for number, line in enumerate(open(log), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "CIN":
                clients[(fields[1], fields[6])] = int(fields[4])
            elif fields[0] == "TMH":
                key = (fields[1], fields[7])
                if key in clients:
                    found.append((fields[1], int(fields[2]) - clients[key] - int(fields[4])))
        except (IndexError, ValueError):
            sys.exit(f"{log}:{number}: cannot parse {fields[0]} line")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--limit", type=int, default=FIXED_PATH)
    args = parser.parse_args()
    failed = False
    for log in args.logs:
        found = paths(log)
        if not found:
            print(f"{log}: no midhaul frame matched to its client frame")
            failed = True
            continue
        for board in sorted({board for board, _ in found}):
            values = [path for b, path in found if b == board]
            least = min(values)
            state = "ok" if least <= args.limit else "FAIL"
            print(f"{log} board {board}: {len(values)} midhaul frames, least path {least} cycles "
                  f"({values.count(least)} frames), limit {args.limit}: {state}")
            failed |= least > args.limit
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
