#!/usr/bin/env python3

import argparse
import json
import math
import sys

TOLERANCE_PS = 0.001


def clock_period_ps(path, clock="clk"):
    try:
        with open(path) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read design file {path}: {error}")
    clocks = design.get("clocks") if isinstance(design, dict) else None
    entries = [entry for entry in clocks or [] if isinstance(entry, dict) and entry.get("port") == clock]
    if len(entries) != 1:
        raise ValueError(f"design file {path} has {len(entries)} entries for clock {clock}")
    period = entries[0].get("period_ns")
    if isinstance(period, bool) or not isinstance(period, (int, float)) or not math.isfinite(period) or period <= 0:
        raise ValueError(f"design file {path} has no valid period_ns for clock {clock}")
    return period * 1000.0


def period_line(clock, timed_ps, path, design_ps):
    return f"clock {clock} period {timed_ps:.3f} ps, design file {path} {design_ps:.3f} ps"


def period_differs(timed_ps, design_ps):
    return abs(timed_ps - design_ps) > TOLERANCE_PS


def main():
    parser = argparse.ArgumentParser(description="prints the period in ps of one clock of a design file")
    parser.add_argument("design")
    parser.add_argument("clock", nargs="?", default="clk")
    options = parser.parse_args()
    try:
        print(f"{clock_period_ps(options.design, options.clock):.6f}")
    except ValueError as error:
        print(error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
