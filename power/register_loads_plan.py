#!/usr/bin/env python3
"""Expected saving of the clock gates that a patched design adds, from the register loads of the release
before it and of the patched design in the same run and window.

A group's flops are clocked in every cycle when no gate is in front of them, and in the cycles in which its
gate is open otherwise. The saving is the flop-clocks that a group loses, at the rates given, less the power of
every gate that the patched design adds.
"""

import argparse
import csv
import os
import sys
from collections import OrderedDict


def read(folder):
    groups = OrderedDict((row["group"], row) for row in csv.DictReader(open(os.path.join(folder, "register_loads.csv"))))
    gates = {row["gate"]: row for row in csv.DictReader(open(os.path.join(folder, "clock_gates.csv")))}
    return groups, gates


def clocked_share(row, gates, key):
    if row["gated"] == "no":
        return 1.0
    return max(float(gates[gate][key]) for gate in row["gates"].split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="register loads of the release before the patch")
    parser.add_argument("after", help="register loads of the patched design")
    parser.add_argument("--flop-uw", type=float, default=0.6, help="power of a flop-clock at TT, uW")
    parser.add_argument("--leaf-uw", type=float, default=0.35, help="leaf clock buffer power a sink, uW")
    parser.add_argument("--gate-uw", type=float, default=1.3, help="power of a clock gate, uW")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    before_groups, before_gates = read(options.before)
    after_groups, after_gates = read(options.after)
    missing = [group for group in before_groups if group not in after_groups]
    if missing:
        print(f"{len(missing)} register groups of the release before are missing after the patch, the first {missing[0]}")
        print("FAIL")
        return 1

    # each group that the patch gates anew, or moves to a gate that opens less, by its gate in the patch
    by_gate = OrderedDict()
    for group, row in after_groups.items():
        if group not in before_groups or row["gated"] == "no":
            continue
        old = clocked_share(before_groups[group], before_gates, "window_share")
        new = clocked_share(row, after_gates, "window_share")
        if row["gates"] == before_groups[group]["gates"] or new >= old:
            continue
        entry = by_gate.setdefault(row["gates"], dict(groups=[], flops=0, saved=0.0, open=new))
        entry["groups"].append((group, int(row["bits"]), float(before_groups[group]["window_share"]), old))
        entry["flops"] += int(row["bits"])
        entry["saved"] += int(row["bits"]) * (old - new)

    added = sorted(set(after_gates) - set(before_gates))
    removed = sorted(set(before_gates) - set(after_gates))
    rate = options.flop_uw + options.leaf_uw
    saved = sum(entry["saved"] for entry in by_gate.values())
    gates_uw = (len(added) - len(removed)) * options.gate_uw
    with open(options.out, "w") as handle:
        handle.write(f"clock gates of the patch, window of {options.after}, {rate:.2f} uW a flop-clock "
                     f"({options.flop_uw} flop, {options.leaf_uw} leaf buffer), {options.gate_uw} uW a gate\n\n")
        handle.write(f"{'gate / group':66} {'flops':>5} {'load':>6} {'clocked':>7} {'open':>6} "
                     f"{'flop-clocks':>11} {'saving uW':>9}\n")
        for gate, entry in sorted(by_gate.items(), key=lambda item: -item[1]["saved"]):
            uw = entry["saved"] * rate - (options.gate_uw if gate in added else 0.0)
            handle.write(f"{gate:66} {entry['flops']:5d} {'':>6} {'':>7} {entry['open']:6.3f} "
                         f"{entry['saved']:11.1f} {uw:9.1f}\n")
            for group, bits, load, old in entry["groups"]:
                handle.write(f"  {group:64} {bits:5d} {load:6.3f} {old:7.3f}\n")
        handle.write(f"\n{len(added)} gates added, {len(removed)} removed ({', '.join(removed) or 'none'})\n")
        handle.write(f"flop-clocks saved a cycle in the window: {saved:.0f}\n")
        handle.write(f"expected saving: {saved * rate / 1000:.2f} mW less {gates_uw / 1000:.2f} mW of gates, "
                     f"{(saved * rate - gates_uw) / 1000:.2f} mW\n")
    print("\n".join(open(options.out).read().splitlines()[-3:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
