from fractions import Fraction

TRACKS = 8
RING_DEPTH = 4096
GUARD = 128
CKPT_INTERVAL = 128
LOOP_DELAYS = {8: 5, 4: 3}
PERIOD_MIN = 0x8000
PERIOD_MAX = 0xFFFF
ONE = 0x8000


# COEFFICIENT TABLE

def round_half_away(value):
    scaled = abs(value)
    whole = int(scaled)
    if scaled - whole >= Fraction(1, 2):
        whole += 1
    return whole if value >= 0 else -whole


def lagrange_weights(u):
    return (
        -u * (u - 1) * (u - 2) / 6,
        (u + 1) * (u - 1) * (u - 2) / 2,
        -(u + 1) * u * (u - 2) / 2,
        (u + 1) * u * (u - 1) / 6,
    )


COEFFICIENTS = [
    tuple(round_half_away(weight * 256) for weight in lagrange_weights(Fraction(m, 32)))
    for m in range(32)
]


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat8(value):
    return clamp(value, -128, 127)


def interpolate(window, remainder):
    phase = (remainder >> 10) & 31
    c0, c1, c2, c3 = COEFFICIENTS[phase]
    total = c0 * window[0] + c1 * window[1] + c2 * window[2] + c3 * window[3] + 128
    return sat8(total >> 8)


# TRACK LOOP

def loop_delay(lanes):
    return LOOP_DELAYS[lanes]


class TrackLoop:
    def __init__(self, kp, ki, delay):
        self.kp = kp
        self.ki = ki
        self.delay = delay
        self.start(PERIOD_MIN, 0)

    def start(self, period, remainder):
        self.period = period
        self.remainder = remainder
        self.previous_symbol = 0
        self.previous_decision = 1
        self.in_flight = [0] * self.delay

    def restore(self, saved_remainder, saved_period):
        self.start(saved_period, max(saved_period - saved_remainder, 0))

    def copy(self):
        other = TrackLoop(self.kp, self.ki, self.delay)
        other.period = self.period
        other.remainder = self.remainder
        other.previous_symbol = self.previous_symbol
        other.previous_decision = self.previous_decision
        other.in_flight = list(self.in_flight)
        return other

    def correct(self, arrived):
        proportional = (arrived * 1024) >> self.kp
        integral = (arrived * 1024) >> self.ki
        return proportional, integral

    def step(self, window):
        """One window base. Returns (symbol or None, arrived error)."""
        arrived = self.in_flight.pop(0)
        symbol = None
        error = 0
        if self.remainder < ONE:
            symbol = interpolate(window, self.remainder)
            decision = 1 if symbol >= 0 else -1
            error = self.previous_decision * symbol - decision * self.previous_symbol
            self.previous_symbol = symbol
            self.previous_decision = decision
        self.in_flight.append(error)

        proportional, integral = self.correct(arrived)
        advance = self.period if self.remainder < ONE else 0
        self.remainder = clamp(self.remainder - ONE + advance + proportional, 0, 0xFFFF)
        self.period = clamp(self.period + integral, PERIOD_MIN, PERIOD_MAX)
        return symbol, arrived

    def drained(self):
        """Handoff state: the errors still in flight applied without the phase advance."""
        period = self.period
        remainder = self.remainder
        for arrived in self.in_flight:
            proportional, integral = self.correct(arrived)
            remainder = clamp(remainder + proportional, 0, 0xFFFF)
            period = clamp(period + integral, PERIOD_MIN, PERIOD_MAX)
        return remainder, period


# SEQUENCER

