#!/usr/bin/env python3

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from design_period import clock_period_ps, period_differs, period_line

DESIGN = "cuckoo_reg"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
PARTS = ["lef", "gds", "models", "timing"]
SLACK_TOLERANCE_PS = 2.0
MODEL_TOLERANCE_PS = 2.0
INPUT_SLEW_PS = 20
SRAM_NOTE = "estimate (SRAM typical view)"

# pin edges by the floorplan of the specification, first match wins
PIN_GROUPS = [
    ("pixel inputs", "west", ["trans_in_*", "refl_in_*"]),
    ("pixel outputs", "east", ["trans_out_*", "refl_out_*"]),
    ("clocks", "north", ["clk", "cfg_clk"]),
    ("resets", "north", ["rst_n", "cfg_rst_n"]),
    ("register port", "north", ["cfg_*"]),
    ("fit record", "north", ["fit_*"]),
    ("test", "north", ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# timing model against flat timing, by port group and figure
MODEL_GROUPS = [
    ("pixel inputs", "input", ["trans_in_*", "refl_in_*"]),
    ("fit_ready", "input", ["fit_ready"]),
    ("pixel outputs", "output", ["trans_out_*", "refl_out_*"]),
    ("fit record outputs", "output", ["fit_valid", "fit_data*"]),
]
FIGURES = {"input": [("setup", max), ("hold", max)], "output": [("clock to output, late", max),
                                                                ("clock to output, early", min)]}


class Check:
    def __init__(self):
        self.problems = []
        self.periods = []

    def fail(self, message):
        self.problems.append(message)
        print(f"  {message}")


def group_of(name, groups):
    for group in groups:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[-1]):
            return group
    return None


def run_sessions(sessions, threads):
    def run(session):
        command, environment, log = session
        with open(log, "w") as output:
            try:
                return subprocess.run(command, env=dict(os.environ, **environment), stdout=output,
                                      stderr=subprocess.STDOUT, timeout=1800).returncode
            except subprocess.TimeoutExpired:
                output.write("\ntimed out\n")
                return -1
    with ThreadPoolExecutor(max_workers=threads) as pool:
        return list(pool.map(run, sessions))


def read_table(path):
    rows = []
    if not os.path.isfile(path):
        return None
    for line in open(path):
        rows.append(line.rstrip("\n").split("\t"))
    if not rows or rows[-1] != ["end"]:
        return None
    return rows[:-1]


def netlist_ports(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")):]
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                   body, re.M):
        for name in names.split(","):
            name = name.strip()
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                ports[bit] = direction.upper()
    return ports


def die_of(def_path):
    units = None
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    return None


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                        ("north", y1 == height)) if touches]
    return edges[0] if len(edges) == 1 else ("corner" if edges else "inside")


def seq_liberty(work):
    # OpenSTA passes no clock edge through an ICG whose test enable is held at 1 while its clock arcs carry
    # this when condition; sign-off drops it from those arcs, and so do these copies
    directory = os.path.join(work, "liberty")
    os.makedirs(directory, exist_ok=True)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    for corner in CORNERS:
        for vt in ("LVT", "SLVT"):
            name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
            previous = ""
            with open(os.path.join(platform, name)) as source, open(os.path.join(directory, name), "w") as target:
                for line in source:
                    if line.strip() == 'when : "(ENA) + (!ENA * SE)";' and "timing_type : combinational" in previous:
                        previous = line
                        line = line[:len(line) - len(line.lstrip())] + "\n"
                    else:
                        previous = line
                    target.write(line)
    return directory


