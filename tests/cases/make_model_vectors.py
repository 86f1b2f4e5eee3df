#!/usr/bin/env python3
# =============================================================================
# make_model_vectors.py  Channel vectors for the model-compared bench run
# =============================================================================

import argparse
import math
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from puku_model import channel as chan                      # noqa: E402
from puku_model.code_gen import CODE_LENGTH, T2B, code_bit  # noqa: E402
from puku_model.common import field, wrap                   # noqa: E402

# -----------------------------------------------------------------------------
# Lane signal, computed as the lane source of the testbench computes it
# -----------------------------------------------------------------------------

TWO_PI = 6.283185307179586
RATE_ONE = 1 << 32
FULL_PHASE = CODE_LENGTH * RATE_ONE

CARRIER_RATE = 7.0 / 16.0              # cycles per sample
CARRIER_ACCEL = 2.0 ** -31             # cycles per sample squared
CHIP_RATE = 13.0 / 32.0                # chips per sample
CHIP_PHASE = 345678.25                 # chips at the signal origin
CODE_SELECT = T2B


def round_away(value):
    whole = math.floor(abs(value))
    if abs(value) - whole >= 0.5:
        whole += 1
    return int(math.copysign(whole, value)) if whole else 0


def saturate(value):
    if value > 2047.0:
        return 2047
    if value < -2048.0:
        return -2048
    return round_away(value)


def lane_sample(elapsed, amplitude):
    """I and Q at a sample count from the signal origin, zero while off."""
    if amplitude == 0:
        return 0, 0
    chip_accel = CARRIER_ACCEL * CHIP_RATE / CARRIER_RATE
    carrier = 0.0 + CARRIER_RATE * elapsed + 0.5 * CARRIER_ACCEL * elapsed * elapsed
    carrier = carrier - math.floor(carrier)
    chips = CHIP_PHASE + CHIP_RATE * elapsed + 0.5 * chip_accel * elapsed * elapsed
    chips = chips - float(CODE_LENGTH) * math.floor(chips / float(CODE_LENGTH))
    sign = -1.0 if code_bit(math.floor(chips), CODE_SELECT) else 1.0
    value_i = sign * float(amplitude) * math.cos(TWO_PI * carrier) + 0.0
    value_q = sign * float(amplitude) * math.sin(TWO_PI * carrier) + 0.0
    return saturate(value_i), saturate(value_q)


def real_words(value):
    bits = struct.unpack("<Q", struct.pack("<d", value))[0]
    return [bits >> 32, bits & 0xFFFF_FFFF]


# -----------------------------------------------------------------------------
# Channel settings
# -----------------------------------------------------------------------------

INT_LEN = 97
LONG_LEN = 401
CODE_RATE = round(CHIP_RATE * RATE_ONE) + 9_000
CODE_AID = round(CHIP_RATE / CARRIER_RATE * RATE_ONE)
CODE_AID_NEW = CODE_AID + 40_000
PLL_GAIN = 4 | 9 << 8
DLL_GAIN = 6 | 12 << 8
TA_RATIO = 880 | 749 << 16
LOCK_LEVEL = 60_000
LOCK_COUNT = 3 | 2 << 8
LOCK_COUNT_LONG = 9 | 2 << 8
LOCK_COUNT_LIMIT = 9 | 2 << 8 | 2 << 16
CODE_CFG = 3 | CODE_SELECT << 4
COAST_CFG = 2
IRQ_EN = 0x36

CTRL_ENABLE = 0x01
CTRL_PLL = 0x08
CTRL_DLL = 0x10
CTRL_AID = 0x20
CTRL_RESTART = 0x40
CTRL_TRACK = CTRL_ENABLE | CTRL_AID | CTRL_PLL | CTRL_DLL

# Code phase error that the hand-over slip leaves, in chips
HANDOVER_ERROR = 0.09

# Slips while running load chip indices chosen so that each term of the
# load reduction (component, hexadecimal digit and value) is met with both
# levels of each bit of the sum of the lower digits' residues.
SLIP_COUNT = 48
SLIP_SPACING = 80
SLIP_WINDOW = 56
SLIP_FIRST = 380
REDUCED_LENGTHS = (7, 11, 15, 19, 23)
SUM_BITS = 7


