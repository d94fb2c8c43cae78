#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys
import time

from cell_models import fail, write_models

SIGNALS = ["trans_out_valid", "trans_out_line_start", "trans_out_swath_start", "refl_out_valid",
           "refl_out_line_start", "refl_out_swath_start", "fit_valid", "scan_out", "trans_out_data",
           "refl_out_data", "fit_data", "cfg_ack", "cfg_rdata"]


def run(label, files, options):
    start = time.time()
    result = subprocess.run(options.simulator.split() + ["four_state_tb", str(options.seed)] + files,
                            capture_output=True, text=True)
    seconds = time.time() - start
    rows = {}
    figures = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] != ["four-state:"] or fields[1] == "signal":
            continue
        if fields[1] in SIGNALS and len(fields) == 6:
            rows[fields[1]] = [int(value) for value in fields[2:]]
        elif len(fields) >= 3:
            figures[" ".join(fields[1:-1])] = fields[-1]
        else:
            fail(f"{label}: unparsed line: {line}")
    print(f"four-state simulation of the {label}, seed {options.seed}, {seconds:.0f} s")
    if sorted(rows) != sorted(SIGNALS):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print(f"  the simulation reported {len(rows)} of {len(SIGNALS)} signals")
        return False
    print(f"  {'output':<22} {'cycles':>7} {'unknown':>8} {'not 0 idle':>10}  first fault (ps)")
    passed = result.returncode == 0
    for name in SIGNALS:
        checked, unknown, nonzero, first = rows[name]
        passed = passed and checked > 0 and unknown == 0 and nonzero == 0
        print(f"  {name:<22} {checked:>7} {unknown:>8} {nonzero:>10}  {first if first >= 0 else '-'}")
    for name, value in figures.items():
        print(f"  {name}: {value}")
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        print("  " + "\n  ".join(errors[:10] or [f"simulator exit status {result.returncode}"]))
    return passed


def main():
    parser = argparse.ArgumentParser(description="unknown control outputs after reset, RTL and netlist")
    parser.add_argument("--simulator", required=True, help="command that runs TOP SEED FILE...")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    options = parser.parse_args()
    design = json.load(open(options.design))
    for swap in options.swap:
        original, replacement = swap.split("=", 1)
        if original not in design["files"]:
            fail(f"{original} is not a file of {options.design}")
        design["files"][design["files"].index(original)] = replacement
    bench = "checks/four_state_tb.sv"
    sram_model = "tb/fakeram_256x128_model.sv"
    gate_model = "tb/cell_models.sv"
    inputs = design["files"] + [bench, sram_model, gate_model] + options.netlist + options.liberty
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {', '.join(missing)}")
    os.makedirs(options.work, exist_ok=True)

    results = [run("RTL", [gate_model, sram_model] + design["files"] + [bench], options)]
    for netlist in options.netlist:
        models = os.path.join(options.work, os.path.basename(netlist) + ".cells.sv")
        write_models(netlist, options.liberty, models)
        results.append(run(f"netlist {netlist}", [models, sram_model, netlist, bench], options))
    print("PASS" if all(results) else "FAIL")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
