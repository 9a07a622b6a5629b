import math
import pathlib
from typing import NamedTuple

PATTERN_LENGTH = 375
RING_LENGTH = 384
ROW_LENGTH = 16
ROWS = RING_LENGTH // ROW_LENGTH
BANKS = 4
CHANNELS = 8
HOLDOFF = 16
LANE_SKEW = RING_LENGTH - 1 - (PATTERN_LENGTH - 1)  # offset 9 pairs with c[0]

PATTERN_FILE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "pattern.txt"


def load_pattern(path=PATTERN_FILE):
    coefficients = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, real, imag = (int(field) for field in line.split())
        assert index == len(coefficients)
        coefficients.append((real, imag))
    assert len(coefficients) == PATTERN_LENGTH
    return coefficients


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(i, q):
    return ((i & 0xFF) << 8) | (q & 0xFF)


def unpack_sample(word):
    return to_signed(word >> 8, 8), to_signed(word, 8)


def magnitude(real, imag):
    large = max(abs(real), abs(imag))
    small = min(abs(real), abs(imag))
    return large + (small >> 2) + (small >> 3)


def sample_power(i, q):
    return i * i + q * q


def threshold(factor, root):
    return (factor * root) >> 4


class Decision(NamedTuple):
    chan: int
    hit: int
    index: int
    peak: int
    power: int
    # internals for checks and plots, not on the ports
    real: int
    imag: int
    magnitude: int
    root: int
    threshold: int
    above: int
    fill: int


class Channel:
    def __init__(self):
        self.ring = [0] * RING_LENGTH  # SRAM contents, survives a reset
        self.clear()

    def clear(self):
        self.position = RING_LENGTH - 1
        self.fill = 0
        self.power = 0
        self.tracking = False
        self.peak = 0
        self.peak_index = 0
        self.age = 0

    def sample(self, back):
        """Sample x[n - back], n being the newest."""
        return unpack_sample(self.ring[(self.position - back) % RING_LENGTH])


class Correlator:
    def __init__(self, coefficients=None):
        self.coefficients = coefficients if coefficients is not None else load_pattern()
        self.channels = [Channel() for _ in range(CHANNELS)]

    def reset(self, clear_memory=True):
        """Core reset. Without the BIST pass that follows it on the chip, the history keeps its contents."""
        for channel in self.channels:
            channel.clear()
            if clear_memory:
                channel.ring = [0] * RING_LENGTH

    # HISTORY
    def write(self, chan, i, q):
        channel = self.channels[chan]
        channel.position = (channel.position + 1) % RING_LENGTH
        channel.ring[channel.position] = pack_sample(i, q)

    def correlate(self, chan):
        channel = self.channels[chan]
        real = 0
        imag = 0
        for k, (cr, ci) in enumerate(self.coefficients):
            xi, xq = channel.sample(PATTERN_LENGTH - 1 - k)
            real += xi * cr + xq * ci
            imag += xq * cr - xi * ci
        return real, imag

    def correlate_by_rows(self, chan):
        """The same sum as the banks, rotator and lanes form it (read order, rotation, per-lane tables)."""
        channel = self.channels[chan]
        oldest = (channel.position + 1) % RING_LENGTH
        rotation = oldest % ROW_LENGTH
        real = 0
        imag = 0
        for read in range(ROWS):
            row = (oldest // ROW_LENGTH + read) % ROWS
            words = channel.ring[row * ROW_LENGTH:(row + 1) * ROW_LENGTH]
            for lane in range(ROW_LENGTH):
                word = words[(lane + rotation) % ROW_LENGTH]
                step = read if lane < ROW_LENGTH - rotation else (read - 1) % ROWS
                k = ROW_LENGTH * step + lane - LANE_SKEW
                if k < 0:
                    continue
                xi, xq = unpack_sample(word)
                cr, ci = self.coefficients[k]
                real += xi * cr + xq * ci
                imag += xq * cr - xi * ci
        return real, imag

    # WINDOW POWER
    def update_power(self, chan, i, q):
        channel = self.channels[chan]
        power = channel.power + sample_power(i, q)
        if channel.fill == PATTERN_LENGTH:
            # x[n-375] is still in the ring, 9 positions after the newest
            power -= sample_power(*channel.sample(PATTERN_LENGTH))
        channel.fill = min(channel.fill + 1, PATTERN_LENGTH)
        assert 0 <= power < 1 << 24
        channel.power = power
        return power

    # SLOT
    def measure(self, chan, i, q):
        """Write the sample and form everything the decision needs; nothing here depends on the configuration."""
        assert -128 <= i <= 127 and -128 <= q <= 127
        self.write(chan, i, q)
        power = self.update_power(chan, i, q)
        real, imag = self.correlate(chan)
        assert -(1 << 21) <= real < 1 << 21 and -(1 << 21) <= imag < 1 << 21
        return real, imag, power

    def decide(self, chan, index, real, imag, power, factor, chan_enable):
        channel = self.channels[chan]
        value = magnitude(real, imag)
        root = math.isqrt(power)
        limit = threshold(factor, root)
        enabled = bool((chan_enable >> chan) & 1)
        above = int(value >= limit and channel.fill == PATTERN_LENGTH and enabled and factor != 0)
        return self.track(chan, index, value, power, real, imag, root, limit, above)

    def step(self, chan, i, q, index, factor, chan_enable):
        real, imag, power = self.measure(chan, i, q)
        return self.decide(chan, index, real, imag, power, factor, chan_enable)

    def track(self, chan, index, value, power, real=0, imag=0, root=0, limit=0, above=0):
        channel = self.channels[chan]
        hit = 0
        if not channel.tracking:
            if above:
                channel.tracking = True
                channel.peak = value
                channel.peak_index = index
                channel.age = 0
        elif value > channel.peak:
            channel.peak = value
            channel.peak_index = index
            channel.age = 0
        elif channel.age == HOLDOFF - 1:
            hit = 1
            channel.tracking = False
        else:
            channel.age += 1
        report_index = channel.peak_index if hit else index
        report_peak = channel.peak if hit else value
        return Decision(chan, hit, report_index, report_peak, power,
                        real, imag, value, root, limit, above, channel.fill)

    def bank_words(self):
        """Bank contents as the BIST sees them: bank -> address -> 64-bit word."""
        banks = [dict() for _ in range(BANKS)]
        for chan, channel in enumerate(self.channels):
            for row in range(ROWS):
                for bank in range(BANKS):
                    word = 0
                    for lane in range(4):
                        word |= channel.ring[row * ROW_LENGTH + bank * 4 + lane] << (16 * lane)
                    banks[bank][chan * ROWS + row] = word
        return banks
