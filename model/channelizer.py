import math

CHANNELS = 8
TABLE_LENGTH = 20
TABLE_SCALE = 511
MIX_SHIFT = 9
DECIMATION = 16
CIC_ORDER = 3
CIC_BITS = 25
SCALE_RESET = 14


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


COSINE = [round_half_away(TABLE_SCALE * math.cos(2 * math.pi * m / TABLE_LENGTH)) for m in range(TABLE_LENGTH)]
SINE = [round_half_away(TABLE_SCALE * math.sin(2 * math.pi * m / TABLE_LENGTH)) for m in range(TABLE_LENGTH)]


def phase_step(chan):
    return 2 * chan - 7


def wrap(value, bits=CIC_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=8):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def mix(i, q, phase):
    """Multiply by exp(-j theta); Python's >> is the arithmetic (floor) shift."""
    c = COSINE[phase]
    s = SINE[phase]
    return (i * c + q * s) >> MIX_SHIFT, (q * c - i * s) >> MIX_SHIFT


class Cic:
    """Order 3, R = 16, M = 1. Each integrator adds the new output of the one before it."""

    def __init__(self):
        self.integrators = [0] * CIC_ORDER
        self.delays = [0] * CIC_ORDER

    def integrate(self, value):
        for stage in range(CIC_ORDER):
            self.integrators[stage] = wrap(self.integrators[stage] + value)
            value = self.integrators[stage]

    def comb(self):
        value = self.integrators[-1]
        for stage in range(CIC_ORDER):
            value, self.delays[stage] = wrap(value - self.delays[stage]), value
        return value


class Channelizer:
    def __init__(self, scale=SCALE_RESET):
        self.scale = scale
        self.reset()

    def reset(self):
        self.phases = [0] * CHANNELS
        self.filters = [[Cic(), Cic()] for _ in range(CHANNELS)]
        self.count = 0

    def step(self, i, q):
        """One ADC sample (12-bit I and Q). Returns the 8 channel samples at a decimation, else None."""
        assert -2048 <= i < 2048 and -2048 <= q < 2048
        for chan in range(CHANNELS):
            yi, yq = mix(i, q, self.phases[chan])
            self.phases[chan] = (self.phases[chan] + phase_step(chan)) % TABLE_LENGTH
            self.filters[chan][0].integrate(yi)
            self.filters[chan][1].integrate(yq)
        self.count += 1
        if self.count % DECIMATION:
            return None
        outputs = []
        for real, imag in self.filters:
            outputs.append((saturate(real.comb() >> self.scale), saturate(imag.comb() >> self.scale)))
        return outputs

    def run(self, samples):
        periods = []
        for i, q in samples:
            outputs = self.step(i, q)
            if outputs is not None:
                periods.append(outputs)
        return periods
