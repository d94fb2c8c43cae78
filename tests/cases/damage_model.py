#!/usr/bin/env python3
"""Writes a copy of a timing model in which every value of the first cell_rise table of one pin is 10 ps larger
and the last timing group of another pin is gone, for the expected failures of the model comparison."""

import re
import sys


def pin_start(lines, pin):
    for index, line in enumerate(lines):
        if line.strip() == f'pin("{pin}") {{':
            return index
    raise SystemExit(f"no pin {pin}")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"group at line {start + 1} not closed")


def main():
    source, target, slower, dropped = sys.argv[1:5]
    lines = open(source).read().split("\n")
    start = pin_start(lines, slower)
    table = next(index for index in range(start, len(lines)) if lines[index].strip().startswith("cell_rise("))
    for index in range(table + 1, group_end(lines, table)):
        lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) + 10:g}", lines[index])
    start = pin_start(lines, dropped)
    groups = [index for index in range(start, group_end(lines, start)) if lines[index].strip() == "timing() {"]
    if not groups:
        raise SystemExit(f"pin {dropped} has no timing group")
    del lines[groups[-1]:group_end(lines, groups[-1]) + 1]
    open(target, "w").write("\n".join(lines))
    print(f"{slower} cell_rise 10 ps later, last timing group of {dropped} removed")


if __name__ == "__main__":
    main()
