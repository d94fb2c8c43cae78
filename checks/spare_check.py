#!/usr/bin/env python3

import argparse
import csv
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
SETTINGS_NAMES = ["spare_grid", "spare_cluster", "spare_port_clock_clusters", "cell_lefs", "sram_master",
                  "chain_clocks", "core_chain_count", "scan_enable_port"]
TABLE_COLUMNS = ["cluster", "region", "target_x", "target_y", "cell", "kind", "master", "x", "y", "orient", "clock"]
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
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros, sites = read_lefs(tcl_list(settings["cell_lefs"]))
        table = read_table(args.table)
        layout = read_def(args.def_file)
        chains = read_chains(args.chains)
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
            for pin in (["D"] if sequential else signal_pins(macro, "INPUT")):
                net = layout["pin_net"].get((cell, pin))
                if net is None or net != tie_net:
                    failures.append(f"{cell} {pin} is on {f'net {net}' if net else 'no net'}, "
                                    f"not on the tie net {tie_net or 'of ' + tie}")
            if sequential:
                continue
            for pin in signal_pins(macro, "OUTPUT"):
                net = layout["pin_net"].get((cell, pin))
                if net is not None and len(layout["nets"][net]) > 1:
                    failures.append(f"{cell} {pin} drives net {net} with {len(layout['nets'][net]) - 1} other pins")

    # flop clocks and scan enable
    core_clock, port_clock = tcl_list(settings["chain_clocks"])
    cluster_clocks = {}
    for row in flops:
        cell, clock = row["cell"], row["clock"]
        cluster_clocks.setdefault(row["cluster"], set()).add(clock)
        if clock not in (core_clock, port_clock):
            failures.append(f"{cell} has clock '{clock}' in the table")
            continue
        end, passed, problem = netlist.source((cell, "CLK"), inverters=True)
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
    if len(on_port) != int(settings["spare_port_clock_clusters"]):
        failures.append(f"{len(on_port)} clusters have their flops on {port_clock}, "
                        f"the settings give {settings['spare_port_clock_clusters']}")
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
        reached = netlist.sinks((cell, "QN"))
        if position + 1 < len(members):
            good = reached == [(members[position + 1], "SI")]
            target = f"{members[position + 1]} SI"
        else:
            gate = reached[0][0] if len(reached) == 1 and reached[0][0] != "PIN" else None
            outputs = signal_pins(netlist.master(gate), "OUTPUT") if gate else []
            good = len(outputs) == 1 and netlist.sinks((gate, outputs[0])) == [("PIN", chain["out"])]
            target = f"the output gate of port {chain['out']}"
        if not good:
            failures.append(f"{cell} QN reaches {', '.join(describe(sink) for sink in reached) or 'nothing'}, "
                            f"not only {target} (chain {index}, position {position})")
            continue
        stitched += 1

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
    print(f"distances are Manhattan, from the centre of a site (or a north band point) to the centre of a cluster's "
          f"cell bounding box; the north band on lines {BAND_STEP} um apart")
    for failure in failures:
        print(failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
