#!/usr/bin/env python3
"""Share of clock cycles in which each register group of the design loads a new value.

A register group is one RTL register (instance path and register name) with all its bits. The bench's
workload run is simulated with a value dump of every register bit, and a group loads in cycle k when any of
its bits changes at rising clk edge k. Edges are counted from the dump's own clk. Whether a group is clock
gated is read from the synthesized netlist: its flops' clock pins are on the output of a clock gate.
"""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from collections import OrderedDict

MODELS = ["tb/cell_models.sv", "tb/fakeram_256x128_model.sv"]
BENCH_INSTANCE = "bench"


def register_groups(path):
    """Registers of the synthesis record by group: {group: [(bit, flop or None where synthesis removed it)]}."""
    groups = OrderedDict()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            source, fate, flop = fields[0], fields[1], fields[2]
            source = source.replace("/", ".")
            # generate scopes keep their index in the path, the register's own indexes follow its name
            group = re.sub(r"(\[\d+\])+$", "", source)
            groups.setdefault(group, []).append((source, flop if fate == "kept" else None))
    return groups


def gated_flops(netlist):
    """Flop instances whose clock pin is on a clock gate's output, and the gate of each."""
    text = open(netlist).read()
    gate_of_net = {}
    for match in re.finditer(r"ICGx\d+\w*\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.GCLK\(([^)]*)\)", match.group(2))
        if output:
            gate_of_net[output.group(1).strip()] = match.group(1).lstrip("\\").replace(".u_cell", "")
    gated = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\?\S+)\s*\(([^;]*?)\);", text, re.S):
        cell, name, pins = match.groups()
        if "DFF" not in cell and "SDF" not in cell:
            continue
        clock = re.search(r"\.CLK\(([^)]*)\)", pins)
        if clock and clock.group(1).strip() in gate_of_net:
            gated[name.lstrip("\\")] = gate_of_net[clock.group(1).strip()]
    return gated