def load_terms(chip):
    terms = set()
    for length in REDUCED_LENGTHS:
        partial = 0
        for digit in range(5):
            value = chip >> 4 * digit & 15
            for bit in range(SUM_BITS):
                terms.add((length, digit, value, bit, partial >> bit & 1))
            partial += value * pow(16, digit, length) % length
    return frozenset(terms)


def slip_targets():
    generator = random.Random(414)
    pool = [CODE_LENGTH - 1] + [generator.randrange(CODE_LENGTH) for _ in range(2000)]
    terms = {chip: load_terms(chip) for chip in pool}
    reachable = frozenset().union(*terms.values())
    covered = set(terms[pool[0]])
    chosen = [pool[0]]
    while len(chosen) < SLIP_COUNT:
        best = max(pool, key=lambda chip: len(terms[chip] - covered))
        chosen.append(best)
        covered |= terms[best]
    return tuple(chosen), len(covered), len(reachable)


SLIP_TARGETS, SLIP_TERMS, SLIP_REACHABLE = slip_targets()

# Margin abs(IP) - 2 abs(QP) aimed at in the first period with signal, with
# QP negative, so that the lock test decides on its last few LSB
MARGIN_LOW = 2
MARGIN_HIGH = 30

# Registers that the model does not hold, with their values from the
# specification: the selected lane is present outside the outage, and no
# interval window of 65,536 lane samples completes in the run.
NOMINAL_INTERVAL = 273_067
PRESENT_BIT = 1 << 4

# -----------------------------------------------------------------------------
# Operations of one channel, in the order that its bench thread takes them
# -----------------------------------------------------------------------------

SETUP = 1
WRITE = 2
READ = 3
READ_PHASE = 4
SIGNAL = 5
LANE_STOP = 6
LANE_RESTART = 7
ANCHOR = 8
READ_IRQ = 9
READ_HIST = 10
STOP = 11

READ_LIST = (
    chan.STATUS, chan.CARR_RATE, chan.CARR_INTEG, chan.CODE_RATE, chan.CODE_INTEG,
    chan.TA_STEP, chan.PLL_DISC, chan.DLL_DISC, chan.CORR_IE, chan.CORR_IE + 4,
    chan.CORR_IE + 8, chan.CORR_IE + 12, chan.CORR_IE + 16, chan.CORR_IE + 20,
    chan.COAST_STATUS, chan.COAST_ELAPSED, chan.LANE_INTERVAL, chan.PRED_CARR,
    chan.PRED_CODE, chan.REF_CARR_PHASE, chan.REF_CARR_PHASE + 4,
    chan.REF_CARR_PHASE + 8, chan.REF_CARR_PHASE + 12, chan.EVENTS,
)
CONTROL_LIST = tuple(sorted(chan.CONTROL_MASKS))


class Plan:
    """Schedule of one channel in processed samples."""

    def __init__(self):
        self.ops = []
        self.lengths = []
        self.length = INT_LEN
        self.rotation = 0

    # Period q covers samples start(q) to start(q) + length(q) - 1, and its
    # last sample is its dump sample.
    def length_of(self, period):
        while len(self.lengths) <= period:
            self.lengths.append(self.length)
        return self.lengths[period]

    def start(self, period):
        return sum(self.length_of(q) for q in range(period))

    def window(self, period, first, last):
        """Samples first to last after the dump that ends the period before."""
        assert last < self.length_of(period) - 1, (period, last)
        base = self.start(period)
        return base + first, base + last

    def quiet(self, period):
        return self.window(period, 42, 94)

    def add(self, kind, offset=0, window=(0, 0), value=0, extra=0):
        first, last = window if window is not None else (None, None)
        self.ops.append([kind, offset, first, last, value, extra])

    def write(self, period, offset, value, first=8, last=60):
        self.add(WRITE, offset, self.window(period, first, last), value)

    def set_length(self, period, value, last=80):
        """INT_LEN write in the given period, which sets the next one."""
        self.write(period, chan.INT_LEN, value, last=last)
        self.length_of(period)
        self.lengths = self.lengths[:period + 1]
        self.length = max(value, chan.MIN_LENGTH)

    def signal(self, sample, amplitude):
        self.add(SIGNAL, 0, (sample, sample), amplitude)

    def reads(self, period, count=1):
        """Registers in rotation, in the quiet part of the period."""
        length = self.length_of(period)
        for index in range(count):
            first = 42 + index * (length - 100) // max(count - 1, 1)
            offset = READ_LIST[self.rotation % len(READ_LIST)]
            self.rotation += 1
            self.add(READ, offset, self.window(period, first, first + 52))


