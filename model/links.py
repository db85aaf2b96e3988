"""Pin-level models of the ADC lines, the host link and the TX link."""

from dataclasses import dataclass, field

LINES = 8
SLOTS = 4
SLOT_BITS = 32
FRAME_BITS = SLOT_BITS * SLOTS
SAMPLE_BITS = 24
CHANNELS = LINES * SLOTS

OP_WRITE = 0x1
OP_READ = 0x2
OP_COEF_LOAD = 0x3
OP_COEF_READ = 0x4

REG_CONTROL = 0x00
REG_STAGES = 0x01
REG_SPACING = 0x02
REG_TACH_SELECT = 0x03
REG_PULSES = 0x04
REG_ADC_LATENCY = 0x05
REG_TACH_TIMEOUT = 0x06
REG_SLOPE_FLOOR = 0x07
REG_STATUS = 0x10
REG_DROPPED = 0x11
REG_FRAMES = 0x12
REG_INSTANTS = 0x13
REG_ID = 0x1F

CHIP_ID = 0x7B0E0001
MAX_STAGES = 6

STATUS_BUSY = 1 << 0
STATUS_RUN = 1 << 1
STATUS_TACH_LOSS = 1 << 2
STATUS_REFUSED = 1 << 3
STATUS_FIFO_OVERFLOW = 1 << 4
STATUS_DROPPED = 1 << 5
STATUS_UNKNOWN_OPCODE = 1 << 6
STATUS_HELD = 1 << 7
STATUS_OVERRUN_SHIFT = 8
STATUS_ADC_FRAMED = 1 << 12
STATUS_STICKY = (STATUS_REFUSED | STATUS_FIFO_OVERFLOW | STATUS_DROPPED | STATUS_UNKNOWN_OPCODE
                 | (0xF << STATUS_OVERRUN_SHIFT))

TX_RESULT_HEADER = 0xA
TX_READ_HEADER = 0xC
RESULT_WORDS = CHANNELS * SAMPLE_BITS // 16


def channel_of(line, slot):
    return 4 * line + slot


# ADC lines

def serialize_frames(frames, fill=0, stray=None):
    """Turn frames of 32 samples into one pin word per ADC_DCLK cycle.

    Each word is ADC_FS in bit 8 and ADC_D[7:0] in bits 7:0. The 8 fill bits of each
    slot take the low byte of fill. stray is a set of (frame index, bit position)
    at which ADC_FS is also driven high.
    """
    stray = stray or set()
    words = []
    for frame_index, samples in enumerate(frames):
        assert len(samples) == CHANNELS
        for position in range(FRAME_BITS):
            slot, bit = divmod(position, SLOT_BITS)
            word = 0
            for line in range(LINES):
                value = samples[channel_of(line, slot)] & 0xFFFFFF
                if bit < SAMPLE_BITS:
                    level = (value >> (SAMPLE_BITS - 1 - bit)) & 1
                else:
                    level = (fill >> (SLOT_BITS - 1 - bit)) & 1
                word |= level << line
            if position == 0 or (frame_index, position) in stray:
                word |= 1 << 8
            words.append(word)
    return words


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class SlotLoad:
    edge: int
    slot: int
    samples: list
    reframe: bool = False


def receive(words):
    """Model of adc_receiver: framing and slot register loads.

    words[i] is at the pins at ADC_DCLK rise i, counted from the first rise at which
    the receiver is out of reset. Returns the slot register loads, each with the rise
    at which it happens (one after the rise that samples the slot's bit 31). The first
    load after a reframe (an off-boundary ADC_FS taken on its repeat) is marked.
    """
    loads = []
    framed = False
    reframed = False
    bit_position = 0
    candidate = None
    shift = [0] * LINES
    for index, word in enumerate(words):
        frame_sync = (word >> 8) & 1
        off_boundary = framed and bit_position != 0
        repeat_seen = candidate is not None and candidate == bit_position
        frame_start = frame_sync and (not framed or (off_boundary and repeat_seen))
        active = framed or frame_start
        position = 0 if frame_start else bit_position

        if frame_start:
            candidate = None
        elif frame_sync and off_boundary:
            candidate = bit_position
        elif repeat_seen:
            candidate = None

        if active:
            if position % SLOT_BITS < SAMPLE_BITS:
                for line in range(LINES):
                    shift[line] = ((shift[line] << 1) | ((word >> line) & 1)) & 0xFFFFFF
            if position % SLOT_BITS == SLOT_BITS - 1:
                loads.append(SlotLoad(index + 1, position // SLOT_BITS, [to_signed(v, SAMPLE_BITS) for v in shift],
                                      reframed))
                reframed = False
            bit_position = (position + 1) % FRAME_BITS
        if frame_start:
            reframed = framed
            framed = True
    return loads


