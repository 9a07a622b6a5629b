#!/usr/bin/env python3
import argparse
import multiprocessing
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import channelizer, corr, spectrum, streamer  # noqa: E402

CASES = ROOT / "tests" / "cases"
TAG = 0x52474331
HEADER_WORDS = 16
ADC_LIMIT = 2047

# CASES
# Offsets and starts are in sample periods from the vector start. Every case
# starts its vector with noise, so that the pattern leaking into other
# channels stays below the threshold.
SCENARIOS = {
    "detect": {
        "periods": 422,
        "noise": 96,
        "patterns": [(4, 4, 40.0), (2, 8, 32.0), (7, 8, 36.0)],
        "pulses": [],
        "length": 32,
        "thresh": 0x0C0,
        "window": 10,
        "pulse_thresh": 0x4000,
        "windows": 0,
        "candidates": 40,
        "reports": 4,
        "stored": 32,
        "freeze": 412,
        "scale": 14,
        "chan_en": 0x7F,
        "seed": 11,
    },
    "streams": {
        "periods": 984,
        "noise": 64,
        "patterns": [(chan, 4, 24.0) for chan in range(8)] + [(3, 44, 24.0)],
        "pulses": [],
        "length": 960,
        "thresh": 0x140,
        "window": 10,
        "pulse_thresh": 0x4000,
        "windows": 0,
        "candidates": 40,
        "reports": 10,
        "stored": 16,
        "freeze": 972,
        "accepted": streamer.QUEUE_DEPTH,
        "scale": 14,
        "chan_en": 0xFF,
        "seed": 12,
    },
    "resets": {
        "periods": 500,
        "noise": 96,
        "patterns": [(3, 8, 40.0)],
        "pulses": [],
        "length": 480,
        "thresh": 0x140,
        "window": 10,
        "pulse_thresh": 0x4000,
        "windows": 0,
        "first": 100,                   # the ADC-domain resets drop about 60 samples of 210
        "candidates": 100,
        "reports": 2,
        "stored": 8,
        "freeze": 0,
        "scale": 14,
        "chan_en": 0xFF,
        "seed": 13,
    },
    "workload": {
        "periods": 484,
        "noise": 96,
        "patterns": [(4, 4, 40.0), (3, 20, 40.0)],
        "pulses": [(6, 450.0), (1, 300.0)],
        "length": 448,
        "thresh": 0x140,
        "window": 6,
        "pulse_thresh": 0x2000,
        "windows": 7,
        "candidates": 40,
        "reports": 4,
        "stored": 16,
        "freeze": 474,
        "scale": 13,
        "chan_en": 0xFF,
        "seed": 14,
    },
}


def carrier(chan, count):
    return np.exp(2j * np.pi * (2 * chan - 7) * np.arange(count) / 20)


def pattern_signal(coefficients, chan, start, amplitude, count):
    # One coefficient per output period, held for the 16 ADC samples of it
    baseband = np.zeros(count, complex)
    first = 16 * start
    for k, (real, imag) in enumerate(coefficients):
        baseband[first + 16 * k:first + 16 * (k + 1)] = amplitude * complex(real, imag)
    return baseband * carrier(chan, count)


def pulse_signal(rng, chan, amplitude, count):
    # DME-like pulse pairs, 3.5 us wide and 12 us apart, at irregular intervals
    baseband = np.zeros(count, complex)
    n = np.arange(count)
    position = rng.randrange(100, 400)
    while position + 200 < count:
        for centre in (position, position + 120):
            baseband += amplitude * np.exp(-0.5 * ((n - centre) / 15.0) ** 2)
        position += rng.randrange(350, 700)
    return baseband * carrier(chan, count)


def adc_samples(scenario, coefficients):
    count = 16 * scenario["periods"]
    rng = random.Random(scenario["seed"])
    noise_rng = np.random.default_rng(scenario["seed"])
    signal = np.zeros(count, complex)
    if scenario["noise"]:
        signal += noise_rng.normal(0, scenario["noise"], count) + 1j * noise_rng.normal(0, scenario["noise"], count)
    for chan, start, amplitude in scenario["patterns"]:
        signal += pattern_signal(coefficients, chan, start, amplitude, count)
    for chan, amplitude in scenario["pulses"]:
        signal += pulse_signal(rng, chan, amplitude, count)
    real = np.clip(np.round(signal.real), -ADC_LIMIT - 1, ADC_LIMIT).astype(int)
    imag = np.clip(np.round(signal.imag), -ADC_LIMIT - 1, ADC_LIMIT).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


class FastCorrelator(corr.Correlator):
    """The model's correlator with the sums taken from a convolution of the whole sequence."""

    def __init__(self, coefficients, periods):
        super().__init__(coefficients)
        taps = np.array([complex(real, -imag) for real, imag in coefficients])
        self.sums = []
        for chan in range(corr.CHANNELS):
            x = np.array([complex(*period[chan]) for period in periods])
            full = np.convolve(x, taps[::-1])[:len(x)]
            self.sums.append([(int(round(v.real)), int(round(v.imag))) for v in full])
        self.count = [0] * corr.CHANNELS

    def correlate(self, chan):
        value = self.sums[chan][self.count[chan]]
        self.count[chan] += 1
        return value