def build_plan(tune):
    """The whole run. tune holds what the calibration below derives."""
    plan = Plan()
    amplitude = tune["amplitude"]
    carr_init = round(CARRIER_RATE * RATE_ONE) + tune["carrier_offset"]
    code_init = wrap(CODE_RATE - chan.aiding(carr_init, CODE_AID), 32)

    # Set-up before the start, with a slip pending from a stopped channel
    for offset, value in ((chan.INT_LEN, INT_LEN), (chan.PLL_GAIN, PLL_GAIN),
                          (chan.DLL_GAIN, DLL_GAIN), (chan.CARR_INIT, carr_init),
                          (chan.CODE_INIT, code_init), (chan.CODE_AID, CODE_AID),
                          (chan.TA_RATIO, TA_RATIO), (chan.LOCK_LEVEL, LOCK_LEVEL),
                          (chan.LOCK_COUNT, LOCK_COUNT), (chan.CODE_CFG, CODE_CFG),
                          (chan.COAST_CFG, COAST_CFG), (chan.IRQ_EN, IRQ_EN),
                          (chan.SLIP_FRAC, 0xF000_0000), (chan.SLIP_CHIP, 0xFFFFF)):
        plan.add(SETUP, offset, (0, 0), value)
    plan.add(SETUP, chan.CTRL, (0, 0), CTRL_ENABLE | CTRL_AID)

    # Zero input: lane pause, slips to chosen chip indices, hand-over slip
    plan.add(ANCHOR, 0, (4, 250))
    plan.add(READ, chan.SLIP_CHIP, (250, 360))
    plan.add(WRITE, chan.SLIP_FRAC, (300, 378), 0)
    for index, chips in enumerate(tune["slips"]):
        first = SLIP_FIRST + SLIP_SPACING * index
        plan.add(WRITE, chan.SLIP_CHIP, (first, first + SLIP_WINDOW), chips)
    burst = SLIP_FIRST + SLIP_SPACING * len(tune["slips"])
    plan.add(READ_PHASE, 0, (burst + 10, burst + 90))

    # The hand-over slip changes the code fraction, which the history
    # entries record, so it stays clear of the update that takes effect
    # 32 samples after a dump.
    handover = (burst + 92) // INT_LEN + 1
    plan.add(WRITE, chan.SLIP_FRAC, (burst + 92, plan.start(handover) + 30), tune["handover"][1])
    plan.add(WRITE, chan.SLIP_CHIP, plan.quiet(handover), tune["handover"][0])
    quiet = handover + 1
    plan.add(READ, chan.EVENTS, plan.quiet(quiet))
    plan.add(READ_IRQ, 0, plan.quiet(quiet))
    plan.add(WRITE, chan.EVENTS, plan.quiet(quiet), 0x7F)

    # Signal on with the loops open for two periods, then the loops closed
    on = quiet + 1
    signal_on = plan.start(on)
    plan.signal(signal_on, amplitude)
    plan.reads(on)
    plan.write(on + 1, chan.CTRL, CTRL_TRACK)
    for period in range(on + 2, on + 12):
        plan.reads(period)
    plan.add(READ_PHASE, 0, plan.window(on + 12, 8, 60))
    plan.add(READ_IRQ, 0, plan.quiet(on + 13))
    plan.add(WRITE, chan.EVENTS, plan.quiet(on + 13), 0x7F)

    # One long period, then an aiding ratio write to the running channel
    plan.set_length(on + 14, LONG_LEN)
    plan.set_length(on + 15, INT_LEN)
    plan.reads(on + 15, 4)
    plan.add(READ, chan.EVENTS, plan.window(on + 15, 330, 390))
    plan.add(WRITE, chan.EVENTS, plan.window(on + 15, 330, 390), 0x7F)
    plan.write(on + 16, chan.CODE_AID, CODE_AID_NEW)
    for period in range(on + 17, on + 20):
        plan.reads(period)

    # Lock lost without signal, regained from LOST with a longer confirm,
    # and one bad period right after the lock returns
    plan.signal(plan.start(on + 20), 0)
    plan.write(on + 21, chan.LOCK_COUNT, LOCK_COUNT_LONG)
    plan.signal(plan.start(on + 23), amplitude)
    bad = tune["bad"][0]
    if bad is not None:
        assert on + 24 < bad < on + 36, bad
        plan.signal(plan.start(bad), 0)
        plan.signal(plan.start(bad + 1), amplitude)
    for period in range(on + 20, on + 37):
        plan.reads(period)

    # Predictor restart while locked
    plan.write(on + 37, chan.CTRL, CTRL_TRACK | CTRL_RESTART, 42, 94)
    plan.reads(on + 38)

    # Lane outage inside one long period: zero input, the lane stops, its
    # substitute strobes run, it returns and is paused to find its samples
    plan.set_length(on + 39, LONG_LEN)
    outage = plan.start(on + 40)
    plan.set_length(on + 40, INT_LEN, 36)
    plan.signal(outage + 40, 0)
    plan.add(LANE_STOP, 0, (outage + 60, outage + 60))
    plan.add(READ, chan.STATUS, (outage + 90, outage + 140))
    plan.add(LANE_RESTART, 0, (outage + 150, outage + 250))
    plan.add(ANCHOR, 0, (outage + 256, outage + 390))
    plan.signal(plan.start(on + 41), amplitude)
    for period in range(on + 41, on + 50):
        plan.reads(period)

    # Lost, back to SEARCH at the coast limit, locked again, one bad period
    plan.write(on + 50, chan.LOCK_COUNT, LOCK_COUNT_LIMIT)
    plan.signal(plan.start(on + 51), 0)
    plan.signal(plan.start(on + 55), amplitude)
    bad = tune["bad"][1]
    if bad is not None:
        assert on + 56 < bad < on + 70, bad
        plan.signal(plan.start(bad), 0)
        plan.signal(plan.start(bad + 1), amplitude)
    for period in range(on + 51, on + 71):
        plan.reads(period)
    plan.add(READ_PHASE, 0, plan.window(on + 71, 8, 60))

    # Stop, then registers that hold
    plan.add(STOP, chan.CTRL, plan.quiet(on + 72), 0)
    for offset in (chan.STATUS, chan.CARR_RATE, chan.CODE_RATE, chan.COAST_STATUS,
                   chan.PRED_CARR, chan.EVENTS) + CONTROL_LIST:
        plan.add(READ, offset, None)
    plan.add(READ_IRQ, 0, None)

    # The bench takes the operations in the order of their windows
    def order(op):
        if op[0] == SETUP:
            return -1
        return op[2] if op[2] is not None else 1 << 40
    plan.ops.sort(key=order)
    return plan, signal_on, on


