#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

BENCH = "tb/cuckoo_reg_tb.sv"
MODELS = ["tb/cell_models.sv", "tb/fakeram_256x128_model.sv"]
EXPECTED_FILES = ["expect.hex", "fit.hex", "cmd.hex"]
SUMMARY = re.compile(r"^(\d+) cycles, (\d+) register accesses, (\d+) mismatches$")
TIMEOUT_S = 600


def bench_runs(design):
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        fields = dict(word[1:].split("=", 1) for word in plusargs.split())
        runs.append((fields["test"], int(fields["seed"])))
    return runs


# the sign-off bench may not override the design's parameters, and netlists have none, so the bench passes its
# lane count on to the design only in a copy made for this check
def bench_copy(work):
    text = open(BENCH).read()
    text, count = re.subn(r"^(\s*)cuckoo_reg dut \(", r"\1cuckoo_reg #(.LAG_COUNT (LAG_COUNT)) dut (", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{BENCH}: no instance 'cuckoo_reg dut' to pass the lane count to")
    path = os.path.join(work, os.path.basename(BENCH))
    with open(path, "w") as target:
        target.write(text)
    return path


def simulate(options, design, lanes, expected, test, seed, work):
    needed = [os.path.join("tests/cases", test, "stim.hex")]
    needed += [os.path.join(expected, test, name) for name in EXPECTED_FILES]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        return dict(result="fail", note=f"missing {', '.join(missing)}")

    command = shlex.split(options.simulator) + [work, design["bench"]["top"], str(seed), f"LAG_COUNT={lanes}"]
    command += MODELS + design["files"] + [bench_copy(work)]
    command += [f"+test={test}", f"+seed={seed}", f"+expected={expected}", "+report_limit=3"]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return dict(result="fail", note=f"no verdict after {TIMEOUT_S} s")
    except OSError as error:
        return dict(result="fail", note=f"the simulator did not start: {error}")
    seconds = time.time() - start
    with open(os.path.join(work, f"{test}.log"), "w") as log:
        log.write(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    summary = [SUMMARY.match(line) for line in lines]
    summary = [match for match in summary if match]
    header = f"LAG_COUNT {lanes}, expected outputs from {os.path.join(expected, test)}/"
    row = dict(seconds=seconds, cycles="-", mismatches="-", note="")
    if summary:
        row["cycles"], row["mismatches"] = int(summary[-1].group(1)), int(summary[-1].group(3))
    faults = [line for line in lines if line.startswith("MISMATCH") or "error" in line.lower()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else ""
    passed = (result.returncode == 0 and verdict == "BENCH PASS" and row["mismatches"] == 0
              and not faults and (lanes == 9 or header in lines))
    if lanes != 9 and header not in lines:
        row["note"] = "the bench did not report the lane count and folder"
    elif faults:
        row["note"] = faults[0]
    elif not passed:
        tail = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        row["note"] = f"{verdict or 'no verdict'}, exit status {result.returncode}: {tail[0]}"
    row["result"] = "pass" if passed else "fail"
    return row


def main():
    parser = argparse.ArgumentParser(description="the testbench at other lane counts")
    parser.add_argument("--simulator", required=True, help="command that runs WORK TOP SEED NAME=VALUE FILE...")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/lane_counts")
    parser.add_argument("--lanes", type=int, nargs="+", default=[7, 11])
    parser.add_argument("--runs", nargs="+", help="bench runs to simulate, all when not given")
    parser.add_argument("--expected", help="folder of the expected outputs, tests/cases/lanes_N when not given")
    options = parser.parse_args()
    design = json.load(open(options.design))
    runs = bench_runs(design)
    if options.runs:
        unknown = sorted(set(options.runs) - {test for test, _ in runs})
        if unknown:
            print(f"no bench run named {', '.join(unknown)}")
            print("FAIL")
            sys.exit(1)
        runs = [(test, seed) for test, seed in runs if test in options.runs]

    failed = 0
    for lanes in options.lanes:
        expected = options.expected or f"tests/cases/lanes_{lanes}"
        work = os.path.join(options.work, f"lanes_{lanes}")
        os.makedirs(work, exist_ok=True)
        print(f"LAG_COUNT {lanes}, expected outputs from {expected}, build in {work}")
        print(f"  {'run':<15} {'cycles':>7} {'mismatches':>10} {'seconds':>8}  result")
        for test, seed in runs:
            row = simulate(options, design, lanes, expected, test, seed, work)
            failed += row["result"] != "pass"
            seconds = f"{row['seconds']:.1f}" if "seconds" in row else "-"
            print(f"  {test:<15} {row.get('cycles', '-'):>7} {row.get('mismatches', '-'):>10} {seconds:>8}  {row['result']}")
            if row["note"]:
                print(f"    {row['note'][:300]}")
    print("PASS" if failed == 0 else "FAIL")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
