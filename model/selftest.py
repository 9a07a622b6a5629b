import math
import random

from model import channelizer, corr, spectrum, streamer


def check_tables():
    assert channelizer.COSINE[0] == 511 and channelizer.SINE[5] == 511
    assert channelizer.COSINE[10] == -511 and channelizer.SINE[15] == -511
    for m in range(channelizer.TABLE_LENGTH):
        assert channelizer.COSINE[m] == channelizer.COSINE[-m % 20]
        assert channelizer.SINE[m] == -channelizer.SINE[-m % 20]


def check_cic():
    # Step response: C(18, 3) after the first 16 samples, then R**3
    filt = channelizer.Cic()
    outputs = []
    for n in range(80):
        filt.integrate(1)
        if n % 16 == 15:
            outputs.append(filt.comb())
    assert outputs[0] == 816 and outputs[2:] == [16 ** 3] * 3, outputs

    # Scaled output of a tone at channel 4 (+0.5 MHz)
    unit = channelizer.Channelizer()
    theta = [2 * math.pi * 0.5 / 10 * n for n in range(16 * 8)]
    samples = [(round(200 * math.cos(t)), round(200 * math.sin(t))) for t in theta]
    periods = unit.run(samples)
    real, imag = periods[-1][4]
    assert abs(real - 49) <= 1 and abs(imag) <= 1, periods[-1]
    assert channelizer.saturate(300) == 127 and channelizer.saturate(-300) == -128
    assert channelizer.wrap(1 << 24) == -(1 << 24)


def check_magnitude():
    worst_low, worst_high = 0.0, 0.0
    for angle in range(0, 9001):
        theta = math.radians(angle / 100)
        real = round(100000 * math.cos(theta))
        imag = round(100000 * math.sin(theta))
        error = corr.magnitude(real, imag) / math.hypot(real, imag) - 1
        worst_low = min(worst_low, error)
        worst_high = max(worst_high, error)
    assert -0.029 < worst_low < -0.027 and 0.067 < worst_high < 0.069, (worst_low, worst_high)


def check_rows():
    # Direct sum against the read-row and rotator form, every alignment
    rng = random.Random(5)
    model = corr.Correlator()
    for n in range(384 + 40):
        model.write(3, rng.randint(-128, 127), rng.randint(-128, 127))
        if n < 8 or n > 380 - 16:
            assert model.correlate(3) == model.correlate_by_rows(3), n


def check_power_and_peak():
    model = corr.Correlator()
    decisions = [model.step(0, -128, -128, n, 0xC0, 0xFF) for n in range(400)]
    assert decisions[374].power == 375 * 32768 and decisions[399].power == 375 * 32768
    assert decisions[374].root == math.isqrt(375 * 32768)

    # A peak is reported on the 16th sample after it
    model = corr.Correlator()
    values = [0] * 10 + [5, 9, 7] + [1] * 20
    hits = []
    for n, value in enumerate(values):
        decision = model.track(0, n, value, 0, above=int(value > 0))
        if decision.hit:
            hits.append((n, decision.index, decision.peak))
    assert hits == [(27, 11, 9)], hits


def check_streamer():
    assert [streamer.clamp_length(v) for v in (0, 1, 960, 961, 1023)] == [1, 1, 960, 960, 960]
    queue = streamer.ReportQueue()
    for k in range(9):
        queue.push(streamer.Report(k % 8, k, k))
    assert queue.overflow and queue.reports_queued() == 8
    queue.pop_report()
    assert len(queue.entries) == 8
    queue.start_stream()
    assert len(queue.entries) == 7
    assert streamer.stream_indices(streamer.Report(0, 100, 0), 3) == [65262, 65263, 65264]


def check_spectrum():
    sense = spectrum.Spectrum(window=4, pulse_thresh=100)
    for period in range(16):
        closed = sense.step(2, 10, period % 2, period)
    assert closed and sense.power_register[2] == 100 and sense.pulse_register[2] == 8
    sense.set_window(5)
    assert not sense.step(2, 0, 0, 16) and sense.step(2, 0, 0, 31)
    assert spectrum.clamp_window(2) == 4 and spectrum.clamp_window(15) == 15


def main():
    check_tables()
    check_cic()
    check_magnitude()
    check_rows()
    check_power_and_peak()
    check_streamer()
    check_spectrum()
    print("model selftest passed")


if __name__ == "__main__":
    main()
