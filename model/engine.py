# Configuration and result streams

import numpy as np

from .capture import STORE_WORDS, CODE_WORDS, capture_nibbles, pack_store
from .search import MAX_WINDOW, edge_flags, global_search, predict, search_pass_count

POLY, CODE, THRESH, MODE, PLAYBACK, START = 1, 2, 3, 4, 5, 6

STATUS_DONE, STATUS_EVENT, STATUS_REFUSED = 0, 1, 2
EVENT_BAD_PACKET = 1
FLAG_DETECTED, FLAG_RUNNER, FLAG_REDUCED, FLAG_CODE_EDGE, FLAG_DOPPLER_EDGE = 1, 2, 4, 8, 16
FLAG_DEFAULT_THRESH = 32

# Stream entries other than words: a pulse of rst_n or of sys_rst_n alone
ENGINE_RESET, PORT_RESET = 2, 3

# Header bits that each type may set
HEADER_FIELDS = {
    POLY: 0,
    CODE: 0xFF,
    THRESH: 0,
    MODE: 0xFF0701,
    PLAYBACK: 0x7FF,
    START: 0,
}


def split_packets(stream):
    """Group (last, data) words into packets."""
    packets, current = [], []
    for last, data in stream:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a packet")
    return packets


def result_words(status, number=0, events=0, flags=0, passes=0, peak=(0, 0, 0),
                 runner=(0, 0, 0), window=0):
    """Six (last, data) words of a result or event packet."""
    peak_mag, peak_hyp, peak_bin = peak
    runner_mag, runner_hyp, runner_bin = runner
    words = [
        0xA0000000 | status << 24 | (number & 0xFF) << 16 | events << 8 | flags,
        (passes & 0xFFFF) << 16 | peak_bin << 8 | peak_hyp,
        peak_mag,
        runner_bin << 8 | runner_hyp,
        runner_mag,
        (window & 0x3FFF) << 16,
    ]
    return [(int(index == 5), word) for index, word in enumerate(words)]


