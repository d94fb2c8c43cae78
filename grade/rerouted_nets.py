#!/usr/bin/env python3
import argparse
import re
import sys


def routed_nets(path):
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for entry in section.group(2).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        routing = entry.find("+ ROUTED")
        nets[name] = (entry[routing:] if routing >= 0 else "", "+ USE CLOCK" in entry)
    if len(nets) != int(section.group(1)):
        raise ValueError(f"{path}: {len(nets)} nets read, the section holds {section.group(1)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets whose wiring differs between a start layout and an ECO's")
    parser.add_argument("start")
    parser.add_argument("final")
    options = parser.parse_args()
    try:
        start = routed_nets(options.start)
        final = routed_nets(options.final)
    except (OSError, ValueError) as error:
        print(f"cannot read: {error}")
        return 1
    new = sorted(name for name in final if name not in start)
    changed = sorted(name for name in final if name in start and final[name][0] != start[name][0])
    removed = sorted(name for name in start if name not in final)
    clocks = [name for name in changed + new if final[name][1]]
    print(f"rerouted nets {len(changed) + len(new)}: {len(new)} new, {len(changed)} of the start; {len(removed)} removed")
    print(f"clock nets among them {len(clocks)}")
    for name in clocks:
        print(f"  clock {name}")
    for name in new:
        print(f"  new {name}")
    for name in changed:
        print(f"  changed {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
