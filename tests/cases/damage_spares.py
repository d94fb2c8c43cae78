#!/usr/bin/env python3
"""A copy of a spare-cell layout with a floating gate input, a cluster removed and a spare flop unchained."""

import argparse
import os
import re
import sys


def replace_section(text, name, change):
    match = re.search(r"^(%s )(\d+)( ;\n)(.*?)(^END %s$)" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    entries = match.group(4).split(";")
    kept = [entry for entry in (change(entry) for entry in entries[:-1]) if entry is not None]
    body = ";".join(kept + [entries[-1]])
    count = int(match.group(2)) - (len(entries) - 1 - len(kept))
    return text[:match.start()] + f"{name} {count} ;\n" + body + match.group(5) + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("chains")
    parser.add_argument("output", help="folder of the damaged DEF and chain file")
    parser.add_argument("--float", dest="floating", default="spare_03_nand0 A", help="gate input taken off its tie net")
    parser.add_argument("--cluster", type=int, default=12, help="cluster removed")
    parser.add_argument("--unchain", default="spare_25_flop1", help="flop taken out of its chain")
    options = parser.parse_args()
    prefix = f"spare_{options.cluster:02d}_"
    cell, pin = options.floating.split()
    counts = {"components": 0, "connections": 0, "floating": 0, "unchained": 0, "nets": 0}

    def component(entry):
        if re.match(r"\s*-\s+" + re.escape(prefix), entry):
            counts["components"] += 1
            return None
        return entry

    def net(entry):
        connections = re.compile(r"\(\s*\S+\s+\S+\s*\)")
        head = entry.split(" + ", 1)[0]
        before = len(connections.findall(head))
        entry, removed = re.subn(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\) ?", "", entry)
        counts["connections"] += removed
        entry, removed = re.subn(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\) ?", "", entry)
        counts["floating"] += removed
        entry, removed = re.subn(r"\(\s*" + re.escape(options.unchain) + r"\s+SI\s*\) ?", "", entry)
        counts["unchained"] += removed
        if before and not connections.findall(entry.split(" + ", 1)[0]):
            counts["nets"] += 1
            return None
        return entry

    text = open(options.def_file).read()
    text = replace_section(text, "COMPONENTS", component)
    text = replace_section(text, "NETS", net)
    if not counts["components"] or not counts["connections"]:
        sys.exit(f"no component or connection of cluster {options.cluster} in {options.def_file}")
    if counts["floating"] != 1 or counts["unchained"] != 1:
        sys.exit(f"{cell} {pin} found on {counts['floating']} nets and {options.unchain} SI on {counts['unchained']}")

    lines = open(options.chains).read().splitlines(keepends=True)
    members = [k for k, line in enumerate(lines) if line.strip() == options.unchain and line[0].isspace()]
    if len(members) != 1:
        sys.exit(f"{options.unchain} is listed {len(members)} times in {options.chains}")
    header = max(k for k in range(members[0]) if lines[k].startswith("chain "))
    length = re.search(r" length (\d+) ", lines[header])
    lines[header] = lines[header].replace(length.group(0), f" length {int(length.group(1)) - 1} ", 1)
    del lines[members[0]]

    os.makedirs(options.output, exist_ok=True)
    open(os.path.join(options.output, "spares.def"), "w").write(text)
    open(os.path.join(options.output, "scan_chains.txt"), "w").writelines(lines)
    print(f"{options.output}: {cell} {pin} floating; cluster {options.cluster} removed ({counts['components']} cells, "
          f"{counts['connections']} connections, {counts['nets']} nets); {options.unchain} out of chain "
          f"{lines[header].split()[1]}")


if __name__ == "__main__":
    main()
