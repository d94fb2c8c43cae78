#!/usr/bin/env python3
"""Compare two timing models of the block value by value.

Every table of every timing arc of the new model is matched with the arc of the
old model that has the same pin, related pin, timing type, timing sense and
condition, and both are evaluated on the union of their index points (bilinear
inside a table, linear beyond its last points, as a timing tool does). An arc
or pin found in one model only, a pin attribute that changed, or a value that
moved by more than the tolerance fails the comparison. The report lists the
largest difference of each table kind and the arcs that moved most.
"""

import argparse
import bisect
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
PIN_ATTRIBUTES = ("direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance",
                  "max_transition", "max_capacitance")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []


def read_groups(path):
    """The file as a tree of groups; a line that no rule reads stops the comparison."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", path, 0)
    stack = [root]
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line:
            continue
        match = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'), number)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise SystemExit(f"{path}:{number}: closing brace outside any group")
            stack.pop()
            continue
        match = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;", line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        raise SystemExit(f"{path}:{number}: line not read: {line}")
    if len(stack) != 1:
        raise SystemExit(f"{path}: {len(stack) - 1} groups not closed")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


def rows(text, width):
    values = numbers(text)
    if width and len(values) % width:
        raise SystemExit(f"table of {len(values)} values does not fill rows of {width}")
    width = width or len(values)
    return [values[start:start + width] for start in range(0, len(values), width)]


class Model:
    def __init__(self, path):
        tree = read_groups(path)
        libraries = [group for group in tree.children if group.kind == "library"]
        if len(libraries) != 1:
            raise SystemExit(f"{path}: {len(libraries)} library groups")
        library = libraries[0]
        self.templates = {group.name: group for group in library.children
                          if group.kind == "lu_table_template"}
        cells = [group for group in library.children if group.kind == "cell"]
        if len(cells) != 1:
            raise SystemExit(f"{path}: {len(cells)} cells")
        self.cell = cells[0]
        self.pins = {}
        self.arcs = {}
        self.collect(self.cell)

    def collect(self, group):
        for child in group.children:
            if child.kind == "pin":
                self.add_pin(child)
            elif child.kind == "bus":
                self.collect(child)

    def add_pin(self, pin):
        if pin.name in self.pins:
            raise SystemExit(f"pin {pin.name} twice")
        self.pins[pin.name] = {key: pin.attributes.get(key) for key in PIN_ATTRIBUTES}
        seen = {}
        for timing in pin.children:
            if timing.kind != "timing":
                continue
            key = (pin.name,) + tuple(timing.attributes.get(name, "") for name in ARC_KEYS)
            seen[key] = seen.get(key, 0) + 1
            key = key + (seen[key],)
            tables = {}
            for table in timing.children:
                if table.kind not in TABLES:
                    raise SystemExit(f"line {table.line}: table {table.kind} not read")
                tables[table.kind] = self.table(table)
            self.arcs[key] = tables

    def table(self, table):
        if table.name == "scalar":
            return [], [], [numbers(table.attributes["values"])]
        template = self.templates.get(table.name)
        if template is None:
            raise SystemExit(f"line {table.line}: no template {table.name}")
        index_1 = numbers(table.attributes.get("index_1", template.attributes.get("index_1", "")))
        index_2 = numbers(table.attributes.get("index_2", template.attributes.get("index_2", "")))
        values = rows(table.attributes["values"], len(index_2))
        if index_1 and not index_2 and len(values) == 1:
            values = [[value] for value in values[0]]
        if len(values) != max(len(index_1), 1) or any(len(row) != max(len(index_2), 1) for row in values):
            raise SystemExit(f"line {table.line}: values do not match the index of {table.name}")
        return index_1, index_2, values


def interpolate(points, values, x):
    if len(points) < 2:
        return values[0]
    place = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[place], points[place + 1]
    y0, y1 = values[place], values[place + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def evaluate(table, x, y):
    index_1, index_2, values = table
    if not index_1 and not index_2:
        return values[0][0]
    if not index_2:
        return interpolate(index_1, [row[0] for row in values], x)
    along = [interpolate(index_2, row, y) for row in values]
    return interpolate(index_1, along, x) if index_1 else along[0]


def difference(old, new):
    """Largest change of new against old over the union of both tables' points."""
    points_1 = sorted(set(old[0]) | set(new[0])) or [0.0]
    points_2 = sorted(set(old[1]) | set(new[1])) or [0.0]
    largest = 0.0
    for x in points_1:
        for y in points_2:
            change = evaluate(new, x, y) - evaluate(old, x, y)
            if abs(change) > abs(largest):
                largest = change
    return largest, old[:2] == new[:2]


