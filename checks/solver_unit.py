#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import cuckoo_reg_model as model  # noqa: E402

WORD = 0xFFFFFFFF
SOLVER_FILES = ["rtl/clock_gate.sv", "rtl/multiplier_32x32.sv", "rtl/reciprocal.sv", "rtl/solver.sv"]
BENCH_FILES = ["tb/cell_models.sv", "tb/solver_unit_tb.sv"]

# every rounded and saturated result of model.solver_update, in the order in which it is computed
OPERATIONS = ("p01_u8", "a0", "p11_u8", "a1", "a1_u8", "q", "den", "k0", "k1", "g", "pil00", "a0g",
              "term00", "p00", "pil01", "a1g", "term01", "p01", "pil11", "a1g", "term11", "p11",
              "shear_u8", "prediction", "error", "gain_error0", "offset", "gain_error1", "shear")
COVARIANCE = OPERATIONS[:OPERATIONS.index("p11") + 1]
PRODUCTS = ("pil00", "pil01", "pil11", "g", "k0", "k1", "a0g", "a1g", "term00", "term01", "term11",
            "gain_error0", "gain_error1")
SUMS = ("a0", "a1", "q", "den", "p00", "p01", "p11", "prediction", "error", "offset", "shear")

# bench fields and the model results they carry; the products of u8 fold into the following sum
UPDATE_FIELDS = {"a0": ("a0", "p01_u8"), "a1": ("a1", "p11_u8"), "q": ("q", "a1_u8"), "den": ("den",),
                 "pil00": ("pil00",), "pil01": ("pil01",), "pil11": ("pil11",), "g": ("g",), "k0": ("k0",),
                 "k1": ("k1",), "a0g": ("a0g",), "a1g": ("a1g",), "term00": ("term00",),
                 "term01": ("term01",), "term11": ("term11",), "p00": ("p00",), "p01": ("p01",),
                 "p11": ("p11",), "prediction": ("prediction", "shear_u8"), "error": ("error",)}
STATE_FIELDS = {"gain_error0": ("gain_error0",), "gain_error1": ("gain_error1",), "offset": ("offset",),
                "shear": ("shear",)}


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


class TracedArithmetic(model.SolverArithmetic):
    last = None

    def __init__(self):
        super().__init__()
        self.trace = []
        TracedArithmetic.last = self

    def sat32(self, value):
        result = super().sat32(value)
        self.trace.append((result, value))
        return result


def traced_update(state, segment, shift, lam, inv_lambda):
    """model.solver_update, with each of its rounded results as (value, unsaturated value)"""
    plain = model.SolverArithmetic
    model.SolverArithmetic = TracedArithmetic
    try:
        updated, saturated = model.solver_update(state, segment, shift, lam, inv_lambda)
    finally:
        model.SolverArithmetic = plain
    trace = TracedArithmetic.last.trace
    if len(trace) != len(OPERATIONS):
        fail(f"the model's solver update rounds {len(trace)} results, not {len(OPERATIONS)}")
    results = {}
    for name, entry in zip(OPERATIONS, trace):
        results.setdefault(name, entry)

    # the names follow the model's order of operations, so check them against its result
    named = tuple(results[name][0] for name in ("offset", "shear", "p00", "p01", "p11"))
    if named != (updated.offset, updated.shear, updated.p00, updated.p01, updated.p11):
        fail("the model's order of operations no longer matches this check")
    results["lam"], results["inv_lambda"] = model.forgetting_factors(state.p00, state.p11, lam, inv_lambda)
    results["rec"] = model.reciprocal(max(results["den"][0], 1 << 23))
    return updated, saturated, results


def saturated(results, names):
    return any(results[name][0] != results[name][1] for name in names)


def saturations(results):
    return [name for name in dict.fromkeys(OPERATIONS) if saturated(results, [name])]


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


# cases

