#!/usr/bin/env python3
"""Writes the channel group unit bench cases into tests/cases from the partition reference model."""

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import partition  # noqa: E402

OP_END = 0x0
OP_FRAME = 0x1
OP_INSTANT = 0x2
OP_RESTART = 0x3
OP_FLOOD = 0x4
OP_OVERRUN = 0x5
OP_HEADER = 0xF

MASK24 = (1 << 24) - 1
MASK18 = (1 << 18) - 1


class PowerUpTaint:
    """Marks ring rows that depend on the SRAMs' power-up contents, which the bench cannot know.

    It follows the chain of the model: a stage output is tainted when any sample on a non-zero tap
    is, and a ring row is tainted until a clean sample of every channel has been written to it.
    """

    USED_DISTANCES = (2, 4, 5, 6, 8)

    def __init__(self, stages):
        self.stages = stages
        self.state = [[[True] * partition.STATE_SLOTS for _ in range(partition.MAX_STAGES)]
                      for _ in range(partition.GROUP_CHANNELS)]
        self.ring = [True] * partition.RING_ROWS
        self.restart()

    def restart(self):
        self.pointers = [0] * partition.MAX_STAGES
        self.rows = 0

    def frame(self, frame_count):
        taints = [False] * partition.GROUP_CHANNELS
        for stage in range(self.stages):
            emit = frame_count % (2 << stage) == (2 << stage) - 1
            pointer = self.pointers[stage]
            outputs = []
            for channel in range(partition.GROUP_CHANNELS):
                slots = self.state[channel][stage]
                tainted = taints[channel] or slots[pointer]
                for distance in self.USED_DISTANCES:
                    tainted = tainted or slots[(pointer - distance) % partition.STATE_SLOTS]
                outputs.append(tainted)
                slots[pointer] = taints[channel]
            taints = outputs
            self.pointers[stage] = (pointer + 1) % partition.STATE_SLOTS
            if not emit:
                return
        self.ring[self.rows % partition.RING_ROWS] = any(taints)
        self.rows += 1

    def clean_taps(self, row):
        return [not self.ring[(row - k) % partition.RING_ROWS] for k in range(partition.TAPS)]


class Case:
    def __init__(self, name, stages, group, lanes_free_seed):
        self.name = name
        self.stages = stages
        self.model = partition.ChannelGroupModel(stages)
        self.taint = PowerUpTaint(stages)
        self.random = random.Random(lanes_free_seed)
        self.words = [(OP_HEADER << 60) | (group << 4) | stages]
        self.frame_count = 0
        self.frame_index = 0
        self.epoch = 0
        self.instants = 0
        self.phase = [self.random.uniform(0, 2 * math.pi) for _ in range(8)]
        self.time = 0
        self.checked_taps = 0

    def samples(self, full_scale):
        values = []
        for channel in range(8):
            if full_scale:
                value = self.random.choice([-(1 << 23), (1 << 23) - 1, self.random.randint(-(1 << 23), (1 << 23) - 1)])
            else:
                tone = 3.0e6 * math.sin(self.phase[channel] + self.time * (0.003 + 0.02 * channel))
                value = int(tone) + self.random.randint(-200000, 200000)
            values.append(value)
        self.time += 1
        return values

    def frame(self, spacing=122, full_scale=False):
        values = self.samples(full_scale)
        self.words.append((OP_FRAME << 60) | (1 << 8) | (spacing << 16) | (self.frame_count & 0x3F))
        self.words.extend(value & MASK24 for value in values)
        row = self.model.frame(self.frame_index, self.frame_count, values)
        self.taint.frame(self.frame_count)
        self.frame_count += 1
        self.frame_index += 1
        return row

    def stopped_frame(self):
        values = self.samples(False)
        self.words.append((OP_FRAME << 60) | (122 << 16) | (self.random.randint(0, 63)))
        self.words.extend(value & MASK24 for value in values)

    def coefficients(self):
        kind = self.random.choice(["lowpass", "lowpass", "lowpass", "random", "extreme"])
        if kind == "lowpass":
            shift = self.random.uniform(0, 1)
            taps = []
            for k in range(partition.TAPS):
                x = (k - 63.5 + shift) / 4.0
                sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
                window = 0.54 - 0.46 * math.cos(2 * math.pi * (k + 0.5) / partition.TAPS)
                taps.append(int(round(sinc * window * (1 << 17) / 4.0)))
            return taps
        if kind == "random":
            return [self.random.randint(-(1 << 17), (1 << 17) - 1) for _ in range(partition.TAPS)]
        return [self.random.choice([-(1 << 17), (1 << 17) - 1, 0]) for _ in range(partition.TAPS)]

    def instant(self, row, restart_after=0):
        coefficients = [c if clean else 0 for c, clean in zip(self.coefficients(), self.taint.clean_taps(row))]
        self.checked_taps += sum(1 for c in coefficients if c != 0)
        expected = self.model.instant(row, coefficients)
        ring_row = row % partition.RING_ROWS
        self.words.append((OP_INSTANT << 60) | (restart_after << 48) | ((self.epoch & 0xFF) << 40) | (row << 20) | ring_row)
        self.words.extend(c & MASK18 for c in coefficients)
        self.words.extend(e & MASK24 for e in expected)
        self.instants += 1

    def restart(self, word=True):
        if word:
            self.words.append(OP_RESTART << 60)
        self.model.restart()
        self.taint.restart()
        self.frame_count = 0
        self.epoch += 1

    def flood(self, frames):
        self.words.append((OP_FLOOD << 60) | frames)

    def expect_overrun(self, value):
        self.words.append((OP_OVERRUN << 60) | value)

    def write(self):
        self.words.append((OP_END << 60) | len(self.model.rows))
        path = ROOT / "tests" / "cases" / f"partition_{self.name}.hex"
        with open(path, "w") as handle:
            handle.write("// Generated by tests/unit/partition/make_cases.py from the partition reference model\n")
            for word in self.words:
                handle.write(f"{word:016x}\n")
        print(f"{path.name}: {len(self.words)} words, {self.frame_count} frames, {len(self.model.rows)} rows, "
              f"{self.instants} instants, {self.checked_taps} non-zero taps")


