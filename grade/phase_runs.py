#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

MODELS = ["tb/cell_models.sv", "tb/fakeram_256x128_model.sv"]
SUMMARY = re.compile(r"^(\d+) cycles, (\d+) register accesses, (\d+) mismatches$")
TIMEOUT_S = 300


def simulate(options, design, run):
    name = f"{run['test']}_seed{run['seed']}"
    work = os.path.join(options.work, "image")
    fields = dict(word[1:].split("=", 1) for word in run["plusargs"].split())
    # the simulator command sets one parameter of the top, here the bench's own lane count
    command = shlex.split(options.simulator) + [work, design["bench"]["top"], str(run["seed"]), "LAG_COUNT=9"]
    command += MODELS + design["files"] + design["bench"]["files"] + run["plusargs"].split()
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return dict(result="fail", seconds=TIMEOUT_S, note=f"no verdict after {TIMEOUT_S} s")
    except OSError as error:
        return dict(result="fail", seconds=0.0, note=f"the simulator did not start: {error}")
    row = dict(seconds=time.time() - start, cycles="-", mismatches="-", note="")
    output = result.stdout + result.stderr
    with open(os.path.join(options.work, f"{name}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)

    # the run must be the one asked for, at the grade's clk period, and end on its own verdict
    lines = result.stdout.splitlines()
    header = f"test {run['test']}, seed {run['seed']}, clk period {float(fields['period_ns']):.6f} ns, "
    summary = [match for match in map(SUMMARY.match, lines) if match]
    if summary:
        row["cycles"], row["mismatches"] = int(summary[-1].group(1)), int(summary[-1].group(3))
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    closing = f"{row['mismatches']} mismatches"
    errors = [line for line in output.splitlines()
              if ("error" in line.lower() or "fatal" in line.lower()) and not line.rstrip().endswith(closing)]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    problems = []
    if not any(line.startswith(header) for line in lines):
        problems.append(f"no line '{header.strip()}...' from the bench")
    problems += errors
    miss = run.get("miss")
    if miss:
        # a listed miss must fail with its own mismatches, each of them, and no other
        found = {text for line in mismatches for text in miss["mismatches"] if text in line}
        problems += [line for line in mismatches if not any(text in line for text in miss["mismatches"])]
        if verdict != "BENCH FAIL" or found != set(miss["mismatches"]) or row["mismatches"] != len(mismatches):
            problems.append(f"listed as a miss, but {verdict} with {row['mismatches']} mismatches")
    else:
        problems += mismatches
        if verdict != "BENCH PASS" or result.returncode != 0 or row["mismatches"] != 0:
            problems.append(f"{verdict}, exit status {result.returncode}, {row['mismatches']} mismatches")
    if problems:
        row["result"], row["note"] = "fail", problems[0]
    elif miss:
        row["result"], row["note"] = "miss", miss["reason"]
    else:
        row["result"] = "pass"
    return row


def main():
    parser = argparse.ArgumentParser(description="bench runs of the register-port tests at more cfg_clk phases")
    parser.add_argument("--simulator", required=True, help="command that runs WORK TOP SEED NAME=VALUE FILE...")
    parser.add_argument("--design", required=True, help="design file whose sources and bench the runs use")
    parser.add_argument("--runs", required=True, help="list of runs written with the design file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", help="only the runs of this test")
    parser.add_argument("--expected", help="folder of expected outputs in place of the runs' own")
    options = parser.parse_args()
    design = json.load(open(options.design))
    runs = [run for run in json.load(open(options.runs)) if run["test"] == (options.test or run["test"])]
    if options.expected:
        for run in runs:
            run["plusargs"] = re.sub(r"\+expected=\S+", f"+expected={options.expected}", run["plusargs"])
    os.makedirs(options.work, exist_ok=True)
    if not runs:
        print(f"no runs in {options.runs}")
        print("FAIL")
        sys.exit(1)

    print(f"  {'test':<15} {'seed':>5} {'phase_ps':>8} {'cycles':>7} {'mismatches':>10} {'seconds':>8}  result")
    failed = 0
    total = 0.0
    for run in runs:
        row = simulate(options, design, run)
        failed += row["result"] == "fail"
        total += row["seconds"]
        print(f"  {run['test']:<15} {run['seed']:>5} {run['phase_ps']:>8} {row.get('cycles', '-'):>7} "
              f"{row.get('mismatches', '-'):>10} {row['seconds']:>8.1f}  {row['result']}")
        if row["note"]:
            print(f"    {row['note'][:300]}")
    misses = sum(1 for run in runs if run.get("miss"))
    print(f"{len(runs)} runs in {total:.1f} s, {failed} failed, {misses} listed as misses")
    print("PASS" if failed == 0 else "FAIL")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