def take_cycle(load_time_ps, core_first_rise_ps, core_period_ps):
    """Index of the CORE_CLK rise that begins the cycle in which adc_handover takes a slot.

    The slot register loads at load_time_ps, and the take cycle starts at the second
    CORE_CLK rise after it. Rises are at core_first_rise_ps + n x core_period_ps, and no
    rise may coincide with the load.
    """
    offset = load_time_ps - core_first_rise_ps
    assert offset % core_period_ps != 0, "ADC_DCLK and CORE_CLK edges coincide"
    first_after = offset // core_period_ps + 1
    return first_after + 1


@dataclass
class Transfer:
    take_rise: int
    channel: int
    high: bool
    data: int
    frame: int


def hand_over(loads, take_rises, run_rises=None):
    """Model of adc_handover while run stays set from before the first slot.

    take_rises[i] is the take cycle of loads[i] (see take_cycle). Returns the frame
    starts (take rise, frame count) and the transfers (take rise of their slot; the
    transfer with index j is on the bus in the cycle that begins at rise take + 3 + j).
    A slot out of sequence, or the first slot after a reframe, loses the frame and gives
    a restart, and the next slot 0 anchors frame 0. An unframed handover anchors on a
    marked slot 0 like any other.
    """
    frames = []
    transfers = []
    framed = False
    expected = 0
    frame_count = 0
    for load, rise in zip(loads, take_rises):
        if not framed:
            if load.slot != 0:
                continue
            framed = True
            frame_count = 0
        elif load.slot != expected or load.reframe:
            framed = False
            continue
        elif load.slot == 0:
            frame_count += 1
        expected = (load.slot + 1) % SLOTS
        if load.slot == 0:
            frames.append((rise, frame_count))
        for index in range(16):
            line, low = divmod(index, 2)
            value = load.samples[line] & 0xFFFFFF
            data = value & 0xFFF if low else value >> 12
            transfers.append(Transfer(rise, channel_of(line, load.slot), not low, data, frame_count % 64))
    return frames, transfers


# Host packets

def write_packet(address, value):
    return [OP_WRITE << 4, address & 0xFF] + list((value & 0xFFFFFFFF).to_bytes(4, "big"))


def read_packet(address):
    return [OP_READ << 4, address & 0xFF]


def coef_load_packet(sram, address, word):
    return ([OP_COEF_LOAD << 4, ((sram & 1) << 2) | ((address >> 8) & 3), address & 0xFF]
            + list((word & (2**64 - 1)).to_bytes(8, "big")))


def coef_read_packet(sram, address):
    return [OP_COEF_READ << 4, ((sram & 1) << 2) | ((address >> 8) & 3), address & 0xFF]


# Register model

RESET_VALUES = {
    REG_STAGES: 0,
    REG_SPACING: 64,
    REG_TACH_SELECT: 0,
    REG_PULSES: 1,
    REG_ADC_LATENCY: 0,
    REG_TACH_TIMEOUT: 100_000_000,
    REG_SLOPE_FLOOR: 0,
}

FIELD_MASKS = {
    REG_STAGES: 0x7,
    REG_SPACING: 0xFFFF,
    REG_TACH_SELECT: 0x3,
    REG_PULSES: 0xFFFF,
    REG_ADC_LATENCY: 0xFFFF,
    REG_TACH_TIMEOUT: 0xFFFFFFFF,
    REG_SLOPE_FLOOR: 0xFFFFFFFF,
}


@dataclass
class Outcome:
    refused: bool = False
    unknown: bool = False
    start: bool = False
    adc_reset: bool = False
    datapath_reset: bool = False
    response: list = field(default_factory=list)
    coef_load: tuple = None
    coef_read: tuple = None


