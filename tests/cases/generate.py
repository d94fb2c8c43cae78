#!/usr/bin/env python3
"""Writes the stimulus and expected outputs of each bench run into tests/cases/<run>/, and the
expected outputs at 7 and 11 lanes into tests/cases/lanes_7/<run>/ and lanes_11/<run>/."""

import argparse
import importlib.util
import math
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
MODEL = ROOT / "model" / "cuckoo_reg_model.py"

# the built lane count comes first, and the others get folders of their own
LAG_COUNTS = (9, 7, 11)
SIGNOFF_LAG_COUNT = 9
LINE_BEATS = 256
FIT_DELAY = 296
HISTORY = 1024

# depths of the bench's memories
STIMULUS_DEPTH = 32768
FIT_DEPTH = 4096
COMMAND_DEPTH = 1024


def reset_fields(lanes):
    return {
        "sample_shift": 4,
        "forget": 0xFAE1,
        "segment_enable": 0xFF,
        "shift_min": -(lanes - 2),
        "shift_max": lanes - 2,
    }


def reset_words(lanes):
    return {0x04: 4, 0x08: 0xFAE1, 0x0C: 0xFF, 0x10: -(lanes - 2) & 0xFF, 0x14: lanes - 2}


FIELD_OF_ADDRESS = {
    0x04: "sample_shift",
    0x08: "forget",
    0x0C: "segment_enable",
    0x10: "shift_min",
    0x14: "shift_max",
}
MODEL_REGISTERS = {
    0x18: "STATUS",
    0x1C: "LINE_COUNT",
    0x20: "ERROR_COUNT",
    0x24: "DROP_COUNT",
    0x28: "FIT_OFFSET",
    0x2C: "FIT_SHEAR",
}

# command codes, as the bench decodes them
OP_READ = 1
OP_WRITE = 2
OP_CFG_RESET = 3
OP_WRITE_CUT = 4
OP_READ_CUT = 5
FLAG_EXPECT = 1
FLAG_TIMED = 2

# clk cycles that an access may take, generously
ACCESS_CYCLES = 80
FORGET_ACCESS_CYCLES = 110
WRITE_WINDOW = 100
FORGET_WINDOW = 130

IDLE_PATTERN = int("a5c3" * 8, 16)


def field_value(field, word):
    if field == "sample_shift":
        return word & 0xF
    if field == "forget":
        return min(max(word & 0xFFFFFFFF, 0x8000), 0x10000)
    if field == "segment_enable":
        return word & 0xFF
    value = word & 0xFF
    return value - 256 if value & 0x80 else value


def pack_beats(pixels):
    """Packs 2,048 pixels into 256 beats of eight 16-bit pixels, pixel 0 in the low bits."""
    pixels = np.asarray(pixels, dtype=np.int64).reshape(LINE_BEATS, 8)
    beats = []
    for row in pixels:
        word = 0
        for index in range(7, -1, -1):
            word = (word << 16) | int(row[index])
        beats.append(word)
    return beats


class Texture:
    def __init__(self, rng, waves=28, shortest=7.0, longest=48.0):
        self.frequency = rng.uniform(1.0 / longest, 1.0 / shortest, waves)
        self.phase = rng.uniform(0.0, 2.0 * math.pi, waves)
        self.weight = rng.uniform(0.5, 1.0, waves)
        self.scale = 1.0 / math.sqrt(0.5 * np.sum(self.weight**2))

    def __call__(self, position):
        angle = 2.0 * math.pi * np.outer(position, self.frequency) + self.phase
        return self.scale * (np.sin(angle) @ self.weight)


def image_pair(rng, offset=0.0, shear=0.0, segment_shifts=None, amplitude=90.0,
               trans_base=20000.0, refl_base=24000.0, noise=5.0):
    """One line of each channel: the reflected line is the transmitted texture, inverted and
    moved right by offset + shear * (x - 1023.5) / 1024 pixels, or by one shift per segment."""
    texture = Texture(rng)
    position = np.arange(2048, dtype=np.float64)
    if segment_shifts is None:
        shift = offset + shear * (position - 1023.5) / 1024.0
    else:
        shift = np.repeat(np.asarray(segment_shifts, dtype=np.float64), 256)
    trans = trans_base + amplitude * texture(position) + rng.normal(0.0, noise, 2048)
    refl = refl_base - amplitude * texture(position - shift) + rng.normal(0.0, noise, 2048)
    trans = np.clip(np.rint(trans), 0, 65535)
    refl = np.clip(np.rint(refl), 0, 65535)
    return pack_beats(trans), pack_beats(refl)


