# ==============================================================================
# elastic_store.py : 16-triplet store toward the other span
# ==============================================================================

from collections import deque

from .tx_encoder import MODE_DATA

DEPTH = 16
CENTER = 8
ACTIVE_CYCLES = 448
SLIP_COUNT_MAX = 0xFFFF
# Triplets dropped after each entry to data mode. The decoder's survivor
# memory (16 symbols) and the receive chain still hold symbols from before
# the stop.
DISCARD = 28


class ElasticStore:
    """Event model on core cycle times. request() returns (triplet, ok). The
    store starts as in data mode with its discard done, and set_mode() takes
    the span's mode changes."""

    def __init__(self, discard=DISCARD):
        self.fifo = deque()
        self.running = False
        self.active = False
        self.last_request = None
        self.slip_count = 0
        self.slips = []
        self.discard = discard
        self.stopped = False
        self.dropped = discard

    def _age(self, cycle):
        if self.active and cycle - self.last_request > ACTIVE_CYCLES:
            self.active = False
            self.running = False
            self.fifo.clear()

    def _slip(self, cycle, kind):
        self.slip_count = min(self.slip_count + 1, SLIP_COUNT_MAX)
        self.slips.append((cycle, kind))

    @property
    def fill(self):
        return len(self.fifo)

    def set_mode(self, cycle, mode):
        self._age(cycle)
        if mode != MODE_DATA:
            self.stopped = True
            self.running = False
            self.fifo.clear()
        elif self.stopped:
            self.stopped = False
            self.dropped = 0

    def write(self, cycle, triplet):
        self._age(cycle)
        if self.stopped:
            return
        if self.dropped < self.discard:
            self.dropped += 1
            return
        if not self.active:
            return
        if self.running and len(self.fifo) == DEPTH:
            for _ in range(CENTER):
                self.fifo.popleft()
            self._slip(cycle, "overflow")
        self.fifo.append(triplet)
        if not self.running and len(self.fifo) >= CENTER:
            self.running = True

    def request(self, cycle):
        self._age(cycle)
        first = not self.active
        self.active = True
        self.last_request = cycle
        if self.stopped:
            return 0, 0
        if first:
            self.running = False
            self.fifo.clear()
            return 0, 0
        if not self.running:
            return 0, 0
        if not self.fifo:
            self._slip(cycle, "underflow")
            self.running = False
            return 0, 0
        return self.fifo.popleft(), 1
