#!/usr/bin/env python3

import argparse
import csv
import os
import re
import subprocess
import sys
import time

from design_period import clock_period_ps, period_differs, period_line

CORNERS = ["SS", "TT", "FF"]
INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
MEAN_TARGET = 310.0
MEAN_TOLERANCE = 10.0
PORT_WINDOW = (270.0, 350.0)


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def corner_table(corner, rows):
    late = {kind: [row["late"] for row in rows if row["kind"] == kind] for kind in ("register", "gate", "sram")}
    middle = [(row["early"] + row["late"]) / 2 for row in rows if row["kind"] == "register"]
    tree = late["register"] + late["sram"]
    ports = [row for row in rows if row["port"] != "-"]
    mean = sum(middle) / len(middle)
    lowest = min(ports, key=lambda row: row["early"])
    highest = max(ports, key=lambda row: row["late"])
    figures = [
        ("registers, clock gates, SRAM clock pins",
         f"{len(late['register'])}, {len(late['gate'])}, {len(late['sram'])}", ""),
        ("insertion delay, registers (min, max)", f"{min(late['register']):.1f}, {max(late['register']):.1f} ps", ""),
        ("insertion delay, clock gates (min, max)", f"{min(late['gate']):.1f}, {max(late['gate']):.1f} ps", ""),
        ("insertion delay, SRAM clock pins (min, max)", f"{min(late['sram']):.1f}, {max(late['sram']):.1f} ps", ""),
        ("insertion delay, worst", f"{max(max(values) for values in late.values()):.1f} ps",
         f"at most {INSERTION_LIMIT:.0f} ps"),
        ("skew over registers and SRAM clock pins", f"{max(tree) - min(tree):.1f} ps", f"within {SKEW_LIMIT:.0f} ps"),
        ("mean register latency", f"{mean:.1f} ps, {mean - MEAN_TARGET:+.1f} ps from {MEAN_TARGET:.0f}",
         f"{MEAN_TARGET:.0f} within {MEAN_TOLERANCE:.0f} ps"),
        ("pixel port registers (in, out)",
         f"{sum(row['port'] == 'input' for row in ports)}, {sum(row['port'] == 'output' for row in ports)}", ""),
        ("pixel port registers, earliest", f"{lowest['early']:.1f} ps ({lowest['pin']})",
         f"at least {PORT_WINDOW[0]:.0f} ps"),
        ("pixel port registers, latest", f"{highest['late']:.1f} ps ({highest['pin']})",
         f"at most {PORT_WINDOW[1]:.0f} ps"),
        ("pixel port registers outside the window",
         f"{sum(row['early'] < PORT_WINDOW[0] or row['late'] > PORT_WINDOW[1] for row in ports)}", "none"),
    ]
    missed = []
    if corner == "SS":
        checks = [max(max(values) for values in late.values()) <= INSERTION_LIMIT,
                  max(tree) - min(tree) <= SKEW_LIMIT,
                  abs(mean - MEAN_TARGET) <= MEAN_TOLERANCE,
                  lowest["early"] >= PORT_WINDOW[0],
                  highest["late"] <= PORT_WINDOW[1]]
        names = ["insertion delay", "skew", "mean register latency", "earliest pixel port register",
                 "latest pixel port register"]
        missed = [name for name, good in zip(names, checks) if not good]
    # the limits hold at SS, so the other corners are printed for information
    if corner == "SS":
        print(f"corner {corner}")
    else:
        print(f"corner {corner}, for information (no limit applies)")
    for name, value, limit in figures:
        limit_text = f"  ({limit} at SS)" if limit and corner == "SS" else ""
        print(f"  {name:<46} {value}{limit_text}")
    return missed


def main():
    parser = argparse.ArgumentParser(description="clock latency and skew of clk at SS, TT and FF")
    parser.add_argument("--layout", default="build/layout")
    parser.add_argument("--work", default="build/checks/clock_report")
    parser.add_argument("--design", default="design.json")
    options = parser.parse_args()
    try:
        design_period = clock_period_ps(options.design)
    except ValueError as error:
        fail(str(error))
    for name in ("final.v", "final.spef"):
        if not os.path.isfile(os.path.join(options.layout, name)):
            fail(f"missing input {os.path.join(options.layout, name)}")
    os.makedirs(options.work, exist_ok=True)
    start = time.time()

    # one timing session per corner, side by side
    sessions = {}
    for corner in CORNERS:
        table = os.path.join(options.work, f"latency_{corner}.tsv")
        log = open(os.path.join(options.work, f"latency_{corner}.log"), "w")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, CORNER=corner, OUTPUT=table, LAYOUT_DIR=options.layout)
        command = ["sta", "-no_splash", "-threads", "1", "-exit", "checks/clock_latency.tcl"]
        sessions[corner] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), table)
    tables = {}
    periods = {}
    for corner, (session, table) in sessions.items():
        log = os.path.join(options.work, f"latency_{corner}.log")
        if session.wait() != 0 or not os.path.isfile(table):
            fail(f"the {corner} timing session failed, see {log}")
        found = re.findall(r"^clock clk period (\S+) ps$", open(log).read(), re.M)
        if len(found) != 1:
            fail(f"no period of clk in {log}")
        periods[corner] = float(found[0])
        rows = []
        for row in csv.DictReader(open(table), delimiter="\t"):
            try:
                rows.append({"kind": row["kind"], "pin": row["pin"], "port": row["port"],
                             "early": float(row["early_ps"]), "late": float(row["late_ps"])})
            except (KeyError, TypeError, ValueError):
                fail(f"{table}: unparsed row {row}")
        kinds = {row["kind"] for row in rows}
        ports = {row["port"] for row in rows}
        if kinds != {"register", "gate", "sram"} or ports != {"-", "input", "output"}:
            fail(f"{table}: found kinds {sorted(kinds)} and port roles {sorted(ports)}")
        tables[corner] = rows

    print(f"clock latency of clk on {options.layout}/final.v with final.spef, "
          f"insertion delay and skew from late arrivals, means and window from early and late")
    # every corner reads the same constraints, so the one that differs most stands for all
    timed = max(periods.values(), key=lambda period: abs(period - design_period))
    print(period_line("clk", timed, options.design, design_period))
    missed = []
    for corner in CORNERS:
        missed += corner_table(corner, tables[corner])
    print(f"run time {time.time() - start:.0f} s")
    if missed:
        print("missed at SS: " + ", ".join(missed))
    failed = bool(missed)
    if period_differs(timed, design_period):
        print("the constraints time clk at a period other than the design file's")
        failed = True
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
