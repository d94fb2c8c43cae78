#!/usr/bin/env python3
"""Writes the design file of the 1.0 GHz grade from that of release 1.1, the runs of the register-port tests at more
cfg_clk phases, and the table of the phase that each run meets."""

import argparse
import json
import os

CORE_PERIOD_NS = 1.0

# the bench's cfg_clk generator
CFG_PERIOD_NS = 5.0
CLOCK_START_NS = 0.001

# tests whose checks depend on where the cfg_clk edges fall in the clk cycle: register read-back, cfg_rst_n at
# each step of a transfer, rst_n at each step of an access, writes inside a line, reads aimed at fit record
# edges and back-to-back fit record reads; the other runs only set up the block and read every register at the end
PORT_TESTS = ["registers", "port_reset", "core_reset", "configuration", "fit_queue", "workload", "p_bound"]
PHASE_STEPS = 16

# when every cfg_clk edge falls on a clk edge, the bench takes every access cycle as uncertain by one cycle and
# aims no FIT_OFFSET read at a record edge, so that run of fit_queue fails on its aim alone
MISSES = {
    ("fit_queue", 0): dict(
        reason="cfg_clk edges on clk edges: the bench aims no FIT_OFFSET read at a record edge",
        mismatches=["no FIT_OFFSET read could be aimed at the edge of a written record",
                    "no FIT_OFFSET read could be aimed at the edge of a dropped record",
                    "a FIT_OFFSET read ending at the edge of a written and of a dropped record was not reached"]),
}


def plusarg_fields(plusargs):
    return dict(word[1:].split("=", 1) for word in plusargs.split())


# the delay from a rising clk edge to the next rising cfg_clk edge, in ps, as the bench builds both clocks:
# clk rises at CLOCK_START_NS plus half a period and then every period, and cfg_clk waits a phase taken from
# the seed, then half its period, before it first rises
def cfg_phase_ps(seed, period_ns):
    phase = 0.41 + 1.913 * float(seed)
    while phase >= CFG_PERIOD_NS:
        phase = phase - CFG_PERIOD_NS
    period_ps = round(period_ns * 1000)
    clk_rise_ps = round(CLOCK_START_NS * 1000) + period_ps // 2
    cfg_rise_ps = round(CLOCK_START_NS * 1000) + round(phase * 1000) + round(CFG_PERIOD_NS * 500)
    return (cfg_rise_ps - clk_rise_ps) % period_ps


# one seed for each of PHASE_STEPS phases evenly spaced over the clk period (rounded down to the ps): the first
# seed above those of the sign-off runs whose run meets that phase
def phase_seeds(first_seed, period_ns):
    period_ps = round(period_ns * 1000)
    seeds = []
    for step in range(PHASE_STEPS):
        target = step * period_ps // PHASE_STEPS
        seed = first_seed
        while cfg_phase_ps(seed, period_ns) != target:
            seed += 1
            if seed > first_seed + 10 * period_ps:
                raise SystemExit(f"no seed from {first_seed} on gives a cfg_clk phase of {target} ps")
        seeds.append(seed)
    return seeds


def max_step(phases, period_ps):
    steps = [later - earlier for earlier, later in zip(phases, phases[1:])]
    return max(steps + [phases[0] + period_ps - phases[-1]])


def write(path, text):
    with open(path + ".new", "w") as target:
        target.write(text)
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design file of release 1.1")
    parser.add_argument("folder", help="folder of the grade's design file, phase runs and phase table")
    options = parser.parse_args()
    design = json.load(open(options.source))

    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = CORE_PERIOD_NS
            clock["target_ns"] = CORE_PERIOD_NS
    period = f"+period_ns={CORE_PERIOD_NS}"

    # sign-off runs
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        fields = plusarg_fields(plusargs)
        if "period_ns" in fields:
            raise SystemExit(f"run '{plusargs}' already sets its clk period")
        runs.append(dict(test=fields["test"], seed=int(fields["seed"]), plusargs=f"{plusargs} {period}",
                         where="sign-off"))
    design["bench"]["plusargs"] = [run["plusargs"] for run in runs]
    missing = sorted(set(PORT_TESTS) - {run["test"] for run in runs})
    if missing:
        raise SystemExit(f"no sign-off run of {', '.join(missing)}")

    # phase runs, with the expected outputs and other plusargs of the test's sign-off run; they go to a list of
    # their own because the sign-off bench takes at most twelve runs, which those of release 1.1 fill
    first_seed = max(run["seed"] for run in runs) + 1
    seeds = phase_seeds(first_seed, CORE_PERIOD_NS)
    for test in PORT_TESTS:
        template = next(run["plusargs"] for run in runs if run["test"] == test)
        fields = plusarg_fields(template)
        for seed in seeds:
            fields["seed"] = str(seed)
            plusargs = " ".join(f"+{name}={value}" for name, value in fields.items())
            runs.append(dict(test=test, seed=seed, plusargs=plusargs, where="phases"))

    for run in runs:
        run["phase_ps"] = cfg_phase_ps(run["seed"], CORE_PERIOD_NS)
        miss = MISSES.get((run["test"], run["phase_ps"]))
        if miss and run["where"] == "phases":
            run["miss"] = miss
            run["where"] = "phases, listed miss"
        elif miss:
            raise SystemExit(f"the sign-off run of {run['test']} meets the phase of a listed miss")
    phases = sorted({run["phase_ps"] for run in runs})
    rows = [f"{'test':<15} {'seed':>5} {'phase_ps':>8}  runs in"]
    rows += [f"{run['test']:<15} {run['seed']:>5} {run['phase_ps']:>8}  {run['where']}" for run in runs]
    rows.append(f"{len(runs)} runs at clk period {CORE_PERIOD_NS:.3f} ns, {len(phases)} distinct cfg_clk phases, "
                f"largest step {max_step(phases, round(CORE_PERIOD_NS * 1000))} ps")

    os.makedirs(options.folder, exist_ok=True)
    write(os.path.join(options.folder, "phases.txt"), "\n".join(rows) + "\n")
    phase_runs = [{key: run[key] for key in ("test", "seed", "phase_ps", "plusargs", "miss") if key in run}
                  for run in runs if run["where"] != "sign-off"]
    write(os.path.join(options.folder, "phase_runs.json"), json.dumps(phase_runs, indent=2) + "\n")
    write(os.path.join(options.folder, "design.json"), json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
