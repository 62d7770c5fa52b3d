"""Bit-exact reference model of the Nickeline-RC rate controller."""

from dataclasses import dataclass, field, replace
from typing import List, Optional, Tuple

PRED_MAX = (1 << 33) - 1
DEV_MAX = (1 << 39) - 1
STALE_MAX = (1 << 16) - 1
DEVIATION_MIN = -(1 << 31)
DEVIATION_MAX = (1 << 31) - 1

COST = (4, 24, 36, 44, 52, 56, 60, 64, 68, 72, 76, 78, 80, 82, 84, 86)

SATD_MAX = (1 << 28) - 1
BITS_MAX = (1 << 20) - 1
NZ_MAX = (1 << 16) - 1

MAX_CTUS = 2048
MAX_REGIONS = 512


def clamp(value, low, high):
    return min(max(value, low), high)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# configuration

@dataclass
class Config:
    ctu_rows: int = 34
    ctu_cols: int = 60
    probe_shift: int = 4
    budget: int = 16_000_000
    qp_min: int = 4
    qp_max: int = 51
    fallback_qp: int = 32
    act_ref: int = 4096
    act_shift: int = 9
    act_max: int = 2
    n_min: int = 2
    d_floor: int = 4096
    b_default: int = 256
    b_min: int = 64
    b_max: int = 1024

    @property
    def ctu_count(self):
        return self.ctu_rows * self.ctu_cols

    @property
    def region_cols(self):
        return (self.ctu_cols + 1) // 2

    @property
    def region_count(self):
        return ((self.ctu_rows + 1) // 2) * self.region_cols

    @property
    def qp_probe(self):
        return 6 * self.probe_shift + 4

    def region_of(self, ctu):
        row, col = divmod(ctu, self.ctu_cols)
        return (row >> 1) * self.region_cols + (col >> 1)

    def registers(self):
        return {
            0x040: (self.ctu_cols - 1) | (self.ctu_rows - 1) << 8,
            0x044: self.probe_shift,
            0x048: self.budget,
            0x04C: self.qp_min | self.qp_max << 8 | self.fallback_qp << 16,
            0x050: self.act_ref | self.act_shift << 16 | self.act_max << 24,
            0x054: self.n_min | self.d_floor << 8,
            0x058: self.b_default,
            0x05C: self.b_min | self.b_max << 16,
        }


def write_register(config, address, value):
    """Return the working set that a write and a commit would give."""
    fields = {}
    if address == 0x040:
        fields = dict(ctu_cols=(value & 63) + 1, ctu_rows=(value >> 8 & 63) + 1)
        trial = replace(config, **fields)
        if trial.ctu_count > MAX_CTUS or trial.region_count > MAX_REGIONS:
            return config
    elif address == 0x044:
        fields = dict(probe_shift=value & 7)
    elif address == 0x048:
        fields = dict(budget=value & 0xFFFFFFFF)
    elif address == 0x04C:
        fields = dict(qp_min=value & 63, qp_max=value >> 8 & 63,
                      fallback_qp=value >> 16 & 63)
    elif address == 0x050:
        fields = dict(act_ref=value & 0xFFFF, act_shift=value >> 16 & 15,
                      act_max=value >> 24 & 7)
    elif address == 0x054:
        fields = dict(n_min=value & 7, d_floor=value >> 8 & 0xFFFFFF)
    elif address == 0x058:
        fields = dict(b_default=value & 0x7FF)
    elif address == 0x05C:
        fields = dict(b_min=value & 0x7FF, b_max=value >> 16 & 0x7FF)
    return replace(config, **fields)


# logarithm and exponential

def log2q(value):
    if value < 1:
        return 0
    exponent = value.bit_length() - 1
    return (exponent << 8) + (((value << 8) >> exponent) & 255)


def exp2q(y):
    if y < 0:
        return 0
    if y >> 8 >= 33:
        return PRED_MAX
    return min(((256 + (y & 255)) << (y >> 8)) >> 8, PRED_MAX)


# blocks

@dataclass
class Block:
    samples: List[int]
    row: int = 0
    col: int = 0
    frame: int = 0
    start: bool = False
    end: bool = False

    @property
    def mark(self):
        return (self.start << 15 | self.end << 14 | (self.frame & 3) << 12
                | (self.row & 63) << 6 | (self.col & 63))


def xorshift_samples(base, shift, seed):
    mask = (1 << shift) - 1
    x = seed
    samples = []
    for _ in range(64):
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        samples.append(clamp(base + (x & mask) - (mask >> 1), 0, 1023))
    return samples


def make_descriptor(row, col, base, shift, seed, frame=0, start=False, end=False):
    assert seed and 0 <= base < 1024 and 0 <= shift < 16
    return (start << 63 | end << 62 | (frame & 3) << 60 | row << 54 | col << 48
            | base << 38 | shift << 34 | seed)


def descriptor_block(word):
    return Block(
        samples=xorshift_samples(word >> 38 & 1023, word >> 34 & 15, word & 0xFFFFFFFF),
        row=word >> 54 & 63,
        col=word >> 48 & 63,
        frame=word >> 60 & 3,
        start=bool(word >> 63 & 1),
        end=bool(word >> 62 & 1),
    )


def beats(samples):
    words = []
    for beat in range(4):
        word = 0
        for i in range(16):
            word |= samples[16 * beat + i] << (10 * i)
        words.append(word)
    return words


# lane

def hadamard_1d(values):
    values = list(values)
    span = 1
    while span < 8:
        for start in range(0, 8, 2 * span):
            for i in range(start, start + span):
                low, high = values[i], values[i + span]
                values[i], values[i + span] = low + high, low - high
        span *= 2
    return values


def hadamard(samples):
    """Return C = H * X * H in row-major order."""
    rows = [hadamard_1d(samples[8 * i:8 * i + 8]) for i in range(8)]
    columns = [hadamard_1d([rows[i][j] for i in range(8)]) for j in range(8)]
    return [columns[j][i] for i in range(8) for j in range(8)]


def level_cost(level):
    if level < 16:
        return COST[level]
    return 86 + 16 * (level.bit_length() - 4)


@dataclass
class LaneResult:
    satd: int
    bits: int
    nz: int


def lane(samples, probe_shift):
    coefficients = hadamard(samples)
    satd = sum(abs(c) for c in coefficients[1:])

    k = probe_shift + 3
    levels = [(abs(c) + (1 << (k - 2))) >> k for c in coefficients]
    nz = sum(1 for level in levels if level)
    bits = (sum(level_cost(level) for level in levels) + 4) >> 3
    return LaneResult(satd, bits, nz)


# CTU words

def pack_ctu(satd, bits, nz):
    return min(satd, SATD_MAX) << 36 | min(bits, BITS_MAX) << 16 | min(nz, NZ_MAX)


def unpack_ctu(word):
    return word >> 36, word >> 16 & BITS_MAX, word & NZ_MAX


# region sums

SUM_FIELDS = ((0, 3, False), (3, 17, True), (20, 17, False), (37, 31, False), (68, 32, True))


def pack_sums(n, sx, sy, sxx, sxy):
    word = 0
    for (low, width, _), value in zip(SUM_FIELDS, (n, sx, sy, sxx, sxy)):
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack_sums(word):
    values = []
    for low, width, signed in SUM_FIELDS:
        value = word >> low & ((1 << width) - 1)
        values.append(to_signed(value, width) if signed else value)
    return tuple(values)


def add_point(word, x, y):
    n, sx, sy, sxx, sxy = unpack_sums(word)
    return pack_sums(n + 1, sx + x, sy + y, sxx + x * x, sxy + x * y)


def ctu_point(ctu_word, probe_shift):
    satd, bits, _ = unpack_ctu(ctu_word)
    return log2q(satd) - (probe_shift << 8), log2q(bits)


# first pass

@dataclass
class FirstPass:
    ctu_words: List[int]
    region_sums: List[int]


def first_pass(blocks, config):
    ctu_words = [0] * config.ctu_count
    region_sums = [0] * config.region_count
    current = None
    run = [0, 0, 0]

    def flush():
        if current is None:
            return
        satd, bits, nz = unpack_ctu(ctu_words[current])
        ctu_words[current] = pack_ctu(satd + run[0], bits + run[1], nz + run[2])
        region = config.region_of(current)
        x, y = ctu_point(ctu_words[current], config.probe_shift)
        region_sums[region] = add_point(region_sums[region], x, y)

    for block in blocks:
        if block.row >= config.ctu_rows or block.col >= config.ctu_cols:
            continue
        ctu = block.row * config.ctu_cols + block.col
        if ctu != current:
            flush()
            current = ctu
            run = [0, 0, 0]
        result = lane(block.samples, config.probe_shift)
        run[0] += result.satd
        run[1] += result.bits
        run[2] += result.nz
    flush()
    return FirstPass(ctu_words, region_sums)


# fitter

def fit_slope(n, sx, sy, sxx, sxy, config):
    d = n * sxx - sx * sx
    num = n * sxy - sx * sy
    b_min = max(config.b_min, 1)

    if n < config.n_min or d < config.d_floor:
        return config.b_default
    if num <= 0:
        return b_min

    # overflow is decided before the divider runs
    if num >= d << 3:
        return config.b_max
    return min(max((num * 256) // d, b_min), config.b_max)


def fit_region(sums_word, config):
    n, sx, sy, sxx, sxy = unpack_sums(sums_word)
    b = fit_slope(n, sx, sy, sxx, sxy, config)

    anum = sy - ((b * sx) >> 8)
    a = 0 if n == 0 else divide_toward_zero(anum, n)
    return b, to_signed(a, 20)


def pack_model(b, a):
    return (b & 0x7FF) << 20 | (a & 0xFFFFF)


def unpack_model(word):
    return word >> 20 & 0x7FF, to_signed(word, 20)


# allocator

def step_log(qp):
    return ((qp - 4) * 683) >> 4


def activity(satd_log, config):
    act = (satd_log - config.act_ref) >> config.act_shift
    return clamp(act, -config.act_max, config.act_max)


def planned_qp(satd_log, offset, config):
    qp = config.qp_probe + offset + activity(satd_log, config)
    return clamp(qp, config.qp_min, config.qp_max)


def predicted_bits(satd_log, qp, model_word):
    b, a = unpack_model(model_word)
    xq = satd_log - step_log(qp)
    return exp2q(a + ((b * xq) >> 8))


def ctu_plan(ctu, offset, ctu_words, models, config):
    satd_log = log2q(unpack_ctu(ctu_words[ctu])[0])
    qp = planned_qp(satd_log, offset, config)
    return qp, predicted_bits(satd_log, qp, models[config.region_of(ctu)])


def total(offset, ctu_words, models, config):
    return sum(ctu_plan(ctu, offset, ctu_words, models, config)[1]
               for ctu in range(config.ctu_count))


def search(total_at, budget):
    """Six-pass binary search. Returns the offset and the (offset, total) trials."""
    base = -32
    trials = []
    for k in range(5, -1, -1):
        trial = base + (1 << k) - 1
        value = total_at(trial)
        trials.append((trial, value))
        if value > budget:
            base = trial + 1
    return base, trials


# frame

@dataclass
class Plan:
    frame: int
    offset: int
    qp: List[int]
    pred: List[int]
    total: int
    qp_min: int
    qp_max: int
    fallback_qp: int
    ctu_count: int

    @property
    def words(self):
        return [pred << 6 | qp for qp, pred in zip(self.qp, self.pred)]

    @property
    def total_register(self):
        return min(self.total, 0xFFFFFFFF)


@dataclass
class FrameResult:
    config: Config
    measured: FirstPass
    models: List[int]
    trials: List[Tuple[int, int]]
    plan: Plan

    def total_at(self, offset):
        return total(offset, self.measured.ctu_words, self.models, self.config)


def plan_frame(blocks, config, frame=None):
    if frame is None:
        frame = blocks[0].frame if blocks else 0
    measured = first_pass(blocks, config)
    models = [pack_model(*fit_region(word, config)) for word in measured.region_sums]

    def total_at(offset):
        return total(offset, measured.ctu_words, models, config)

    offset, trials = search(total_at, config.budget)

    qps, preds = [], []
    for ctu in range(config.ctu_count):
        qp, pred = ctu_plan(ctu, offset, measured.ctu_words, models, config)
        qps.append(qp)
        preds.append(pred)

    plan = Plan(frame=frame, offset=offset, qp=qps, pred=preds, total=sum(preds),
                qp_min=config.qp_min, qp_max=config.qp_max,
                fallback_qp=config.fallback_qp, ctu_count=config.ctu_count)
    return FrameResult(config, measured, models, trials, plan)


def split_frames(blocks):
    """Cut a block stream into frames the way the input does.

    Blocks before the first frame start are discarded, and a frame start inside
    a frame drops the unfinished frame.
    """
    frames = []
    current = None
    for block in blocks:
        if block.start:
            current = []
        if current is None:
            continue
        current.append(block)
        if block.end:
            frames.append(current)
            current = None
    return frames


# corrector

def deviation_register(dev):
    """DEVIATION as read: dev saturated to 32 bits, two's complement."""
    return clamp(dev, DEVIATION_MIN, DEVIATION_MAX) & 0xFFFFFFFF


def plan_end_count(ended):
    """PLAN_END bits 15:0 after `ended` plan ends since rst_n.

    The count is 0 only until the first plan end, and then runs from 1 to 65,535
    and wraps to 1.
    """
    return (ended - 1) % 0xFFFF + 1 if ended > 0 else 0


def plans_between(earlier, later):
    """Plan ends between two PLAN_END counts, read fewer than 65,535 plan ends apart."""
    if earlier == 0:
        return later
    return (later - earlier) % 0xFFFF


def plan_end_register(ended, frame, by_control):
    """PLAN_END as read: the count of ended plans, the frame number and the release kind."""
    return int(by_control) << 18 | (frame & 3) << 16 | plan_end_count(ended)


@dataclass
class Corrector:
    fallback_qp: int = 32
    plan: Optional[Plan] = None
    dev: int = 0
    rem: int = 0
    delta: int = 0
    stale: int = 0
    released: List[int] = field(default_factory=list)
    ended: int = 0
    deviation: int = 0
    plan_end: int = 0

    def load(self, plan):
        self.plan = plan
        self.dev = 0
        self.rem = plan.total
        self.delta = 0

    def reset(self):
        """rst_n: no plan, and every counter and register of the corrector back at 0."""
        self.plan = None
        self.dev = self.rem = self.delta = self.stale = 0
        self.ended = self.deviation = self.plan_end = 0

    def end(self, by_control):
        self.ended += 1
        self.deviation = deviation_register(self.dev)
        self.plan_end = plan_end_register(self.ended, self.plan.frame, by_control)
        self.released.append(self.plan.frame)
        self.plan = None

    def release(self):
        """CONTROL release, after the reports that reached the update before it.

        With no plan loaded it does nothing.
        """
        if self.plan is not None:
            self.end(by_control=True)

    def accepts(self, frame, ctu):
        return (self.plan is not None and frame == self.plan.frame
                and ctu < self.plan.ctu_count)

    def report(self, frame, ctu, count, last=False):
        if not self.accepts(frame, ctu):
            self.stale = min(self.stale + 1, STALE_MAX)
            return

        pred = self.plan.pred[ctu]
        self.dev = clamp(self.dev + count - pred, -DEV_MAX, DEV_MAX)
        self.rem = max(self.rem - pred, 0)
        self.delta = steer(self.dev, self.rem)

        if last:
            self.end(by_control=False)

    def request(self, frame, ctu):
        """Return (qp, fallback) for a QP request."""
        if not self.accepts(frame, ctu):
            fallback = self.plan.fallback_qp if self.plan else self.fallback_qp
            return fallback, True
        plan_qp = self.plan.qp[ctu]
        return clamp(plan_qp + self.delta, self.plan.qp_min, self.plan.qp_max), False


def plan_end(plan, reports, by_control=False, ended=0):
    """DEVIATION and PLAN_END after the plan ends, with `ended` plans ended before it.

    `reports` are the (ctu, count) pairs that reach the plan's update, in order. On a
    release by bits_last the last of them carries bits_last. On a release by CONTROL
    they are the reports checked before the release, those still in the update
    pipeline included. A report still in the entry at the release is stale.
    """
    if not by_control and not reports:
        raise ValueError("a bits_last release needs its report")
    corrector = Corrector(ended=ended)
    corrector.load(plan)
    for index, (ctu, count) in enumerate(reports):
        last = not by_control and index == len(reports) - 1
        corrector.report(plan.frame, ctu, count, last)
    if by_control:
        corrector.release()
    if corrector.plan is not None:
        raise ValueError("the plan did not end: a report is stale")
    return corrector.deviation, corrector.plan_end


def steer(dev, rem):
    thresholds = (rem >> 1, rem >> 2, rem >> 3)
    for step, threshold in zip((3, 2, 1), thresholds):
        if dev > 0 and dev >= threshold:
            return step
        if dev < 0 and -dev >= threshold:
            return -step
    return 0
