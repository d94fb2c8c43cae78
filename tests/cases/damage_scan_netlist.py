#!/usr/bin/env python3
"""A copy of a stitched netlist in which one flop of a chain has its scan enable tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=700)
    options = parser.parse_args()
    members = {}
    chain = None
    for line in open(options.chains):
        if line.startswith("chain "):
            chain = int(line.split()[1])
            members[chain] = []
        elif line.strip():
            members[chain].append(line.strip())
    flop = members[options.chain][options.position]
    text = open(options.netlist).read()
    instance = re.compile(r"(\s\\?" + re.escape(flop) + r"\s*\(.*?\.SE\()([^)]*)(\).*?\);)", re.S)
    damaged, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"{flop} not found in {options.netlist}")
    open(options.output, "w").write(damaged)
    print(f"{options.output}: scan enable of {flop} (chain {options.chain}, flop {options.position}) tied low")


if __name__ == "__main__":
    main()
