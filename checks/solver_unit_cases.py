#!/usr/bin/env python3

import argparse
import multiprocessing
import random
import sys

sys.dont_write_bytecode = True

from solver_unit import PRODUCTS, SUMS, saturations, signed32, traced_update, model

INV_CORNERS = (0, 1 << 29, 1 << 30, (1 << 31) - 1, -(1 << 29), -(1 << 30), -(1 << 31))
FORGET_CORNERS = (0, 1 << 15, 1 << 16, (1 << 17) - 1)

# g is also placed on the first and the last segment, which take other paths to the line's flag
SEGMENT_RULE = {("g", "+"): 0, ("g", "-"): 7}


def draw_update(draw):
    segment = draw.randrange(8)
    shift = draw.choice([4095, -4096, draw.randint(-4096, 4095), 0])
    if draw.random() < 0.5:
        forget = draw.choice(FORGET_CORNERS)
    else:
        forget = draw.randint(0, (1 << 17) - 1)
    if draw.random() < 0.35:
        inv_lambda = draw.choice(INV_CORNERS)
    else:
        inv_lambda = draw.choice([-1, 1]) * int(2 ** draw.uniform(22, 31))
    return segment, shift, forget, inv_lambda & 0xFFFFFFFF


def update(state, step):
    segment, shift, forget, inv_forget = step
    return traced_update(state, segment, shift, forget, signed32(inv_forget))


def update_all(steps):
    """the results of the last of a sequence of single-update lines"""
    state = model.SolverState()
    for step in steps:
        state, _, results = update(state, step)
    return results


def walk(arguments):
    """random walks of one update a line, each state probed with random last lines"""
    seed, walks = arguments
    draw = random.Random(seed)
    found = {}
    for _ in range(walks):
        state = model.SolverState()
        history = []
        for _ in range(draw.randint(1, 24)):
            for _ in range(25):
                step = draw_update(draw)
                results = update(state, step)[2]
                names = saturations(results)
                for name in names:
                    if name not in PRODUCTS + SUMS:
                        continue
                    key = (name, "+" if results[name][1] > 0 else "-")
                    if SEGMENT_RULE.get(key, step[0]) != step[0]:
                        continue
                    cost = (len(names) - 1, len(history) + 1)
                    if key not in found or cost < found[key][0]:
                        found[key] = (cost, history + [step])
            step = draw_update(draw)
            state = update(state, step)[0]
            history.append(step)
    return found


def climb(arguments):
    """a beam search for a product that the walks leave unsaturated, through lines that saturate others"""
    name, sign, seed = arguments
    draw = random.Random(seed)
    direction = 1 if sign == "+" else -1
    beam = [(model.SolverState(), [])]
    for _ in range(40):
        candidates = []
        for state, history in beam:
            for _ in range(80):
                step = draw_update(draw)
                new, _, results = update(state, step)
                value, unsaturated = results[name]
                if value != unsaturated and direction * unsaturated > 0:
                    return history + [step]
                reach = max(direction * update(new, draw_update(draw))[2][name][1] for _ in range(6))
                candidates.append((reach, new, history + [step]))
        candidates.sort(key=lambda entry: -entry[0])
        beam = [(state, history) for _, state, history in candidates[:15] + draw.sample(candidates[15:], 10)]
    return None


def extend(steps, draw):
    """later segments in the last line that saturate nothing, so that the flag must hold"""
    state = model.SolverState()
    for step in steps:
        state = update(state, step)[0]
    segment, _, forget, inv_forget = steps[-1]
    best = []
    for _ in range(200):
        extra = []
        trial = state
        for later in sorted(draw.sample(range(segment + 1, 8), draw.randint(0, 7 - segment))):
            step = (later, draw.randint(-4096, 4095), forget, inv_forget)
            trial, _, results = update(trial, step)
            if saturations(results):
                break
            extra.append(step)
        if len(extra) > len(best):
            best = extra
    return best


def main():
    parser = argparse.ArgumentParser(description="input sequences that saturate each solver product")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--walks", type=int, default=3000)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--output", default="tb/solver_unit_cases.txt")
    options = parser.parse_args()

    # walks first, then a climb for each product and sign that they did not reach
    found = {}
    with multiprocessing.Pool(options.processes) as pool:
        for run in pool.map(walk, [(seed, options.walks) for seed in range(options.seeds)]):
            for key, entry in run.items():
                if key not in found or entry[0] < found[key][0]:
                    found[key] = entry
        missing = [(name, sign) for name in PRODUCTS for sign in "+-" if (name, sign) not in found]
        climbs = pool.map(climb, [(name, sign, seed) for name, sign in missing for seed in range(4)])
    for position, (name, sign) in enumerate(missing):
        reached = [steps for steps in climbs[4 * position:4 * position + 4] if steps]
        if reached:
            steps = min(reached, key=len)
            found[(name, sign)] = ((len(saturations(update_all(steps))) - 1, len(steps)), steps)

    draw = random.Random(options.seeds)
    keys = [(name, sign) for name in PRODUCTS + SUMS for sign in "+-" if (name, sign) in found]
    with open(options.output, "w") as cases:
        cases.write(f"# written by checks/solver_unit_cases.py --seeds {options.seeds} --walks {options.walks}; "
                    "write it again after a change of the model's solver arithmetic\n")
        for name, sign in keys:
            steps = found[(name, sign)][1]
            cases.write(f"case {name}{sign} {name} {sign}\n")
            for segment, shift, forget, inv_forget in steps[:-1]:
                cases.write(f"line {forget} {inv_forget:08x} 0 {segment}:{shift}\n")
            last = steps[-1:] + extend(steps, draw)
            updates = " ".join(f"{segment}:{shift}" for segment, shift, _, _ in last)
            cases.write(f"target {last[0][2]} {last[0][3]:08x} 0 {updates}\n")

        # a flagged line restores the state and carries no flag, and the next line starts from that state
        flagged = [key for key in keys if found[key][0][0] == 0 and found[key][1][-1][0] < 7]
        if flagged:
            name, sign = flagged[0]
            steps = found[(name, sign)][1]
            cases.write(f"case flagged-{name}{sign} {name} {sign}\n")
            for segment, shift, forget, inv_forget in steps[:-1]:
                cases.write(f"line {forget} {inv_forget:08x} 0 {segment}:{shift}\n")
            segment, shift, forget, inv_forget = steps[-1]
            cases.write(f"target {forget} {inv_forget:08x} 1 {segment}:{shift}\n")
            cases.write(f"line 65536 {1 << 29:08x} 0 {segment}:{shift}\n")
    missing = [f"{name}{sign}" for name in PRODUCTS + SUMS for sign in "+-" if (name, sign) not in found]
    print(f"{len(keys)} cases written to {options.output}; not found: {', '.join(missing) or 'none'}")


if __name__ == "__main__":
    main()
