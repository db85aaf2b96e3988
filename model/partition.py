"""Bit-accurate reference model of the channel group: half-band chain, history rings and lanes."""

SAMPLE_BITS = 24
COEF_BITS = 18
PRODUCT_SHIFT = 17
TAPS = 128
RING_ROWS = 512
GROUP_CHANNELS = 8
MAX_STAGES = 6
STATE_SLOTS = 10

# Q1.17 half-band taps at distances 1, 3 and 5 from the centre, and the centre
HALFBAND_H1 = 39749
HALFBAND_H3 = -8691
HALFBAND_H5 = 1710
HALFBAND_CENTRE = 1 << 16


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(total, shift=PRODUCT_SHIFT):
    return (total + (1 << (shift - 1))) >> shift


def mac(samples, coefficients):
    """Lane result for samples x[r], x[r-1], ... (newest first) and Q1.17 coefficients c(0), c(1), ..."""
    if len(samples) != len(coefficients):
        raise ValueError("samples and coefficients differ in length")
    total = 0
    for sample, coefficient in zip(samples, coefficients):
        total += sample * coefficient
    return saturate(round_shift(total), SAMPLE_BITS)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class ChannelGroupModel:
    """One copy: feed it frames, read back its rings.

    The chain state and the ring contents survive a restart, as in the hardware.
    Both start at zero, which is what a two-state simulator gives the SRAM models.
    """

    def __init__(self, stages):
        if not 0 <= stages <= MAX_STAGES:
            raise ValueError("stage count out of range")
        self.stages = stages
        self.state = [[[0] * STATE_SLOTS for _ in range(MAX_STAGES)] for _ in range(GROUP_CHANNELS)]
        self.ring = [[0] * GROUP_CHANNELS for _ in range(RING_ROWS)]
        self.restart()

    def restart(self):
        self.pointers = [0] * MAX_STAGES
        self.rows = []
        self.row_frames = []

    def _stage(self, channel, stage, sample, emit):
        slots = self.state[channel][stage]
        pointer = self.pointers[stage]
        output = None
        if emit:
            total = HALFBAND_H5 * (sample + slots[pointer])
            total += HALFBAND_H3 * (slots[(pointer - 2) % STATE_SLOTS] + slots[(pointer - 8) % STATE_SLOTS])
            total += HALFBAND_H1 * (slots[(pointer - 4) % STATE_SLOTS] + slots[(pointer - 6) % STATE_SLOTS])
            total += HALFBAND_CENTRE * slots[(pointer - 5) % STATE_SLOTS]
            output = saturate(round_shift(total), SAMPLE_BITS)
        slots[pointer] = sample
        return output

    def frame(self, frame_index, frame_count, samples):
        """Take one frame and return the number of the row it completes, or None.

        frame_index is the caller's own frame number and is kept with each row in row_frames.
        frame_count counts frames since the last restart, as the sample bus carries it.
        """
        if len(samples) != GROUP_CHANNELS:
            raise ValueError("a frame has eight local samples")
        values = [saturate(to_signed(sample, SAMPLE_BITS), SAMPLE_BITS) for sample in samples]
        for stage in range(self.stages):
            emit = frame_count % (2 << stage) == (2 << stage) - 1
            values = [self._stage(channel, stage, values[channel], emit) for channel in range(GROUP_CHANNELS)]
            self.pointers[stage] = (self.pointers[stage] + 1) % STATE_SLOTS
            if not emit:
                return None
        row = len(self.rows)
        self.rows.append(values)
        self.row_frames.append(frame_index)
        self.ring[row % RING_ROWS] = list(values)
        return row

    def row_position(self, row):
        """Input frame count (since restart) that decimated row `row` represents."""
        return (row - 4) * (1 << self.stages) + 4

    def window(self, row, channel):
        """Ring samples x[row], x[row-1], ..., x[row-127] of one channel, as the ring holds them now."""
        return [self.ring[(row - k) % RING_ROWS][channel] for k in range(TAPS)]

    def instant(self, row, coefficients):
        """Results of the eight local channels for an instant at ring row `row`."""
        return [mac(self.window(row, channel), coefficients) for channel in range(GROUP_CHANNELS)]