def run_candidate(args):
    name, zeros, coefficients, samples, check = args
    scenario = SCENARIOS[name]
    periods = channelizer.Channelizer(scale=scenario["scale"]).run([(0, 0)] * zeros + samples)
    reference = corr.Correlator(coefficients) if check else None
    model = FastCorrelator(coefficients, periods)
    sense = spectrum.Spectrum(window=scenario["window"], pulse_thresh=scenario["pulse_thresh"])
    hits = []
    windows = []
    for index, outputs in enumerate(periods):
        closed = False
        for chan, (i, q) in enumerate(outputs):
            decision = model.step(chan, i, q, index & 0xFFFF, scenario["thresh"], scenario["chan_en"])
            if reference is not None:
                assert reference.step(chan, i, q, index & 0xFFFF, scenario["thresh"], scenario["chan_en"]) == decision
            if decision.hit:
                hits.append((chan, decision.index, decision.peak, index))
            closed = sense.step(chan, i, q, index) or closed
        if closed:
            windows.append(list(zip(sense.power_register, sense.pulse_register)))
    # The testbench holds the ADC domain in reset at the freeze period, so the
    # hits shortly before it are left out and none may fall near it
    freeze = scenario["freeze"]
    if freeze:
        assert scenario["periods"] >= freeze + 8
        late = [hit for hit in hits if freeze - 4 < hit[3] <= freeze + 6]
        assert not late, (name, zeros, late)
        hits = [hit for hit in hits if hit[3] <= freeze - 4]
    length = streamer.clamp_length(scenario["length"])
    streams = []
    # With the host holding the queue, hits beyond its depth are dropped with their streams
    for chan, index, peak, _ in hits[:scenario.get("accepted", len(hits))]:
        report = streamer.Report(chan, index, peak)
        positions = streamer.stream_indices(report, length)
        assert positions[0] <= positions[-1] < len(periods), (name, zeros, report)
        assert not freeze or positions[-1] <= freeze - 4, (name, zeros, report)
        words = [corr.pack_sample(*periods[p][chan]) for p in positions]
        checksum = 0
        for word in words:
            checksum = (((checksum << 5) | (checksum >> 27)) & 0xFFFFFFFF) ^ word
        streams.append((checksum, words[:scenario["stored"]]))
    return zeros, hits, streams, windows


# EXPECTED RESULTS
# One record per count of zeros taken before the vector: the count, the number
# of hits, each hit as (channel, index, peak, period), each stream as its
# checksum and first samples, then (power, pulses) per window and channel. The
# header gives the sizes and the register values of the case.
def record(scenario, zeros, hits, streams, windows):
    assert len(hits) <= scenario["reports"], (zeros, hits)
    assert len(windows) >= scenario["windows"], (zeros, len(windows))
    words = [zeros, len(hits)]
    for slot in range(scenario["reports"]):
        words += list(hits[slot]) if slot < len(hits) else [0, 0, 0, 0]
    for slot in range(scenario["reports"]):
        checksum, samples = streams[slot] if slot < len(streams) else (0, [])
        words += [checksum] + samples + [0] * (scenario["stored"] - len(samples))
    for window in range(scenario["windows"]):
        for chan in range(8):
            words += list(windows[window][chan])
    return words


def write_case(name, pool, check):
    scenario = SCENARIOS[name]
    coefficients = corr.load_pattern()
    samples = adc_samples(scenario, coefficients)
    first = scenario.get("first", 0)
    jobs = [(name, zeros, coefficients, samples, check and zeros == first)
            for zeros in range(first, first + scenario["candidates"])]
    results = pool.map(run_candidate, jobs)
    records = [record(scenario, *result) for result in results]

    # Each candidate must be told apart by its reports and streams alone
    signatures = {}
    for zeros, hits, streams, _ in results:
        key = (tuple(hits), tuple(checksum for checksum, _ in streams))
        assert key not in signatures, f"{name}: candidates {signatures.get(key)} and {zeros} look alike"
        signatures[key] = zeros

    header = [TAG, len(samples), scenario["candidates"], first, len(records[0]), streamer.clamp_length(scenario["length"]),
              scenario["reports"], scenario["stored"], scenario["windows"], scenario["window"], scenario["pulse_thresh"],
              scenario["thresh"], scenario["scale"], scenario["chan_en"], scenario["freeze"], 0]
    assert len(header) == HEADER_WORDS
    words = header + [word for entry in records for word in entry]
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / f"chip_{name}_adc.mem").write_text(
        "".join(f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}\n" for i, q in samples))
    (CASES / f"chip_{name}_expect.mem").write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))
    typical = results[min(20, len(results) - 1)]
    print(f"{name}: {len(samples)} ADC samples, {len(records)} candidates, "
          f"hits at 20 zeros: {[(c, i, p, r) for c, i, p, r in typical[1]]}")


def main():
    parser = argparse.ArgumentParser(description="ADC vectors and expected results of the chip testbench")
    parser.add_argument("cases", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--check", action="store_true", help="compare the fast correlator with the model's own sums")
    arguments = parser.parse_args()
    with multiprocessing.Pool(arguments.jobs) as pool:
        for name in arguments.cases:
            write_case(name, pool, arguments.check)


if __name__ == "__main__":
    main()
