#!/usr/bin/env python3
"""Bench runs of release 1.5 in the simulator: every run of release 1.1's bench and every run of the
patched copy's design file, on the copy's RTL and bench, judged by grade/phase_runs.py. Release 1.1
runs the project's runs against its own expected outputs."""

import argparse
import json
import os
import subprocess
import sys


def phase_ps(seed):
    # the bench's cfg_clk phase against clk for a seed
    phase = 0.41 + 1.913 * seed
    while phase >= 5.0:
        phase -= 5.0
    return round(phase * 1000)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that runs WORK TOP SEED NAME=VALUE FILE...")
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--release-design", required=True, help="design file whose runs release 1.1 repeats")
    parser.add_argument("--release-expected", required=True, help="expected outputs of release 1.1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL file that stands in for the copy's file of the same name")
    options = parser.parse_args()
    design = json.load(open(options.design))
    release = json.load(open(options.release_design))
    os.makedirs(options.work, exist_ok=True)

    for path in options.replace:
        names = [name for name in design["files"] if os.path.basename(name) == os.path.basename(path)]
        if len(names) != 1 or not os.path.isfile(path):
            print(f"{path} replaces no single RTL file of {options.design}")
            print("FAIL")
            sys.exit(1)
        design["files"][design["files"].index(names[0])] = path
    design_file = os.path.join(options.work, "design.json")
    with open(design_file, "w") as handle:
        json.dump(design, handle, indent=2)

    # release 1.1's runs first, then the copy's runs that they do not hold
    period = design["clocks"][0]["period_ns"]
    plusargs = [f"{entry} +expected={options.release_expected}" for entry in release["bench"]["plusargs"]]
    plusargs += [entry for entry in design["bench"]["plusargs"] if entry not in plusargs]
    runs = []
    for entry in plusargs:
        fields = dict(word[1:].split("=", 1) for word in entry.split())
        runs.append(dict(test=fields["test"], seed=int(fields["seed"]), phase_ps=phase_ps(int(fields["seed"])),
                         plusargs=f"{entry} +period_ns={period}"))
    runs_file = os.path.join(options.work, "runs.json")
    with open(runs_file, "w") as handle:
        json.dump(runs, handle, indent=2)
    print(f"{len(release['bench']['plusargs'])} runs of release 1.1 and "
          f"{len(runs) - len(release['bench']['plusargs'])} more of {options.design}"
          + (f", with {', '.join(options.replace)}" if options.replace else ""))
    sys.stdout.flush()

    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "grade", "phase_runs.py"),
               "--simulator", options.simulator, "--design", design_file, "--runs", runs_file, "--work", options.work]
    sys.exit(subprocess.run(command).returncode)


if __name__ == "__main__":
    main()
