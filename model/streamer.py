from typing import NamedTuple

QUEUE_DEPTH = 8
LENGTH_RESET = 960
LENGTH_MAX = 960
PREAMBLE_OFFSET = 374
INDEX_MASK = 0xFFFF


def clamp_length(value):
    value &= 0x3FF
    return max(1, min(LENGTH_MAX, value))


class Report(NamedTuple):
    chan: int
    index: int
    peak: int


class Entry:
    def __init__(self, report):
        self.report = report
        self.streamed = False
        self.popped = False


class ReportQueue:
    """One storage of 8 entries, read in order by the streamer (at each stream start) and by the host."""

    def __init__(self):
        self.entries = []
        self.overflow = False

    def push(self, report):
        if len(self.entries) == QUEUE_DEPTH:
            self.overflow = True
            return False
        self.entries.append(Entry(report))
        return True

    def _retire(self):
        while self.entries and self.entries[0].streamed and self.entries[0].popped:
            self.entries.pop(0)

    def head_report(self):
        for entry in self.entries:
            if not entry.popped:
                return entry.report
        return None

    def pop_report(self):
        for entry in self.entries:
            if not entry.popped:
                entry.popped = True
                break
        self._retire()

    def next_stream(self):
        for entry in self.entries:
            if not entry.streamed:
                return entry.report
        return None

    def start_stream(self):
        for entry in self.entries:
            if not entry.streamed:
                entry.streamed = True
                break
        self._retire()

    def reports_queued(self):
        return sum(1 for entry in self.entries if not entry.popped)


def stream_indices(report, length):
    start = (report.index - PREAMBLE_OFFSET) & INDEX_MASK
    return [(start + k) & INDEX_MASK for k in range(clamp_length(length))]


def stream(report, length, history):
    """Samples of one stream; history maps (chan, index) to (i, q)."""
    return [history[(report.chan, index)] for index in stream_indices(report, length)]


def stream_order(reports, length, history):
    """Streams in order of detection. A report dropped at a full queue has no stream."""
    out = []
    for report in reports:
        samples = stream(report, length, history)
        for position, sample in enumerate(samples):
            out.append((sample, position == 0))
    return out
