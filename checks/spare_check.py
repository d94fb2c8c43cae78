#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import Counter

from floorplan_check import tcl_list

SITE_LIMIT = 30.0
BAND_LIMIT = 40.0
BAND_STEP = 0.135
SETTINGS_NAMES = ["spare_grid", "spare_cluster", "spare_cluster_rows", "spare_port_clock_clusters", "cell_lefs",
                  "sram_master", "sram_pairs", "tap_cell", "chain_clocks", "core_chain_count", "scan_enable_port"]
TABLE_COLUMNS = ["cluster", "region", "target_x", "target_y", "cell", "kind", "master", "x", "y", "orient", "clock"]
USED_COLUMNS = ["cell", "master", "cluster", "use"]
# the table gives the database's orientations, the DEF its own
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


class Unreadable(Exception):
    pass


def read_settings(path):
    lines = [f"if {{[catch {{source {path}}} message]}} {{ puts stderr $message; exit 1 }}"]
    for name in SETTINGS_NAMES:
        lines.append('if {[info exists %s]} { puts "%s\\t[regsub -all {\\s+} [set %s] { }]" }' % (name, name, name))
    result = subprocess.run(["tclsh"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    unset = [name for name in SETTINGS_NAMES if name not in settings]
    if unset:
        raise Unreadable(f"settings {path} (LAYOUT_SETTINGS '{os.environ.get('LAYOUT_SETTINGS', '')}') "
                         f"do not set {', '.join(unset)}")
    return settings


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                macros[macro] = {"size": None, "pins": {}}
            elif fields[0] == "SITE" and len(fields) == 2 and macro is None:
                site = fields[1]
            elif fields[0] == "SIZE" and pin is None:
                size = (float(fields[1]), float(fields[3]))
                if macro:
                    macros[macro]["size"] = size
                elif site:
                    sites[site] = size
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif fields[0] == "DIRECTION" and pin:
                macros[macro]["pins"][pin]["direction"] = fields[1]
            elif fields[0] == "USE" and pin:
                macros[macro]["pins"][pin]["use"] = fields[1]
            elif fields[0] == "END" and len(fields) == 2:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
                elif fields[1] == site:
                    site = None
    return macros, sites


def section(text, path, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s$" % (name, name), text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";")]
    if entries and not entries[-1]:
        entries.pop()
    if len(entries) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} says {match.group(1)} entries, the section holds {len(entries)}")
    return entries


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS line")
    layout = {"units": int(units.group(1)), "rows": [], "components": {}, "pins": {}, "nets": {}, "pin_net": {}}

    for line in re.findall(r"^ROW\b.*$", text, re.M):
        match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line.strip())
        if not match:
            raise Unreadable(f"{path}: row not read: {line}")
        site, *numbers = match.groups()
        layout["rows"].append([site] + [int(number) for number in numbers])

    place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for entry in section(text, path, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: component not read: {entry[:80]}")
        name, master, rest = match.groups()
        position = place.search(rest)
        if not position and "UNPLACED" not in rest:
            raise Unreadable(f"{path}: placement of {name} not read")
        layout["components"][name.replace("\\", "")] = {
            "master": master,
            "status": position.group(1) if position else "UNPLACED",
            "x": int(position.group(2)) if position else None,
            "y": int(position.group(3)) if position else None,
            "orient": position.group(4) if position else None,
        }

    for entry in section(text, path, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        if not match or not direction:
            raise Unreadable(f"{path}: pin not read: {entry[:80]}")
        layout["pins"][match.group(1).replace("\\", "")] = direction.group(1)

    connection = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")
    for entry in section(text, path, "NETS"):
        match = re.match(r"-\s+(\S+)((?:\s*\(\s*[^\s()]+\s+[^\s()]+\s*\))*)\s*(?:\+.*)?$", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: net not read: {entry[:80]}")
        net = match.group(1).replace("\\", "")
        members = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(match.group(2))]
        layout["nets"][net] = members
        for member in members:
            if member[0] != "PIN" and member[0] not in layout["components"]:
                raise Unreadable(f"{path}: net {net} names {member[0]}, which is not a component")
            layout["pin_net"][member] = net
    return layout


def read_table(path):
    rows = []
    with open(path, newline="") as table:
        lines = [line for line in table if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != TABLE_COLUMNS:
        raise Unreadable(f"{path}: header {header}, expected {','.join(TABLE_COLUMNS)}")
    for number, fields in enumerate(reader, 2):
        if len(fields) != len(TABLE_COLUMNS):
            raise Unreadable(f"{path}: row {number} has {len(fields)} fields")
        row = dict(zip(TABLE_COLUMNS, fields))
        try:
            row["cluster"] = int(row["cluster"])
            for name in ("target_x", "target_y", "x", "y"):
                row[name] = float(row[name])
        except ValueError:
            raise Unreadable(f"{path}: row {number} not read: {','.join(fields)}")
        rows.append(row)
    return rows


def read_used(path):
    with open(path, newline="") as table:
        lines = table.readlines()
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path}: the first line is not a comment naming the table's generator")
    reader = csv.reader(line for line in lines if not line.startswith("#"))
    header = next(reader, None)
    if header != USED_COLUMNS:
        raise Unreadable(f"{path}: header {header}, expected {','.join(USED_COLUMNS)}")
    used = {}
    for number, fields in enumerate(reader, 2):
        if len(fields) != len(USED_COLUMNS) or not fields[3].strip():
            raise Unreadable(f"{path}: row {number} not read: {','.join(fields)}")
        row = dict(zip(USED_COLUMNS, fields))
        try:
            row["cluster"] = int(row["cluster"])
        except ValueError:
            raise Unreadable(f"{path}: row {number} not read: {','.join(fields)}")
        if row["cell"] in used:
            raise Unreadable(f"{path}: {row['cell']} is listed twice")
        used[row["cell"]] = row
    return used


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        header = re.match(r"chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)", line)
        if header:
            index, clock, length, scan_in, scan_out = header.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length), "in": scan_in,
                           "out": scan_out, "members": []})
        elif line[0].isspace() and chains and len(line.split()) == 1:
            chains[-1]["members"].append(line.strip())
        else:
            raise Unreadable(f"{path} line {number} not read: {line.strip()}")
    return chains


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def describe(end):
    if end is None:
        return "nowhere"
    inst, pin = end
    return f"port {pin}" if inst == "PIN" else f"{inst} {pin}"