def write_probes(path, groups, gates, lag_count):
    """Bench wrapper with one probe vector a group and one probe a clock gate's enable, dumped alone."""
    lines = ["module register_loads_bench #(", f"    parameter int LAG_COUNT = {lag_count}", ");", "",
             "    cuckoo_reg_tb #(.LAG_COUNT (LAG_COUNT)) " + BENCH_INSTANCE + " ();", ""]
    names = {}
    lines.append(f"    wire probe_clk = {BENCH_INSTANCE}.dut.clk;")
    for number, (group, bits) in enumerate(groups.items()):
        name = f"probe_{number}"
        names[group] = name
        # a streamed copy takes packed and unpacked registers alike, removed bits included
        lines.append(f"    wire [{len(bits) - 1}:0] {name} = {{>>{{{BENCH_INSTANCE}.dut.{group}}}}};")
    for number, gate in enumerate(gates):
        name = f"enable_{number}"
        names[gate] = name
        lines.append(f"    wire {name} = {BENCH_INSTANCE}.dut.{gate}.enable;")
    lines += ["", "    string dump_file;", "", "    initial begin",
              '        if (!$value$plusargs("register_dump=%s", dump_file)) begin',
              '            dump_file = "register_loads.vcd";', "        end",
              "        $dumpfile(dump_file);", "        $dumpvars(1, register_loads_bench);", "    end", "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return names


def read_dump(path, wanted, enables):
    """Rising clk edges, the edges at which each wanted variable changed, and those at which each enable was
    high. Every value that a timestamp holds belongs to the last rising edge up to that timestamp, and an
    enable is read as it stood before the edge."""
    codes = {}
    clock_code = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("$var"):
                fields = line.split()
                if fields[4] == "probe_clk":
                    clock_code = fields[3]
                elif fields[4] in wanted or fields[4] in enables:
                    codes.setdefault(fields[3], []).append(fields[4])
            elif line.startswith("$enddefinitions"):
                break
        if clock_code is None:
            raise SystemExit("the dump holds no clk")
        found = {name for names in codes.values() for name in names}
        missing = [label for name, label in list(wanted.items()) + list(enables.items()) if name not in found]
        if missing:
            raise SystemExit(f"the dump lacks {len(missing)} register groups or gates, the first {missing[0]}")

        edges = []
        changes = {name: [] for name in wanted}
        open_edges = {name: [] for name in enables}
        values = {}
        clock = None
        block = []

        def close(time):
            nonlocal clock
            rose = False
            for value, code in block:
                if code == clock_code:
                    rose = rose or (value == "1" and clock == "0")
                    clock = value
            if rose:
                for code, names in codes.items():
                    for name in names:
                        if name in enables and values.get(code) == "1":
                            open_edges[name].append(len(edges))
                edges.append(time)
            for value, code in block:
                if code == clock_code or code not in codes:
                    continue
                old = values.get(code)
                values[code] = value
                if old is not None and old != value and edges:
                    for name in codes[code]:
                        if name in changes:
                            changes[name].append(len(edges) - 1)
            block.clear()

        time = 0
        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                close(time)
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            block.append((value, code))
        close(time)
    for name in changes:
        changes[name] = sorted(set(changes[name]))
    return edges, changes, open_edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that runs WORK TOP SEED NAME=VALUE FILE...")
    parser.add_argument("--design", required=True, help="design file of the RTL that runs")
    parser.add_argument("--registers", required=True, help="register record of that RTL's synthesis")
    parser.add_argument("--netlist", required=True, help="that synthesis's netlist")
    parser.add_argument("--plusargs", default="+test=workload +seed=1 +expected=tests/cases/eco1")
    parser.add_argument("--window", nargs=2, type=int, default=[440, 3711], metavar=("FIRST", "LAST"),
                        help="first and last cycle of the window, by clk edge")
    parser.add_argument("--work", required=True)
    parser.add_argument("--dump", help="read this dump and run nothing")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    design = json.load(open(options.design))
    groups = register_groups(options.registers)
    gated = gated_flops(options.netlist)
    gates = sorted(set(gated.values()))
    names = write_probes(os.path.join(options.work, "register_loads_bench.sv"), groups, gates, 9)

    dump = options.dump or os.path.join(options.work, "register_loads.vcd")
    if not options.dump:
        period = design["clocks"][0]["period_ns"]
        seed = re.search(r"\+seed=(\d+)", options.plusargs).group(1)
        command = shlex.split(options.simulator) + [os.path.join(options.work, "image"), "register_loads_bench",
                                                    seed, "LAG_COUNT=9"]
        command += MODELS + design["files"] + design["bench"]["files"]
        command += [os.path.join(options.work, "register_loads_bench.sv")]
        command += options.plusargs.split() + [f"+period_ns={period}", f"+register_dump={dump}"]
        with open(os.path.join(options.work, "simulation.log"), "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        output = open(os.path.join(options.work, "simulation.log")).read().splitlines()
        if result.returncode != 0 or not output or output[-1].strip() != "BENCH PASS":
            print(f"the run failed, see {options.work}/simulation.log")
            print("FAIL")
            return 1

    edges, changes, open_edges = read_dump(dump, {names[group]: group for group in groups},
                                           {names[gate]: gate for gate in gates})
    first, last = options.window
    if len(edges) <= last:
        print(f"the dump ends at clk edge {len(edges) - 1}, before the window's last cycle {last}")
        print("FAIL")
        return 1

    window_cycles = last - first + 1
    rows = []
    for group, bits in groups.items():
        flops = [flop for _, flop in bits if flop]
        if not flops:
            continue
        cycles = changes[names[group]]
        in_window = sum(1 for cycle in cycles if first <= cycle <= last)
        group_gates = sorted({gated.get(flop) for flop in flops} - {None})
        gated_bits = sum(1 for flop in flops if flop in gated)
        state = "yes" if gated_bits == len(flops) else ("no" if gated_bits == 0 else "part")
        rows.append(dict(group=group, bits=len(flops), gated=state, gates=" ".join(group_gates),
                         window_loads=in_window, window_share=in_window / window_cycles,
                         run_loads=len(cycles), run_share=len(cycles) / len(edges)))

    with open(os.path.join(options.work, "register_loads.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

    gate_rows = []
    for gate in gates:
        cycles = open_edges[names[gate]]
        in_window = sum(1 for cycle in cycles if first <= cycle <= last)
        gate_rows.append(dict(gate=gate, flops=sum(1 for value in gated.values() if value == gate),
                              window_open=in_window, window_share=in_window / window_cycles,
                              run_open=len(cycles), run_share=len(cycles) / len(edges)))
    with open(os.path.join(options.work, "clock_gates.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(gate_rows[0].keys()))
        writer.writeheader()
        for row in gate_rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

    def held(row):
        return row["bits"] * (1.0 - row["window_share"])

    def table(handle, title, part):
        handle.write(f"\n{title}\n")
        handle.write(f"{'group':64} {'bits':>5} {'window':>7} {'run':>7} {'held flops':>10}  gate\n")
        for row in sorted(part, key=lambda row: -held(row)):
            handle.write(f"{row['group']:64} {row['bits']:5d} {row['window_share']:7.3f} {row['run_share']:7.3f} "
                         f"{held(row):10.1f}  {row['gates'] or '-'}\n")

    total_bits = sum(row["bits"] for row in rows)
    with open(os.path.join(options.work, "register_loads.txt"), "w") as handle:
        handle.write(f"{len(rows)} register groups, {total_bits} flops, {len(edges)} clk edges in the run, "
                     f"window cycles {first} to {last} ({window_cycles})\n")
        for state in ("yes", "part", "no"):
            part = [row for row in rows if row["gated"] == state]
            handle.write(f"gated {state}: {len(part)} groups, {sum(row['bits'] for row in part)} flops, "
                         f"{sum(held(row) for row in part):.0f} flops held on average in the window\n")
        table(handle, "ungated groups, by flops held in the window",
              [row for row in rows if row["gated"] != "yes"])
        # a shared gate that stays open for most of the window leaves these clocked while they hold
        table(handle, "gated groups that load in at most 10% of the window's cycles",
              [row for row in rows if row["gated"] == "yes" and row["window_share"] <= 0.1])
        handle.write("\nclock gates, by flops clocked in the window\n")
        handle.write(f"{'gate':64} {'flops':>5} {'window':>7} {'run':>7} {'clocked flops':>13}\n")
        for row in sorted(gate_rows, key=lambda row: -row["flops"] * row["window_share"]):
            handle.write(f"{row['gate']:64} {row['flops']:5d} {row['window_share']:7.3f} {row['run_share']:7.3f} "
                         f"{row['flops'] * row['window_share']:13.1f}\n")
    print(open(os.path.join(options.work, "register_loads.txt")).read().split("\n\n")[0])
    print(f"written {options.work}/register_loads.csv and register_loads.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