# -----------------------------------------------------------------------------
# Model run of a plan
# -----------------------------------------------------------------------------

class Run:
    """The plan on the model, with every access at one end of its window."""

    def __init__(self, plan, signal_on, late=False, until=None, follower=False):
        self.plan = plan
        self.follower = follower
        self.signal_on = signal_on
        self.late = late
        self.until = until
        self.channel = chan.Channel()
        self.samples = 0
        self.amplitude = 0
        self.stop_at = None
        self.return_at = None
        self.stop_sample = None
        self.pins = []
        self.rows = []
        self.inputs = []
        self.dumps = []
        self.values = {}
        self.history = []

        # A follower does not drive the lane, so the lane's events come at
        # their samples whatever its own accesses do.
        self.signals = []
        if follower:
            for kind, _, first, last, value, _ in plan.ops:
                if kind == SIGNAL:
                    self.signals.append((first, value))
                elif kind == LANE_STOP:
                    self.stop_at = first
                elif kind == LANE_RESTART:
                    self.return_at = last if late else first
            self.signals.sort()

    def present(self):
        if self.stop_at is None or self.samples < self.stop_at:
            return True
        return self.return_at is not None and self.samples >= self.return_at

    def read(self, offset):
        value = self.channel.read(offset)
        if offset == chan.STATUS and self.present():
            value |= PRESENT_BIT
        if offset == chan.LANE_INTERVAL:
            value = NOMINAL_INTERVAL
        return value

    def step(self):
        while self.signals and self.signals[0][0] <= self.samples:
            self.amplitude = self.signals.pop(0)[1]
        real = self.present()
        sample_i, sample_q = (lane_sample(self.samples - self.signal_on, self.amplitude)
                              if real else (0, 0))
        before = self.channel.ta_phase
        dumps = self.channel.dump_count
        out = self.channel.sample(sample_i, sample_q, real)
        assert out["ta_phase"] != before, ("ta_phase holds", self.samples)
        if self.channel.dump_count != dumps:
            corr = self.channel.corr
            self.dumps.append((self.samples, self.channel.state, corr[2], corr[3]))
        self.inputs.append((real, sample_i, sample_q))
        self.pins.append((out["ta_phase"], out["ta_chip"], out["ta_lock"]))
        self.rows.append((self.channel.carr_phase, self.channel.ta_phase,
                          self.channel.last_code_phase & 0xFFFF_FFFF,
                          self.channel.last_code_phase >> 32))
        self.samples += 1

    def advance(self, position):
        if self.until is not None:
            position = min(position, self.until)
        while self.samples < position:
            self.step()

    def run(self):
        position = 0
        for index, (kind, offset, first, last, value, _) in enumerate(self.plan.ops):
            if kind == SETUP:
                self.channel.write(offset, value)
                continue
            if self.follower and kind in LANE_EVENTS:
                continue
            if first is None:
                target = position
            elif kind in (SIGNAL, LANE_STOP, LANE_RESTART):
                target = first
                assert target >= position, ("exact operation too late", index)
            elif kind in (READ, READ_IRQ):
                target = last + 2 if self.late else first - 6
            else:
                target = last + 2 if self.late else first - 1
            assert first is None or position <= max(target, first), ("operations overlap", index)
            position = max(position, target)
            if self.until is not None and position > self.until:
                break
            if self.stop_sample is None:
                self.advance(position)
            if kind in (WRITE, STOP):
                self.channel.write(offset, value)
                if kind == STOP:
                    self.stop_sample = self.samples
            elif kind == READ:
                self.values[index] = self.read(offset)
            elif kind == READ_IRQ:
                self.values[index] = int(self.channel.irq)
            elif kind == SIGNAL:
                self.amplitude = value
            elif kind == LANE_STOP:
                self.stop_at = first
            elif kind == LANE_RESTART:
                self.return_at = last if self.late else first
        if self.until is not None:
            self.advance(self.until)
        coast = self.channel.coast
        self.history = [coast.entries[entry] for entry in range(coast.wr_ptr)]
        return self