class Case:
    def __init__(self, name, seed, lanes, ready=None):
        self.name = name
        self.lanes = lanes
        self.defaults = reset_fields(lanes)
        self.default_words = reset_words(lanes)
        self.rng = np.random.default_rng(seed)
        self.cycles = []
        self.commands = []
        self.config_events = []
        self.blackouts = []
        self.ready = ready if ready is not None else (lambda cycle: 1)
        self.command_free = 0
        self.final_reads = []

    @property
    def now(self):
        return len(self.cycles)

    def beat(self, rst_n=1, trans=(0, 0, 0), refl=None, trans_data=IDLE_PATTERN,
             refl_data=IDLE_PATTERN):
        refl = trans if refl is None else refl
        self.cycles.append({
            "rst_n": rst_n,
            "trans_valid": trans[0],
            "trans_line_start": trans[1],
            "trans_swath_start": trans[2],
            "trans_data": trans_data,
            "refl_valid": refl[0],
            "refl_line_start": refl[1],
            "refl_swath_start": refl[2],
            "refl_data": refl_data,
            "fit_ready": self.ready(self.now),
        })

    def idle(self, count, data=IDLE_PATTERN):
        for _ in range(count):
            self.beat(trans_data=data, refl_data=data)

    def power_up(self, length=40):
        for _ in range(length):
            self.beat(rst_n=0)
        self.idle(8)

    def line(self, pair, swath=False, drop=(), early=(), mismatch=(), refl_drop=None):
        """Appends one line. drop holds beats with both valids low, early the beats that carry
        an extra line start, and mismatch (beat, mark) pairs where the reflected mark differs."""
        trans_beats, refl_beats = pair
        refl_drop = drop if refl_drop is None else refl_drop
        mismatched = {}
        for beat, mark in mismatch:
            mismatched.setdefault(beat, set()).add(mark)
        start = self.now
        for beat in range(LINE_BEATS):
            first = beat == 0
            trans = [int(beat not in drop), int(first or beat in early), int(first and swath)]
            refl = [int(beat not in refl_drop), trans[1], trans[2]]
            for mark in mismatched.get(beat, ()):
                refl[mark] ^= 1
            self.beat(trans=tuple(trans), refl=tuple(refl), trans_data=trans_beats[beat],
                      refl_data=refl_beats[beat])
        return start

    def swath(self, pairs, gap=0):
        for index, pair in enumerate(pairs):
            self.line(pair, swath=index == 0)
            self.idle(gap)

    def reset_pulse(self, start, length):
        for cycle in range(start, start + length):
            self.cycles[cycle]["rst_n"] = 0

    def command(self, op, address=0, data=0, expect=None, arg=0, cycle=None, timed=False,
                length=ACCESS_CYCLES):
        cycle = max(self.command_free, self.now if cycle is None else cycle)
        flags = (FLAG_EXPECT if expect is not None else 0) | (FLAG_TIMED if timed else 0)
        self.commands.append([cycle, op, arg, address, flags, data & 0xFFFFFFFF,
                              (expect or 0) & 0xFFFFFFFF])
        self.command_free = cycle + length
        return cycle

    def write(self, address, data):
        """A write that changes line processing, placed in a gap that no line start falls in."""
        field = FIELD_OF_ADDRESS.get(address)
        forget = address == 0x08
        length = FORGET_ACCESS_CYCLES if forget else ACCESS_CYCLES
        if self.command_free > self.now:
            self.idle(self.command_free - self.now)
        start = self.command(OP_WRITE, address, data, timed=True, length=length)
        window = FORGET_WINDOW if forget else WRITE_WINDOW
        if field is not None:
            self.config_events.append((start + window // 2, field, field_value(field, data)))
        self.blackouts.append((start, start + window))
        self.idle(window)

    def write_during(self, address, data, cycle):
        """A write issued inside a line, which the line must not see and the next line must."""
        field = FIELD_OF_ADDRESS[address]
        window = FORGET_WINDOW if address == 0x08 else WRITE_WINDOW
        start = self.command(OP_WRITE, address, data, cycle=cycle, timed=True,
                             length=FORGET_ACCESS_CYCLES if address == 0x08 else ACCESS_CYCLES)
        self.config_events.append((start + window // 2, field, field_value(field, data)))
        self.blackouts.append((start, start + window))

    def read(self, address, expect=None, cycle=None):
        if expect is None and address in MODEL_REGISTERS:
            if any(inputs["trans_line_start"] for inputs in self.cycles):
                raise SystemExit(f"{self.name}: a read of {address:02x} needs the model's value")
            expect = 0
        self.command(OP_READ, address, expect=expect, cycle=cycle)

    def wait_commands(self):
        if self.command_free > self.now:
            self.idle(self.command_free - self.now)

    def uncertain(self, start, end):
        """Cycles in which the registers may hold either of two values, so no line may start."""
        self.blackouts.append((start, end))

    def finish(self):
        self.wait_commands()
        self.idle(FIT_DELAY + 2 * LINE_BEATS)
        for address in range(0, 0x30, 4):
            if address in MODEL_REGISTERS:
                self.final_read(address)
            else:
                self.read(address)

        # clear STATUS in two steps, so that each bit is seen to clear alone
        self.command(OP_WRITE, 0x18, 0xFFFFFF55)
        self.final_read(0x18, 0xAA)
        self.command(OP_WRITE, 0x18, 0x000000AA)
        self.read(0x18, expect=0)
        self.wait_commands()
        self.idle(16)

    def final_read(self, address, mask=0xFFFFFFFF):
        """A read of a register that the model gives at the end of the run."""
        self.final_reads.append((len(self.commands), mask))
        self.command(OP_READ, address)

    def config_timeline(self):
        config = dict(self.defaults)
        events = sorted(self.config_events)
        position = 0
        timeline = []
        for cycle, inputs in enumerate(self.cycles):
            while position < len(events) and events[position][0] <= cycle:
                config[events[position][1]] = events[position][2]
                position += 1
            if cycle >= 2 and self.cycles[cycle - 2]["rst_n"] == 0:
                config = dict(self.defaults)
            timeline.append(dict(config))
        return timeline


def check_blackouts(case):
    starts = []
    for cycle, inputs in enumerate(case.cycles):
        if inputs["trans_valid"] and inputs["trans_line_start"]:
            starts.append(cycle)
    for first, last in case.blackouts:
        for cycle in starts:
            if first - 2 <= cycle < last:
                raise SystemExit(f"{case.name}: a line starts in cycle {cycle}, inside the "
                                 f"register window {first}..{last}")


def run_model(model, case):
    timeline = case.config_timeline()
    cycles = []
    for inputs, config in zip(case.cycles, timeline):
        entry = dict(inputs)
        entry["config"] = model.Config(**config)
        cycles.append(entry)
    return model.simulate(cycles, lag_count=case.lanes)


def hex_word(value, digits):
    return f"{value:0{digits}x}"


def header_line(lanes):
    if lanes == SIGNOFF_LAG_COUNT:
        return "// generated by tests/cases/generate.py\n"
    return f"// generated by tests/cases/generate.py at LAG_COUNT {lanes}\n"


def stimulus_text(case):
    stimulus = []
    for inputs in case.cycles:
        control = (inputs["rst_n"] | inputs["trans_valid"] << 1 | inputs["trans_line_start"] << 2
                   | inputs["trans_swath_start"] << 3 | inputs["refl_valid"] << 4
                   | inputs["refl_line_start"] << 5 | inputs["refl_swath_start"] << 6
                   | inputs["fit_ready"] << 7)
        stimulus.append((control, inputs["trans_data"], inputs["refl_data"]))

    stimulus_runs = run_lengths(stimulus)
    if len(stimulus_runs) >= STIMULUS_DEPTH:
        raise SystemExit(f"{case.name}: too long for the bench's memories")
    text = header_line(SIGNOFF_LAG_COUNT)
    for count, entry in stimulus_runs:
        control, trans, refl = entry
        text += (hex_word(count, 4) + hex_word(control, 2) + hex_word(trans, 32)
                 + hex_word(refl, 32) + "\n")
    return text + "0" * 70 + "\n"


def write_case(case, outputs, final, folder):
    folder.mkdir(parents=True, exist_ok=True)
    header = header_line(case.lanes)

    # the first cycles of the power-up reset are not judged: the outputs are only known once
    # the reset has passed its synchronizer and reached the output registers
    judged_from = next(cycle for cycle, inputs in enumerate(case.cycles) if inputs["rst_n"] == 0) + 4

    expected = []
    fit_events = []
    last_fit = None
    for cycle, pins in enumerate(outputs):
        judged = cycle >= judged_from
        trans_valid = pins["trans_out_valid"]
        source = 0
        if trans_valid:
            source = trans_source(case, cycle, pins["trans_out_data"])
        elif pins["trans_out_data"] != 0:
            raise SystemExit(f"{case.name}: cycle {cycle}: trans_out_data is not 0 when not valid")
        flags = (trans_valid | pins["trans_out_line_start"] << 1
                 | pins["trans_out_swath_start"] << 2 | pins["refl_out_valid"] << 3
                 | pins["refl_out_line_start"] << 4 | pins["refl_out_swath_start"] << 5
                 | int(judged) << 6)
        expected.append((flags, source, pins["refl_out_data"]))
        fit = (pins["fit_valid"], pins["fit_data"])
        if judged and fit != last_fit:
            fit_events.append((cycle, fit))
            last_fit = fit

    expected_runs = run_lengths(expected)
    if len(expected_runs) >= STIMULUS_DEPTH or len(fit_events) >= FIT_DEPTH \
            or len(case.commands) >= COMMAND_DEPTH:
        raise SystemExit(f"{case.name}: too long for the bench's memories")

    with open(folder / "expect.hex", "w") as handle:
        handle.write(header)
        for count, entry in expected_runs:
            flags, source, refl = entry
            handle.write(hex_word(count, 4) + hex_word(flags, 2) + hex_word(source, 6)
                         + hex_word(refl, 32) + "\n")
        handle.write("0" * 44 + "\n")

    with open(folder / "fit.hex", "w") as handle:
        handle.write(header)
        for cycle, (valid, data) in fit_events:
            handle.write(hex_word(cycle, 7) + hex_word(valid, 1) + hex_word(data, 24) + "\n")
        handle.write("f" * 7 + "0" * 25 + "\n")

    for index, mask in case.final_reads:
        address = case.commands[index][3]
        case.commands[index][4] |= FLAG_EXPECT
        case.commands[index][6] = final[MODEL_REGISTERS[address]] & mask

    with open(folder / "cmd.hex", "w") as handle:
        handle.write(header)
        for cycle, op, arg, address, flags, data, expect in case.commands:
            handle.write(hex_word(cycle, 8) + hex_word(op, 2) + hex_word(arg, 2)
                         + hex_word(address, 2) + hex_word(flags, 2) + hex_word(data, 8)
                         + hex_word(expect, 8) + "\n")
        handle.write("0" * 32 + "\n")


def trans_source(case, cycle, data):
    """The input cycle whose transmitted beat the output shows, so that the bench can keep the
    pixels once; normally the cycle one latency earlier."""
    candidates = [cycle - 312] + list(range(cycle - 1, max(cycle - HISTORY + 8, 0) - 1, -1))
    for candidate in candidates:
        if 0 <= candidate < cycle and case.cycles[candidate]["trans_data"] == data:
            return candidate
    raise SystemExit(f"{case.name}: cycle {cycle}: trans_out_data is no recent input")


def run_lengths(entries):
    runs = []
    for entry in entries:
        if runs and runs[-1][1] == entry and runs[-1][0] < 0xFFFF:
            runs[-1][0] += 1
        else:
            runs.append([1, entry])
    return runs


# runs

def drifting_swath(case, count, offset, shear, step_offset=0.0, step_shear=0.0, **image):
    return [image_pair(case.rng, offset + step_offset * index, shear + step_shear * index,
                       **image) for index in range(count)]


def case_workload(lanes):
    case = Case("workload", 1, lanes)
    case.power_up()
    case.read(0x00)
    case.wait_commands()
    case.swath(drifting_swath(case, 14, 1.4, 0.8, 0.05, -0.04))
    case.finish()
    return case


def case_registers(lanes):
    case = Case("registers", 2, lanes)
    case.power_up()
    for address in range(0, 0x100, 4):
        case.read(address)
    for address in (0x01, 0x02, 0x03, 0x05, 0x06, 0x07, 0x09, 0x0E, 0x13, 0x17, 0x1A, 0x2F,
                    0x31, 0xFF):
        case.read(address)
    writes = [
        (0x04, 0xFFFFFFFF), (0x04, 0x00000000), (0x04, 0x00000007),
        (0x0C, 0xFFFFFF00), (0x0C, 0x000000A5), (0x0C, 0x0000005A),
        (0x10, 0x00000080), (0x10, 0xFFFFFF7F), (0x10, 0x000000FD),
        (0x14, 0x0000007F), (0x14, 0xABCDEF80), (0x14, 0x00000003),
        (0x08, 0x00000000), (0x08, 0x00007FFF), (0x08, 0x00008000), (0x08, 0x00008001),
        (0x08, 0x0000FFFF), (0x08, 0x00010000), (0x08, 0x00010001), (0x08, 0x0001FFFF),
        (0x08, 0x00020000), (0x08, 0xFFFFFFFF), (0x08, 0x80004000), (0x08, 0x0000C000),
    ]
    for address, data in writes:
        case.write(address, data)
        case.read(address)
    for address in (0x00, 0x1C, 0x20, 0x24, 0x28, 0x2C, 0x30, 0x40, 0xFC):
        case.command(OP_WRITE, address, 0xFFFFFFFF)
        case.read(address)
    for address in (0x05, 0x09, 0x0D, 0x11, 0x15, 0x06, 0x0B):
        case.command(OP_WRITE, address, 0xFFFFFFFF)
    for address in range(0, 0x30, 4):
        case.read(address)
    case.command(OP_WRITE, 0x18, 0xFFFFFFFF)
    case.read(0x18, expect=0)
    for address, data in case.default_words.items():
        case.write(address, data)
    case.swath(drifting_swath(case, 3, -0.8, 1.1))
    case.finish()
    return case


def case_core_reset(lanes):
    """rst_n mid-line, in a gap, at its minimum length, and in each step of a register transfer."""
    case = Case("core_reset", 3, lanes)
    case.power_up()
    case.swath(drifting_swath(case, 3, 2.1, -0.9))

    # mid-line at the minimum length, then a line start and a read in the first cycle after
    start = case.line(image_pair(case.rng, 2.0, -0.8))
    case.reset_pulse(start + 100, 32)
    del case.cycles[start + 132:]
    case.read(0x04, cycle=start + 132)
    case.swath(drifting_swath(case, 3, -1.6, 0.5))

    # between lines, with the lanes and the solver idle; the next line starts in the first
    # cycle in which the clk domain is out of reset and carries no swath start, so that its
    # fit and those after it come from the state that the reset left
    case.idle(40)
    pulse = case.now
    case.idle(34)
    case.reset_pulse(pulse, 32)
    for pair in drifting_swath(case, 3, 1.2, 0.4):
        case.line(pair)

    # before the request is seen, in its synchronizer, in the FORGET divide, on the way
    # back, after cfg_ack, and while cfg_ack falls
    case.idle(FIT_DELAY)
    for address, value in ((0x0C, 0x3C), (0x08, 0x9000)):
        for lead in (-12, -4, 0, 4, 8, 12, 18, 26, 36, 48, 62, 80):
            case.wait_commands()
            case.idle(20)
            issue = case.now
            case.command(OP_WRITE, address, value, cycle=issue, timed=True)
            pulse = issue + lead
            case.idle(max(pulse + 32 + 100 - case.now, 0))
            case.reset_pulse(pulse, 32)
            case.read(address)
            case.wait_commands()
            case.uncertain(issue, case.now)
            case.write(address, case.default_words[address])

    # a read that waits through a whole reset
    case.idle(20)
    pulse = case.now
    case.idle(40)
    case.reset_pulse(pulse, 40)
    case.command(OP_READ, 0x14, cycle=pulse + 6)
    case.wait_commands()
    case.swath(drifting_swath(case, 3, 0.9, 1.3))
    case.finish()
    return case


def case_port_reset(lanes):
    """cfg_rst_n alone mid-traffic and in each step of a transfer, and both resets together."""
    case = Case("port_reset", 4, lanes)
    case.power_up()
    first = case.now
    case.swath(drifting_swath(case, 4, -2.3, 0.7))
    case.command(OP_CFG_RESET, arg=4, cycle=first + 300, timed=True)
    case.command(OP_READ, 0x0C, cycle=first + 300)

    # steps 0 to 3 fall in the request phase and 4 to 8 in the acknowledge phase; the
    # FORGET write is also cut in its divide
    cuts = [(OP_WRITE_CUT, 0x10, step) for step in range(9)]
    cuts += [(OP_READ_CUT, 0x14, step) for step in range(9)]
    cuts += [(OP_WRITE_CUT, 0x08, step) for step in (2, 5, 8, 11, 13)]
    for op, address, step in cuts:
        case.wait_commands()
        issue = case.now
        value = {0x10: 0x80 | step, 0x14: 0, 0x08: 0x8800 + step}[address]
        case.command(op, address, value, arg=step, length=ACCESS_CYCLES * 3)
        case.wait_commands()
        case.uncertain(issue, case.now)
        if op == OP_WRITE_CUT:
            case.write(address, case.default_words[address])

    # both together, at their minimum lengths, in mid-line, and a line start and an access
    # in the first cycle after
    start = case.line(image_pair(case.rng, 0.7, 0.2), swath=True)
    case.reset_pulse(start + 150, 32)
    case.command(OP_CFG_RESET, arg=4, cycle=start + 150, timed=True)
    del case.cycles[start + 182:]
    case.command(OP_READ, 0x04, cycle=start + 182)
    case.idle(1)
    case.swath(drifting_swath(case, 3, 0.7, 0.2))
    case.finish()
    return case


def case_gaps(lanes):
    """Gaps of 0, 1 and 256 cycles and swath starts on both cycle parities."""
    case = Case("gaps", 5, lanes)
    case.power_up()
    pairs = drifting_swath(case, 10, 1.1, -0.6, 0.02, 0.03)
    case.line(pairs[0], swath=True)
    case.line(pairs[1])
    case.idle(1)
    case.line(pairs[2])
    case.idle(256)
    case.line(pairs[3])
    case.idle(1)
    case.line(pairs[4], swath=True)
    case.line(pairs[5])
    case.idle(256)
    case.line(pairs[6], swath=True)
    case.idle(1)
    case.line(pairs[7], swath=True)
    case.idle(3)
    case.line(pairs[8])
    case.line(pairs[9])
    case.finish()
    return case


def case_framing(lanes):
    case = Case("framing", 6, lanes)
    case.power_up()
    case.swath(drifting_swath(case, 3, -1.2, 0.9))
    case.line(image_pair(case.rng, -1.2, 0.9), drop={37})
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.line(image_pair(case.rng, -1.2, 0.9), early={90})
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.line(image_pair(case.rng, -1.2, 0.9), drop={150}, early={150})
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.line(image_pair(case.rng, -1.2, 0.9), mismatch=((12, 0),))
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.line(image_pair(case.rng, -1.2, 0.9), mismatch=((0, 1),))
    case.idle(20)
    case.line(image_pair(case.rng, -1.2, 0.9), mismatch=((0, 2),))
    case.line(image_pair(case.rng, -1.2, 0.9), mismatch=((255, 0),))
    case.idle(10)

    # outside lines: a lone mark mismatch, a line start without valid, and a lone swath start
    case.beat(trans=(1, 0, 0), refl=(0, 0, 0))
    case.idle(5)
    case.beat(trans=(0, 1, 1))
    case.idle(5)
    case.beat(trans=(0, 0, 1), refl=(0, 0, 0))
    case.idle(5)
    case.line(image_pair(case.rng, -1.2, 0.9), swath=True)
    case.line(image_pair(case.rng, -1.2, 0.9))

    # a late valid drop, after seven segments' shifts would have been absorbed
    case.line(image_pair(case.rng, 3.5, -2.0), drop={240})
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.line(image_pair(case.rng, 4.0, 2.5), drop=set(range(200, 256)))
    case.line(image_pair(case.rng, -1.2, 0.9))

    # a segment-long valid drop on zero data, then good lines
    trans, refl = image_pair(case.rng, -1.2, 0.9)
    trans = [0 if 96 <= beat < 128 else word for beat, word in enumerate(trans)]
    refl = [0 if 96 <= beat < 128 else word for beat, word in enumerate(refl)]
    case.line((trans, refl), drop=set(range(96, 128)))
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.line(image_pair(case.rng, -1.2, 0.9))
    case.finish()
    return case


def case_configuration(lanes):
    """Segment enables, shift limits, sample shift and forgetting factor, each written in a gap."""
    case = Case("configuration", 7, lanes)
    case.power_up()
    shift = (-1.5, 0.7)
    case.swath([image_pair(case.rng, *shift) for _ in range(2)])
    for address, data in ((0x0C, 0x00), (0x0C, 0x81), (0x0C, 0x18), (0x0C, 0xFF),
                          (0x10, 0x00), (0x14, 0x01), (0x10, 0xFD), (0x14, 0x07),
                          (0x04, 0x02), (0x04, 0x06),
                          (0x08, 0x00000000), (0x08, 0x00010000), (0x08, 0x0001FFFF),
                          (0x08, 0x00008000), (0x08, 0x00004000), (0x04, 0x04)):
        case.write(address, data)
        case.line(image_pair(case.rng, *shift))
        case.line(image_pair(case.rng, shift[0] + 2.5, shift[1] - 1.5))

    # writes inside a line take effect with the next line
    for address, data in ((0x0C, 0x0F), (0x14, 0x00), (0x08, 0x8000), (0x04, 0x01),
                          (0x0C, 0xFF), (0x14, 0x07), (0x08, 0xFAE1), (0x04, 0x04)):
        start = case.line(image_pair(case.rng, *shift))
        case.write_during(address, data, start + 90)
    case.line(image_pair(case.rng, *shift))
    case.finish()
    return case


def case_saturation(lanes):
    """Limited samples and saturated lanes at SAMPLE_SHIFT 0, then a solver overflow: at a
    forgetting factor of 0.5, lines with segment 0 alone let P grow along the direction that
    segment 0 leaves unobserved, and the first update of segment 7 saturates."""
    case = Case("saturation", 8, lanes)
    case.power_up()
    case.write(0x04, 0)
    case.swath([image_pair(case.rng, 2.2, -1.0, amplitude=9000.0, trans_base=30000.0,
                           refl_base=33000.0) for _ in range(3)])
    case.write(0x04, 4)
    case.write(0x08, 0x8000)
    case.swath([image_pair(case.rng, 1.5, 0.5) for _ in range(2)])
    case.write(0x0C, 0x01)
    for _ in range(8):
        case.line(image_pair(case.rng, 1.5, 0.5))
    case.write(0x0C, 0x80)
    for _ in range(3):
        case.line(image_pair(case.rng, 1.5, 0.5))
    case.finish()
    return case


def case_fit_queue(lanes):
    """Backpressure, overflow, and records that arrive in the cycle the head is taken."""
    case = Case("fit_queue", 9, lanes, ready=lambda cycle: 0)
    case.power_up()
    starts = [case.now + index * LINE_BEATS for index in range(6)]
    case.swath(drifting_swath(case, 6, 0.8, 0.3))
    case.idle(FIT_DELAY + 300)
    starts.append(case.now)
    case.line(image_pair(case.rng, 0.8, 0.3), swath=True)
    case.line(image_pair(case.rng, 0.8, 0.3))
    starts.append(starts[-1] + LINE_BEATS)
    case.idle(300)
    starts.append(case.now)
    case.line(image_pair(case.rng, 0.8, 0.3))
    case.line(image_pair(case.rng, 0.8, 0.3))
    case.finish()
    pushes = [start + FIT_DELAY for start in starts]

    # records 0 and 1 fill the queue and record 2 is dropped; record 3 arrives as the head is
    # taken; record 5 arrives at a full queue as its head is taken; then a slow drain; record 7
    # arrives at a queue of one whose head is taken; records 8 and 9 meet a taker that is
    # always ready
    ready = {pushes[3], pushes[4] - 40, pushes[5]}
    ready.update(range(pushes[5] + 50, pushes[5] + 150, 7))
    ready.add(pushes[7])
    ready.update(range(pushes[7] + 20, pushes[7] + 40))
    for cycle, inputs in enumerate(case.cycles):
        inputs["fit_ready"] = int(cycle in ready or cycle >= starts[8] - 10)
    return case


def case_extremes(lanes):
    """The largest offsets and shears, the fit clamp, both start parities, and lines whose fits
    differ strongly from one to the next."""
    case = Case("extremes", 10, lanes)
    case.power_up()
    case.write(0x08, 0x8000)
    for parity in (0, 1):
        case.idle(parity)
        case.swath([image_pair(case.rng, 0.0, 0.0, segment_shifts=[6.8] * 8) for _ in range(3)])
        case.swath([image_pair(case.rng, 0.0, 0.0, segment_shifts=[-6.8] * 8)
                    for _ in range(3)])
        case.swath([image_pair(case.rng, 0.0, 0.0,
                               segment_shifts=np.linspace(-6.8, 6.8, 8)) for _ in range(3)])
        case.swath([image_pair(case.rng, 0.0, 0.0,
                               segment_shifts=np.linspace(6.8, -6.8, 8)) for _ in range(2)])
    case.write(0x0C, 0x03)
    for parity in (0, 1):
        case.idle(parity)
        case.swath([image_pair(case.rng, 0.0, 0.0, segment_shifts=[6.8, -6.8] + [0.0] * 6),
                    image_pair(case.rng, 0.0, 0.0, segment_shifts=[6.8, -6.8] + [0.0] * 6),
                    image_pair(case.rng, 0.0, 0.0, segment_shifts=[-6.8, 6.8] + [0.0] * 6)])
    case.finish()
    return case


def case_lags(lanes):
    """Shifts near the outermost lanes, and peaks on an edge lane that must be rejected."""
    case = Case("lags", 11, lanes)
    case.power_up()
    case.swath([image_pair(case.rng, 0.0, 0.0, segment_shifts=[6.9, -6.9, 6.6, -6.6,
                                                               7.0, -7.0, 6.2, -6.2])
                for _ in range(3)])
    case.swath([image_pair(case.rng, 0.0, 0.0, segment_shifts=[8.4, -8.4, 7.6, -7.6,
                                                               9.0, -9.0, 0.5, -0.5])
                for _ in range(3)])
    case.finish()
    return case


def case_covariance_bound(lanes):
    """One enabled segment and forgetting at 0.98 until P reaches its bound."""
    case = Case("p_bound", 12, lanes)
    case.power_up()
    case.write(0x0C, 0x10)
    case.swath([image_pair(case.rng, 0.0, 0.0,
                           segment_shifts=[0.0] * 4 + [2.3 + 0.05 * index] + [0.0] * 3)
                for index in range(44)])
    case.finish()
    return case


CASES = [case_workload, case_registers, case_core_reset, case_port_reset, case_gaps,
         case_framing, case_configuration, case_saturation, case_fit_queue, case_extremes,
         case_lags, case_covariance_bound]


def load_model(path):
    spec = importlib.util.spec_from_file_location("cuckoo_reg_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def expected_folder(root, lanes, name):
    if lanes == SIGNOFF_LAG_COUNT:
        return root / name
    return root / f"lanes_{lanes}" / name


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected outputs of the bench runs")
    parser.add_argument("runs", nargs="*", help="runs to write, all when none is named")
    parser.add_argument("--lanes", type=int, action="append", choices=LAG_COUNTS,
                        help="LAG_COUNT to write the expected outputs for, all when not given")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--model", type=Path, default=MODEL)
    options = parser.parse_args()
    names = [make(SIGNOFF_LAG_COUNT).name for make in CASES]
    unknown = sorted(set(options.runs) - set(names))
    if unknown:
        raise SystemExit(f"no run named {', '.join(unknown)}")
    model = load_model(options.model)

    # the stimulus is the same at every lane count and is kept once, in the run's own folder
    for make in CASES:
        stimulus = None
        for lanes in options.lanes or LAG_COUNTS:
            case = make(lanes)
            if options.runs and case.name not in options.runs:
                break
            check_blackouts(case)
            text = stimulus_text(case)
            if stimulus is None:
                stimulus = text
                (options.out / case.name).mkdir(parents=True, exist_ok=True)
                (options.out / case.name / "stim.hex").write_text(text)
            elif text != stimulus:
                raise SystemExit(f"{case.name}: the stimulus at LAG_COUNT {lanes} differs")
            outputs, final = run_model(model, case)
            write_case(case, outputs, final, expected_folder(options.out, lanes, case.name))
            print(f"{case.name}, LAG_COUNT {lanes}: {len(case.cycles)} cycles, "
                  f"{len(case.commands)} accesses")


if __name__ == "__main__":
    main()
