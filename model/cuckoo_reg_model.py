import sys
from dataclasses import dataclass, replace

PIXELS = 2048
SAMPLES = 1024
BEATS = 256
SEGMENTS = 8
SEGMENT_BEATS = 32
SEGMENT_SAMPLES = 128
LATENCY = 312
FIT_LATENCY = 296
QUEUE_DEPTH = 2
WORD_MASK = 0xFFFFFFFF

STATUS_VALID_DROP = 1 << 0
STATUS_EARLY_START = 1 << 1
STATUS_MARK_MISMATCH = 1 << 2
STATUS_FIT_DROP = 1 << 3
STATUS_SAMPLE_SAT = 1 << 4
STATUS_ACC_SAT = 1 << 5
STATUS_SOLVER_SAT = 1 << 6
STATUS_FIT_CLAMP = 1 << 7

RECORD_VALID_DROP = 1 << 0
RECORD_EARLY_START = 1 << 1
RECORD_MARK_MISMATCH = 1 << 2
RECORD_FIT_CLAMP = 1 << 3
RECORD_SWATH_START = 1 << 4
RECORD_MEANS_ONLY = 1 << 5
RECORD_DROPPED_BEFORE = 1 << 6
RECORD_SOLVER_SAT = 1 << 7


# rounding and saturation

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high - 1), high)


