#!/usr/bin/env python3

import argparse
import gzip
import re
import sys


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def netlist_cells(path):
    text = open(path).read()
    return sorted(set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, re.M)))


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = None
        in_ff = False
        with opener(path, "rt") as liberty:
            for line in liberty:
                stripped = line.strip()
                if depth == 1 and stripped.startswith("cell ("):
                    name = stripped[6:stripped.index(")")].strip('"')
                    cell = {"pins": {}, "ff": None, "gate": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None:
                    if depth == 2 and stripped.startswith("pin ("):
                        pin = cell["pins"].setdefault(stripped[5:stripped.index(")")].strip('"'), {})
                    elif depth == 2 and stripped.startswith("ff ("):
                        cell["ff"] = {"state": stripped[4:stripped.index(",")].strip()}
                        in_ff = True
                    elif depth == 2 and stripped.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = stripped.split(":")[1].strip(' ";')
                    elif depth == 2 and stripped.startswith(("latch (", "statetable")) and cell["gate"] is None:
                        cell["gate"] = "unsupported"
                    elif depth == 3 and in_ff and ":" in stripped:
                        key, value = [part.strip() for part in stripped.split(":", 1)]
                        cell["ff"][key] = value.strip('";')
                    elif depth == 3 and pin is not None and ":" in stripped:
                        key, value = [part.strip() for part in stripped.split(":", 1)]
                        if key in ("direction", "function", "state_function"):
                            pin[key] = value.strip('";')
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                    in_ff = False
                if depth <= 1:
                    cell = None
    return cells


def expression(function, cell):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[\w)]\s+[\w(~]", text) or re.search(r"[^\w\s~&|^()]", text):
        fail(f"{cell}: unparsed Liberty function '{function}'")
    return text


def cell_model(name, cell):
    inputs = sorted(pin for pin, info in cell["pins"].items() if info.get("direction") == "input")
    outputs = sorted(pin for pin, info in cell["pins"].items() if info.get("direction") == "output")
    ports = [f"    input  logic {pin}" for pin in inputs] + [f"    output logic {pin}" for pin in outputs]
    lines = [f"module {name} ("] + [",\n".join(ports)] + [");"]
    if cell["ff"]:
        state = cell["ff"]["state"]
        clock = cell["ff"].get("clocked_on", "")
        if not re.fullmatch(r"!?\w+", clock) or set(cell["ff"]) - {"state", "clocked_on", "next_state", "power_down_function"}:
            fail(f"{name}: unsupported flop {cell['ff']}")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"    logic {state};",
                  f"    always_ff @({edge} {clock.lstrip('!')}) {state} <= {expression(cell['ff']['next_state'], name)};"]
    elif cell["gate"] == "latch_posedge_precontrol":
        if set(inputs) != {"CLK", "ENA", "SE"}:
            fail(f"{name}: unexpected clock gate pins {inputs}")
        lines += ["    logic IQ;", "    always_latch if (!CLK) IQ = ENA | SE;"]
    elif cell["gate"]:
        fail(f"{name}: unsupported sequential cell ({cell['gate']})")
    for pin in outputs:
        function = cell["pins"][pin].get("function", cell["pins"][pin].get("state_function"))
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"    assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(netlist, liberty, output_path):
    used = netlist_cells(netlist)
    library = liberty_cells(liberty, set(used))
    missing = [cell for cell in used if cell not in library]
    if missing:
        fail(f"{', '.join(missing)} in no Liberty file given")
    text = "".join(cell_model(cell, library[cell]) for cell in used)
    with open(output_path, "w") as output:
        output.write(text)
    return len(used)


def main():
    parser = argparse.ArgumentParser(description="simulation models of a netlist's cells from their Liberty functions")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()
    count = write_models(options.netlist, options.liberty, options.output)
    print(f"{count} cell models in {options.output}")


if __name__ == "__main__":
    main()
