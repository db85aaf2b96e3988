"""Reference model of the top datapath: coefficient bank, instant sequencer and output link."""

import math

PHASES = 64
TAPS = 128
STORED_PHASES = 32
LENGTH = PHASES * TAPS
CUTOFF = 0.45
KAISER_BETA = 8.0

BANK_WORDS = 1024
QUEUE_DEPTH = 128
INSTANT_CYCLES = 264
SETTLED_ROWS = 128
UNSETTLED_ROWS = 16
OVERWRITE_LIMIT = 512 - 128 - 8
LEAD_LIMIT = 256
WIDE_ROW_BITS = 20

RESULT_HEADER = 0xA
READ_HEADER = 0xC


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-12 * total:
        term *= (x / (2.0 * k)) ** 2
        total += term
        k += 1
    return total


# Prototype filter

def prototype():
    """Windowed-sinc low-pass at 64 times the row rate, symmetric about (LENGTH - 1) / 2.

    Index n = 64 k + p is tap k of phase p, so every phase sums to about one.
    """
    centre = (LENGTH - 1) / 2.0
    norm = bessel_i0(KAISER_BETA)
    taps = []
    for n in range(LENGTH):
        t = (n - centre) / PHASES
        sinc = 2.0 * CUTOFF if t == 0 else math.sin(2.0 * math.pi * CUTOFF * t) / (math.pi * t)
        ratio = (n - centre) / (centre + 1.0)
        window = bessel_i0(KAISER_BETA * math.sqrt(max(0.0, 1.0 - ratio * ratio))) / norm
        taps.append(sinc * window)
    return taps


def quantize(taps):
    """Stored coefficient (Q1.15) and next-phase difference (value / 2^19) of phases 0 to 31."""
    coef = [[0] * TAPS for _ in range(STORED_PHASES)]
    diff = [[0] * TAPS for _ in range(STORED_PHASES)]
    for p in range(STORED_PHASES):
        for k in range(TAPS):
            n = PHASES * k + p
            coef[p][k] = saturate(round(taps[n] * 2 ** 15), 16)
            following = taps[n + 1] if n + 1 < LENGTH else 0.0
            diff[p][k] = saturate(round((following - taps[n]) * 2 ** 19), 16)
    return coef, diff