# -----------------------------------------------------------------------------
# Calibration
# -----------------------------------------------------------------------------

def slip_values(tune):
    """SLIP_CHIP values that load the targets, and the hand-over slip."""
    tune = dict(tune, slips=[0] * len(SLIP_TARGETS), handover=(0, 0))
    plan, signal_on, _ = build_plan(tune)
    nominal = Run(plan, signal_on, until=signal_on + 1).run().rows
    added = 0
    slips = []
    for index, target in enumerate(SLIP_TARGETS):
        middle = SLIP_FIRST + SLIP_SPACING * index + 4
        _, _, frac, chip = nominal[middle]
        offset = (target * RATE_ONE + frac - (chip * RATE_ONE + frac + added)) % FULL_PHASE
        slips.append(offset >> 32)
        added += offset
    _, _, frac, chip = nominal[signal_on]
    want = round((CHIP_PHASE + HANDOVER_ERROR) * RATE_ONE)
    offset = (want - (chip * RATE_ONE + frac + added)) % FULL_PHASE
    return slips, (offset >> 32, offset & 0xFFFF_FFFF)


def lock_margin(tune):
    """abs(IP) - 2 abs(QP) and QP in the first period with signal."""
    plan, signal_on, on = build_plan(tune)
    run = Run(plan, signal_on, until=plan.start(on + 1) + 2).run()
    _, _, prompt, quad = run.dumps[on]
    return abs(prompt) - 2 * abs(quad), prompt, quad, plan.start(on) + 48


def place_margin(tune):
    """Carrier offset that brings the lock test of that period to its edge."""
    margin, prompt, quad, middle = lock_margin(tune)
    angle = math.atan2(quad, prompt)
    edge = math.atan(0.5)
    aim = (MARGIN_LOW + MARGIN_HIGH) / 2
    for goal in (-edge, -math.pi + edge):
        # The wiped vector turns back as the NCO phase advances
        turn = (goal - angle + math.pi) % TWO_PI - math.pi
        trial = dict(tune)
        trial["carrier_offset"] = tune["carrier_offset"] - round(turn / TWO_PI * RATE_ONE / middle)
        points = []
        for _ in range(12):
            margin, prompt, quad, _ = lock_margin(trial)
            if MARGIN_LOW <= margin <= MARGIN_HIGH and quad < 0:
                return trial, margin, quad
            points.append((trial["carrier_offset"], margin))
            if len(points) < 2 or points[-1][1] == points[-2][1]:
                trial["carrier_offset"] += 37
            else:
                (x0, y0), (x1, y1) = points[-2:]
                trial["carrier_offset"] = round(x1 + (aim - y1) * (x1 - x0) / (y1 - y0))
    return None, margin, quad