def part_lef(options, check):
    print(f"abstract {options.views}/{DESIGN}.lef in an empty trial top of the router")
    if not options.router:
        check.fail("no router command: run the check from the top Makefile")
        return None
    table = os.path.join(options.work, "lef.tsv")
    if os.path.exists(table):
        os.remove(table)
    log = os.path.join(options.work, "lef.log")
    environment = {"VIEWS_LEF": os.path.join(options.views, f"{DESIGN}.lef"), "OUTPUT": table, "WORK_DIR": options.work}
    status = run_sessions([(options.router.split() + ["checks/views_lef.tcl"], environment, log)], 1)[0]
    rows = read_table(table)
    if status != 0 or rows is None:
        check.fail(f"the router session failed, see {log}")
        return None

    pins, shapes = {}, {}
    block = None
    for row in rows:
        if row[0] == "block":
            block = (float(row[1]), float(row[2]), row[3], row[4])
        elif row[0] == "pin":
            pins[row[1]] = {"direction": row[2], "use": row[3], "box": tuple(float(value) for value in row[4:8])}
        elif row[0] == "shape":
            shapes.setdefault(row[1], []).append((row[2],) + tuple(float(value) for value in row[3:7]))
        else:
            check.fail(f"{table}: unparsed row {row}")
    die = die_of(os.path.join(options.layout, "final.def"))
    if block is None or die is None:
        check.fail("no block size from the router or no die area in final.def")
        return None
    width, height = block[0], block[1]
    print(f"  block {width:.3f} by {height:.3f} um, {block[2].lower()} at {block[3]}; die of final.def "
          f"{die[0]:.3f} by {die[1]:.3f} um")
    if (round(width, 3), round(height, 3)) != (round(die[0], 3), round(die[1], 3)):
        check.fail(f"block size {width:.3f} by {height:.3f} um is not the die's {die[0]:.3f} by {die[1]:.3f} um")

    ports = netlist_ports(os.path.join(options.views, f"{DESIGN}.v"))
    for name in sorted(set(ports) - set(pins)):
        check.fail(f"port {name} of the netlist has no pin in the abstract")
    for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
        check.fail(f"pin {name} of the abstract is no port of the netlist")
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use:
            check.fail(f"supply pin {name} is missing or not of use {use}")
        elif {shape[0] for shape in shapes.get(name, [])} != {"M9"}:
            check.fail(f"supply pin {name} is not on M9 alone")

    counts = {group[0]: [0, 0] for group in PIN_GROUPS}
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        group = group_of(name, PIN_GROUPS)
        if group is None:
            check.fail(f"pin {name} has no edge in the specification")
            continue
        if pin["direction"] != ports[name]:
            check.fail(f"pin {name} is {pin['direction']} in the abstract and {ports[name]} in the netlist")
        edge = edge_of(pin["box"], width, height)
        counts[group[0]][0] += 1
        if edge == group[1]:
            counts[group[0]][1] += 1
        else:
            check.fail(f"pin {name} is on the {edge} edge, not {group[1]}" if edge not in ("inside", "corner")
                       else f"pin {name} lies {edge}, not on the {group[1]} edge")
    print(f"  {'pins':<16} {'edge':<7} {'count':>6} {'on it':>6}")
    for name, edge, _ in PIN_GROUPS:
        print(f"  {name:<16} {edge:<7} {counts[name][0]:>6} {counts[name][1]:>6}")
    print(f"  supplies         M9      {sum(len(shapes.get(name, [])) for name in SUPPLIES):>6} straps")

    # the block owns M1 to M7, and the chip's supply crosses it on M8 and M9
    obstructions = lef_obstructions(os.path.join(options.views, f"{DESIGN}.lef"))
    for layer in [f"M{index}" for index in range(1, 8)]:
        if (0.0, 0.0, round(width, 3), round(height, 3)) not in obstructions.get(layer, []):
            check.fail(f"the abstract does not obstruct {layer} over the whole block")
    if obstructions.get("M9"):
        check.fail(f"the abstract obstructs M9 with {len(obstructions['M9'])} shapes beside the supply pins")
    covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in obstructions.get("M8", []))
    if not obstructions.get("M8") or covered >= 0.5 * width * height:
        check.fail(f"M8 is obstructed over {covered:.0f} of {width * height:.0f} um2, not by the supply straps alone")
    print(f"  obstructions     M1 to M7 whole, M8 {len(obstructions.get('M8', []))} straps "
          f"({covered / (width * height):.0%} of the block), M9 none")
    return {"width": width, "height": height, "pins": pins, "shapes": shapes}


def lef_obstructions(path):
    obstructions = {}
    layer = None
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(round(float(value), 3) for value in words[1:5]))
    return obstructions