def read_cases(path):
    cases = []
    for number, text in enumerate(open(path), 1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "case" and len(fields) == 4 and fields[3] in "+-":
            cases.append(dict(name=fields[1], target=fields[2], sign=fields[3], lines=[]))
        elif fields[0] in ("line", "target") and len(fields) >= 4 and cases:
            updates = []
            for entry in fields[4:]:
                segment, shift = entry.split(":")
                updates.append((int(segment), int(shift)))
            cases[-1]["lines"].append(dict(forget=int(fields[1]), inv_forget=int(fields[2], 16),
                                           flags=int(fields[3]), updates=updates,
                                           target=fields[0] == "target"))
        else:
            fail(f"{path}:{number}: unparsed line: {text.rstrip()}")
    if not cases:
        fail(f"{path}: no cases")
    return cases


def expect(cases):
    """bench lines and the model's updates and records, with a swath start before every case"""
    lines = []
    updates = []
    records = []
    for case in cases:
        swath_line = dict(forget=0x10000, inv_forget=1 << 29, flags=0, updates=[], target=False)
        for position, line in enumerate([swath_line] + case["lines"]):
            swath = position == 0
            before = model.SolverState() if swath else state
            state = before
            line_saturated = False
            mask = 0
            line_results = []
            for segment, shift in line["updates"]:
                if line["flags"] and segment == 7:
                    continue
                state, hit, results = traced_update(state, segment, shift, line["forget"],
                                                    signed32(line["inv_forget"]))
                updates.append(dict(case=case["name"], line=len(lines), segment=segment, results=results))
                line_saturated |= hit
                mask |= 1 << segment
                line_results.append(results)

            # a flagged line leaves the state as it was, as in the model's process_line
            if line["flags"]:
                state, mask, line_saturated = before, 0, False
            clamped = model.apply_fit_clamp(state.offset, state.shear)[2]
            flags = (line["flags"] | (model.RECORD_FIT_CLAMP if clamped else 0)
                     | (model.RECORD_SWATH_START | model.RECORD_MEANS_ONLY if swath else 0)
                     | (model.RECORD_SOLVER_SAT if line_saturated else 0))
            records.append(dict(case=case["name"], line=len(lines), offset=state.offset & WORD,
                                shear=state.shear & WORD, mask=mask, flags=flags,
                                status_sat=int(line_saturated), status_clamp=int(clamped),
                                number=len(lines) & 0xFFFF))
            accepts = {segment: shift for segment, shift in line["updates"]}
            lines.append(dict(swath=int(swath), means_only=int(swath), flags=line["flags"],
                              forget=line["forget"], inv_forget=line["inv_forget"], accepts=accepts))
            if line["target"] and line_results:
                case["results"] = line_results[0]
                case["others"] = [name for name in dict.fromkeys(OPERATIONS) if name != case["target"]
                                  and any(saturated(results, [name]) for results in line_results)]
                case["record"] = records[-1]
        if "results" not in case:
            fail(f"case {case['name']}: no target line with an update")
    return lines, updates, records


def write_stimulus(lines, path):
    with open(path, "w") as stimulus:
        for line in lines:
            mask = sum(1 << segment for segment in line["accepts"])
            shifts = [line["accepts"].get(segment, 0) & 0x1FFF for segment in range(8)]
            fields = [line["swath"], line["means_only"], line["flags"], line["forget"], line["inv_forget"], mask]
            stimulus.write(" ".join(f"{value:x}" for value in fields + shifts) + "\n")


# simulation

def parse(output):
    events = dict(update=[], state=[], record=[], last=[], stray=[])
    for text in output.splitlines():
        fields = text.split()
        if fields[:1] != ["solver-unit:"] or fields == ["solver-unit:", "done"]:
            continue
        if len(fields) < 3 or fields[1] not in events or not fields[2].isdigit():
            fail(f"unparsed bench line: {text}")
        entry = dict(cycle=int(fields[2]))
        for field in fields[3:]:
            name, _, value = field.partition("=")
            number, _, flag = value.partition(":")
            if not name or not number:
                fail(f"unparsed bench line: {text}")
            try:
                entry[name] = (int(number, 16), int(flag) if flag else None)
            except ValueError:
                fail(f"unparsed bench line: {text}")
        events[fields[1]].append(entry)
    return events


def compare(label, entry, expected, mismatches):
    for name, (value, flag) in expected.items():
        got = entry.get(name)
        if got is None:
            mismatches.append(f"{label}: {name} missing from the bench line")
        elif got[0] != value or (flag is not None and got[1] != flag):
            shown_flag = "" if flag is None else f" saturated {got[1]}, expected {flag}"
            mismatches.append(f"{label}: {name} {got[0]:x}, expected {value:x}{shown_flag}")


def check(events, lines, updates, records):
    mismatches = []
    counts = [("update", len(updates)), ("state", len(updates)), ("record", len(records)),
              ("last", len(lines))]
    for kind, count in counts:
        if len(events[kind]) != count:
            mismatches.append(f"{len(events[kind])} {kind} lines from the bench, expected {count}")
    for entry in events["stray"]:
        mismatches.append(f"cycle {entry['cycle']}: a STATUS flag outside a record")

    for update, entry, state_entry in zip(updates, events["update"], events["state"]):
        results = update["results"]
        label = f"case {update['case']}, line {update['line']}, segment {update['segment']}"
        expected = {"segment": (update["segment"], None), "lam": (results["lam"], None),
                    "inv": (results["inv_lambda"] & WORD, None), "rec": (results["rec"], None),
                    "commit": (int(saturated(results, COVARIANCE)), None)}
        for field, names in UPDATE_FIELDS.items():
            expected[field] = (results[names[0]][0] & WORD, int(saturated(results, names)))
        compare(label, entry, expected, mismatches)
        expected = {field: (results[names[0]][0] & WORD, int(saturated(results, names)))
                    for field, names in STATE_FIELDS.items()}
        compare(label, state_entry, expected, mismatches)

    # the record follows the line's last segment by the solver's fit delay
    for record, entry, last in zip(records, events["record"], events["last"]):
        label = f"case {record['case']}, record of line {record['line']}"
        expected = {name: (record[name], None) for name in
                    ("offset", "shear", "mask", "flags", "number", "status_sat", "status_clamp")}
        compare(label, entry, expected, mismatches)
        if entry["cycle"] - last["cycle"] != 16:
            mismatches.append(f"{label}: record {entry['cycle'] - last['cycle']} cycles after segment 7, "
                              "expected 16")
    return mismatches


def summary(cases):
    print(f"  {'case':<16} {'stage':<12} {'unsaturated':>12} {'/ 2^31':>8} {'saturated':>9}  {'bit 95':>6}  "
          "other saturations in the line")
    for case in cases:
        value, raw = case["results"][case["target"]]
        flag = case["record"]["flags"] >> 7
        print(f"  {case['name']:<16} {case['target']:<12} {raw:>12} {raw / 2 ** 31:>+8.3f} {value & WORD:>9x}  "
              f"{flag:>6}  {', '.join(case['others']) or '-'}")


def main():
    parser = argparse.ArgumentParser(description="saturation of every solver product against the model")
    parser.add_argument("--simulator", required=True, help="command that runs TOP SEED FILE...")
    parser.add_argument("--cases", default="tb/solver_unit_cases.txt")
    parser.add_argument("--work", default="build/checks/solver_unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap", metavar="RTL=FILE", help="simulate FILE in place of the design file RTL")
    parser.add_argument("--report-limit", type=int, default=20)
    options = parser.parse_args()

    files = SOLVER_FILES + BENCH_FILES
    if options.swap:
        original, replacement = options.swap.split("=", 1)
        if original not in files:
            fail(f"{original} is not simulated by this check")
        files[files.index(original)] = replacement
    missing = [path for path in files + [options.cases] if not os.path.isfile(path)]
    if missing:
        fail(f"missing input {', '.join(missing)}")

    cases = read_cases(options.cases)
    lines, updates, records = expect(cases)
    for case in cases:
        value, raw = case["results"][case["target"]]
        if value == raw or (raw > 0) != (case["sign"] == "+"):
            fail(f"case {case['name']}: the model does not saturate {case['target']} "
                 f"to {case['sign']} in the first update of the case's target line")

    os.makedirs(options.work, exist_ok=True)
    stimulus = os.path.join(options.work, "stimulus.txt")
    write_stimulus(lines, stimulus)
    start = time.time()
    try:
        result = subprocess.run(options.simulator.split() + ["solver_unit_tb", str(options.seed)] + files
                                + [f"+stimulus={stimulus}"], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("the simulation did not finish in 600 s")
    seconds = time.time() - start
    with open(os.path.join(options.work, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    print(f"solver unit bench, {len(cases)} cases, {len(lines)} lines, {len(updates)} updates, "
          f"seed {options.seed}, {seconds:.0f} s")

    done = any(text.strip() == "solver-unit: done" for text in result.stdout.splitlines())
    if result.returncode != 0 or not done:
        errors = [text for text in (result.stdout + result.stderr).splitlines() if "error" in text.lower()]
        print("  " + "\n  ".join(errors[:10] or [f"simulator exit status {result.returncode}"]))
        fail("the simulation did not run to its end")
    events = parse(result.stdout)
    mismatches = check(events, lines, updates, records)
    summary(cases)
    if mismatches:
        print(f"  {len(mismatches)} mismatches")
        for text in mismatches[:options.report_limit]:
            print(f"  {text}")
        print("FAIL")
        sys.exit(1)
    print(f"  {len(updates)} updates and {len(records)} records equal to the model")
    print("PASS")


if __name__ == "__main__":
    main()