def relock_periods(tune, first):
    """First period after the given one at whose dump the channel locks."""
    plan, signal_on, _ = build_plan(tune)
    run = Run(plan, signal_on).run()
    for period in range(first, len(run.dumps)):
        if run.dumps[period][1] == chan.LOCKED and run.dumps[period - 1][1] != chan.LOCKED:
            return period
    raise AssertionError("no lock after period %d" % first)


def calibrate():
    tune = {"amplitude": 1500, "carrier_offset": 0, "bad": (None, None)}
    tune["slips"], tune["handover"] = slip_values(tune)
    for amplitude in (1500, 1501, 1499, 1502, 1498, 1503, 1497):
        tune["amplitude"] = amplitude
        placed, margin, quad = place_margin(tune)
        if placed is not None and not abs(quad) & 64:
            tune = placed
            break
    else:
        raise AssertionError("no carrier offset puts the lock test on its edge")
    _, _, on = build_plan(tune)
    tune["bad"] = (relock_periods(tune, on + 23) + 1, None)
    tune["bad"] = (tune["bad"][0], relock_periods(tune, on + 55) + 1)
    return tune


# -----------------------------------------------------------------------------
# Checks of the plan itself
# -----------------------------------------------------------------------------

def check_plan(plan, early, late):
    """Every operation must give the same result anywhere in its window."""
    masked = set()
    for kind, offset, first, last, _, _ in plan.ops:
        if kind == WRITE and offset == chan.SLIP_CHIP:
            masked.update(range(first - 2, last + 6))
        if kind == ANCHOR:
            for sample in range(max(first - 2, 0), last + 8):
                assert early.inputs[sample][1:] == (0, 0), ("signal in a pause", sample)
        if kind in (READ, READ_IRQ) and first is not None and offset not in chan.CONTROL_MASKS:
            latest = max([d[0] for d in early.dumps if d[0] < first] or [-100])
            assert first - latest >= 24, ("read too close to a dump", offset, first)
    count = min(early.stop_sample, late.stop_sample) - 1
    for sample in range(count):
        phase, chip, lock = early.pins[sample]
        other = late.pins[sample]
        assert phase == other[0] and lock == other[2], ("pins differ", sample)
        assert sample in masked or chip == other[1], ("ta_chip differs", sample)
    for index, value in early.values.items():
        assert late.values[index] == value, ("read differs", index, plan.ops[index])
    assert early.history == late.history
    return count


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

BLOCK = 32
HEADER = 16
NONE = 0xFFFF_FFFF
ROW_MARGIN = 8


def write_hex(path, words, what):
    lines = ["// Generated by tests/cases/make_model_vectors.py, do not edit: " + what]
    lines += ["%08x" % (word & NONE) for word in words]
    path.write_text("\n".join(lines) + "\n")


def op_words(plan, early, row_base=0):
    words = []
    rows = []
    for index, (kind, offset, first, last, value, extra) in enumerate(plan.ops):
        if kind in (READ, READ_IRQ):
            value = early.values[index]
            extra = NONE
        elif kind == READ_PHASE:
            value = row_base + len(rows)
            extra = first - ROW_MARGIN
            rows += early.rows[first - ROW_MARGIN:last + ROW_MARGIN + 1]
        words += [kind << 24 | offset,
                  NONE if first is None else first,
                  NONE if last is None else last,
                  value, extra]
    return words, rows


def history_words(run):
    words = []
    entries = len(run.history)
    for entry in range(entries):
        if entry % 6 == 0 or entry >= entries - 3:
            value = run.history[entry]
            words += [READ_HIST << 24 | entry, NONE, NONE, value & NONE, value >> 32]
    return words


