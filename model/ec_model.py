# Canceller frame model

import numpy as np

ECHO_TAPS = 168
NEXT_TAPS = 24
NEXT_SEGMENTS = 3
TAPS = ECHO_TAPS + NEXT_SEGMENTS * NEXT_TAPS
PAIRS = 4
LANE_TAPS = 84
HISTORY_FRAMES = 256
RING_WORDS = 64
WORD_SYMBOLS = 6
FRAME_OVERHEAD = 6

ADDRESS_CTRL = 0x400
ADDRESS_DELAY = 0x401
ADDRESS_MU_ECHO = 0x402
ADDRESS_MU_NEXT = 0x403
ADDRESS_STATUS = 0x404
ADDRESS_SWEEP_MAX = 0x405
COEFFICIENT_BYTES = 4 * TAPS

STATUS_HISTORY = 0x1
STATUS_LOAD_DROPPED = 0x2
STATUS_OVERRUN = 0x4


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def amplitude(code):
    return 2 * code + 1


def pack_symbols(codes):
    word = 0
    for position, code in enumerate(codes):
        word |= (int(code) & 0x1F) << (5 * position)
    return word


def rotate_for_pair(codes, pair):
    # Wire the broadcast so that each partition sees its own pair in bits [4:0]
    return pack_symbols([codes[(pair + offset) % PAIRS] for offset in range(PAIRS)])


def lane_schedule(delay):
    """Return (ring, history delay, filter tap, update tap) per step, per lane.

    Step s of a lane filters tap s with the symbol at delay s and updates tap
    s - D with the same symbol.  -1 marks a step with no filter or no update.
    """
    lanes = []
    for first_tap in (0, LANE_TAPS):
        steps = []
        for step in range(LANE_TAPS + delay):
            filter_tap = first_tap + step if step < LANE_TAPS else -1
            update_tap = first_tap + step - delay if step >= delay else -1
            steps.append((0, first_tap + step, filter_tap, update_tap))
        lanes.append(steps)
    steps = []
    for segment in range(NEXT_SEGMENTS):
        first_tap = ECHO_TAPS + NEXT_TAPS * segment
        for step in range(NEXT_TAPS + delay):
            filter_tap = first_tap + step if step < NEXT_TAPS else -1
            update_tap = first_tap + step - delay if step >= delay else -1
            steps.append((segment + 1, step, filter_tap, update_tap))
    lanes.append(steps)
    return lanes


def frame_length(delay):
    return max(len(steps) for steps in lane_schedule(delay)) + FRAME_OVERHEAD


