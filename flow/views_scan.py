#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
CHAIN_CLOCKS = ("clk", "cfg_clk")

HEADER = """\
# cuckoo_reg scan chains, written by make views (flow/views_scan.py) from the final netlist.
#
# In shift mode (test_mode and scan_en at 1) each chain shifts on the rising edge of its clock.
# A chain starts with a line
#   chain INDEX clock CLOCK in SCAN_IN out SCAN_OUT length FLOPS inversions COUNT polarity true|inverted
# where COUNT is the number of inverting stages from SCAN_IN to SCAN_OUT (the QN output of every flop and
# any inverter between them), and the polarity is inverted when COUNT is odd. One line follows for each
# flop, in shift order from SCAN_IN to SCAN_OUT:
#   POSITION INSTANCE IN OUT
# POSITION counts from 0 at SCAN_IN, so after LENGTH shifts the first bit shifted in is held at position
# LENGTH - 1. IN is 1 where the flop stores the complement of the bit shifted in at SCAN_IN, and OUT is 1
# where SCAN_OUT shows the complement of the stored bit, so IN + OUT has the parity of COUNT. The stored
# bit is the value that the flop samples at SI, which its QN output shows inverted.
"""


def fail(message):
    print(f"scan view: {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    header = text.index(";", text.index("module "))
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                   text[header:], re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+ |[A-Za-z_]\w*)\s*\((.*?)\);", text[header:], re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", connections))
        instances[name.strip().lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in pins.items()})
    if re.search(r"^\s*assign\s", text[header:], re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="scan chains of the final netlist, for pattern generation")
    parser.add_argument("netlist")
    parser.add_argument("--layout-chains", help="the chain file of the layout flow, which must agree")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    ports, instances = read_netlist(options.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    # back from a net through buffers, inverters and the scan output gate, to a flop's QN or a port
    def trace(net, gates):
        inversions = 0
        for _ in range(1000):
            if net not in drivers:
                if ports.get(net) != "input":
                    fail(f"net {net} has no driver and is no input port")
                return None, net, inversions
            name, pin = drivers[net]
            cell = instances[name][0]
            if re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = instances[name][1]["A"]
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                net = instances[name][1]["A"]
                inversions += 1
            elif gates and cell.startswith("AND2") and name.startswith("scan_out_gate_") and pin == "Y":
                net = instances[name][1]["A"]
            elif gates == "clock" and cell.startswith("ICG") and pin == "GCLK":
                net = instances[name][1]["CLK"]
            else:
                return name, pin, inversions
        fail(f"no end of the path back from {net}")

    # chains from their scan outputs back to their scan inputs
    chains = []
    index = 0
    while f"scan_out[{index}]" in ports:
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if ports.get(scan_in) != "input":
            fail(f"{scan_out} has no {scan_in}")
        flops, hops = [], []
        name, pin, inversions = trace(scan_out, "scan")
        while name is not None:
            cell = instances[name][0]
            if not cell.startswith("SDF") or pin != "QN":
                fail(f"chain {index} reaches {name}/{pin} ({cell}), not a scan flop's QN")
            if name in flops:
                fail(f"chain {index} passes {name} twice")
            flops.append(name)
            hops.append(inversions)
            name, pin, inversions = trace(instances[name][1]["SI"], None)
        if pin != scan_in:
            fail(f"chain {index} starts at {pin}, not at {scan_in}")
        hops.append(inversions)
        flops.reverse()
        hops.reverse()

        clocks = set()
        for flop in flops:
            source, port, inverted = trace(instances[flop][1]["CLK"], "clock")
            if source is not None or inverted % 2:
                fail(f"{flop} is clocked from {source or port}, inverted {inverted} times")
            clocks.add(port)
        if len(clocks) != 1 or not clocks <= set(CHAIN_CLOCKS):
            fail(f"chain {index} is clocked by {sorted(clocks)}")

        # hops[k] lies ahead of flop k, and the last one between the last flop and the scan output
        parities, count = [], 0
        for position, flop in enumerate(flops):
            count += hops[position]
            parities.append(count % 2)
            count += 1
        count += hops[-1]
        chains.append({"index": index, "clock": clocks.pop(), "in": scan_in, "out": scan_out, "flops": flops,
                       "parities": parities, "inversions": count})
        index += 1
    if not chains:
        fail(f"{options.netlist} has no scan_out ports")

    # the layout flow's own record of the stitching
    if options.layout_chains:
        recorded = []
        for number, line in enumerate(open(options.layout_chains), 1):
            fields = line.split()
            if fields and fields[0] == "chain":
                recorded.append({"header": dict(zip(fields[0::2], fields[1::2])), "flops": []})
            elif len(fields) == 1 and recorded:
                recorded[-1]["flops"].append(fields[0])
            elif fields:
                fail(f"{options.layout_chains}:{number}: unparsed line")
        if len(recorded) != len(chains):
            fail(f"{options.layout_chains} has {len(recorded)} chains, the netlist {len(chains)}")
        for chain, record in zip(chains, recorded):
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            if record["flops"] != chain["flops"]:
                fail(f"chain {chain['index']}: the netlist's order differs from {options.layout_chains}")
            if (record["header"].get("clock"), record["header"].get("polarity")) != (chain["clock"], polarity):
                fail(f"chain {chain['index']}: clock {chain['clock']} and polarity {polarity} in the netlist, "
                     f"{record['header'].get('clock')} and {record['header'].get('polarity')} in the layout's file")

    with open(options.output, "w") as output:
        output.write(HEADER)
        for chain in chains:
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            output.write(f"\nchain {chain['index']} clock {chain['clock']} in {chain['in']} out {chain['out']} "
                         f"length {len(chain['flops'])} inversions {chain['inversions']} polarity {polarity}\n")
            for position, (flop, parity) in enumerate(zip(chain["flops"], chain["parities"])):
                output.write(f"  {position} {flop} {parity} {(chain['inversions'] - parity) % 2}\n")
    print(f"scan view: {options.output}, {len(chains)} chains, lengths "
          f"{' '.join(str(len(chain['flops'])) for chain in chains)}")


if __name__ == "__main__":
    main()