class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros

    def master(self, inst):
        return self.macros[self.layout["components"][inst]["master"]]

    def master_name(self, inst):
        return self.layout["components"][inst]["master"]

    # a port drives the nets of the block as an output pin does
    def direction(self, member):
        inst, pin = member
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout["pins"].get(pin), "INOUT")
        return self.master(inst)["pins"].get(pin, {}).get("direction")

    # the driver of a pin's net, followed back through buffers (and inverters where allowed)
    def source(self, member, inverters=False):
        passed = []
        for _ in range(100):
            net = self.layout["pin_net"].get(member)
            if net is None:
                return None, passed, "is on no net"
            drivers = [other for other in self.layout["nets"][net] if self.direction(other) == "OUTPUT"]
            if len(drivers) != 1:
                return None, passed, f"is on net {net} with {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "PIN":
                return driver, passed, None
            name = self.master_name(driver[0])
            inputs = signal_pins(self.master(driver[0]), "INPUT")
            if len(inputs) == 1 and (BUFFER.match(name) or (inverters and INVERTER.match(name))):
                passed.append(driver[0])
                member = (driver[0], inputs[0])
                continue
            return driver, passed, None
        return None, passed, "is on a loop of buffers"

    # the clock port behind a clock pin, through any driver's CLK or A input, as the spare step finds it
    def clock_port(self, member):
        for _ in range(100):
            net = self.layout["pin_net"].get(member)
            if net is None:
                return None
            ports = [pin for inst, pin in self.layout["nets"][net] if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [other for other in self.layout["nets"][net] if self.direction(other) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            inst = drivers[0][0]
            pins = self.master(inst)["pins"]
            if "CLK" in pins:
                member = (inst, "CLK")
            elif "A" in pins:
                member = (inst, "A")
            else:
                return None
        return None

    # the pins that a pin's net reaches through buffers
    def sinks(self, member, seen=None):
        seen = seen if seen is not None else set()
        net = self.layout["pin_net"].get(member)
        if net is None or net in seen:
            return []
        seen.add(net)
        reached = []
        for other in self.layout["nets"][net]:
            if other == member:
                continue
            if other[0] != "PIN" and BUFFER.match(self.master_name(other[0])):
                outputs = signal_pins(self.master(other[0]), "OUTPUT")
                reached += self.sinks((other[0], outputs[0]), seen) if len(outputs) == 1 else [other]
            else:
                reached.append(other)
        return reached


def tcl_round(value):
    return math.floor(value + 0.5)


# the grid points of the spare step, in database units and in its order of clusters: the north band's rows
# and columns, then each strip from west to east; a strip east of a pair's western SRAM is that pair's channel
def grid_points(core, srams, channel_names, grid):
    west, south, east, north = core
    sram_top = max(box[3] for box in srams)
    points = []
    rows, columns = int(grid["north_rows"]), int(grid["north_columns"])
    for row in range(rows):
        for column in range(columns):
            x = west + (column + 0.5) * (east - west) / columns
            y = sram_top + (row + 0.5) * (north - sram_top) / rows
            points.append((f"north_r{row}_c{column}", tcl_round(x), tcl_round(y)))
    strip_west = west
    previous = None
    counts = Counter()
    for box in sorted(srams) + [(east, 0, east, 0, "")]:
        strip = "channel" if previous and previous[4] in channel_names else "gap"
        name = f"{strip}{counts[strip]}"
        counts[strip] += 1
        # integer division, as the spare step's Tcl does on database units
        x = (strip_west + box[0]) // 2
        strip_count = int(grid["strip_clusters"])
        for k in range(strip_count):
            y = south + (k + 0.5) * (sram_top - south) / strip_count
            points.append((f"{name}_{k}", x, tcl_round(y)))
        strip_west = box[2]
        previous = box
    return points


# the cluster's width in database units: its cells shared out over the rows, widest first, each to the row
# least filled
def cluster_width(words, macros, rows, units):
    widths = []
    for master, count in zip(words[1::3], words[2::3]):
        widths += [round(macros[master]["size"][0] * units)] * int(count)
    filled = [0] * rows
    for width in sorted(widths, reverse=True):
        least = filled.index(min(filled))
        filled[least] += width
    return max(filled)


def lower_envelope(vees):
    kept = []
    for k, (x, depth) in enumerate(vees):
        if not any(abs(x - other) + other_depth < depth or (abs(x - other) + other_depth == depth and j < k)
                   for j, (other, other_depth) in enumerate(vees) if j != k):
            kept.append((x, depth))
    return sorted(kept)


# the site centre farthest from its nearest cluster; along a row the distance is a lower envelope of V shapes,
# so the worst site lies at a row end or beside the peak between two neighbouring V shapes
def worst_site_distance(rows, sites, centres, units):
    lines = {}
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        for j in range(count_y):
            centre_y = (y + j * step_y) / units + height / 2
            lines.setdefault(round(centre_y, 4), []).append((x / units + width / 2, step_x / units, count_x))
    worst = (-1.0, None)
    for centre_y, spans in lines.items():
        kept = lower_envelope([(x, abs(centre_y - y)) for x, y in centres])
        for first, step, count in spans:
            candidates = {0, count - 1}
            for (x_a, depth_a), (x_b, depth_b) in zip(kept, kept[1:] if step else []):
                index = ((x_a + x_b + depth_b - depth_a) / 2 - first) / step
                candidates.update(k for k in (math.floor(index), math.ceil(index)) if 0 <= k < count)
            for k in candidates:
                x = first + k * step
                distance = min(abs(x - centre_x) + depth for centre_x, depth in kept)
                if distance > worst[0]:
                    worst = (distance, (x, centre_y))
    return worst


# the band point farthest from its second-nearest cluster, exact along lines BAND_STEP apart; along a line the
# worst point is at an end or where one cluster's rising distance meets another's falling one
def worst_second_distance(band, centres):
    west, south, east, north = band
    count = max(1, math.ceil((north - south) / BAND_STEP))
    worst = (-1.0, None)
    for j in range(count + 1):
        y = south + (north - south) * j / count
        vees = [(x, abs(y - centre_y)) for x, centre_y in centres]
        candidates = [west, east]
        for x_a, depth_a in vees:
            for x_b, depth_b in vees:
                x = (x_a + x_b + depth_b - depth_a) / 2
                if x_a <= x <= x_b and west <= x <= east:
                    candidates.append(x)
        for x in candidates:
            second = sorted(abs(x - centre_x) + depth for centre_x, depth in vees)[1]
            if second > worst[0]:
                worst = (second, (x, y))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", help="table of the spares that a metal change uses")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros, sites = read_lefs(tcl_list(settings["cell_lefs"]))
        table = read_table(args.table)
        layout = read_def(args.def_file)
        chains = read_chains(args.chains)
        used = read_used(args.used) if args.used else None
        unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in macros})
        if unknown:
            raise Unreadable(f"no LEF macro for {', '.join(unknown[:5])}")
    except (OSError, Unreadable) as error:
        print(f"spare check: {error}")
        print("FAIL")
        return 1
    failures = []
    netlist = Netlist(layout, macros)
    components = layout["components"]
    units = layout["units"]

    # grid and inventory of the settings
    grid = dict(zip(*[iter(tcl_list(settings["spare_grid"]))] * 2))
    inventory = Counter()
    words = tcl_list(settings["spare_cluster"])
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        inventory[(kind, master)] += int(count)
    if not grid or not inventory:
        failures.append(f"the settings give no spare grid or cluster (spare_grid '{settings['spare_grid']}')")
    if not table:
        failures.append(f"{args.table} lists no cells")
    if not layout["rows"]:
        failures.append(f"{args.def_file} has no rows")
    unknown = sorted({row["master"] for row in table if row["master"] not in macros})
    if unknown:
        failures.append(f"no LEF macro for {', '.join(unknown)} of the table")
        table = [row for row in table if row["master"] in macros]
    missing_sites = sorted({row[0] for row in layout["rows"] if row[0] not in sites})
    if missing_sites:
        failures.append(f"no LEF site {', '.join(missing_sites)}")
        layout["rows"] = [row for row in layout["rows"] if row[0] in sites]

    clusters = {}
    for row in table:
        clusters.setdefault(row["cluster"], []).append(row)
    for index, cells in sorted(clusters.items()):
        held = Counter((row["kind"], row["master"]) for row in cells)
        if held != inventory:
            extra = held - inventory
            short = inventory - held
            failures.append(f"cluster {index} holds {sum(held.values())} cells, "
                            f"{dict(extra) or 'none'} beyond the inventory and {dict(short) or 'none'} short of it")
    names = Counter(row["cell"] for row in table)
    for name, count in names.items():
        if count > 1:
            failures.append(f"{name} is listed {count} times in the table")

    # cells in place, as the table gives them
    present = {}
    for index, cells in sorted(clusters.items()):
        missing = 0
        for row in cells:
            component = components.get(row["cell"])
            if component is None:
                missing += 1
                continue
            present[row["cell"]] = row
            cell = row["cell"]
            if component["master"] != row["master"]:
                failures.append(f"{cell} is {component['master']}, not {row['master']} as in the table")
            if component["status"] != "FIXED":
                failures.append(f"{cell} is {component['status']}, not FIXED")
            if component["x"] is None:
                continue
            if (component["x"], component["y"]) != (round(row["x"] * units), round(row["y"] * units)):
                failures.append(f"{cell} stands at {component['x'] / units:.3f} {component['y'] / units:.3f}, "
                                f"not at {row['x']:.3f} {row['y']:.3f} as in the table")
            if component["orient"] != ORIENTS.get(row["orient"], row["orient"]):
                failures.append(f"{cell} has orientation {component['orient']}, "
                                f"not {ORIENTS.get(row['orient'], row['orient'])} as in the table")
        if missing:
            failures.append(f"cluster {index} ({cells[0]['region']}) has {missing} of its {len(cells)} cells "
                            f"missing from the DEF")
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in names)
    if unlisted:
        failures.append(f"{len(unlisted)} spare cells in the DEF are not in the table, "
                        f"{', '.join(unlisted[:3])}{' and more' if len(unlisted) > 3 else ''}")

    # cluster centres, from the cells' bounding box in the DEF
    boxes = {}
    for cell, row in present.items():
        component = components[cell]
        if component["x"] is None:
            continue
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["x"] / units, component["y"] / units
        box = boxes.setdefault(row["cluster"], [x, y, x + width, y + height])
        boxes[row["cluster"]] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    centres = {index: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for index, box in boxes.items()}

    # regions of the floorplan: the band above the SRAM row and the strips beside the SRAMs
    core = [math.inf, math.inf, -math.inf, -math.inf]
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        width, height = sites[site]
        core = [min(core[0], x / units), min(core[1], y / units),
                max(core[2], (x + (count_x - 1) * step_x) / units + width),
                max(core[3], (y + (count_y - 1) * step_y) / units + height)]
    sram_master = settings["sram_master"]
    srams = sorted((c["x"] / units, c["x"] / units + macros[sram_master]["size"][0],
                    c["y"] / units + macros[sram_master]["size"][1])
                   for c in components.values() if c["master"] == sram_master and c["x"] is not None)
    band = strips = None
    if not srams:
        failures.append(f"no {sram_master} in the DEF to find the regions from")
    elif layout["rows"]:
        sram_top = max(top for _, _, top in srams)
        band = (core[0], sram_top, core[2], core[3])
        edges = [core[0]] + [edge for west, east, _ in srams for edge in (west, east)] + [core[2]]
        strips = [(edges[k], core[1], edges[k + 1], sram_top) for k in range(0, len(edges), 2)]
    if band and grid:
        placed = Counter()
        for index, box in sorted(boxes.items()):
            region = clusters[index][0]["region"]
            inside = [name for name, area in [("north band", band)] + [(f"strip {k}", strip)
                                                                    for k, strip in enumerate(strips)]
                      if area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]]
            if not inside:
                failures.append(f"cluster {index} ({region}) lies in no single region")
                continue
            placed[inside[0]] += 1
            if (inside[0] == "north band") != region.startswith("north"):
                failures.append(f"cluster {index} ({region}) lies in the {inside[0]}")
        expected = {"north band": int(grid.get("north_rows", 0)) * int(grid.get("north_columns", 0))}
        expected.update((f"strip {k}", int(grid.get("strip_clusters", 0))) for k in range(len(strips)))
        for name, count in expected.items():
            if placed[name] != count:
                west, _, east, _ = band if name == "north band" else strips[int(name.split()[1])]
                failures.append(f"the {name} ({west:.2f} to {east:.2f} um) holds {placed[name]} clusters, "
                                f"the grid gives {count}")
        if len(clusters) != sum(expected.values()):
            failures.append(f"the table lists {len(clusters)} clusters, the grid gives {sum(expected.values())}")

    # grid points again from the core, the SRAMs and their pairs, against the table's targets
    points = []
    sram_boxes = []
    for name, component in components.items():
        if component["master"] != sram_master or component["x"] is None:
            continue
        width, height = macros[sram_master]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        sram_boxes.append((component["x"], component["y"], component["x"] + round(width * units),
                           component["y"] + round(height * units), name))
    channel_names = set()
    paired = []
    for pair in tcl_list(settings["sram_pairs"]):
        for position, pattern in enumerate(tcl_list(pair)):
            found = [box[4] for box in sram_boxes if fnmatch.fnmatchcase(box[4], pattern)]
            if len(found) != 1:
                failures.append(f"SRAM pattern {pattern} matches {len(found)} instances of {sram_master}")
            elif position == 0:
                channel_names.add(found[0])
            paired += found
    if sorted(paired) != sorted(box[4] for box in sram_boxes):
        failures.append(f"the SRAM pairs {' '.join(paired)} do not cover the instances of {sram_master}")
    if sram_boxes and layout["rows"] and grid:
        core_units = [math.inf, math.inf, -math.inf, -math.inf]
        for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
            width, height = (round(size * units) for size in sites[site])
            core_units = [min(core_units[0], x), min(core_units[1], y),
                          max(core_units[2], x + (count_x - 1) * step_x + width),
                          max(core_units[3], y + (count_y - 1) * step_y + height)]
        points = grid_points(core_units, sram_boxes, channel_names, grid)
    matched = 0
    for index, cells in sorted(clusters.items()) if points else []:
        if not 0 <= index < len(points):
            failures.append(f"cluster {index} is not among the {len(points)} grid points")
            continue
        region, x, y = points[index]
        for row in cells:
            if (row["region"], round(row["target_x"] * units), round(row["target_y"] * units)) != (region, x, y):
                failures.append(f"cluster {index} has grid point {row['target_x']:.3f} {row['target_y']:.3f} "
                                f"({row['region']}) in the table, the DEF and the settings give "
                                f"{x / units:.3f} {y / units:.3f} ({region})")
                break
        else:
            matched += 1

    # the search starts from the sites that centre a cluster on its grid point, at most half a site and half a
    # row off, and takes the nearest place where no cell meets a fixed cell. Near the grid points the only fixed
    # cells are taps, in columns farther apart than a cluster is wide, and a shift of half the cluster's width
    # and a tap's width clears a column, so the nearest free place is no farther.
    shift_limit = worst_shift = None
    if points and inventory:
        site_width, row_height = sites[layout["rows"][0][0]]
        width = cluster_width(words, macros, int(settings["spare_cluster_rows"]), units) / units
        shift_limit = site_width / 2 + row_height / 2 + width / 2 + macros[settings["tap_cell"]]["size"][0]
        for index, (centre_x, centre_y) in sorted(centres.items()):
            if not 0 <= index < len(points):
                continue
            region, x, y = points[index]
            shift = abs(centre_x - x / units) + abs(centre_y - y / units)
            if worst_shift is None or shift > worst_shift[0]:
                worst_shift = (shift, index)
            if shift > shift_limit + 1e-9:
                failures.append(f"cluster {index} ({region}) stands {shift:.2f} um from its grid point "
                                f"{x / units:.3f} {y / units:.3f}, limit {shift_limit:.2f}")

    # distances
    site_worst = band_worst = (None, None)
    if centres and layout["rows"]:
        site_worst = worst_site_distance(layout["rows"], sites, list(centres.values()), units)
        if site_worst[0] > SITE_LIMIT:
            failures.append(f"the site at {site_worst[1][0]:.3f} {site_worst[1][1]:.3f} is "
                            f"{site_worst[0]:.2f} um from the nearest cluster, limit {SITE_LIMIT:g}")
    if band and len(centres) >= 2:
        band_worst = worst_second_distance(band, list(centres.values()))
        if band_worst[0] > BAND_LIMIT:
            failures.append(f"the north band point {band_worst[1][0]:.3f} {band_worst[1][1]:.3f} is "
                            f"{band_worst[0]:.2f} um from its second cluster, limit {BAND_LIMIT:g}")
    elif band:
        failures.append(f"{len(centres)} clusters in the DEF, too few for the north band's second cluster")

    # tie-low cells hold the inputs, gate outputs stay open
    flops = [row for row in table if row["cell"] in present
             and any(pin["use"] == "CLOCK" for pin in macros[row["master"]]["pins"].values())]
    unused = "" if used is None else ", and the used table does not list it"
    for index, cells in sorted(clusters.items()):
        cluster_cells = {row["cell"] for row in cells}
        here = [row for row in cells if row["cell"] in present]
        if not here:
            continue
        ties = [row for row in here if not signal_pins(macros[row["master"]], "INPUT")
                and signal_pins(macros[row["master"]], "OUTPUT")]
        if len(ties) != 1:
            failures.append(f"cluster {index} has {len(ties)} tie cells in the DEF")
            continue
        tie = ties[0]["cell"]
        if used is not None and tie in used:
            failures.append(f"{tie} is the tie cell of cluster {index}, which the used table lists as used")
        tie_net = layout["pin_net"].get((tie, signal_pins(macros[ties[0]["master"]], "OUTPUT")[0]))
        if tie_net is None:
            failures.append(f"{tie} drives no net")
        else:
            for inst, pin in layout["nets"][tie_net]:
                if inst not in cluster_cells:
                    failures.append(f"tie net {tie_net} of cluster {index} also holds {describe((inst, pin))}")
        for row in here:
            if row is ties[0]:
                continue
            cell = row["cell"]
            macro = macros[row["master"]]
            sequential = row in flops
            listed = used is not None and cell in used
            for pin in (["D"] if sequential else signal_pins(macro, "INPUT")):
                net = layout["pin_net"].get((cell, pin))
                if listed and (net is None or net == tie_net):
                    failures.append(f"{cell} {pin} is {'still on the tie net ' + net if net else 'on no net'}, "
                                    f"though the used table lists {cell} as used")
                elif not listed and (net is None or net != tie_net):
                    failures.append(f"{cell} {pin} is on {f'net {net}' if net else 'no net'}, "
                                    f"not on the tie net {tie_net or 'of ' + tie}{unused}")
            if sequential or listed:
                continue
            for pin in signal_pins(macro, "OUTPUT"):
                net = layout["pin_net"].get((cell, pin))
                if net is not None and len(layout["nets"][net]) > 1:
                    failures.append(f"{cell} {pin} drives net {net} with {len(layout['nets'][net]) - 1} other pins"
                                    f"{unused}")

    # the clusters nearest the centre of the port clock's registers, as the spare step chose them before the
    # spare flops existed
    core_clock, port_clock = tcl_list(settings["chain_clocks"])
    port_count = int(settings["spare_port_clock_clusters"])
    registers = [(component["x"], component["y"]) for name, component in components.items()
                 if not name.startswith("spare_") and component["x"] is not None
                 and macros[component["master"]]["pins"].get("CLK", {}).get("use") == "CLOCK"
                 and netlist.clock_port((name, "CLK")) == port_clock]
    port_clusters = register_centre = None
    if not registers:
        failures.append(f"no register on {port_clock} in the DEF to choose the {port_clock} clusters by")
    elif len(points) > port_count:
        register_centre = (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))
        distances = [abs(x - register_centre[0]) + abs(y - register_centre[1]) for _, x, y in points]
        nearest = sorted(range(len(points)), key=lambda index: distances[index])
        port_clusters = sorted(nearest[:port_count])
        margin = (distances[nearest[port_count]] - distances[nearest[port_count - 1]]) / units

    # flop clocks and scan enable
    cluster_clocks = {}
    flop_ports = {}
    for row in flops:
        cell, clock = row["cell"], row["clock"]
        cluster_clocks.setdefault(row["cluster"], set()).add(clock)
        end, passed, problem = netlist.source((cell, "CLK"), inverters=True)
        if end and end[0] == "PIN":
            flop_ports.setdefault(row["cluster"], set()).add(end[1])
        if clock not in (core_clock, port_clock):
            failures.append(f"{cell} has clock '{clock}' in the table")
            continue
        if problem:
            failures.append(f"{cell} CLK {problem}")
        elif end != ("PIN", clock):
            gate = end[0] != "PIN" and (CLOCK_GATE.match(netlist.master_name(end[0])) or
                                        "GCLK" in netlist.master(end[0])["pins"])
            failures.append(f"{cell} CLK comes from {'clock gate ' if gate else ''}{describe(end)}, not port {clock}")
        end, passed, problem = netlist.source((cell, "SE"))
        if problem:
            failures.append(f"{cell} SE {problem}")
        elif end != ("PIN", settings["scan_enable_port"]):
            failures.append(f"{cell} SE comes from {describe(end)}, not port {settings['scan_enable_port']} "
                            f"through buffers")
    on_port = sorted(index for index, clocks in cluster_clocks.items() if port_clock in clocks)
    for index, clocks in sorted(cluster_clocks.items()):
        if len(clocks) > 1:
            failures.append(f"the flops of cluster {index} are on {' and '.join(sorted(clocks))}")
    if len(on_port) != port_count:
        failures.append(f"{len(on_port)} clusters have their flops on {port_clock}, "
                        f"the settings give {settings['spare_port_clock_clusters']}")
    for index, ports in sorted(flop_ports.items()) if port_clusters is not None else []:
        expected = port_clock if index in port_clusters else core_clock
        if ports != {expected}:
            failures.append(f"the flops of cluster {index} are on {' and '.join(sorted(ports))}, not {expected}, "
                            f"since the clusters nearest the {port_clock} registers are "
                            f"{' and '.join(str(index) for index in port_clusters)}")
    if not flops:
        failures.append("no spare flops in the DEF")

    # scan chains
    positions = {}
    for chain in chains:
        if chain["length"] != len(chain["members"]):
            failures.append(f"chain {chain['index']} says length {chain['length']} and lists {len(chain['members'])}")
        for position, member in enumerate(chain["members"]):
            positions.setdefault(member, []).append((chain, position))
    if not chains:
        failures.append(f"{args.chains} holds no chains")
    core_count = int(settings["core_chain_count"])
    stitched = 0
    for row in flops:
        cell, clock = row["cell"], row["clock"]
        found = positions.get(cell, [])
        if not found:
            failures.append(f"{cell} is in no scan chain")
            continue
        if len(found) > 1:
            failures.append(f"{cell} is in {len(found)} scan chains")
            continue
        chain, position = found[0]
        index = chain["index"]
        if chain["clock"] != clock or (index < core_count) != (clock == core_clock) or index > core_count:
            failures.append(f"{cell} is in chain {index} on {chain['clock']}, not in a chain of {clock}")
            continue
        members = chain["members"]
        expected = ("PIN", chain["in"]) if position == 0 else (members[position - 1], "QN")
        end, passed, problem = netlist.source((cell, "SI"))
        if problem or end != expected:
            failures.append(f"{cell} SI {problem or 'comes from ' + describe(end)}, not {describe(expected)} "
                            f"through buffers (chain {index}, position {position})")
            continue
        # a used flop's output also drives the change's loads
        reached = netlist.sinks((cell, "QN"))
        listed = used is not None and cell in used
        if position + 1 < len(members):
            good = (members[position + 1], "SI") in reached if listed else reached == [(members[position + 1], "SI")]
            target = f"{members[position + 1]} SI"
        else:
            gates = [sink[0] for sink in reached if sink[0] != "PIN"] if listed or len(reached) == 1 else []
            good = False
            for gate in gates:
                outputs = signal_pins(netlist.master(gate), "OUTPUT")
                good = good or len(outputs) == 1 and netlist.sinks((gate, outputs[0])) == [("PIN", chain["out"])]
            target = f"the output gate of port {chain['out']}"
        if not good:
            failures.append(f"{cell} QN reaches {', '.join(describe(sink) for sink in reached) or 'nothing'}, "
                            f"not {'' if listed else 'only '}{target} (chain {index}, position {position})")
            continue
        stitched += 1

    # spares that a metal change uses
    if used is not None:
        spare_rows = {row["cell"]: row for row in table}
        for cell, entry in sorted(used.items()):
            row = spare_rows.get(cell)
            if row is None:
                failures.append(f"{cell} of the used table is not in the spare table")
                continue
            if cell not in components:
                failures.append(f"{cell} of the used table is not in the DEF")
            if (entry["master"], entry["cluster"]) != (row["master"], row["cluster"]):
                failures.append(f"{cell} is {entry['master']} of cluster {entry['cluster']} in the used table, "
                                f"{row['master']} of cluster {row['cluster']} in the spare table")

    # summary
    area = sum(macros[row["master"]]["size"][0] * macros[row["master"]]["size"][1] for row in present.values())
    kinds = Counter((row["kind"], row["master"]) for row in present.values())
    flop_clocks = Counter(row["clock"] for row in flops)
    print(f"spare cells of {args.def_file}, table {args.table}")
    print(f"  {'clusters':<34} {len(boxes):>8}   of {len(clusters)} in the table")
    print(f"  {'cells':<34} {len(present):>8}   of {len(table)} in the table")
    for (kind, master), count in kinds.most_common():
        print(f"    {kind:<6} {master:<25} {count:>8}")
    print(f"  {'area':<34} {area:>8.1f}   um2")
    if site_worst[0] is not None:
        print(f"  {'worst site distance':<34} {site_worst[0]:>8.2f}   um, limit {SITE_LIMIT:g}, "
              f"site at {site_worst[1][0]:.3f} {site_worst[1][1]:.3f}")
    if band_worst[0] is not None:
        print(f"  {'worst second cluster, north band':<34} {band_worst[0]:>8.2f}   um, limit {BAND_LIMIT:g}, "
              f"at {band_worst[1][0]:.3f} {band_worst[1][1]:.3f}")
    for clock in (core_clock, port_clock):
        print(f"  {'flops on ' + clock:<34} {flop_clocks[clock]:>8}")
    print(f"  {'flops in chains':<34} {stitched:>8}   of {len(flops)}")
    print(f"  {'grid points as in the table':<34} {matched:>8}   of {len(points)} from the DEF and the settings")
    if worst_shift is not None:
        print(f"  {'largest shift from a grid point':<34} {worst_shift[0]:>8.2f}   um, limit {shift_limit:.2f}, "
              f"cluster {worst_shift[1]}")
    if port_clusters is not None:
        print(f"  {'clusters on ' + port_clock:<34} {' '.join(str(index) for index in port_clusters):>8}   "
              f"nearest the centre {register_centre[0] / units:.3f} {register_centre[1] / units:.3f} of "
              f"{len(registers)} registers, the next {margin:.2f} um farther")
    if used is not None:
        used_flops = {cell for cell in used if cell in present and present[cell] in flops}
        print(f"  {'spares used':<34} {len(used):>8}   of {len(present)}, {len(used_flops)} of them flops, "
              f"table {args.used}")
        by_cluster = {}
        for cell, entry in used.items():
            by_cluster.setdefault(present[cell]["cluster"] if cell in present else entry["cluster"], []).append(cell)
        for index, cells in sorted(by_cluster.items()):
            flop_count = len(used_flops.intersection(cells))
            region = clusters[index][0]["region"] if index in clusters else "not in the table"
            print(f"    cluster {index:<3} {region:<21} {len(cells) - flop_count:>8} gates {flop_count:>3} flops")
    print(f"distances are Manhattan, from the centre of a site (or a north band point, or a grid point) to the centre "
          f"of a cluster's cell bounding box; the north band on lines {BAND_STEP} um apart")
    for failure in failures:
        print(failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