def rna_div(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def signed_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# configuration

@dataclass(frozen=True)
class Config:
    sample_shift: int = 4
    forget: int = 0xFAE1
    segment_enable: int = 0xFF
    shift_min: int = -7
    shift_max: int = 7


def reset_config(lag_count=9):
    return Config(shift_min=-(lag_count - 2), shift_max=lag_count - 2)


def forget_clamp(forget):
    return min(max(forget & 0xFFFFFFFF, 0x8000), 0x10000)


def inverse_lambda(lam):
    return rna_div(1 << 45, lam)


# binning and centering

def beat_pixels(data):
    return [(data >> (16 * m)) & 0xFFFF for m in range(8)]


def pack_beat(pixels):
    data = 0
    for m, pixel in enumerate(pixels):
        data |= (pixel & 0xFFFF) << (16 * m)
    return data


def bin_pixels(pixels):
    return [pixels[2 * k] + pixels[2 * k + 1] for k in range(len(pixels) // 2)]


def segment_means(samples):
    return [sum(samples[SEGMENT_SAMPLES * s:SEGMENT_SAMPLES * (s + 1)]) >> 7
            for s in range(SEGMENTS)]


def center_sample(x, mean, sample_shift):
    value = (x - mean) >> sample_shift
    centered = max(sat(value, 8), -127)
    return centered, centered != value


def center_line(samples, means, sample_shift):
    centered = []
    limited = False
    for n, x in enumerate(samples):
        c, hit = center_sample(x, means[n // SEGMENT_SAMPLES], sample_shift)
        centered.append(c)
        limited |= hit
    return centered, limited


# correlator

def lag_sample(r, n):
    return r[n] if 0 <= n < len(r) else 0


def beat_sum(t, r, beat, lag):
    total = 0
    for k in range(4):
        n = 4 * beat + k
        total -= t[n] * lag_sample(r, n + lag)
    return total


def accumulate(beat_sums):
    acc = 0
    saturated = False
    for index, value in enumerate(beat_sums):
        exact = value if index == 0 else acc + value
        acc = sat(exact, 16)
        saturated |= acc != exact
    return acc, saturated


def correlate_segment(t, r, segment, lag_count):
    half = (lag_count - 1) // 2
    beats = range(SEGMENT_BEATS * segment, SEGMENT_BEATS * (segment + 1))
    lanes = []
    saturated = False
    for lane in range(lag_count):
        value, hit = accumulate([beat_sum(t, r, b, lane - half) for b in beats])
        lanes.append(value)
        saturated |= hit
    return lanes, saturated


# peak finder

def find_peak(lanes):
    lag_count = len(lanes)
    peak = lanes.index(max(lanes))
    if peak == 0 or peak == lag_count - 1:
        return None
    a, b, c = lanes[peak - 1], lanes[peak], lanes[peak + 1]
    den = 2 * b - a - c
    frac = rna_div(256 * (c - a), den)
    return 512 * (peak - (lag_count - 1) // 2) + frac


def shift_accepted(shift, enabled, means_only, shift_min, shift_max):
    if means_only or not enabled or shift is None:
        return False
    return 256 * shift_min <= shift <= 256 * shift_max


# solver

@dataclass(frozen=True)
class SolverState:
    offset: int = 0
    shear: int = 0
    p00: int = 1 << 28
    p01: int = 0
    p11: int = 1 << 28


class SolverArithmetic:
    def __init__(self):
        self.saturated = False

    def sat32(self, value):
        result = sat(value, 32)
        self.saturated |= result != value
        return result

    def mul(self, a, b, k):
        return self.sat32(rna_div(a * b, 1 << k))

    def add(self, a, b):
        return self.sat32(a + b)

    def sub(self, a, b):
        return self.sat32(a - b)


def forgetting_factors(p00, p11, lam, inv_lambda):
    # forgetting stops above 8.0, so that P stays within 16.0 at a factor of 0.5
    if p00 > 1 << 27 or p11 > 1 << 27:
        return 1 << 16, 1 << 29
    return lam, inv_lambda


def reciprocal(den):
    return ((1 << 54) // den + 1) >> 1


def solver_update(state, segment, shift, lam, inv_lambda):
    arith = SolverArithmetic()
    mul, add, sub = arith.mul, arith.add, arith.sub
    u8 = 2 * segment - 7
    offset, shear, p00, p01, p11 = (state.offset, state.shear, state.p00,
                                    state.p01, state.p11)

    lam, inv_lambda = forgetting_factors(p00, p11, lam, inv_lambda)

    # gain
    a0 = add(p00, mul(p01, u8, 3))
    a1 = add(p01, mul(p11, u8, 3))
    q = add(a0, mul(a1, u8, 3))
    den = max(add(q, lam << 8), 1 << 23)
    rec = reciprocal(den)
    k0 = mul(a0, rec, 29)
    k1 = mul(a1, rec, 29)

    # covariance
    g = mul(rec, inv_lambda, 29)
    new_p00 = sub(mul(p00, inv_lambda, 29), mul(a0, mul(a0, g, 29), 24))
    new_p01 = sub(mul(p01, inv_lambda, 29), mul(a0, mul(a1, g, 29), 24))
    new_p11 = sub(mul(p11, inv_lambda, 29), mul(a1, mul(a1, g, 29), 24))

    # state
    y = shift << 8
    e = sub(y, add(offset, mul(shear, u8, 3)))
    new_offset = add(offset, mul(k0, e, 24))
    new_shear = add(shear, mul(k1, e, 24))

    updated = SolverState(new_offset, new_shear, new_p00, new_p01, new_p11)
    return updated, arith.saturated


# resampler

def apply_fit_clamp(offset, shear):
    edge = 16 << 16
    offset_a = min(max(offset, -edge), edge)
    limit = edge - abs(offset_a)
    shear_a = min(max(shear, -limit), limit)
    return offset_a, shear_a, (offset_a, shear_a) != (offset, shear)


def source_position(x, offset_a, shear_a):
    return (x << 26) + (offset_a << 10) + shear_a * x - ((shear_a * 2047) >> 1)


def interpolate(pixels, position):
    last = len(pixels) - 1
    i = position >> 26
    f = (position >> 18) & 255
    left = pixels[min(max(i, 0), last)]
    right = pixels[min(max(i + 1, 0), last)]
    return (left * (256 - f) + right * f + 128) >> 8


def resample_line(pixels, offset_a, shear_a):
    return [interpolate(pixels, source_position(x, offset_a, shear_a))
            for x in range(len(pixels))]


# line level

@dataclass(frozen=True)
class LineContext:
    swath_start: bool = False
    valid_drop: bool = False
    early_start: bool = False
    mark_mismatch: bool = False

    @property
    def flagged(self):
        return self.valid_drop or self.early_start or self.mark_mismatch


@dataclass(frozen=True)
class LineState:
    trans_means: tuple = (0,) * SEGMENTS
    refl_means: tuple = (0,) * SEGMENTS
    solver: SolverState = SolverState()
    after_break: bool = True
    line_count: int = 0


@dataclass(frozen=True)
class FitRecord:
    offset: int
    shear: int
    line: int
    mask: int
    flags: int

    def pack(self, dropped_before=False):
        flags = self.flags | (RECORD_DROPPED_BEFORE if dropped_before else 0)
        return ((self.offset & WORD_MASK)
                | (self.shear & WORD_MASK) << 32
                | (self.line & 0xFFFF) << 64
                | (self.mask & 0xFF) << 80
                | (flags & 0xFF) << 88)


@dataclass(frozen=True)
class LineResult:
    refl_out: list
    record: FitRecord
    state: LineState
    status: int
    shifts: list


def process_line(trans_pixels, refl_pixels, context, config, state,
                 lag_count=9):
    flagged = context.flagged
    means_only = context.swath_start or state.after_break
    before = SolverState() if context.swath_start else state.solver
    lam = forget_clamp(config.forget)
    inv_lambda = inverse_lambda(lam)
    shift_min = signed_field(config.shift_min, 8)
    shift_max = signed_field(config.shift_max, 8)
    sample_shift = config.sample_shift & 15

    # binning and centering
    trans_samples = bin_pixels(trans_pixels)
    refl_samples = bin_pixels(refl_pixels)
    t, trans_limited = center_line(trans_samples, state.trans_means, sample_shift)
    r, refl_limited = center_line(refl_samples, state.refl_means, sample_shift)

    # correlation, peaks and updates in segment order
    solver = before
    acc_saturated = False
    solver_saturated = False
    mask = 0
    shifts = []
    for segment in range(SEGMENTS):
        enabled = bool(config.segment_enable >> segment & 1)
        lanes, hit = correlate_segment(t, r, segment, lag_count)
        acc_saturated |= hit and enabled and not means_only
        shift = find_peak(lanes)
        shifts.append(shift)
        if flagged or not shift_accepted(shift, enabled, means_only,
                                         shift_min, shift_max):
            continue
        solver, hit = solver_update(solver, segment, shift, lam, inv_lambda)
        solver_saturated |= hit
        mask |= 1 << segment

    # a flagged line leaves the state as it was before the line
    if flagged:
        solver = before
        mask = 0
        solver_saturated = False

    # resampling with the applied fit
    offset_a, shear_a, clamped = apply_fit_clamp(solver.offset, solver.shear)
    refl_out = resample_line(refl_pixels, offset_a, shear_a)

    # record and status
    flags = ((RECORD_VALID_DROP if context.valid_drop else 0)
             | (RECORD_EARLY_START if context.early_start else 0)
             | (RECORD_MARK_MISMATCH if context.mark_mismatch else 0)
             | (RECORD_FIT_CLAMP if clamped else 0)
             | (RECORD_SWATH_START if context.swath_start else 0)
             | (RECORD_MEANS_ONLY if means_only else 0)
             | (RECORD_SOLVER_SAT if solver_saturated else 0))
    record = FitRecord(solver.offset, solver.shear, state.line_count & 0xFFFF,
                       mask, flags)
    status = ((STATUS_VALID_DROP if context.valid_drop else 0)
              | (STATUS_EARLY_START if context.early_start else 0)
              | (STATUS_MARK_MISMATCH if context.mark_mismatch else 0)
              | (STATUS_SAMPLE_SAT if (trans_limited or refl_limited) and not means_only else 0)
              | (STATUS_ACC_SAT if acc_saturated else 0)
              | (STATUS_SOLVER_SAT if solver_saturated else 0)
              | (STATUS_FIT_CLAMP if clamped else 0))

    # kept means come only from lines that are not flagged
    new_state = replace(state, solver=solver, after_break=flagged,
                        line_count=(state.line_count + 1) & WORD_MASK)
    if not flagged:
        new_state = replace(new_state,
                            trans_means=tuple(segment_means(trans_samples)),
                            refl_means=tuple(segment_means(refl_samples)))
    return LineResult(refl_out, record, new_state, status, shifts)


# cycle level

MARK_NAMES = ('valid', 'line_start', 'swath_start')


def in_reset(cycles, edge):
    # edges before the first cycle see the power-up reset
    return edge < 2 or not cycles[edge - 2]['rst_n']


def marks_differ(cycle):
    return any(bool(cycle['trans_' + name]) != bool(cycle['refl_' + name])
               for name in MARK_NAMES)


class Line:
    def __init__(self, start, cycle, config):
        self.start = start
        self.config = config
        self.context = LineContext(swath_start=bool(cycle['trans_swath_start']))
        self.trans_data = []
        self.refl_data = []

    def take(self, cycle):
        beat = len(self.trans_data)
        self.context = replace(
            self.context,
            valid_drop=self.context.valid_drop or not cycle['trans_valid'],
            early_start=self.context.early_start
            or (beat > 0 and bool(cycle['trans_line_start'])),
            mark_mismatch=self.context.mark_mismatch or marks_differ(cycle))
        self.trans_data.append(cycle['trans_data'])
        self.refl_data.append(cycle['refl_data'])
        return len(self.trans_data) == BEATS


class Block:
    def __init__(self, lag_count):
        self.lag_count = lag_count
        self.state = LineState()
        self.line = None
        self.beats = {}
        self.pushes = {}
        self.events = {}
        self.queue = []
        self.dropped_pending = False
        self.registers = dict(STATUS=0, LINE_COUNT=0, ERROR_COUNT=0,
                              DROP_COUNT=0, FIT_OFFSET=0, FIT_SHEAR=0)

    def schedule(self, edge, name, value):
        self.events.setdefault(edge, []).append((name, value))

    def apply_events(self, edge):
        for name, value in self.events.pop(edge, []):
            if name == 'STATUS':
                self.registers['STATUS'] |= value
            else:
                self.registers[name] = (self.registers[name] + value) & WORD_MASK

    def step_queue(self, edge, fit_ready):
        if self.queue and fit_ready:
            self.queue.pop(0)
        record = self.pushes.pop(edge, None)
        if record is None:
            return
        self.registers['FIT_OFFSET'] = record.offset & WORD_MASK
        self.registers['FIT_SHEAR'] = record.shear & WORD_MASK
        if len(self.queue) < QUEUE_DEPTH:
            self.queue.append(record.pack(self.dropped_pending))
            self.dropped_pending = False
        else:
            self.dropped_pending = True
            self.registers['DROP_COUNT'] = (self.registers['DROP_COUNT'] + 1) & WORD_MASK
            self.registers['STATUS'] |= STATUS_FIT_DROP

    def take_beat(self, edge, cycle):
        if self.line is None:
            if not (cycle['trans_valid'] and cycle['trans_line_start']):
                if marks_differ(cycle):
                    self.registers['STATUS'] |= STATUS_MARK_MISMATCH
                return
            config = cycle.get('config') or reset_config(self.lag_count)
            self.line = Line(edge, cycle, config)
            # the acceptance edge is edge + 1, and the counter takes the registered acceptance an edge later
            self.schedule(edge + 3, 'LINE_COUNT', 1)
        if self.line.take(cycle):
            self.finish_line(self.line)
            self.line = None

    def finish_line(self, line):
        trans_pixels = [p for data in line.trans_data for p in beat_pixels(data)]
        refl_pixels = [p for data in line.refl_data for p in beat_pixels(data)]
        result = process_line(trans_pixels, refl_pixels, line.context, line.config,
                              self.state, self.lag_count)
        self.state = result.state
        swath = int(line.context.swath_start)
        for b in range(BEATS):
            refl_data = pack_beat(result.refl_out[8 * b:8 * b + 8])
            self.beats[line.start + b + LATENCY] = (
                1, int(b == 0), swath if b == 0 else 0,
                line.trans_data[b], refl_data)
        self.pushes[line.start + FIT_LATENCY] = result.record
        self.schedule(line.start + FIT_LATENCY, 'STATUS', result.status)
        if line.context.flagged:
            self.schedule(line.start + 258, 'ERROR_COUNT', 1)

    def outputs(self, edge):
        valid, line_start, swath_start, trans_data, refl_data = self.beats.pop(
            edge, (0, 0, 0, 0, 0))
        return dict(trans_out_valid=valid, trans_out_line_start=line_start,
                    trans_out_swath_start=swath_start, trans_out_data=trans_data,
                    refl_out_valid=valid, refl_out_line_start=line_start,
                    refl_out_swath_start=swath_start, refl_out_data=refl_data,
                    fit_valid=int(bool(self.queue)),
                    fit_data=self.queue[0] if self.queue else 0)


def simulate(cycles, lag_count=9):
    if lag_count not in (7, 9, 11):
        raise ValueError('LAG_COUNT must be 7, 9 or 11')
    block = Block(lag_count)
    outputs = []
    for edge, cycle in enumerate(cycles):
        if in_reset(cycles, edge):
            block = Block(lag_count)
            outputs.append(block.outputs(edge))
            continue
        block.apply_events(edge)
        block.step_queue(edge, cycle['fit_ready'])
        if not in_reset(cycles, edge + 1):
            block.take_beat(edge, cycle)
        outputs.append(block.outputs(edge))
    return outputs, dict(block.registers)


# self-test

def selftest():
    results = []

    def check(name, got, expected):
        results.append(got == expected)
        if got != expected:
            print(f'FAIL {name}: got {got!r}, expected {expected!r}')

    # binning, means, centering
    check('binning', bin_pixels([1, 2, 3, 4, 5, 6, 7, 8]), [3, 7, 11, 15])
    check('binning full scale', bin_pixels([0xFFFF, 0xFFFF]), [131070])
    check('beat pixels', beat_pixels(pack_beat([9, 0, 0, 0, 0, 0, 0, 0xFFFF])), [9, 0, 0, 0, 0, 0, 0, 65535])
    check('segment mean floor', segment_means([3] * 127 + [130] + [256] * 896), [3, 256, 256, 256, 256, 256, 256, 256])
    check('centering plain', center_sample(100, 36, 2), (16, False))
    check('centering floor', center_sample(0, 1, 4), (-1, False))
    check('centering high limit', center_sample(1000, 0, 2), (127, True))
    check('centering -128 limited', center_sample(0, 128, 0), (-127, True))
    check('centering -127 kept', center_sample(0, 127, 0), (-127, False))

    # lag window and accumulation
    check('lag window left', lag_sample([5, 6, 7], -1), 0)
    check('lag window right', lag_sample([5, 6, 7], 3), 0)
    check('lag window inside', lag_sample([5, 6, 7], 2), 7)
    check('beat sum lag 0', beat_sum([1, 2, 3, 4], [5, 6, 7, 8], 0, 0), -70)
    check('beat sum lag +1', beat_sum([1, 2, 3, 4], [5, 6, 7, 8], 0, 1), -44)
    check('beat sum lag -1', beat_sum([1, 2, 3, 4], [5, 6, 7, 8], 0, -1), -56)
    check('accumulate saturating', accumulate([30000, 5000, -4000]), (28767, True))
    check('accumulate plain', accumulate([100, -200]), (-100, False))
    check('accumulate load', accumulate([64516]), (32767, True))
    check('accumulate low', accumulate([-40000, 10]), (-32758, True))
    check('correlate segment 0', correlate_segment([1] * 1024, [-1] * 1024, 0, 9), ([124, 125, 126, 127, 128, 128, 128, 128, 128], False))
    check('correlate segment 7', correlate_segment([1] * 1024, [-1] * 1024, 7, 9)[0], [128, 128, 128, 128, 128, 127, 126, 125, 124])

    # peak finder
    check('peak refined', find_peak([0, 5, 9, 7, 1, 0, 0, 0, 0]), -939)
    check('peak tie lowest', find_peak([1, 3, 3, 0, 0, 0, 0, 0, 0]), -1280)
    check('peak rna up', find_peak([0, 0, 0, 0, 513, 2, 0, 0, 0]), 1)
    check('peak rna down', find_peak([0, 0, 0, 2, 513, 0, 0, 0, 0]), -1)
    check('peak flat top', find_peak([124, 125, 126, 127, 128, 128, 128, 128, 128]), 256)
    check('peak edge lane', find_peak([9, 1, 0, 0, 0, 0, 0, 0, 0]), None)
    check('peak all zero', find_peak([0] * 9), None)
    check('peak 7 lanes', find_peak([0, 0, 1, 4, 2, 0, 0]), 51)
    check('accept at max', shift_accepted(1792, True, False, -7, 7), True)
    check('accept below min', shift_accepted(-939, True, False, -3, 3), False)
    check('accept disabled', shift_accepted(0, False, False, -7, 7), False)
    check('accept means-only', shift_accepted(0, True, True, -7, 7), False)

    # rounding, forgetting factor, reciprocal
    check('rna tie up', rna_div(5, 2), 3)
    check('rna tie down', rna_div(-5, 2), -3)
    check('rna quarter', rna_div(-3, 4), -1)
    check('rna small', rna_div(1, 4), 0)
    check('forget low', forget_clamp(0), 0x8000)
    check('forget field', forget_clamp(0xFFFFFFFF), 0x10000)
    check('forget reset', forget_clamp(0xFAE1), 0xFAE1)
    check('inv lambda 1.0', inverse_lambda(0x10000), 1 << 29)
    check('inv lambda 0.5', inverse_lambda(0x8000), 1 << 30)
    check('inv lambda 0.75', inverse_lambda(0xC000), 715827883)
    check('reciprocal guard', reciprocal(1 << 23), 1 << 30)
    check('reciprocal 17.25', reciprocal(69 << 22), 31122951)
    check('bound over', forgetting_factors((1 << 27) + 1, 0, 0xC000, 715827883), (1 << 16, 1 << 29))
    check('bound over p11', forgetting_factors(0, (1 << 27) + 1, 0xC000, 715827883), (1 << 16, 1 << 29))
    check('bound at 8.0', forgetting_factors(1 << 27, 1 << 27, 0xC000, 715827883), (0xC000, 715827883))
    arith = SolverArithmetic()
    check('mul rna', (arith.mul(3, 5, 1), arith.mul(-3, 5, 1), arith.saturated), (8, -8, False))
    check('mul sat', (arith.mul((1 << 31) - 1, (1 << 31) - 1, 0), arith.saturated), ((1 << 31) - 1, True))

    # solver updates
    unit_p = SolverState(0, 0, 1 << 24, 0, 1 << 24)
    check('update from P = I', solver_update(unit_p, 3, 256, 1 << 16, 1 << 29), (SolverState(32514, -4064, 8453636, 1040448, 16647160), False))
    # exact p00 is 16 - 256/17.25 = 1.1594203, 19451845 with 24 fractional bits
    check('first update p00', solver_update(SolverState(), 3, 256, 1 << 16, 1 << 29)[0].p00, 19451840)
    check('first update flag', solver_update(SolverState(), 3, 256, 1 << 16, 1 << 29)[1], False)

    # resampler
    check('clamp offset', apply_fit_clamp(17 << 16, 5), (16 << 16, 0, True))
    check('clamp shear', apply_fit_clamp(-(3 << 16), 20 << 16), (-(3 << 16), 13 << 16, True))
    check('clamp none', apply_fit_clamp(1000, -2000), (1000, -2000, False))
    check('position x 0', source_position(0, 0, 1 << 16), -67076096)
    check('position x 2047', source_position(2047, 0, 1 << 16), (2047 << 26) + 67076096)
    ramp = list(range(0, 20480, 10))
    check('resample half right', resample_line(ramp, 1 << 15, 0)[:2] + resample_line(ramp, 1 << 15, 0)[-1:], [5, 15, 20470])
    check('resample half left', resample_line(ramp, -(1 << 15), 0)[:2], [0, 5])
    check('resample quarter', resample_line(ramp, 1 << 14, 0)[3], 33)
    check('resample shear', resample_line(ramp, 0, 1 << 16)[2000], 20010)

    # LINE_COUNT at the second edge after the acceptance edge: a line's first beat in entry 6
    quiet = dict(rst_n=1, trans_valid=0, trans_line_start=0, trans_swath_start=0,
                 trans_data=0, refl_valid=0, refl_line_start=0, refl_swath_start=0,
                 refl_data=0, fit_ready=0, config=reset_config())
    opening = [dict(quiet, rst_n=0)] * 4 + [quiet] * 2 + [
        dict(quiet, trans_valid=1, trans_line_start=1, refl_valid=1, refl_line_start=1)]
    check('line count edge', [simulate(opening + [quiet] * n)[1]['LINE_COUNT'] for n in (2, 3)], [0, 1])

    # fit record and line level
    check('record pack', FitRecord(-1, 2, 3, 0x81, 0x10).pack(True), 0x5081000300000002FFFFFFFF)
    flat = [1000] * PIXELS
    first = process_line(flat, flat, LineContext(), reset_config(), LineState())
    check('first line record', first.record, FitRecord(0, 0, 0, 0, RECORD_MEANS_ONLY))
    check('first line status', first.status, 0)
    check('first line means', first.state.trans_means, (2000,) * 8)
    second = process_line(flat, flat, LineContext(), reset_config(), first.state)
    check('second line record', second.record, FitRecord(0, 0, 1, 0, 0))
    check('second line output', second.refl_out == flat, True)
    dropped = process_line(flat, flat, LineContext(valid_drop=True), reset_config(), second.state)
    check('flagged line record', dropped.record, FitRecord(0, 0, 2, 0, RECORD_VALID_DROP))
    check('after flagged line', dropped.state.after_break, True)

    # cycle level
    idle = dict(rst_n=1, trans_valid=0, trans_line_start=0, trans_swath_start=0,
                trans_data=0, refl_valid=0, refl_line_start=0, refl_swath_start=0,
                refl_data=0, fit_ready=0, config=reset_config())
    cycles = [dict(idle, rst_n=0)] * 4 + [idle] * 2
    for b in range(BEATS):
        marks = dict(trans_valid=1, refl_valid=1, trans_line_start=int(b == 0),
                     refl_line_start=int(b == 0), trans_data=pack_beat([1000 + b] * 8),
                     refl_data=pack_beat([1000] * 8))
        cycles.append(dict(idle, **marks))
    cycles += [idle] * 320
    outputs, final = simulate(cycles)
    check('first taken beat', outputs[6 + 311]['trans_out_valid'], 0)
    check('output beat 0', (outputs[6 + 312]['trans_out_line_start'], outputs[6 + 312]['trans_out_data'] & 0xFFFF), (1, 1000))
    check('output beat 255', outputs[6 + 255 + 312]['trans_out_data'] & 0xFFFF, 1255)
    check('record edge', (outputs[6 + 295]['fit_valid'], outputs[6 + 296]['fit_valid']), (0, 1))
    check('record data', outputs[6 + 296]['fit_data'], RECORD_MEANS_ONLY << 88)
    check('final registers', final, dict(STATUS=0, LINE_COUNT=1, ERROR_COUNT=0, DROP_COUNT=0, FIT_OFFSET=0, FIT_SHEAR=0))

    passed = sum(results)
    if passed == len(results):
        print(f'self-test passed: {passed} checks')
    else:
        print(f'self-test failed: {len(results) - passed} of {len(results)} checks')
    return passed == len(results)


if __name__ == '__main__':
    if sys.argv[1:] != ['--selftest']:
        sys.exit('usage: cuckoo_reg_model.py --selftest')
    sys.exit(0 if selftest() else 1)