class Engine:
    """Burwell-ACQ from reset, fed with whole packets and captures."""

    def __init__(self, lanes=32):
        self.lanes = lanes
        self.code = np.zeros(CODE_WORDS, dtype=np.uint64)
        self.store = np.zeros(STORE_WORDS, dtype=np.uint64)
        self.results = []
        self.searches = []
        self.reset()

    def reset(self):
        """Registers after rst_n. The SRAMs and the record of results are kept."""
        self.poly = [0, 0, 0, 0, 0]
        self.epoch_count = 0
        self.thr_peak = 0
        self.thr_ratio = 32
        self.rate_mode = 1
        self.store_shift = 2
        self.pass_limit = 0
        self.search_number = 0
        self.events = 0
        self.thresholds_applied = False
        self.open_words = []
        self.capture_waits = False

    def port_reset(self):
        """sys_rst_n alone: the parser drops the open packet, and every register keeps its value."""
        self.open_words = []

    # Stream entry points

    def configure(self, stream):
        """Apply (last, data) configuration words and return the result words they cause.

        A packet may stay open at the end of a call and go on in the next. An entry of ENGINE_RESET or
        PORT_RESET in place of last stands for a pulse of that reset.
        """
        start = len(self.results)
        for last, data in stream:
            if last == ENGINE_RESET:
                self.reset()
                continue
            if last == PORT_RESET:
                self.port_reset()
                continue
            self.open_words.append(data)
            if last:
                words, self.open_words = self.open_words, []
                self.packet(words)

                # Start the search of a capture that waited for this packet's end
                if self.capture_waits:
                    self.capture_waits = False
                    self.search()
        return self.results[start:]

    def capture(self, x_i, x_q):
        """Store a live capture (parts from x[-5]) and run its search, after the open packet if one is."""
        start = len(self.results)
        if self.open_words and self.open_words[0] >> 24 == PLAYBACK:
            raise ValueError("a capture during a PLAYBACK packet is refused, which the model leaves out")
        words = pack_store(capture_nibbles(x_i, x_q))
        self.store[:STORE_WORDS - 1] = words[:STORE_WORDS - 1]
        if self.open_words:
            self.capture_waits = True
        else:
            self.search()
        return self.results[start:]

    # Packet parser

    def packet(self, words):
        header, data = words[0], words[1:]
        kind = header >> 24
        fields = header & 0xFFFFFF
        if kind not in HEADER_FIELDS or fields & ~HEADER_FIELDS[kind]:
            self.bad_packet()
            return

        good = {
            POLY: self.poly_packet,
            CODE: self.code_packet,
            THRESH: self.thresh_packet,
            MODE: self.mode_packet,
            PLAYBACK: self.playback_packet,
            START: self.start_packet,
        }[kind](fields, data)
        if not good:
            self.bad_packet()

    def poly_packet(self, fields, data):
        if len(data) != 5:
            return False
        self.poly = list(data)
        self.epoch_count = 0
        return True

    def code_packet(self, fields, data):
        return self.write_pairs(self.code, fields & 0xFF, data, 512)

    def playback_packet(self, fields, data):
        return self.write_pairs(self.store, fields & 0x7FF, data, 2 * STORE_WORDS)

    def write_pairs(self, memory, first, data, most):
        """Write low/high pairs as they complete and stop at the first word past the end."""
        for index in range(0, len(data) - 1, 2):
            address = first + index // 2
            if address >= len(memory) or index + 2 > most:
                return False
            memory[address] = np.uint64(data[index] | data[index + 1] << 32)
        if len(data) % 2:
            return False
        return len(data) >= 2

    def thresh_packet(self, fields, data):
        if len(data) != 2:
            return False
        self.thr_peak = data[0]
        self.thr_ratio = data[1] & 0xFF
        self.thresholds_applied = True
        return True

    def mode_packet(self, fields, data):
        if data:
            return False
        self.rate_mode = fields & 1
        self.store_shift = (fields >> 8) & 7
        self.pass_limit = (fields >> 16) & 0xFF
        return True

    def start_packet(self, fields, data):
        if data:
            return False
        self.search()
        return True

    # Events and searches

    def bad_packet(self):
        # Send the event packet at once, because the parser runs only while the engine is idle.
        self.events |= EVENT_BAD_PACKET
        self.flush_events()

    def flush_events(self):
        if self.events:
            self.results += result_words(STATUS_EVENT, events=self.events)
            self.events = 0

    def search(self):
        t = self.epoch_count
        self.epoch_count = min(t + 1, 0xFFFF)
        number = self.search_number
        self.search_number = (number + 1) & 0xFF
        window, carrier = predict(*self.poly, t)
        events, self.events = self.events, 0

        # Refuse a window past the code segment
        if window < 0 or window > MAX_WINDOW:
            self.searches.append({"number": number, "t": t, "window": window, "refused": True})
            self.results += result_words(STATUS_REFUSED, number, events, window=window)
            return

        # Correlate and decide
        passes = search_pass_count(self.lanes, self.rate_mode, self.pass_limit)
        found = global_search(self.store, self.code, self.lanes, window, carrier, self.rate_mode,
                              passes, self.store_shift)
        peak, runner = found["peak"], found["runner"]
        runner_mag = runner[0] if runner else 0
        detected = peak[0] >= self.thr_peak and 16 * peak[0] >= self.thr_ratio * runner_mag
        flags = (FLAG_DETECTED if detected else 0) | (FLAG_RUNNER if runner else 0)
        flags |= FLAG_REDUCED if self.rate_mode else 0

        # Flag a peak on the edge of the cells searched
        code_edge, doppler_edge = edge_flags(self.lanes, self.rate_mode, passes, peak[1], peak[2])
        flags |= (FLAG_CODE_EDGE if code_edge else 0) | (FLAG_DOPPLER_EDGE if doppler_edge else 0)
        flags |= 0 if self.thresholds_applied else FLAG_DEFAULT_THRESH
        self.searches.append({"number": number, "t": t, "window": window, "carrier": carrier,
                              "rate_mode": self.rate_mode, "passes": passes, "peak": peak,
                              "runner": runner, "detected": detected, "refused": False,
                              "partition_peaks": found["peaks"], "partition_runners": found["runners"]})
        self.results += result_words(STATUS_DONE, number, events, flags, passes, peak,
                                     runner or (0, 0, 0), window)