def s0():
    case = Case("s0", 0, 2, 1)
    for frame in range(600):
        if frame == 200:
            for _ in range(3):
                case.stopped_frame()
        row = case.frame(full_scale=(300 <= frame < 320))
        if row is not None and (row in (3, 60) or (row >= 128 and row % 9 == 0)):
            case.instant(row)
    case.expect_overrun(0)
    case.write()


def s2():
    case = Case("s2", 2, 1, 2)
    for frame in range(700):
        row = case.frame(full_scale=(400 <= frame < 440))
        if row is not None and row % 6 == 5:
            case.instant(row)
    case.expect_overrun(0)
    case.write()


def s6():
    case = Case("s6", 6, 3, 3)
    for frame in range(40 * 64):
        row = case.frame(full_scale=(25 * 64 <= frame < 32 * 64))
        if row is not None and row >= 2:
            case.instant(row)
    case.expect_overrun(0)
    case.flood(8)
    case.expect_overrun(1)
    case.restart()
    case.expect_overrun(0)
    case.write()


def pressure():
    case = Case("pressure", 0, 0, 4)
    for frame in range(220):
        row = case.frame(spacing=75)
        if row is not None and row >= 4:
            case.instant(row)
            if row % 2 == 0:
                case.instant(row - 3)
    case.expect_overrun(0)
    case.write()


def restart():
    case = Case("restart", 2, 1, 5)
    for frame in range(320):
        row = case.frame()
        if row is not None and row % 7 == 3:
            case.instant(row)
    case.restart()
    for frame in range(320):
        row = case.frame()
        if row is not None and (row < 20 or row % 7 == 3):
            case.instant(row)
    case.expect_overrun(0)
    case.write()


def flight():
    # A restart in each cycle of an instant up to its last result at two lanes: the instant keeps its results
    case = Case("flight", 0, 0, 6)
    for frame in range(partition.RING_ROWS + 8):
        case.frame(spacing=40)
    for offset in range(1, 4 * partition.TAPS + 40):
        row = case.frame(spacing=40)
        case.instant(row, restart_after=offset)
        case.restart(word=False)
    row = case.frame(spacing=40)
    case.instant(row)
    case.expect_overrun(0)
    case.write()


if __name__ == "__main__":
    s0()
    s2()
    s6()
    pressure()
    restart()
    flight()