def pin_words(run, count):
    words = []
    for block in range(count // BLOCK):
        samples = range(block * BLOCK, (block + 1) * BLOCK)
        total = sum(run.pins[sample][0] for sample in samples)
        chips = sum(run.pins[sample][1] << bit for bit, sample in enumerate(samples))
        locks = sum(run.pins[sample][2] << bit for bit, sample in enumerate(samples))
        words += [run.pins[block * BLOCK][0], total, chips, locks]
    return words


def summary(tune, plan, run):
    print("amplitude %d, carrier offset %d LSB, bad periods %s" % (
        tune["amplitude"], tune["carrier_offset"], tune["bad"]))
    print("slip loads meet %d of %d reachable reduction terms" % (SLIP_TERMS, SLIP_REACHABLE))
    loads = [(first, value) for kind, offset, first, _, value, _ in plan.ops
             if kind == WRITE and offset == chan.SLIP_CHIP]
    print("slips while running:", " ".join("%d@%d" % (value, first) for first, value in loads))
    for period, (sample, state, prompt, quad) in enumerate(run.dumps):
        print("period %3d dump %5d state %d IP %8d QP %8d margin %8d input %s" % (
            period, sample, state, prompt, quad, abs(prompt) - 2 * abs(quad),
            "on" if run.inputs[sample][1:] != (0, 0) else "off"))
    print("samples", len(run.pins), "history entries", len(run.history))


# -----------------------------------------------------------------------------
# Second channel on a lane
# -----------------------------------------------------------------------------

# The second channel on a lane starts a few samples after the first, so it
# meets every lane event that many samples earlier in its own count. One
# schedule is written for each offset that the bench can measure.
FOLLOWER_OFFSETS = range(2, 13)
LANE_EVENTS = (SIGNAL, LANE_STOP, LANE_RESTART, ANCHOR)


def follower_plan(plan, offset):
    shifted = Plan()
    for kind, register, first, last, value, extra in plan.ops:
        if kind in LANE_EVENTS:
            first, last = first - offset, last - offset
        shifted.ops.append([kind, register, first, last, value, extra])

    def order(op):
        if op[0] == SETUP:
            return -1
        return op[2] if op[2] is not None else 1 << 40
    shifted.ops.sort(key=order)
    return shifted


def schedule(plan, signal_on, row_base, follower=False):
    """Operation, pin and phase words of one schedule, or None where an
    access would give different results across its window."""
    try:
        early = Run(plan, signal_on, follower=follower).run()
        late = Run(plan, signal_on, late=True, follower=follower).run()
        count = check_plan(plan, early, late)
    except AssertionError as fault:
        if not follower:
            raise
        print("no follower schedule:", fault)
        return None
    ops, rows = op_words(plan, early, row_base)
    ops += history_words(early)
    return ops, pin_words(early, count), rows, count // BLOCK


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_args(argv)

    tune = calibrate()
    plan, signal_on, _ = build_plan(tune)
    ops, pins, rows, blocks = schedule(plan, signal_on, 0)

    # Each follower schedule is a record (operations, blocks, first block)
    # and its operations, after the first channel's
    followers = []
    for offset in FOLLOWER_OFFSETS:
        result = schedule(follower_plan(plan, offset), signal_on - offset, len(rows), follower=True)
        if result is None:
            followers += [0, 0, 0, 0, 0]
            print("offset %d: no schedule" % offset)
            continue
        more_ops, more_pins, more_rows, more_blocks = result
        followers += [len(more_ops) // 5, more_blocks, len(pins) // 4, 0, 0] + more_ops
        pins += more_pins
        rows += more_rows

    header = [len(ops) // 5, blocks, signal_on, CODE_SELECT]
    for value in (CARRIER_RATE, CARRIER_ACCEL, CHIP_PHASE, CHIP_RATE):
        header += real_words(value)
    header += [len(rows), len(FOLLOWER_OFFSETS), FOLLOWER_OFFSETS[0]]
    header += [0] * (HEADER - len(header))
    out = Path(args.out)
    write_hex(out / "model_ops.hex", header + ops + followers,
              "header of %d words, 5 words per channel operation, then each follower's record and operations"
              % HEADER)
    write_hex(out / "model_pins.hex", pins,
              "4 words per block of %d samples at the ta_* pins" % BLOCK)
    write_hex(out / "model_phases.hex", [word for row in rows for word in row],
              "4 words per sample around each phase read")
    print("%d operations, %d pin blocks, %d phase rows, %d words in all" % (
        len(ops) // 5, blocks, len(rows), len(header + ops + followers)))
    if args.summary:
        summary(tune, plan, Run(plan, signal_on).run())
    return 0


if __name__ == "__main__":
    sys.exit(main())
