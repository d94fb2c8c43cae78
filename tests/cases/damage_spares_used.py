#!/usr/bin/env python3
"""A copy of a spare layout with spares wired as a metal change wires them, and a table of the spares it uses."""

import argparse
import os
import re
import sys


def replace_section(text, name, change, added=()):
    match = re.search(r"^(%s )(\d+)( ;\n)(.*?)(^END %s$)" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    entries = match.group(4).split(";")
    new = [f"\n    - {entry} " for entry in added]
    body = ";".join([change(entry) for entry in entries[:-1]] + new + [entries[-1]])
    count = int(match.group(2)) + len(added)
    return text[:match.start()] + f"{name} {count} ;\n" + body + match.group(5) + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output", help="folder of the wired DEF and the used table")
    parser.add_argument("--wire", nargs="+", default=["spare_05_nand1", "spare_07_nor0"],
                        help="spares whose tied inputs move to the input net and whose output drives a load")
    parser.add_argument("--loads", nargs="+", default=["_074321_:A1", "_074320_:B"],
                        help="a load for each wired spare, as instance:pin, taken off its own net")
    parser.add_argument("--input-net", default="_019081_", help="signal net that the wired inputs join")
    parser.add_argument("--list", nargs="*", default=["spare_07_nor0", "spare_09_inv0"],
                        help="spares in the used table")
    options = parser.parse_args()
    if len(options.loads) != len(options.wire):
        sys.exit(f"{len(options.wire)} spares to wire and {len(options.loads)} loads")
    loads = [tuple(load.split(":")) for load in options.loads]
    moved = {cell: 0 for cell in options.wire}
    taken = {load: 0 for load in loads}
    wired = {}
    joined = 0
    text = open(options.def_file).read()

    masters = {}
    for cell in set(options.wire + options.list):
        match = re.search(r"^\s*-\s+%s\s+(\S+)\s" % re.escape(cell), text, re.M)
        if not match:
            sys.exit(f"{cell} is not a component of {options.def_file}")
        masters[cell] = match.group(1)
    flops = {cell for cell, master in masters.items() if master.startswith("SDF")}

    # tied inputs out, loads off their nets; a flop's load joins its QN net beside the next scan input
    def net(entry):
        nonlocal joined
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            return entry
        name = match.group(1)
        tie = re.fullmatch(r"spare_(\d\d)_low", name)
        head, plus, tail = entry.partition(" + ")
        for cell in options.wire:
            if tie and cell.startswith(f"spare_{tie.group(1)}_"):
                pins = re.findall(r"\(\s*%s\s+(\S+)\s*\)" % re.escape(cell), head)
                head = re.sub(r"\(\s*%s\s+\S+\s*\) ?" % re.escape(cell), "", head)
                wired[cell] = pins
                moved[cell] += len(pins)
        for load in loads:
            head, removed = re.subn(r"\(\s*%s\s+%s\s*\) ?" % tuple(map(re.escape, load)), "", head)
            taken[load] += removed
        for cell, load in zip(options.wire, loads):
            if cell in flops and re.search(r"\(\s*%s\s+QN\s*\)" % re.escape(cell), head):
                head = head.rstrip() + f" ( {load[0]} {load[1]} )\n     "
                joined += 1
        return head + plus + tail

    text = replace_section(text, "NETS", net)
    inputs = " ".join(f"( {cell} {pin} )" for cell in options.wire for pin in wired.get(cell, []))
    text = replace_section(text, "NETS", lambda entry: re.sub(r"^(\s*-\s+%s)(\s)" % re.escape(options.input_net),
                                                              lambda m: f"{m.group(1)} {inputs}{m.group(2)}", entry,
                                                              count=1, flags=re.M))
    added = [f"eco_{cell}_y ( {cell} Y ) ( {load[0]} {load[1]} ) + USE SIGNAL"
             for cell, load in zip(options.wire, loads) if cell not in flops]
    text = replace_section(text, "NETS", lambda entry: entry, added)
    if any(count == 0 for count in moved.values()) or any(count != 1 for count in taken.values()):
        sys.exit(f"tied pins moved {moved}, loads taken {taken}")
    if joined != len(flops.intersection(options.wire)) or inputs not in text:
        sys.exit(f"{joined} flop outputs given a load, input net {options.input_net} not found or not joined")

    os.makedirs(options.output, exist_ok=True)
    open(os.path.join(options.output, "spares.def"), "w").write(text)
    with open(os.path.join(options.output, "used.csv"), "w") as table:
        table.write("# spare cells that a test change uses, written by tests/cases/damage_spares_used.py\n")
        table.write("cell,master,cluster,use\n")
        for cell in options.list:
            table.write(f"{cell},{masters[cell]},{int(cell.split('_')[1])},"
                        f"{'wired by the test' if cell in options.wire else 'left tied by the test'}\n")
    print(f"{options.output}: {', '.join(options.wire)} wired to net {options.input_net} and to "
          f"{', '.join(' '.join(load) for load in loads)}; the used table lists {', '.join(options.list) or 'nothing'}")


if __name__ == "__main__":
    main()
