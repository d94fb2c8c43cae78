#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

from cell_models import fail, write_models

MARKER = "1110100"
PATTERN = "0011"
MARGIN = 64


def stream_bit(cycle):
    if cycle < len(MARKER):
        return int(MARKER[cycle])
    return int(PATTERN[(cycle - len(MARKER)) % len(PATTERN)])


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")):]
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+ |[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", connections))
        instances[name.strip().lstrip("\\")] = (cell, {pin: net.strip() for pin, net in pins.items()})
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return instances, assigns


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            match = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+) "
                                 r"inversions (\d+) polarity (inverted|true)", " ".join(fields))
            if not match:
                fail(f"{path}:{number}: unparsed chain header: {line.strip()}")
            index, clock, length, scan_in, scan_out, inversions, polarity = match.groups()
            if (int(inversions) % 2 == 1) != (polarity == "inverted"):
                fail(f"{path}:{number}: {inversions} inversions do not give polarity {polarity}")
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "in": scan_in, "out": scan_out, "polarity": polarity, "members": []})
        elif len(fields) == 1 and line.startswith("  ") and chains:
            chains[-1]["members"].append(fields[0])
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            fail(f"chain {chain['index']}: header says {chain['length']} flops, {len(chain['members'])} listed")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the stitched netlist")
    parser.add_argument("--netlist", default="build/layout/final.v")
    parser.add_argument("--chains", default="build/layout/scan_chains.txt")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--sram-model", default="tb/fakeram_256x128_model.sv")
    parser.add_argument("--bench", default="checks/scan_shift_tb.sv")
    parser.add_argument("--simulator", required=True, help="command that runs TOP SEED FILE...")
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()
    start = time.time()
    for path in [options.netlist, options.chains, options.sram_model, options.bench] + options.liberty:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(options.work, exist_ok=True)

    # chain order and polarity from the netlist
    instances, assigns = read_netlist(options.netlist)
    chains = read_chains(options.chains)
    clocks = [(chain["index"], chain["clock"]) for chain in chains]
    if clocks != [(index, "clk") for index in range(8)] + [(8, "cfg_clk")]:
        fail(f"{options.chains} holds chains {clocks}, not 0 to 7 on clk and 8 on cfg_clk")
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                drivers[net] = (name, pin)
    aliases = {left: right for left, right in assigns}

    def trace(net):
        inversions = 0
        for _ in range(100):
            net = aliases.get(net, net)
            if net not in drivers:
                return None, net, inversions
            name, pin = drivers[net]
            cell = instances[name][0]
            if cell.startswith("BUF") and pin == "Y":
                net = instances[name][1]["A"]
            elif cell.startswith("INV") and pin == "Y":
                net = instances[name][1]["A"]
                inversions += 1
            elif cell.startswith("AND2") and pin == "Y" and name.startswith("scan_out_gate_"):
                # the output gate passes the chain while scan_en is high
                net = instances[name][1]["A"]
            else:
                return name, pin, inversions
        fail(f"buffer loop at {net}")

    for chain in chains:
        parity = 0
        previous = None
        for member in chain["members"] + [None]:
            sink = instances[member][1].get("SI") if member in instances else None
            if member is not None and sink is None:
                fail(f"chain {chain['index']}: {member} is not a scan flop of {options.netlist}")
            name, pin, inversions = trace(sink if member is not None else chain["out"])
            if (name, pin) != ((previous, "QN") if previous else (None, chain["in"])):
                fail(f"chain {chain['index']}: {member or chain['out']} is fed from {name or pin}, "
                     f"not from {previous or chain['in']} as the chain file says")
            parity ^= inversions & 1
            if member is not None:
                parity ^= 1
                previous = member
        chain["parity"] = parity
        if parity != (chain["polarity"] == "inverted"):
            fail(f"chain {chain['index']}: the netlist gives {'inverted' if parity else 'true'} output, "
                 f"the chain file {chain['polarity']}")

    # cell models from the Liberty functions
    models_path = os.path.join(options.work, "cells.sv")
    write_models(options.netlist, options.liberty, models_path)

    # shift through every chain at once
    cycles = max(chain["length"] for chain in chains) + MARGIN
    stream = "".join(str(stream_bit(cycle)) for cycle in range(cycles))
    stream_path = os.path.join(options.work, "stream.sv")
    with open(stream_path, "w") as output:
        output.write(f"package scan_stream;\n    localparam int CYCLES = {cycles};\n"
                     f"    localparam logic [CYCLES-1:0] STREAM = {cycles}'b{stream[::-1]};\nendpackage\n")
    command = options.simulator.split() + ["scan_shift_tb", "1", stream_path, models_path, options.sram_model,
                                           options.netlist, options.bench]
    run = subprocess.run(command, capture_output=True, text=True)
    samples = {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"sample (\d+) (\d+) ([01xz])", line.strip())
        if match:
            samples.setdefault(int(match.group(1)), []).append(match.group(3))
    if run.returncode != 0 or sorted(samples) != list(range(9)) or any(len(values) != cycles for values in samples.values()):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail("the simulation did not run to its end")

    # compare each scan_out with the stream, delayed by the chain and inverted per its parity
    print(f"scan shift: {options.netlist}, {cycles} shift cycles at 10 ns, stream {MARKER} then {PATTERN} repeated")
    print(f"{'chain':>5} {'clock':<8} {'length':>6} {'inverted':>8} {'compared':>8} {'errors':>6}  result")
    failed = False
    for chain in chains:
        length = chain["length"]
        values = samples[chain["index"]]
        errors = [cycle for cycle in range(length, cycles)
                  if values[cycle] != str(int(stream[cycle - length]) ^ chain["parity"])]
        result = "pass" if not errors else f"first error at cycle {errors[0]}"
        failed = failed or bool(errors)
        print(f"{chain['index']:>5} {chain['clock']:<8} {length:>6} {'yes' if chain['parity'] else 'no':>8} "
              f"{cycles - length:>8} {len(errors):>6}  {result}")
    print(f"run time {time.time() - start:.0f} s")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
