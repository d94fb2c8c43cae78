#!/usr/bin/env python3
"""Writes a copy of a routed DEF in which the first wire point of one clock net lies 36 units east, for the
expected failure of the ECO's clock net listing."""

import re
import sys


def main():
    source, target, net = sys.argv[1:4]
    lines = open(source).read().split("\n")
    inside = moved = False
    for index, line in enumerate(lines):
        if line.strip().startswith(f"- {net} "):
            inside = True
        if inside and "ROUTED" in line:
            lines[index] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 36} ", line, count=1)
            moved = True
            break
    if not moved:
        raise SystemExit(f"{source}: no routed net {net}")
    open(target, "w").write("\n".join(lines))
    print(f"moved the first wire point of {net}")


if __name__ == "__main__":
    main()
