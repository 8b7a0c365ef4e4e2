#!/usr/bin/env python3
"""Copy a synthesized netlist and put nextpnr settings into its top module.

nextpnr-ecp5 reads the "settings" object of the top module of the JSON it ingests, and router2 takes its
bounding-box margin and congestion weights from there (router2/bbMargin/x, router2/currCongWeightMult and so
on); there is no command-line option for them. Settings are given as KEY=VALUE.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("settings", nargs="+", help="KEY=VALUE")
    args = parser.parse_args()

    settings = {}
    for item in args.settings:
        key, sep, value = item.partition("=")
        if not sep or not key or not value:
            sys.exit(f"pnr settings: '{item}' is not KEY=VALUE")
        settings[key] = value

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"pnr settings: cannot read {args.netlist}: {error}")

    tops = [module for module in design.get("modules", {}).values()
            if str(module.get("attributes", {}).get("top", "0")).lstrip("0") not in ("", "0")]
    if len(tops) != 1:
        sys.exit(f"pnr settings: {args.netlist} has {len(tops)} top modules, not one")
    tops[0].setdefault("settings", {}).update(settings)

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"pnr settings: {', '.join(f'{k}={v}' for k, v in settings.items())}")


if __name__ == "__main__":
    main()
