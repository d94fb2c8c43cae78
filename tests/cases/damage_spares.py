#!/usr/bin/env python3
"""A damaged copy of a spare layout: spares floating, removed, unchained, moved and on the wrong clock."""

import argparse
import csv
import io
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
    parser.add_argument("table")
    parser.add_argument("output", help="folder of the damaged DEF, chain file and table")
    parser.add_argument("--float", dest="floating", default="spare_03_nand0 A", help="gate input taken off its tie net")
    parser.add_argument("--cluster", type=int, default=12, help="cluster removed")
    parser.add_argument("--unchain", default="spare_25_flop1", help="flop taken out of its chain")
    parser.add_argument("--move", type=int, default=14, help="cluster moved east, in the DEF and the table")
    parser.add_argument("--move-by", type=float, default=2.7, help="distance of the move in um")
    parser.add_argument("--target", type=int, default=30, help="cluster whose grid point the table moves north")
    parser.add_argument("--target-by", type=float, default=1.35, help="distance of the grid point's move in um")
    parser.add_argument("--swap-clocks", type=int, nargs=2, default=[10, 11], metavar="CLUSTER",
                        help="two clusters whose flops trade clock pins, in the DEF and the table")
    options = parser.parse_args()
    prefix = f"spare_{options.cluster:02d}_"
    moved = f"spare_{options.move:02d}_"
    swapped = [f"spare_{index:02d}_" for index in options.swap_clocks]
    cell, pin = options.floating.split()
    counts = {"components": 0, "connections": 0, "floating": 0, "unchained": 0, "nets": 0, "moved": 0, "swapped": 0}

    text = open(options.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    shift = round(options.move_by * units)

    def component(entry):
        if re.match(r"\s*-\s+" + re.escape(prefix), entry):
            counts["components"] += 1
            return None
        if re.match(r"\s*-\s+" + re.escape(moved), entry):
            entry, found = re.subn(r"(\+\s+FIXED\s+\(\s*)(-?\d+)", lambda m: m.group(1) + str(int(m.group(2)) + shift),
                                   entry)
            counts["moved"] += found
        return entry

    def trade(match):
        other = swapped[1] if match.group(1) == swapped[0] else swapped[0]
        counts["swapped"] += 1
        return f"( {other}{match.group(2)} CLK )"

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
        entry = re.sub(r"\(\s*(%s|%s)(flop\d+)\s+CLK\s*\)" % tuple(map(re.escape, swapped)), trade, entry)
        if before and not connections.findall(entry.split(" + ", 1)[0]):
            counts["nets"] += 1
            return None
        return entry

    text = replace_section(text, "COMPONENTS", component)
    text = replace_section(text, "NETS", net)
    if not counts["components"] or not counts["connections"]:
        sys.exit(f"no component or connection of cluster {options.cluster} in {options.def_file}")
    if counts["floating"] != 1 or counts["unchained"] != 1:
        sys.exit(f"{cell} {pin} found on {counts['floating']} nets and {options.unchain} SI on {counts['unchained']}")
    if not counts["moved"] or not counts["swapped"]:
        sys.exit(f"no cell of cluster {options.move} placed, or no flop clock pin of clusters "
                 f"{options.swap_clocks[0]} and {options.swap_clocks[1]} found")

    lines = open(options.chains).read().splitlines(keepends=True)
    members = [k for k, line in enumerate(lines) if line.strip() == options.unchain and line[0].isspace()]
    if len(members) != 1:
        sys.exit(f"{options.unchain} is listed {len(members)} times in {options.chains}")
    header = max(k for k in range(members[0]) if lines[k].startswith("chain "))
    length = re.search(r" length (\d+) ", lines[header])
    lines[header] = lines[header].replace(length.group(0), f" length {int(length.group(1)) - 1} ", 1)
    del lines[members[0]]

    # the table follows the move and the clock trade, so that only the grid and the register port betray them
    table_lines = open(options.table).read().splitlines(keepends=True)
    comments = [line for line in table_lines if line.startswith("#")]
    rows = list(csv.reader(line for line in table_lines if not line.startswith("#")))
    clocks = {int(row[0]): row[10] for row in rows[1:] if row[5] == "flop"}
    changed = 0
    for row in rows[1:]:
        index = int(row[0])
        if index == options.move:
            row[7] = f"{float(row[7]) + shift / units:.3f}"
            changed += 1
        if index == options.target:
            row[3] = f"{float(row[3]) + options.target_by:.3f}"
        if index in options.swap_clocks and row[5] == "flop":
            row[10] = clocks[options.swap_clocks[1 - options.swap_clocks.index(index)]]
    if not changed:
        sys.exit(f"cluster {options.move} is not in {options.table}")
    table = io.StringIO()
    csv.writer(table, lineterminator="\n").writerows(rows)

    os.makedirs(options.output, exist_ok=True)
    open(os.path.join(options.output, "spares.def"), "w").write(text)
    open(os.path.join(options.output, "scan_chains.txt"), "w").writelines(lines)
    open(os.path.join(options.output, "spare_cells.csv"), "w").write("".join(comments) + table.getvalue())
    print(f"{options.output}: {cell} {pin} floating; cluster {options.cluster} removed ({counts['components']} cells, "
          f"{counts['connections']} connections, {counts['nets']} nets); {options.unchain} out of chain "
          f"{lines[header].split()[1]}; cluster {options.move} moved {options.move_by:g} um east; the grid point of "
          f"cluster {options.target} {options.target_by:g} um north in the table; clock pins of the flops of clusters "
          f"{options.swap_clocks[0]} and {options.swap_clocks[1]} traded ({counts['swapped']})")


if __name__ == "__main__":
    main()