def part_gds(options, check, abstract):
    print(f"layout {options.views}/{DESIGN}.gds against the abstract")
    if abstract is None:
        check.fail("no abstract to compare with")
        return
    try:
        import klayout.db as db
    except ImportError:
        check.fail("no klayout module in this Python")
        return
    technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
    mapping = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", open(technology).read()):
        mapping[name] = (int(layer), int(datatype))
    layout = db.Layout()
    layout.read(os.path.join(options.views, f"{DESIGN}.gds"))
    top = layout.cell(DESIGN)
    if top is None:
        check.fail(f"the GDS has no cell {DESIGN}")
        return

    def micron(box):
        return tuple(round(value * layout.dbu, 4) for value in (box.left, box.bottom, box.right, box.top))

    outline_layer = layout.find_layer(*mapping["DIEAREA"])
    outlines = [micron(shape.box) for shape in top.shapes(outline_layer).each()] if outline_layer is not None else []
    expected = (0.0, 0.0, round(abstract["width"], 4), round(abstract["height"], 4))
    print(f"  outline {outlines[0] if len(outlines) == 1 else outlines}, cell extent {micron(top.bbox())}")
    if outlines != [expected]:
        check.fail(f"outline {outlines} is not the abstract's {expected}")
    if micron(top.bbox()) != expected:
        check.fail(f"the cell's extent {micron(top.bbox())} is not the abstract's {expected}")

    found, labels = {}, {}
    for name, (layer, datatype) in mapping.items():
        if not name.endswith((".PIN", ".LABEL")):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        metal = name.split(".")[0]
        for shape in top.shapes(index).each():
            if name.endswith(".PIN") and shape.is_box():
                found.setdefault(shape.property(1), set()).add((metal,) + micron(shape.box))
            elif shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((metal, point.x * layout.dbu, point.y * layout.dbu))
    matched = 0
    for name in sorted(abstract["shapes"]):
        wanted = {(shape[0],) + tuple(round(value, 4) for value in shape[1:]) for shape in abstract["shapes"][name]}
        if found.get(name) != wanted:
            missing = sorted(wanted - found.get(name, set()))
            extra = sorted(found.get(name, set()) - wanted)
            check.fail(f"pin {name}: abstract shapes {missing[:2]} not in the GDS, GDS shapes {extra[:2]} not in the abstract")
            continue
        if not any(any(box[0] == metal and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in wanted)
                   for metal, x, y in labels.get(name, [])):
            check.fail(f"pin {name} has no label on its shapes in the GDS")
            continue
        matched += 1
    for name in sorted(set(found) - set(abstract["shapes"])):
        check.fail(f"pin {name} of the GDS is not in the abstract")
    print(f"  pins with equal shapes and a label: {matched} of {len(abstract['shapes'])}")