def bank_images(coef, diff):
    """Word images of SRAM A (taps 0-63) and SRAM B (taps 64-127)."""
    images = [[0] * BANK_WORDS, [0] * BANK_WORDS]
    for p in range(STORED_PHASES):
        for k in range(TAPS):
            entry = ((coef[p][k] & 0xFFFF) << 16) | (diff[p][k] & 0xFFFF)
            address = p * 32 + (k % 64) // 2
            shift = 32 if k % 2 == 0 else 0
            images[k // 64][address] |= entry << shift
    return images


def read_entry(images, p, k):
    """Stored (coef, diff) of phase p, tap k, taken from the word images."""
    word = images[k // 64][p * 32 + (k % 64) // 2]
    entry = (word >> 32) & 0xFFFFFFFF if k % 2 == 0 else word & 0xFFFFFFFF
    return to_signed(entry >> 16, 16), to_signed(entry, 16)


def coefficient(images, p, f, k):
    """Broadcast coefficient c(p, f, k), Q1.17, bit-exact with the bank."""
    if p < 32:
        c, d = read_entry(images, p, k)
        value = (c << 2) + ((f * d + 2048) >> 12)
    elif p < 63:
        c, d = read_entry(images, 62 - p, 127 - k)
        value = (c << 2) + (((1024 - f) * d + 2048) >> 12)
    else:
        low, _ = read_entry(images, 0, 127 - k)
        high = read_entry(images, 0, k + 1)[0] if k < 127 else 0
        value = (low << 2) + ((f * (high - low) + 128) >> 8)
    return saturate(value, 18)


def default_images():
    return bank_images(*quantize(prototype()))


# Instant queue bound

def queue_wait_frames(stages):
    """ADC frames from an instant's time until its newest tap row is written."""
    return 64 * 2 ** stages + 5 * (2 ** stages - 1)


def rate_bound(stages, frame_rate=204800.0, core_rate=100e6):
    """Highest sustained instant rate (per second) that the queue holds at a stage count."""
    wait = queue_wait_frames(stages) / frame_rate
    return min(QUEUE_DEPTH / wait, core_rate / INSTANT_CYCLES)


# Instant sequencer, cycle by cycle

class Sequencer:
    """Mirrors the sequencer's registers; step() takes one cycle's inputs and returns that cycle's outputs."""

    def __init__(self):
        self.storage = [(0, 0, 0)] * QUEUE_DEPTH
        self.head = 0
        self.tail = 0
        self.rows = 0
        self.ahead = [0, 0, 0, 0]
        self.settled = False
        self.arrival = None
        self.head_entry = (0, 0, 0)
        self.head_valid = False
        self.launch = [False] * 5
        self.launch_entry = (0, 0, 0)
        self.gap = 0
        self.issued = 0
        self.dropped = 0
        self.drops = 0
        self.dropped_pulse = False
        self.instant_row = 0
        self.number = 0
        self.restart_seen = False

    def occupancy(self):
        return (self.tail - self.head) % 256

    def outputs(self):
        return {
            "issue_valid": self.launch[2],
            "issue_phase": self.launch_entry[1],
            "issue_fraction": self.launch_entry[2],
            "instant_start": self.launch[3],
            "instant_row": self.instant_row,
            "instant_number": self.number,
            "busy": self.occupancy() != 0 or any(self.launch[:4]) or self.gap != 0,
            "issued": self.issued,
            "dropped": self.dropped,
            "dropped_pulse": self.dropped_pulse,
        }

    def step(self, run, restart, solved, advance):
        """solved is None or (wide row, phase, fraction); advance is the 4-bit row-advance mask."""
        out = self.outputs()
        clear = restart or not run

        # Row counts, without the copies' pulses of the cycle after a restart, which belong to the old run
        counted = 0 if self.restart_seen else advance
        pending = [self.ahead[g] + ((counted >> g) & 1) for g in range(4)]
        row_step = all(n > 0 for n in pending)

        # Arrival checks, a cycle after solved_valid
        full = self.occupancy() == QUEUE_DEPTH
        arrival = self.arrival is not None and run and not restart
        push = False
        arrival_drop = False
        if arrival:
            row, phase, fraction = self.arrival
            lag = to_signed(self.rows - 1 - row, WIDE_ROW_BITS)
            unsettled = not self.settled and row < TAPS - 1 + UNSETTLED_ROWS
            if not unsettled:
                if lag > OVERWRITE_LIMIT or lag < -LEAD_LIMIT or full:
                    arrival_drop = True
                else:
                    push = True

        # Head decision
        head_drop = False
        decide = False
        if self.head_valid and not clear:
            distance = (self.rows - 1 - self.head_entry[0]) % 1024
            if OVERWRITE_LIMIT < distance < 1024 - LEAD_LIMIT:
                head_drop = True
            elif distance <= OVERWRITE_LIMIT and self.gap == 0:
                decide = True
        pop = head_drop or decide
        drops = int(arrival_drop) + int(head_drop)

        # Clock edge
        head_entry = self.storage[self.head % QUEUE_DEPTH]
        if arrival and not full:
            self.storage[self.tail % QUEUE_DEPTH] = (self.arrival[0] % 1024, self.arrival[1], self.arrival[2])
        self.arrival = solved if solved is not None and run and not restart else None
        self.head_valid = self.occupancy() != 0 and not pop and not clear
        if restart:
            self.head = 0
            self.tail = 0
        elif not run:
            self.head = self.tail
        else:
            self.head = (self.head + pop) % 256
            self.tail = (self.tail + push) % 256

        launch = [decide] + self.launch[:4]
        if restart:
            launch[1] = False
            launch[2] = False
        if self.launch[2]:
            self.instant_row = self.launch_entry[0] % 512
            self.number = self.issued % 4096
        if decide:
            self.launch_entry = self.head_entry
            self.gap = INSTANT_CYCLES - 1
        elif self.gap:
            self.gap -= 1
        self.head_entry = head_entry
        # Drops are counted a cycle after the decision
        self.dropped_pulse = self.drops > 0
        if restart:
            self.dropped = 0
            self.issued = 0
        else:
            self.dropped = (self.dropped + self.drops) % (1 << 32)
            self.issued = (self.issued + int(self.launch[2])) % (1 << 32)
        self.drops = drops
        self.launch = launch
        self.restart_seen = restart

        if restart:
            self.rows = 0
            self.settled = False
            self.ahead = [0, 0, 0, 0]
        else:
            if self.rows & 1024:
                self.settled = True
            self.rows = (self.rows + row_step) % (1 << WIDE_ROW_BITS)
            self.ahead = [n - row_step for n in pending]
        return out


# Output link framing

def frame_words(number, results):
    """TX words of one result frame: header, then 32 channels of 24 bits as 48 words."""
    bits = 0
    for value in results:
        bits = (bits << 24) | (value & 0xFFFFFF)
    words = [(RESULT_HEADER << 12) | (number & 0xFFF)]
    for w in range(48):
        words.append((bits >> (16 * (47 - w))) & 0xFFFF)
    return words


def readback_words(kind, address, data):
    """TX words of a register read (kind 0) or a coefficient read (kind 1)."""
    if kind == 0:
        header = (READ_HEADER << 12) | (address & 0xFF)
        return [header, (data >> 16) & 0xFFFF, data & 0xFFFF]
    header = (READ_HEADER << 12) | (1 << 11) | (address & 0x7FF)
    return [header] + [(data >> (16 * (3 - i))) & 0xFFFF for i in range(4)]


def copy_stream(results, group):
    """Two-bit symbols of one copy's result stream, local channel 0 first, MSB first."""
    symbols = []
    for c in range(8):
        value = results[8 * group + c] & 0xFFFFFF
        for i in range(12):
            symbols.append((value >> (22 - 2 * i)) & 3)
    return symbols
