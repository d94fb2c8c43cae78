#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

EDGES = ["west", "north", "east", "south"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

# orientation of a pin shape about its placement point, as in DEF
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin table: {message}", file=sys.stderr)
    sys.exit(1)


def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+" + top + r"\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        fail(f"{path}: no port list of module {top}")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*",
                             declaration)
        if not match:
            fail(f"{path}: unparsed port declaration '{declaration.strip()}'")
        direction, high, low, name = match.groups()
        bits = [None] if high is None else list(range(int(low), int(high) + 1))
        ports[name] = ({"input": "in", "output": "out", "inout": "inout"}[direction], bits)
    return ports


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    if not section:
        fail(f"{path}: no PINS section")
    scale = float(units.group(1))
    die = [int(value) for value in die.groups()]
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)} pins, the section holds {len(entries)}")

    pins = {}
    for entry in entries:
        name = re.match(r"- (\S+) \+ NET \S+", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+)(?: [^()]*)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not name:
            fail(f"{path}: unparsed pin entry '{entry[:60]}'")
        name = name.group(1)
        if not place:
            fail(f"{path}: pin {name} is not placed")
        if not shapes or entry.count("+ LAYER") != len(shapes):
            fail(f"{path}: pin {name} has shapes that were not read")
        if entry.count("+ PORT") > 1:
            fail(f"{path}: pin {name} has more than one port")
        x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in TRANSFORMS:
            fail(f"{path}: pin {name} has orientation {orientation}")
        boxes = []
        for layer, *corners in shapes:
            ax, ay, bx, by = (int(value) for value in corners)
            points = [TRANSFORMS[orientation](px, py) for px, py in ((ax, ay), (bx, by))]
            xs = sorted(x0 + px for px, _ in points)
            ys = sorted(y0 + py for _, py in points)
            boxes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name] = {
            "direction": DIRECTIONS.get(direction.group(1)) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "boxes": boxes,
        }
    return scale, die, pins


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    touching = [edge for edge, hit in zip(EDGES, (x0 == die[0], y1 == die[3], x1 == die[2], y0 == die[1])) if hit]
    return touching[0] if len(touching) == 1 else None


def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_label(base, bits):
    if bits == [None]:
        return base
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return base + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="reStructuredText tables of the block's pins from a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--rtl", default="rtl/cuckoo_reg.sv", help="source of the expected ports")
    parser.add_argument("--top", default="cuckoo_reg")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--bits", action="store_true", help="one row for every pin, in place of bus groups")
    parser.add_argument("--gap", type=float, default=20.0, help="a bus is split where its pins lie farther apart (um)")
    parser.add_argument("--document", help="fail unless every line of the tables stands in this document")
    options = parser.parse_args()
    for path in (options.def_file, options.rtl):
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    expected = rtl_ports(options.rtl, options.top)
    scale, die, pins = read_def(options.def_file)
    um = lambda value: f"{value / scale:.3f}"

    # every expected bit, nothing else, each on one edge
    wanted = {f"{name}[{bit}]" if bit is not None else name: (name, direction)
              for name, (direction, bits) in expected.items() for bit in bits}
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(wanted) - set(signals))
    extra = sorted(set(signals) - set(wanted))
    if missing:
        fail(f"{options.def_file}: {len(missing)} of {len(wanted)} expected pins are missing, "
             f"first {', '.join(missing[:5])}")
    if extra:
        fail(f"{options.def_file}: {len(extra)} pins are not ports of {options.top}, first {', '.join(extra[:5])}")
    for supply in options.supplies:
        if supply not in pins or pins[supply]["use"] not in ("POWER", "GROUND"):
            fail(f"{options.def_file}: no supply pin {supply}")

    # position along the edge: y on the west and east edges, x on the north and south edges
    groups = defaultdict(list)
    for name, pin in signals.items():
        if len(pin["boxes"]) != 1:
            fail(f"{options.def_file}: pin {name} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        edge = edge_of(box, die)
        if edge is None:
            fail(f"{options.def_file}: pin {name} does not sit on exactly one edge of the die")
        base, bit = split_name(name)
        if pin["direction"] != wanted[name][1]:
            fail(f"{options.def_file}: pin {name} is {pin['direction']}, the RTL has {wanted[name][1]}")
        along = (box[2] + box[4]) / 2 if edge in ("west", "east") else (box[1] + box[3]) / 2
        groups[(base, edge, box[0])].append((bit, along))

    # bus bits in runs along the edge
    rows = []
    for (base, edge, layer), members in groups.items():
        members.sort(key=lambda member: member[1])
        if options.bits:
            for bit, along in members:
                rows.append((EDGES.index(edge), along, [edge, base if bit is None else f"{base}[{bit}]",
                                                        expected[base][0], layer, um(along)]))
            continue
        runs = [[members[0]]]
        for member in members[1:]:
            if member[1] - runs[-1][-1][1] > options.gap * scale:
                runs.append([])
            runs[-1].append(member)
        for run in runs:
            places = [along for _, along in run]
            position = um(places[0]) if len(places) == 1 else f"{um(places[0])} to {um(places[-1])}"
            pitch = um(min(b - a for a, b in zip(places, places[1:]))) if len(places) > 1 else ""
            label = bus_label(base, [bit for bit, _ in run])
            rows.append((EDGES.index(edge), places[0], [edge, f"``{label}``", expected[base][0], layer,
                                                        str(len(places)), position, pitch]))
    rows.sort(key=lambda row: (row[0], row[1]))
    if options.bits:
        header = ["edge", "pin", "dir", "layer", "position (um)"]
    else:
        header = ["edge", "port", "dir", "layer", "pins", "position (um)", "least pitch (um)"]
    pin_table = rst_table(header, [row[2] for row in rows])
    print(pin_table)

    # supply pins: one row for each net and layer
    supply_rows = []
    for supply in options.supplies:
        layers = defaultdict(list)
        for layer, x0, y0, x1, y1 in pins[supply]["boxes"]:
            layers[layer].append((x0, y0, x1, y1))
        for layer, boxes in sorted(layers.items()):
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            boxes.sort(key=lambda box: box[0] if vertical else box[1])
            centres = [(box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes]
            widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes})
            spans = sorted({(box[1], box[3]) if vertical else (box[0], box[2]) for box in boxes})
            pitches = sorted({b - a for a, b in zip(centres, centres[1:])})
            supply_rows.append([
                f"``{supply}``", layer, "vertical" if vertical else "horizontal", str(len(boxes)),
                ", ".join(um(width) for width in widths),
                f"{um(centres[0])} to {um(centres[-1])}",
                ", ".join(um(pitch) for pitch in pitches),
                "; ".join(f"{um(low)} to {um(high)}" for low, high in spans),
            ])
    supply_table = rst_table(["net", "layer", "direction", "straps", "width (um)", "centres (um)", "pitch (um)",
                              "extent (um)"], supply_rows)
    print()
    print(supply_table)

    # the document's tables against these
    if options.document:
        if not os.path.isfile(options.document):
            fail(f"missing document {options.document}")
        lines = set(open(options.document).read().splitlines())
        stale = [line for line in (pin_table + "\n" + supply_table).splitlines() if line.strip() and line not in lines]
        if stale:
            fail(f"{options.document}: {len(stale)} lines of the tables are not in it, first '{stale[0].strip()}'")
        print(f"\nthe tables stand in {options.document}")


if __name__ == "__main__":
    main()
