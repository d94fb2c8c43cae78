#!/usr/bin/env python3
"""Finds the logic that ECO 1 adds to the routed layout: the new registers, the registers whose fan-in
cone in the new netlist reads a new register, and every gate of those cones. Registers are matched by
name; gates and nets of the new netlist are copied under new names. Writes a Tcl file of lists for the
ECO stage and a short report."""

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN_PAIR = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SYNTHESIZED = re.compile(r"^_\d+_$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_lef_pins(paths):
    """Pin directions and sequential or macro classes of every cell, from the LEF files."""
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs, inputs


def read_netlist(path):
    """Cells with their pin connections, and port directions, of a flat netlist, statement by statement."""
    cells = {}
    ports = {}
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        match = PORT.match(statement + ";")
        if match:
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith(("wire", "assign", "endmodule")):
            if statement.startswith("assign"):
                sys.exit(f"{path}: assign statements are not read ({statement[:60]})")
            continue
        match = CELL.match(statement)
        if not match:
            sys.exit(f"{path}: statement not read: {statement[:80]}")
        pins = {}
        for pin, net in PIN_PAIR.findall(match.group(3)):
            net = net.strip()
            if net:
                pins[pin] = unescape(net)
        cells[unescape(match.group(2))] = [match.group(1), pins]
    return cells, ports


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def gate_function(master):
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_S?L$", "", master)


def cone_keys(cells, ports, outputs, macros):
    """A key for each net: its gate's function and the keys of its inputs, down to registers, RTL cells
    and ports, which are known by name."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)
    keys = {}
    for net in driver:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in keys:
                continue
            source = driver.get(current)
            if source is None:
                keys[current] = ("port", current) if current in ports else ("open", current)
                continue
            name, pin = source
            master, pins = cells[name]
            if is_register(master) or master in macros or not SYNTHESIZED.match(name):
                keys[current] = ("cell", name, pin)
                continue
            inputs = sorted((input_pin, net_in) for input_pin, net_in in pins.items() if input_pin not in outputs[master])
            if expanded:
                keys[current] = hash((gate_function(master), pin, tuple((p, keys[n]) for p, n in inputs)))
                continue
            stack.append((current, True))
            stack.extend((net_in, False) for _, net_in in inputs if net_in not in keys)
    return driver, keys


def equal_gates(new_cells, new_ports, start_cells, start_ports, outputs, macros):
    _, start_keys = cone_keys(start_cells, start_ports, outputs, macros)
    known = set(start_keys.values())
    new_driver, new_keys = cone_keys(new_cells, new_ports, outputs, macros)
    return [new_driver[net][0] for net, key in new_keys.items()
            if net in new_driver and key in known and SYNTHESIZED.match(new_driver[net][0])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--start", help="synthesized netlist of the start layout, to count the gates that it has too")
    options = parser.parse_args()

    outputs, inputs = read_lef_pins(options.lef)
    new_cells, ports = read_netlist(options.new)
    layout_cells, _ = read_netlist(options.layout)
    layout_registers = {name for name, (master, _) in layout_cells.items() if is_register(master)}
    macros = set(options.macro)

    # drivers and loads of the new netlist
    driver = {}
    for name, (master, pins) in new_cells.items():
        if master not in outputs:
            sys.exit(f"cell {master} of {name} is not in the LEF files")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)

    # gates instantiated in the RTL keep their names in every synthesis, and the layout's own serve
    def instantiated(name):
        return not SYNTHESIZED.match(name) and name in layout_cells

    def combinational(name):
        master = new_cells[name][0]
        return not is_register(master) and master not in macros and not instantiated(name)

    new_registers = sorted(name for name, (master, _) in new_cells.items()
                           if is_register(master) and name not in layout_registers)
    new_register_set = set(new_registers)
    missing = sorted(name for name in layout_registers if name not in new_cells)
    if missing:
        sys.exit(f"{len(missing)} registers of the layout are not in the new netlist, such as {missing[0]}")

    # whether a net's fan-in cone reads a new register, through gates only
    reads_new = {}

    def gate_inputs(cell):
        master, pins = new_cells[cell]
        return [net for pin, net in pins.items() if pin not in outputs[master]]

    def leaf_value(net):
        source = driver.get(net)
        if source is None or source[0] == "port":
            return False
        if not combinational(source[0]):
            return source[0] in new_register_set
        return None

    def cone_reads_new(net):
        # depth first, each net settled once its gate's inputs are
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in reads_new:
                continue
            value = leaf_value(current)
            if value is not None:
                reads_new[current] = value
                continue
            cell = driver[current][0]
            if expanded:
                reads_new[current] = any(reads_new[net_in] for net_in in gate_inputs(cell))
                open_nets.discard(current)
                continue
            if current in open_nets:
                sys.exit(f"combinational loop through {cell}")
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((net_in, False) for net_in in gate_inputs(cell) if net_in not in reads_new)
        return reads_new[net]

    # endpoints: register and macro inputs other than clocks, and outputs
    clock_pins = {"CLK", "clk"}
    changed = []
    for name, (master, pins) in sorted(new_cells.items()):
        if combinational(name):
            continue
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin in clock_pins:
                continue
            if name in new_register_set or cone_reads_new(net):
                changed.append((name, pin, net))
    changed_outputs = [port for port, direction in ports.items() if direction == "output"
                       and port in driver and cone_reads_new(port)]
    if changed_outputs:
        sys.exit(f"output cones change too ({changed_outputs[0]}), which this script does not patch")

    # every gate of the changed cones
    patch = set()
    stack = [net for _, _, net in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None or source[0] == "port" or not combinational(source[0]):
            continue
        patch.add(source[0])
        master, pins = new_cells[source[0]]
        stack.extend(net_in for pin, net_in in pins.items() if pin not in outputs[master])

    # nets: those driven inside the patch are new, the rest are found in the layout by their driver
    names = {}

    def reference(net):
        source = driver.get(net)
        if source is None:
            sys.exit(f"net {net} has no driver in the new netlist")
        cell, pin = source
        if cell == "port":
            return ["port", pin]
        if cell in patch or cell in new_register_set:
            if net not in names:
                names[net] = f"{options.prefix}n{len(names)}"
            return ["new", names[net]]
        return ["pin", cell, pin]

    def tcl_list(items):
        return "{" + " ".join(tcl_word(item) for item in items) + "}"

    def tcl_word(item):
        if isinstance(item, list):
            return tcl_list(item)
        return "{" + item + "}"

    cell_lines = []
    pin_lines = []
    for name in sorted(patch):
        master, pins = new_cells[name]
        cell_lines.append(tcl_list([options.prefix + name.strip("_"), master, name]))
        for pin, net in sorted(pins.items()):
            pin_lines.append(tcl_list([options.prefix + name.strip("_"), pin, reference(net)]))
    register_lines = []
    for name in new_registers:
        master, pins = new_cells[name]
        register_lines.append(tcl_list([name, master]))
        for pin, net in sorted(pins.items()):
            if pin in clock_pins:
                continue
            pin_lines.append(tcl_list([name, pin, reference(net)]))
    rewire_lines = [tcl_list([name, pin, reference(net)]) for name, pin, net in changed
                    if name not in new_register_set]

    with open(options.tcl, "w") as out:
        out.write("# written by eco/cones.py\n")
        out.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n")
        out.write("set eco_registers {\n" + "\n".join(register_lines) + "\n}\n")
        out.write("set eco_pins {\n" + "\n".join(pin_lines) + "\n}\n")
        out.write("set eco_rewires {\n" + "\n".join(rewire_lines) + "\n}\n")

    # gates of the patch whose function of registers and ports the start netlist computes too: they are
    # copied all the same, and only counted here
    shared = 0
    if options.start:
        start_cells, start_ports = read_netlist(options.start)
        shared = len(patch & set(equal_gates(new_cells, ports, start_cells, start_ports, outputs, macros)))

    rewired = sorted({name for name, _, _ in changed if name not in new_register_set})
    masters = defaultdict(int)
    for name in patch:
        masters[new_cells[name][0]] += 1
    with open(options.report, "w") as out:
        out.write(f"new registers                {len(new_registers)}\n")
        out.write(f"changed registers            {len(rewired)}\n")
        out.write(f"gates of the changed cones   {len(patch)}\n")
        out.write(f"new nets                     {len(names)}\n")
        if options.start:
            out.write(f"gates the start has too      {shared}\n")
        for name in rewired:
            out.write(f"changed register  {name}\n")
        for name in new_registers:
            out.write(f"new register      {name}\n")
        for master, count in sorted(masters.items()):
            out.write(f"gate  {master:<28} {count}\n")
    print(f"cones: {len(new_registers)} new registers, {len(rewired)} changed registers, "
          f"{len(patch)} gates, {len(names)} new nets")


if __name__ == "__main__":
    main()