def wrapper(options):
    ports = netlist_ports(os.path.join(options.views, f"{DESIGN}.v"))
    buses = {}
    for name, direction in ports.items():
        base = name.split("[")[0]
        bit = int(name[len(base) + 1:-1]) if "[" in name else None
        buses.setdefault(base, [direction.lower(), []])[1].append(bit)
    lines = [f"module views_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits != [None] else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    path = os.path.join(options.work, "views_top.v")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return path


def part_models(options, check, liberty):
    print(f"timing models against flat timing of the final netlist with its SPEF, input slew {INPUT_SLEW_PS} ps, "
          f"loads as in constraints/func.sdc")
    top = wrapper(options)
    sessions, tables = [], {}
    for corner in CORNERS:
        for kind in ("model", "flat"):
            table = os.path.join(options.work, f"model_{kind}_{corner}.tsv")
            if os.path.exists(table):
                os.remove(table)
            environment = {"KIND": kind, "CORNER": corner, "VIEWS_DIR": options.views, "WRAPPER": top,
                           "SEQ_LIBERTY_DIR": liberty, "INPUT_SLEW": str(INPUT_SLEW_PS),
                           "CLOCK_PERIOD_PS": f"{options.design_period:.6f}", "OUTPUT": table}
            sessions.append((options.sta.split() + ["checks/views_model.tcl"], environment, table[:-3] + "log"))
            tables[kind, corner] = table
    statuses = run_sessions(sessions, options.threads)
    readings = {}
    for (key, table), status in zip(tables.items(), statuses):
        rows = read_table(table)
        if status != 0 or rows is None:
            check.fail(f"the {key[0]} session at {key[1]} failed, see {table[:-3]}log")
            return None
        readings[key] = {"ports": {row[1]: (row[0], row[2], row[3]) for row in rows if row[0] in ("input", "output")},
                         "sram": any(row == ["sram", "1"] for row in rows)}
        if not timed_period(check, f"the {key[0]} session at {key[1]}", rows):
            return None

    lines = []
    header = f"  {'corner':<6} {'ports':<19} {'figure':<23} {'flat':>8} {'model':>8} {'largest difference':>19}  port"
    print(header)
    for corner in CORNERS:
        model, flat = readings["model", corner], readings["flat", corner]
        for group, direction, patterns in MODEL_GROUPS:
            names = [name for name, row in flat["ports"].items() if group_of(name, [(patterns,)])]
            if not names:
                check.fail(f"no {group} in the flat timing at {corner}")
                continue
            for column, (figure, worst) in enumerate(FIGURES[direction]):
                values = []
                for name in names:
                    flat_value = flat["ports"][name][column + 1]
                    model_value = model["ports"].get(name, (None, "-", "-"))[column + 1]
                    if flat_value == "-" or model_value == "-":
                        check.fail(f"{corner} {name} {figure}: {flat_value} flat, {model_value} in the model")
                        continue
                    values.append((float(flat_value), float(model_value), name))
                if not values:
                    continue
                largest = max(values, key=lambda value: abs(value[1] - value[0]))
                difference = largest[1] - largest[0]
                note = f"  {SRAM_NOTE}" if flat["sram"] else ""
                line = (f"  {corner:<6} {group:<19} {figure:<23} {worst(value[0] for value in values):>8.1f} "
                        f"{worst(value[1] for value in values):>8.1f} {difference:>+19.2f}  {largest[2]}{note}")
                print(line)
                lines.append(line)
                if abs(difference) > MODEL_TOLERANCE_PS:
                    check.fail(f"{corner} {largest[2]} {figure}: the model gives {largest[1]:.1f} ps, flat timing "
                               f"{largest[0]:.1f} ps")
    with open(os.path.join(options.work, "models.txt"), "w") as output:
        output.write(header + "\n" + "\n".join(lines) + "\n")


def timed_period(check, session, rows):
    periods = [row[1] for row in rows if row[0] == "period" and len(row) == 2]
    try:
        check.periods.append(float(periods[0]))
    except (IndexError, ValueError):
        check.fail(f"{session} gave no period of clk")
        return False
    return True


def part_timing(options, check, liberty):
    print(f"hand-off netlist, SPEF and SDC in fresh timer sessions, against sign-off's worst slack in {options.report}")
    figures = {}
    if not os.path.isfile(options.report):
        check.fail(f"missing sign-off report {options.report}")
        return
    report = json.load(open(options.report))
    layout_def = os.path.join(options.layout, "final.def")
    # an ECO's report also holds the start layout's final.def, so the entry is found by its path
    recorded = {os.path.normpath(path): digest for path, digest in report.get("inputs", {}).items()}
    if recorded.get(os.path.normpath(layout_def)) != hashlib.sha256(open(layout_def, "rb").read()).hexdigest():
        check.fail(f"sign-off's report was not made on {layout_def}")
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if not isinstance(report.get("figures", {}).get(key), (int, float)):
                    check.fail(f"sign-off's report has no figure {key}")
                    return
                figures[mode, corner, side] = report["figures"][key] * 1000

    sessions, tables = [], {}
    for mode in MODES:
        for corner in CORNERS:
            table = os.path.join(options.work, f"timing_{mode}_{corner}.tsv")
            if os.path.exists(table):
                os.remove(table)
            environment = {"MODE": mode, "CORNER": corner, "VIEWS_DIR": options.views, "SEQ_LIBERTY_DIR": liberty,
                           "OUTPUT": table}
            sessions.append((options.sta.split() + ["checks/views_timing.tcl"], environment, table[:-3] + "log"))
            tables[mode, corner] = table
    statuses = run_sessions(sessions, options.threads)

    header = (f"  {'mode':<6} {'corner':<6} {'check':<6} {'sign-off':>9} {'hand-off':>9} {'difference':>11}  note")
    print(header)
    lines = []
    for (mode, corner), status in zip(tables, statuses):
        table = tables[mode, corner]
        log = table[:-3] + "log"
        rows = read_table(table)
        if status != 0 or rows is None:
            check.fail(f"the {mode} {corner} session failed, see {log}")
            continue
        text = open(log).read()
        between = text[text.find("constraints begin"):text.find("constraints end")]
        messages = [line for line in between.splitlines() if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line)]
        if "constraints begin" not in text or "constraints end" not in text:
            check.fail(f"{mode} {corner}: the constraints were not read, see {log}")
        for message in messages[:5]:
            check.fail(f"{mode} {corner}: reading {DESIGN}.{mode}.sdc: {message.strip()}")
        values = {row[0]: row[1:] for row in rows}
        # shift mode runs clk at the scan clock's period
        if mode == "func":
            timed_period(check, f"{mode} {corner}", rows)
        if values.get("unannotated", ["-"])[0] != "0":
            check.fail(f"{mode} {corner}: {values.get('unannotated', ['no count'])[0]} drivers of loaded nets "
                       f"without parasitics")
        for side, key in (("setup", "max"), ("hold", "min")):
            if key not in values:
                check.fail(f"{mode} {corner}: no {side} slack")
                continue
            slack = float(values[key][0])
            difference = slack - figures[mode, corner, side]
            note = SRAM_NOTE if values[key][1] == "1" else ""
            line = (f"  {mode:<6} {corner:<6} {side:<6} {figures[mode, corner, side]:>9.2f} {slack:>9.2f} "
                    f"{difference:>+11.2f}  {note}")
            print(line)
            lines.append(line)
            if abs(difference) > SLACK_TOLERANCE_PS:
                check.fail(f"{mode} {corner} {side} slack {slack:.2f} ps differs from sign-off's "
                           f"{figures[mode, corner, side]:.2f} ps by more than {SLACK_TOLERANCE_PS:.0f} ps")
    with open(os.path.join(options.work, "timing.txt"), "w") as output:
        output.write(header + "\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="reads the hand-off views back as the chip level will")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--layout", default="build/layout")
    parser.add_argument("--report", default="build/signoff/full/report.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--router", default="", help="the router's command line, which runs a Tcl script")
    parser.add_argument("--sta", default="sta -no_splash -threads 1 -exit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--parts", default=",".join(PARTS))
    options = parser.parse_args()
    start = time.time()
    check = Check()
    parts = options.parts.split(",")
    for part in parts:
        if part not in PARTS:
            check.fail(f"unknown part {part}")
    for name in [f"{DESIGN}.lef", f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}.spef", f"{DESIGN}.func.sdc",
                 f"{DESIGN}.shift.sdc"] + [f"{DESIGN}_{corner}.lib" for corner in CORNERS]:
        if not os.path.isfile(os.path.join(options.views, name)):
            check.fail(f"missing view {os.path.join(options.views, name)}")
    if not os.path.isfile(os.path.join(options.layout, "final.def")):
        check.fail(f"missing layout {os.path.join(options.layout, 'final.def')}")
    if "FLOW_HOME" not in os.environ:
        check.fail("FLOW_HOME is not set")
    try:
        options.design_period = clock_period_ps(options.design)
    except ValueError as error:
        check.fail(str(error))
    if check.problems:
        print("FAIL")
        sys.exit(1)
    os.makedirs(options.work, exist_ok=True)

    liberty = seq_liberty(options.work)
    abstract = None
    if "lef" in parts or "gds" in parts:
        abstract = part_lef(options, check)
    if "gds" in parts:
        part_gds(options, check, abstract)
    if "models" in parts:
        part_models(options, check, liberty)
    if "timing" in parts:
        part_timing(options, check, liberty)

    if check.periods:
        timed = max(check.periods, key=lambda period: abs(period - options.design_period))
        print(period_line("clk", timed, options.design, options.design_period))
        if period_differs(timed, options.design_period):
            check.fail("the views time clk at a period other than the design file's")

    left_out = [part for part in PARTS if part not in parts]
    if left_out:
        print(f"not run: {', '.join(left_out)}")
    print(f"run time {time.time() - start:.0f} s")
    if check.problems:
        print(f"{len(check.problems)} problems")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