class PairFrame:
    """One partition, frame by frame, as seen at its broadcast and load ports."""

    def __init__(self):
        self.coefficients = np.zeros(TAPS, dtype=np.int64)
        self.held_bytes = [0, 0, 0]
        self.adapt = False
        self.delay = 2
        self.mu_echo = 12
        self.mu_next = 12
        self.status = 0
        self.sweep_max = 0
        self.rings = np.zeros((PAIRS, RING_WORDS), dtype=np.int64)
        self.staging = [0] * PAIRS
        self.symbols_written = 0
        self.frames_since_restart = 0
        self.updates = 0
        self._schedules = {}

    # Build the flat step tables of a delay once
    def _schedule(self, delay):
        if delay not in self._schedules:
            filter_ring, filter_delay, filter_tap = [], [], []
            update_ring, update_delay, update_tap = [], [], []
            for steps in lane_schedule(delay):
                for ring, history_delay, tap, update in steps:
                    if tap >= 0:
                        filter_ring.append(ring)
                        filter_delay.append(history_delay)
                        filter_tap.append(tap)
                    if update >= 0:
                        update_ring.append(ring)
                        update_delay.append(history_delay)
                        update_tap.append(update)
            order = np.argsort(update_tap)
            self._schedules[delay] = (
                np.array(filter_ring), np.array(filter_delay), np.array(filter_tap),
                np.array(update_ring)[order], np.array(update_delay)[order],
                np.array(update_tap)[order])
        return self._schedules[delay]

    def restart_history(self):
        self.frames_since_restart = 0
        self.status &= ~STATUS_HISTORY

    def history_complete(self):
        return self.frames_since_restart >= HISTORY_FRAMES

    # Read codes at the given delays; delay 0 comes from the staging register
    def _read_history(self, ring, history_delay):
        newest = self.symbols_written - 1
        symbol = newest - history_delay
        word_index = (symbol // WORD_SYMBOLS) % RING_WORDS
        slot = symbol % WORD_SYMBOLS
        words = self.rings[ring, word_index]
        staging = np.array(self.staging, dtype=np.int64)[ring]
        words = np.where(history_delay == 0, staging, words)
        fields = (words >> (5 * slot)) & 0x1F
        return np.where(fields >= 16, fields - 32, fields)

    def _write_history(self, bc_sym):
        slot = self.symbols_written % WORD_SYMBOLS
        word_index = (self.symbols_written // WORD_SYMBOLS) % RING_WORDS
        for ring in range(PAIRS):
            code = (bc_sym >> (5 * ring)) & 0x1F
            if slot == 0:
                self.staging[ring] = 0
            self.staging[ring] |= code << (5 * slot)
            self.rings[ring, word_index] = self.staging[ring]
        self.symbols_written += 1

    def frame(self, bc_sym, error=0, error_ok=False):
        """Run one frame and return its replica."""
        delay = self.delay
        adapt = self.adapt
        mu_echo = self.mu_echo
        mu_next = self.mu_next
        self._write_history(int(bc_sym))
        complete = self.history_complete()
        filter_ring, filter_delay, filter_tap, update_ring, update_delay, update_tap = \
            self._schedule(delay)

        # Filter with the coefficients held at the start of the frame
        replica = 0
        if complete:
            codes = self._read_history(filter_ring, filter_delay)
            accumulator = int(np.dot(amplitude(codes), self.coefficients[filter_tap]))
            replica = int(saturate((accumulator + (1 << 19)) >> 20, 16))

        # Update every tap with the symbol it saw D frames earlier
        if complete and adapt and error_ok:
            codes = self._read_history(update_ring, update_delay)
            product = int(error) * amplitude(codes) * 256
            mu = np.where(update_tap < ECHO_TAPS, mu_echo, mu_next).astype(np.int64)
            rounding = np.where(mu > 0, np.left_shift(1, np.maximum(mu - 1, 0)), 0)
            delta = (product + rounding) >> mu
            self.coefficients[update_tap] = saturate(
                self.coefficients[update_tap] + delta, 32)
            self.updates += 1

        self.frames_since_restart += 1
        if self.history_complete():
            self.status |= STATUS_HISTORY
        self.sweep_max = max(self.sweep_max, frame_length(delay))
        return replica

    # Load port, one byte per transfer
    def load_write(self, address, data):
        data &= 0xFF
        if address < COEFFICIENT_BYTES:
            byte = address % 4
            if byte < 3:
                self.held_bytes[byte] = data
                return
            if self.adapt:
                self.status |= STATUS_LOAD_DROPPED
                return
            word = data << 24 | self.held_bytes[2] << 16 | self.held_bytes[1] << 8 | self.held_bytes[0]
            self.coefficients[address // 4] = signed(word, 32)
        elif address == ADDRESS_CTRL:
            self.adapt = bool(data & 1)
            if data & 2:
                self.restart_history()
        elif address == ADDRESS_DELAY:
            if 2 <= data <= 4:
                self.delay = data
        elif address == ADDRESS_MU_ECHO:
            self.mu_echo = data & 0x1F
        elif address == ADDRESS_MU_NEXT:
            self.mu_next = data & 0x1F
        elif address == ADDRESS_STATUS:
            self.status &= ~(data & (STATUS_LOAD_DROPPED | STATUS_OVERRUN))
        elif address == ADDRESS_SWEEP_MAX:
            self.sweep_max = 0

    def load_read(self, address):
        if address < COEFFICIENT_BYTES:
            word = int(self.coefficients[address // 4]) & 0xFFFFFFFF
            return (word >> (8 * (address % 4))) & 0xFF
        registers = {
            ADDRESS_CTRL: int(self.adapt),
            ADDRESS_DELAY: self.delay,
            ADDRESS_MU_ECHO: self.mu_echo,
            ADDRESS_MU_NEXT: self.mu_next,
            ADDRESS_STATUS: self.status,
            ADDRESS_SWEEP_MAX: self.sweep_max,
        }
        return registers.get(address, 0)

    def load_coefficients(self, coefficients):
        for tap, value in enumerate(coefficients):
            word = int(value) & 0xFFFFFFFF
            for byte in range(4):
                self.load_write(4 * tap + byte, (word >> (8 * byte)) & 0xFF)


class TopFrame:
    """The four partitions and the output stage of ec_top, frame by frame."""

    def __init__(self):
        self.pairs = [PairFrame() for _ in range(PAIRS)]
        self.up = [False] * PAIRS

    def frame(self, codes, errors=None, errors_ok=None):
        replicas = [0] * PAIRS
        for pair in range(PAIRS):
            if not self.up[pair]:
                continue
            error = 0 if errors is None else int(errors[pair])
            error_ok = False if errors_ok is None else bool(errors_ok[pair])
            replicas[pair] = self.pairs[pair].frame(
                rotate_for_pair(codes, pair), error, error_ok)
        return replicas

    def output(self, received, replicas):
        lanes = []
        for pair in range(PAIRS):
            if self.up[pair]:
                lanes.append(int(saturate(4 * int(received[pair]) - replicas[pair], 16)))
            else:
                lanes.append(0)
        return lanes