class RegisterModel:
    """Packet decoder's registers and refusal rules, one packet at a time.

    busy is the datapath's busy without run (an instant queued or in flight, or results
    not yet sent). Counters and levels from other units are passed to read().
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(RESET_VALUES)
        self.run = False
        self.sticky = 0

    def busy(self, datapath_busy):
        return self.run or datapath_busy

    def flag(self, bits):
        self.sticky |= bits & STATUS_STICKY

    def status(self, datapath_busy=False, tach_loss=False, held=False, adc_framed=False):
        value = self.sticky
        value |= STATUS_BUSY if self.busy(datapath_busy) else 0
        value |= STATUS_RUN if self.run else 0
        value |= STATUS_TACH_LOSS if tach_loss else 0
        value |= STATUS_HELD if held else 0
        value |= STATUS_ADC_FRAMED if adc_framed else 0
        return value

    def read(self, address, **levels):
        counters = {REG_DROPPED: levels.pop("dropped", 0), REG_FRAMES: levels.pop("frames", 0),
                    REG_INSTANTS: levels.pop("instants", 0)}
        if address == REG_CONTROL:
            return int(self.run)
        if address in self.values:
            return self.values[address]
        if address == REG_STATUS:
            return self.status(**levels)
        if address in counters:
            return counters[address] & 0xFFFFFFFF
        if address == REG_ID:
            return CHIP_ID
        return 0

    def write(self, address, value, datapath_busy=False):
        outcome = Outcome()
        busy = self.busy(datapath_busy)
        if address == REG_CONTROL:
            start = bool(value & 1) and not value & 4 and not self.run
            if start and busy:
                outcome.refused = True
            else:
                outcome.adc_reset = bool(value & 2)
                outcome.datapath_reset = bool(value & 4)
                if value & 4:
                    self.run = False
                else:
                    outcome.start = start
                    self.run = bool(value & 1)
        elif address in self.values:
            mask = FIELD_MASKS[address]
            refused = busy
            if address == REG_STAGES and value > MAX_STAGES:
                refused = True
            if address in (REG_SPACING, REG_PULSES) and value & 0xFFFF == 0:
                refused = True
            outcome.refused = refused
            if not refused:
                self.values[address] = value & mask
        elif address == REG_STATUS:
            outcome.refused = busy
            if not busy:
                self.sticky &= ~value
        else:
            outcome.refused = True
        if outcome.refused:
            self.flag(STATUS_REFUSED)
        return outcome

    def packets(self, data, datapath_busy=False, **levels):
        """Decode a byte stream in order. Yields (packet bytes, Outcome)."""
        position = 0
        lengths = {OP_WRITE: 6, OP_READ: 2, OP_COEF_LOAD: 11, OP_COEF_READ: 3}
        while position < len(data):
            first = data[position]
            length = lengths.get(first >> 4) if first & 0xF == 0 else None
            if length is None:
                self.flag(STATUS_UNKNOWN_OPCODE)
                position += 1
                yield [first], Outcome(unknown=True)
                continue
            packet = data[position:position + length]
            if len(packet) < length:
                return
            position += length
            yield packet, self.execute(packet, datapath_busy, **levels)

    def execute(self, packet, datapath_busy=False, **levels):
        opcode = packet[0] >> 4
        if opcode == OP_WRITE:
            return self.write(packet[1], int.from_bytes(bytes(packet[2:6]), "big"), datapath_busy)
        if opcode == OP_READ:
            value = self.read(packet[1], datapath_busy=datapath_busy, **levels)
            return Outcome(response=read_response(packet[1], value))
        address = ((packet[1] & 7) << 8) | packet[2]
        if self.busy(datapath_busy):
            self.flag(STATUS_REFUSED)
            return Outcome(refused=True)
        if opcode == OP_COEF_LOAD:
            return Outcome(coef_load=(address >> 10, address & 0x3FF, int.from_bytes(bytes(packet[3:11]), "big")))
        return Outcome(coef_read=(address >> 10, address & 0x3FF))


# TX link

def read_response(address, value):
    return [(TX_READ_HEADER << 12) | (address & 0xFF), (value >> 16) & 0xFFFF, value & 0xFFFF]


def coef_read_response(sram, address, word):
    return ([(TX_READ_HEADER << 12) | (1 << 11) | ((sram & 1) << 10) | (address & 0x3FF)]
            + [(word >> shift) & 0xFFFF for shift in (48, 32, 16, 0)])


def result_frame(sequence, results):
    bits = 0
    for value in results:
        bits = (bits << SAMPLE_BITS) | (value & 0xFFFFFF)
    words = [(bits >> (16 * (RESULT_WORDS - 1 - i))) & 0xFFFF for i in range(RESULT_WORDS)]
    return [(TX_RESULT_HEADER << 12) | (sequence & 0xFFF)] + words


@dataclass
class TxItem:
    kind: str
    sequence: int = None
    results: list = None
    address: int = None
    sram: int = None
    value: int = None


def parse_tx(samples):
    """Split (TX_VLD, TX_D) pairs, one per TX_CLK cycle, into frames and responses.

    A burst of valid words must be exactly one frame or one response. Raises
    ValueError on anything else.
    """
    items = []
    burst = []
    for valid, word in list(samples) + [(0, 0)]:
        if valid:
            burst.append(word & 0xFFFF)
            continue
        if not burst:
            continue
        header = burst[0] >> 12
        if header == TX_RESULT_HEADER and len(burst) == 1 + RESULT_WORDS:
            bits = 0
            for value in burst[1:]:
                bits = (bits << 16) | value
            results = [to_signed(bits >> (SAMPLE_BITS * (CHANNELS - 1 - c)), SAMPLE_BITS) for c in range(CHANNELS)]
            items.append(TxItem("frame", sequence=burst[0] & 0xFFF, results=results))
        elif header == TX_READ_HEADER and not burst[0] & 0x800 and len(burst) == 3 and not burst[0] & 0x700:
            items.append(TxItem("register", address=burst[0] & 0xFF, value=(burst[1] << 16) | burst[2]))
        elif header == TX_READ_HEADER and burst[0] & 0x800 and len(burst) == 5:
            value = 0
            for word in burst[1:]:
                value = (value << 16) | word
            items.append(TxItem("coefficient", sram=(burst[0] >> 10) & 1, address=burst[0] & 0x3FF, value=value))
        else:
            raise ValueError(f"TX burst of {len(burst)} words with header {burst[0]:04x}")
        burst = []
    return items