def first_boundary(newest):
    return ((newest - 2) // CKPT_INTERVAL) * CKPT_INTERVAL


def backward_step_limit(depth, fill, committed_since_start):
    """Steps made in BACKWARD. committed_since_start(i) gives D in the cycle of step i."""
    step = 0
    while (step < depth and step + 4 + GUARD <= fill
           and step + 4 + GUARD + committed_since_start(step) <= RING_DEPTH):
        step += 1
    return step


class Turnaround:
    """Sample-level result of one turnaround on the sample array samples[track][t]."""

    def __init__(self, samples, newest, fill, speed, depth, kp, ki, threshold, backward_steps, delay):
        self.samples = samples
        self.delay = delay
        self.newest = newest
        self.fill = fill
        self.seed_period = max(speed, PERIOD_MIN)
        self.kp = kp
        self.ki = ki
        self.threshold = threshold
        self.backward_steps = backward_steps
        self.base0 = first_boundary(newest)
        self.oldest = newest - fill + 1
        self.run_backward()
        self.choose_start()

    def window(self, track, base, direction):
        row = self.samples[track]
        taps = [base - direction, base, base + direction, base + 2 * direction]
        for tap in taps:
            if tap < self.oldest or tap > self.newest_available:
                raise ValueError(f"track {track} window at {base} reads sample {tap} outside the data")
        return [int(row[tap]) for tap in taps]

    def run_backward(self):
        self.newest_available = self.newest
        self.snapshots = [dict() for _ in range(TRACKS)]
        self.locked_index = [None] * TRACKS
        self.backward_symbols = [[] for _ in range(TRACKS)]
        self.lock_sums = [dict() for _ in range(TRACKS)]
        self.lock_errors = [dict() for _ in range(TRACKS)]
        for track in range(TRACKS):
            loop = TrackLoop(self.kp, self.ki, self.delay)
            loop.start(self.seed_period, 0)
            error_sum = 0
            errors = []
            for step in range(self.backward_steps):
                base = self.newest - 2 - step
                offset = self.base0 - base
                if offset >= 0 and offset % CKPT_INTERVAL == 0:
                    index = offset // CKPT_INTERVAL
                    locked = index >= 1 and error_sum < self.threshold
                    self.snapshots[track][index] = (loop.remainder, loop.period, error_sum, locked)
                    self.lock_sums[track][index] = error_sum
                    self.lock_errors[track][index] = errors
                    if locked:
                        self.locked_index[track] = index
                    error_sum = 0
                    errors = []
                symbol, arrived = loop.step(self.window(track, base, -1))
                error_sum = min(error_sum + abs(arrived), 0xFFFF)
                errors.append(arrived)
                if symbol is not None:
                    self.backward_symbols[track].append((base, symbol))

    def boundary_step(self, index):
        return self.newest - 2 - (self.base0 - CKPT_INTERVAL * index)

    def limit(self, steps):
        """Cuts the backward pass to its first steps, as a shorter pass would have recorded it."""
        self.backward_steps = steps
        for track in range(TRACKS):
            self.locked_index[track] = None
            for index, (_, _, _, locked) in self.snapshots[track].items():
                if locked and self.boundary_step(index) < steps:
                    self.locked_index[track] = max(index, self.locked_index[track] or 0)
        self.choose_start()

    def last_boundary(self):
        reached = [index for index in self.snapshots[0] if self.boundary_step(index) < self.backward_steps]
        return max(reached) if reached else None

    def choose_start(self):
        indices = [index for index in self.locked_index if index is not None]
        self.any_locked = bool(indices)
        self.deepest = max(indices) if indices else None
        self.forward_start = self.base0 - CKPT_INTERVAL * self.deepest if indices else None

    def locked_mask(self):
        mask = 0
        for track in range(TRACKS):
            if self.locked_index[track] is not None:
                mask |= 1 << track
        return mask

    def restore_base(self, track):
        index = self.locked_index[track]
        return None if index is None else self.base0 - CKPT_INTERVAL * index

    def run_forward(self, last_base, handoff_bases):
        """Replay symbols up to last_base and the handoff state for every S in handoff_bases."""
        self.newest_available = last_base + 2
        self.replay = [[] for _ in range(TRACKS)]
        self.handoff = {base: [(0, 0)] * TRACKS for base in handoff_bases}
        if not self.any_locked:
            return
        wanted = set(handoff_bases)
        for track in range(TRACKS):
            restore_at = self.restore_base(track)
            if restore_at is None:
                continue
            remainder, period, _, _ = self.snapshots[track][self.locked_index[track]]
            loop = TrackLoop(self.kp, self.ki, self.delay)
            loop.restore(remainder, period)
            for base in range(restore_at, last_base + 1):
                symbol, _ = loop.step(self.window(track, base, 1))
                if symbol is not None:
                    self.replay[track].append((base, symbol))
                if base in wanted:
                    self.handoff[base] = list(self.handoff[base])
                    self.handoff[base][track] = loop.drained()
