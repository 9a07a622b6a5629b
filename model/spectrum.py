CHANNELS = 8
WINDOW_RESET = 10
WINDOW_MIN = 4
WINDOW_MAX = 15
PULSE_THRESH_RESET = 0x4000
COUNT_MAX = 0xFFFF


def clamp_window(value):
    return max(WINDOW_MIN, min(WINDOW_MAX, value & 0xF))


class Spectrum:
    """Windows end where the low SPEC_WINDOW bits of the period count are all ones."""

    def __init__(self, window=WINDOW_RESET, pulse_thresh=PULSE_THRESH_RESET):
        self.window = clamp_window(window)
        self.pulse_thresh = pulse_thresh & 0xFFFF
        self.reset()

    def reset(self):
        self.sum = [0] * CHANNELS
        self.pulses = [0] * CHANNELS
        self.power_register = [0] * CHANNELS
        self.pulse_register = [0] * CHANNELS

    def set_window(self, value):
        self.window = clamp_window(value)

    def step(self, chan, i, q, period):
        """One sample of a channel in sample period 'period'. Returns True when it closes the window."""
        energy = i * i + q * q
        self.sum[chan] += energy
        if energy > self.pulse_thresh:
            self.pulses[chan] = min(self.pulses[chan] + 1, COUNT_MAX)
        mask = (1 << self.window) - 1
        if period & mask != mask:
            return False
        self.power_register[chan] = (self.sum[chan] >> self.window) & 0xFFFF
        self.pulse_register[chan] = self.pulses[chan]
        self.sum[chan] = 0
        self.pulses[chan] = 0
        return True
