#!/usr/bin/env python3
# Design description of a grade

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path, help="design.json of the function that the grade carries")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--clock", required=True, help="clock port of the grade")
    parser.add_argument("--period", type=float, required=True, help="the grade's period in ns")
    args = parser.parse_args()

    design = json.loads(args.source.read_text())

    # Set the grade's period and target
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade design: {args.source} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade design: wrote {args.output}, {args.clock} at {args.period} ns")


if __name__ == "__main__":
    main()
