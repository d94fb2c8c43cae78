#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

SETTINGS_NAMES = [
    "target_utilization", "aspect_ratio", "sram_master", "sram_pairs", "pin_groups",
    "routing_layers", "core_chain_count", "chain_clocks", "cell_lefs", "tap_cell", "scan_chain_file", "filler_cells",
]
# settings that only some outlines give
OPTIONAL_SETTINGS_NAMES = ["max_core_rows", "frozen_core"]


ROW_HEIGHT = 0.27
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew", "input", "output",
                   "hold", "clkbuf", "clkload", "fanout", "buffer", "gate_")


def read_settings(path):
    lines = [f"source {path}"]
    for name in SETTINGS_NAMES:
        lines.append('puts "%s\\t[regsub -all {\\s+} [set %s] { }]"' % (name, name))
    for name in OPTIONAL_SETTINGS_NAMES:
        lines.append('if {[info exists %s]} { puts "%s\\t[regsub -all {\\s+} [set %s] { }]" }' % (name, name, name))
    script = "\n".join(lines) + "\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    return settings


def tcl_list(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif fields[:1] == ["SIZE"] and name:
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        height = int(count_y) * int(step_y) / units if int(count_y) > 1 else 0.27
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, height))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins.setdefault(match.group(1).replace("\\", ""), []).append({
            "layers": layers,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                blockages.append([int(v) / units for v in box])
    return die, rows, components, pins, blockages


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["chain"]:
            chains.append({"index": int(fields[1]), "clock": fields[3], "members": []})
        elif fields and chains:
            chains[-1]["members"].append(fields[0])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/cuckoo_reg.limits.toml")
    parser.add_argument("--chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    failures = []
    die, rows, components, pins, blockages = read_def(args.def_file)
    sizes = lef_sizes(tcl_list(settings["cell_lefs"]))

    # outline and utilization
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] for r in rows)]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    target_aspect = float(settings["aspect_ratio"])
    if abs(aspect - target_aspect) > 0.01 * target_aspect:
        failures.append(f"aspect {aspect:.3f}, target {target_aspect}")
    if core_width < core_height:
        failures.append("the long side does not run west to east")
    # starting utilization: the scan netlist and the SRAMs, without taps, fill and the placer's repair cells
    left_out = {settings["tap_cell"], *tcl_list(settings["filler_cells"])}
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for name, c in components.items()
               if c["master"] not in left_out and not name.startswith(REPAIR_PREFIXES))
    utilization = used / (core_width * core_height)
    target_utilization = float(settings["target_utilization"])
    if abs(utilization - target_utilization) > 0.01:
        failures.append(f"utilization {100 * utilization:.1f}%, target {100 * target_utilization:.0f}%")

    # SRAMs: a row along the south edge, mirrored pairs facing their channels, keep-outs
    sram_master = settings["sram_master"]
    sram_width, sram_height = sizes[sram_master]
    srams = {name: c for name, c in components.items() if c["master"] == sram_master}
    pairs = []
    for pair in tcl_list(settings["sram_pairs"]):
        names = []
        for pattern in tcl_list(pair):
            found = [name for name in srams if fnmatch.fnmatchcase(name, pattern)]
            if len(found) != 1:
                failures.append(f"SRAM pattern {pattern} matches {len(found)} instances")
            names.append(found[0] if found else pattern)
        pairs.append(names)
    named = sorted(name for pair in pairs for name in pair)
    if sorted(srams) != named:
        failures.append(f"SRAM instances {sorted(srams)} differ from the pairs {named}")
    for west, east in pairs:
        if west not in srams or east not in srams:
            continue
        for name, orient in ((west, "FN"), (east, "N")):
            sram = srams[name]
            if sram["status"] != "FIXED":
                failures.append(f"{name} is not fixed")
            if sram["orient"] != orient:
                failures.append(f"{name} has orientation {sram['orient']}, not {orient}")
            if abs(sram["y"] - core[1]) > 1e-6:
                failures.append(f"{name} is not flush with the south core edge")
            if not sram["halo"]:
                failures.append(f"{name} has no halo")
            box = (sram["x"], sram["y"], sram["x"] + sram_width, sram["y"] + sram_height)
            if not any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in blockages):
                failures.append(f"{name} has no placement blockage over it")
        channel = srams[east]["x"] - (srams[west]["x"] + sram_width)
        if channel < 12.0:
            failures.append(f"channel between {west} and {east} is {channel:.2f} um")
    order = [srams[pair[0]]["x"] for pair in pairs if pair[0] in srams]
    if order != sorted(order):
        failures.append("SRAM pairs are not in order from west to east")

    # pins
    edges = dict(zip(*[iter(tcl_list(settings["pin_groups"]))] * 2))
    def edge_of(pin):
        distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                     "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] < 1.0 else "inside"
    for name, shapes in pins.items():
        if shapes[0]["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        expected = [edge for edge, patterns in edges.items()
                    if any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in tcl_list(patterns))]
        if name == "clk":
            expected = ["top"]
            if abs(shapes[0]["x"] - (die[0] + die[2]) / 2) > 0.1 * (die[2] - die[0]):
                failures.append("clk is not near the middle of the north edge")
        if not expected:
            failures.append(f"pin {name} belongs to no edge")
        elif edge_of(shapes[0]) != expected[0]:
            failures.append(f"pin {name} is on the {edge_of(shapes[0])} edge, not {expected[0]}")

    # the outline that the floorplan plans: its row cap and frozen core
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    row_count = round(core_height / ROW_HEIGHT)
    if "max_core_rows" in settings and row_count > int(settings["max_core_rows"]):
        failures.append(f"{row_count} rows, the settings cap them at {settings['max_core_rows']}")
    if "frozen_core" in settings:
        frozen_width, frozen_height = (float(v) for v in tcl_list(settings["frozen_core"]))
        if abs(core_width - frozen_width) > 1e-3 or abs(core_height - frozen_height) > 1e-3:
            failures.append(f"core {core_width:.3f} x {core_height:.3f} um, "
                            f"the settings freeze {frozen_width:.3f} x {frozen_height:.3f} um")

    # layers
    limits = tomllib.load(open(args.limits, "rb")).get("routing", {})
    top_layer = settings["routing_layers"].split("-")[1]
    if top_layer != limits.get("top_layer"):
        failures.append(f"top routing layer {top_layer}, limit {limits.get('top_layer')}")
    def level(layer):
        return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
    for name, shapes in pins.items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                if shape["layers"] != [limits.get("top_supply_layer")] * len(shape["layers"]):
                    failures.append(f"supply pin {name} on {shape['layers']}, not {limits.get('top_supply_layer')}")
            elif any(level(layer) > level(top_layer) for layer in shape["layers"]):
                failures.append(f"pin {name} lies above {top_layer}")
    if not any(s["use"] == "POWER" for shapes in pins.values() for s in shapes):
        failures.append("no supply pins")

    # scan chains
    chain_file = args.chains or settings["scan_chain_file"]
    if not os.path.exists(chain_file):
        failures.append(f"no chain file {chain_file}")
    else:
        chains = read_chains(chain_file)
        core_count = int(settings["core_chain_count"])
        core_clock, port_clock = tcl_list(settings["chain_clocks"])
        clocks = [c["clock"] for c in chains]
        if clocks != [core_clock] * core_count + [port_clock]:
            failures.append(f"chain clocks {clocks}")
        lengths = [len(c["members"]) for c in chains[:core_count]]
        if lengths and max(lengths) - min(lengths) > 0.05 * max(lengths):
            failures.append(f"chain lengths {lengths} differ by more than 5%")
        seen = set()
        for chain in chains:
            if not chain["members"]:
                failures.append(f"chain {chain['index']} is empty")
                continue
            if ".stage1" in chain["members"][-1]:
                failures.append(f"chain {chain['index']} ends on {chain['members'][-1]}")
            for member in chain["members"]:
                if member in seen:
                    failures.append(f"{member} is in two chains")
                seen.add(member)
                if member not in components:
                    failures.append(f"chain member {member} is not in the layout")

    print(f"core {core_width:.2f} x {core_height:.2f} um, {row_count} rows, die area {die_area:.1f} um2, "
          f"aspect {aspect:.3f}, utilization {100 * utilization:.2f}%")
    for failure in failures[:40]:
        print(f"floorplan check failed: {failure}")
    if len(failures) > 40:
        print(f"floorplan check failed: {len(failures) - 40} more")
    if failures:
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
