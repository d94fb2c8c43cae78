#!/usr/bin/env python3
"""Power by unit and by class from a sign-off power run's per-instance table."""

import argparse
import csv
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = "fakeram_256x128"


def unit_of(instance):
    # flat names keep the hierarchy before the first dot; cells that the flow added have their own prefixes
    if "." in instance:
        parts = instance.split(".")
        if parts[0] in ("u_measure", "u_image") and len(parts) > 2:
            return parts[0] + "." + parts[1]
        return parts[0]
    if instance.startswith(("clkbuf", "clkload", "clock_delay", "sram_clock")):
        return "(clock tree)"
    if instance.startswith("spare_"):
        return "(spares)"
    if instance.startswith(("hold", "rebuffer", "split", "wire", "max_cap", "max_length", "input", "output",
                            "place", "repair", "gain", "load_slew", "fanout", "scan")):
        return "(" + re.sub(r"\d+$", "", instance) + ")"
    return "(synthesis glue)"


OUTPUT_PINS = {"Y", "YN", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)")


def read_netlist(path):
    """Cells of a flat netlist with their input and output nets."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        inputs, outputs = [], []
        for pin, net in CONNECTION.findall(body):
            (outputs if pin in OUTPUT_PINS else inputs).append(net)
        cells[name.lstrip("\\")] = (inputs, outputs)
    return cells


def attribute(units_of, netlist, movable, transparent):
    """Give each movable cell the unit of the nearest register or named cell that its outputs reach.

    Transparent cells (hold buffers) are passed through but keep their own group."""
    cells = read_netlist(netlist)
    driver = {}
    for name, (inputs, outputs) in cells.items():
        for net in outputs:
            driver[net] = name
    frontier = [name for name in cells if not units_of.get(name, "(").startswith("(")]
    label = {name: units_of[name] for name in frontier}
    while frontier:
        following = []
        for name in frontier:
            for net in cells[name][0]:
                source = driver.get(net)
                if source is None or source in label or (source not in movable and source not in transparent):
                    continue
                label[source] = label[name]
                following.append(source)
        frontier = following
    return {name: unit for name, unit in label.items() if name in movable}


def class_of(instance, cell):
    if SRAM in cell:
        return "sram"
    if instance.startswith(("clkbuf", "clkload", "clock_delay", "sram_clock")) or CLOCK_GATE.match(cell):
        return "clock network"
    if FLOP.match(cell):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--csv", help="write the unit table here")
    parser.add_argument("--netlist", help="final netlist: synthesis glue and repair buffers go to the unit of the "
                        "nearest register that they feed")
    arguments = parser.parse_args()

    units = defaultdict(lambda: defaultdict(float))
    classes = defaultdict(lambda: defaultdict(float))
    records = []
    with open(arguments.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                record = (row["instance"], row["cell"], float(row["internal_w"]) * 1e3,
                          float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3)
            except (KeyError, ValueError):
                print(f"unparsed row: {row}", file=sys.stderr)
                return 1
            records.append(record)
    rows = len(records)
    unit_names = {name: unit_of(name) for name, cell, *_ in records if SRAM not in cell}
    if arguments.netlist:
        powered = {name for name, cell, internal, switching, leakage in records if internal + switching + leakage > 0}
        movable = {name for name, unit in unit_names.items()
                   if unit in ("(synthesis glue)", "(rebuffer)") and name in powered}
        transparent = {name for name, unit in unit_names.items() if unit == "(hold)"}
        label = attribute(unit_names, arguments.netlist, movable, transparent)
        unattributed = 0
        for name in movable:
            if name in label:
                unit_names[name] = label[name]
            else:
                unattributed += 1
        print(f"{len(movable) - unattributed} cells of synthesis glue and repair buffers given the unit of the "
              f"registers they feed, {unattributed} left as they were")
    for name, cell, internal, switching, leakage in records:
        total = internal + switching + leakage
        if total == 0.0:
            continue
        kind = class_of(name, cell)
        targets = [(classes, kind)] if kind == "sram" else [(units, unit_names[name]), (classes, kind)]
        for table, key in targets:
            table[key]["cells"] += 1
            table[key]["internal"] += internal
            table[key]["switching"] += switching
            table[key]["leakage"] += leakage
            table[key]["total"] += total
            if kind == "registers":
                table[key]["flops"] += 1
    if rows == 0:
        print("no instance rows", file=sys.stderr)
        return 1

    block = sum(entry["total"] for key, entry in classes.items() if key != "sram")
    print(f"block power without SRAMs {block:.3f} mW (SRAM Liberty power {classes['sram']['total']:.3f} mW)")
    header = f"{'unit':32s} {'cells':>7s} {'flops':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}"
    print(header)
    ordered = sorted(units.items(), key=lambda item: -item[1]["total"])
    for key, entry in ordered:
        share = 100.0 * entry["total"] / block
        print(f"{key:32s} {int(entry['cells']):7d} {int(entry['flops']):6d} {entry['internal']:9.3f} "
              f"{entry['switching']:9.3f} {entry['leakage']:8.3f} {entry['total']:8.3f} {share:5.1f}%")
    print()
    for key in ("clock network", "registers", "logic", "sram"):
        entry = classes[key]
        print(f"{key:32s} {int(entry['cells']):7d} {'':6s} {entry['internal']:9.3f} {entry['switching']:9.3f} "
              f"{entry['leakage']:8.3f} {entry['total']:8.3f}")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "cells", "flops", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            for key, entry in ordered:
                writer.writerow([key, int(entry["cells"]), int(entry["flops"]), f"{entry['internal']:.4f}",
                                 f"{entry['switching']:.4f}", f"{entry['leakage']:.4f}", f"{entry['total']:.4f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