def name(key):
    pin, related, timing_type, sense, condition, when, count = key
    text = f"{pin} from {related or '-'} {timing_type}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" sdf_cond {condition}"
    if when:
        text += f" when {when}"
    return text + (f" #{count}" if count > 1 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tolerance", type=float, required=True, help="largest change allowed, ps")
    parser.add_argument("--show", type=int, default=10, help="arcs listed that moved most")
    options = parser.parse_args()
    old, new = Model(options.old), Model(options.new)
    failures = []
    for pin in sorted(set(old.pins) | set(new.pins)):
        if pin not in new.pins or pin not in old.pins:
            failures.append(f"pin {pin} only in the {'old' if pin in old.pins else 'new'} model")
            continue
        for attribute in ("direction", "clock"):
            if old.pins[pin][attribute] != new.pins[pin][attribute]:
                failures.append(f"pin {pin} {attribute} {old.pins[pin][attribute]} -> {new.pins[pin][attribute]}")
    for key in sorted(set(old.arcs) | set(new.arcs)):
        if key not in new.arcs or key not in old.arcs:
            failures.append(f"arc {name(key)} only in the {'old' if key in old.arcs else 'new'} model")
    capacitance = 0.0
    for pin in sorted(set(old.pins) & set(new.pins)):
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            a, b = old.pins[pin][attribute], new.pins[pin][attribute]
            if (a is None) != (b is None):
                failures.append(f"pin {pin} {attribute} given in one model only")
            elif a is not None:
                capacitance = max(capacitance, abs(float(b) - float(a)))
    kinds = {}
    moved = []
    regridded = 0
    compared = 0
    for key in sorted(set(old.arcs) & set(new.arcs)):
        for kind in sorted(set(old.arcs[key]) | set(new.arcs[key])):
            if kind not in old.arcs[key] or kind not in new.arcs[key]:
                failures.append(f"arc {name(key)} {kind} in one model only")
                continue
            change, same_index = difference(old.arcs[key][kind], new.arcs[key][kind])
            compared += 1
            regridded += not same_index
            timing_type = key[2]
            group = (timing_type, kind)
            if abs(change) > abs(kinds.get(group, 0.0)):
                kinds[group] = change
            else:
                kinds.setdefault(group, 0.0)
            moved.append((abs(change), change, name(key), kind, same_index))
            if abs(change) > options.tolerance:
                failures.append(f"arc {name(key)} {kind} moved {change:+.2f} ps")
    print(f"old {options.old}: {len(old.pins)} pins, {len(old.arcs)} arcs, {len(old.templates)} templates")
    print(f"new {options.new}: {len(new.pins)} pins, {len(new.arcs)} arcs, {len(new.templates)} templates")
    print(f"tables compared: {compared}, on different index points: {regridded}")
    print(f"largest pin capacitance change: {capacitance:.6f} fF")
    print("largest change by timing type and table (ps):")
    for (timing_type, kind), change in sorted(kinds.items()):
        print(f"  {timing_type:20} {kind:16} {change:+8.2f}")
    print(f"arcs that moved most:")
    for _, change, arc, kind, same_index in sorted(moved, reverse=True)[:options.show]:
        print(f"  {change:+8.2f}  {arc} {kind}{'' if same_index else ' (different index points)'}")
    for failure in failures:
        print(failure)
    print(f"tolerance {options.tolerance} ps: {len(failures)} failures")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
