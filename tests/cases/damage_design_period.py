#!/usr/bin/env python3
"""A copy of a design file with the period and target of one clock multiplied."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--factor", type=float, default=0.9375)
    options = parser.parse_args()
    design = json.load(open(options.design))
    entries = [entry for entry in design.get("clocks", []) if entry.get("port") == options.clock]
    if len(entries) != 1:
        raise SystemExit(f"{options.design} has {len(entries)} entries for clock {options.clock}")
    entry = entries[0]
    before = entry["period_ns"]
    for key in ("period_ns", "target_ns"):
        entry[key] = round(entry[key] * options.factor, 6)
    with open(options.output, "w") as output:
        output.write(json.dumps(design, indent=2) + "\n")
    print(f"{options.output}: clock {options.clock} period {before:g} ns times {options.factor:g}, "
          f"now {entry['period_ns']:g} ns")


if __name__ == "__main__":
    main()
