#!/usr/bin/env python3
"""Lists the clock nets (USE CLOCK) whose wiring in a changed routed DEF differs from the start DEF's, and
the rerouted nets of the change that are clock nets. A metal-only change is to leave every one as it was,
so any such net fails."""

import argparse
import re
import sys


def clock_nets(path):
    nets = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            current = [stripped]
        elif current is not None:
            current.append(stripped)
        if current is not None and stripped.endswith(";"):
            text = " ".join(current)
            if "+ USE CLOCK" in text:
                nets[text.split()[1]] = text
            current = None
    if not nets:
        raise SystemExit(f"{path}: no clock net found in its NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the routed DEF that the change started from")
    parser.add_argument("changed", help="the routed DEF of the change")
    parser.add_argument("--rerouted", required=True, help="the route stage's list of rerouted nets")
    options = parser.parse_args()
    start = clock_nets(options.start)
    changed = clock_nets(options.changed)
    rerouted = [line.split()[0] for line in open(options.rerouted) if line.strip()]
    differ = sorted(name for name in start.keys() | changed.keys() if start.get(name) != changed.get(name))
    listed = sorted(name for name in rerouted if name in start or name in changed)
    print(f"clock nets: {len(start)} in {options.start}, {len(changed)} in {options.changed}")
    print(f"clock nets whose wiring differs: {len(differ)}{': ' + ' '.join(differ) if differ else ''}")
    print(f"rerouted nets of the change: {len(rerouted)}, clock nets among them: {len(listed)}"
          f"{': ' + ' '.join(listed) if listed else ''}")
    result = "FAIL" if differ or listed else "PASS"
    print(result)
    return 1 if result == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
