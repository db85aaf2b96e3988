#!/usr/bin/env python3
"""Tuberose-OTR chip model: pin stimulus and expected TX words for the chip testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import datapath  # noqa: E402
import links  # noqa: E402
import partition  # noqa: E402
import solver  # noqa: E402

from links import (REG_CONTROL, REG_DROPPED, REG_FRAMES, REG_ID, REG_INSTANTS,  # noqa: E402
                   REG_PULSES, REG_SLOPE_FLOOR, REG_SPACING, REG_STAGES, REG_STATUS, REG_TACH_SELECT,
                   REG_TACH_TIMEOUT, REG_ADC_LATENCY, STATUS_DROPPED, STATUS_REFUSED, STATUS_TACH_LOSS)
from links import STATUS_FIFO_OVERFLOW as STATUS_OVERFLOW  # noqa: E402
from links import STATUS_UNKNOWN_OPCODE as STATUS_UNKNOWN  # noqa: E402

# Pin timing in ps, as the testbench drives it
CORE_PERIOD_PS = 10000
CORE_FIRST_RISE_PS = 5000
ADC_PERIOD_PS = 38145
ADC_OFFSET_PS = 2001
HOST_PERIOD_PS = 20000
HOST_OFFSET_PS = 3000


def package_lanes():
    """LANES as the package sets it, so the cases follow the RTL's sizing."""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "tuberose_pkg.sv")
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:3] == ["localparam", "int", "LANES"]:
                return int(words[4])
    raise RuntimeError("LANES not found in the package")


CHANNELS = 32
GROUPS = 4
LANES = package_lanes()
TAP_CYCLES = 128 * 8 // LANES
INSTANT_CYCLES = TAP_CYCLES + 8
TAPS = 128
QUEUE_ENTRIES = 128
FRAME_BITS = 128
CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Script operations of the testbench
OP_END = 0x00
OP_AT = 0x01
OP_HOST = 0x02
OP_HOST_IDLE = 0x03
OP_RESET = 0x04
OP_MARK = 0x05
OP_MEASURE = 0x06
OP_RESET_WINDOW = 0x07
OP_WATCHDOG = 0x0A
OP_ADC_TABLE = 0x0B
OP_ADC_START = 0x0C
OP_ADC_FS_BIT = 0x0D
OP_RESYNC = 0x10
OP_LOAD_BANK = 0x11


# Time conversions

def core_edge_time(edge):
    return CORE_FIRST_RISE_PS + edge * CORE_PERIOD_PS


def core_edge_after(time_ps):
    """First CORE_CLK rise strictly after time_ps."""
    if time_ps < CORE_FIRST_RISE_PS:
        return 0
    return (time_ps - CORE_FIRST_RISE_PS) // CORE_PERIOD_PS + 1


def adc_edge_time(edge):
    return ADC_OFFSET_PS + edge * ADC_PERIOD_PS


def adc_edge_after(time_ps):
    if time_ps < ADC_OFFSET_PS:
        return 0
    return (time_ps - ADC_OFFSET_PS) // ADC_PERIOD_PS + 1


def host_edge_time(edge):
    return HOST_OFFSET_PS + edge * HOST_PERIOD_PS


# Host packets and read-back words

packet_write = links.write_packet
packet_read = links.read_packet
packet_coef_load = links.coef_load_packet
packet_coef_read = links.coef_read_packet


def response_read(address, value, mask=0xFFFFFFFF):
    """Register read-back words with the mask of the bits that the testbench compares."""
    words = datapath.readback_words(0, address, value)
    masks = [0xFFFF, (mask >> 16) & 0xFFFF, mask & 0xFFFF]
    return list(zip(words, masks))


def response_coef_read(sram, address, word):
    return [(value, 0xFFFF) for value in datapath.readback_words(1, (sram << 10) | address, word)]


# Case files

class Case:
    """Stimulus and expectations of one testbench run, with the script's own notion of time."""

    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.script = []
        self.tach = []
        self.adc_table = [[0] * CHANNELS]
        self.adc_events = []
        self.segments = [[0, 0, []]]
        self.reads = []
        self.time_ps = 0

    # script timing follows the testbench exactly: AT ends 1 ns after the edge, a host byte is
    # driven at the next HOST_CLK fall and captured at the rise after it
    def op(self, code, argument=0):
        self.script.append((code, argument))

    def at(self, edge):
        self.op(OP_AT, edge)
        self.time_ps = max(self.time_ps, core_edge_time(edge) + 1000)

    def next_host_fall(self):
        fall = HOST_OFFSET_PS + HOST_PERIOD_PS // 2
        if self.time_ps <= fall:
            return fall
        count = (self.time_ps - fall + HOST_PERIOD_PS - 1) // HOST_PERIOD_PS
        time = fall + count * HOST_PERIOD_PS
        if time == self.time_ps:
            time += HOST_PERIOD_PS
        return time

    def host(self, data, idle=1):
        """Send bytes back to back; returns the CORE_CLK edge that follows the last capture."""
        capture = 0
        for byte in data:
            fall = self.next_host_fall()
            self.time_ps = fall
            capture = fall + HOST_PERIOD_PS // 2
            self.op(OP_HOST, byte)
        if idle:
            self.op(OP_HOST_IDLE, idle)
            self.time_ps = self.next_host_fall() + (idle - 1) * HOST_PERIOD_PS
        return core_edge_after(capture)

    def reset_pin(self, level):
        self.op(OP_RESET, level)

    def mark(self, figure):
        self.op(OP_MARK, figure)

    def expect_read(self, words):
        for index, (word, mask) in enumerate(words):
            self.reads.append((2 if index == 0 else 1, word, mask))

    def write(self):
        os.makedirs(CASE_DIR, exist_ok=True)
        header = "// Generated by model/chip.py, case %s: %s\n" % (self.name, self.purpose)

        def dump(suffix, lines):
            with open(os.path.join(CASE_DIR, "%s.%s.hex" % (self.name, suffix)), "w") as handle:
                handle.write(header)
                handle.write("".join(line + "\n" for line in lines))

        dump("script", ["%02x%014x" % (code, argument) for code, argument in self.script])
        dump("tach", ["%x%011x" % (value, time) for time, value in sorted(self.tach)])
        dump("adc", ["%06x" % (sample & 0xFFFFFF) for frame in self.adc_table for sample in frame])
        dump("adcevents", ["%x%08x" % (kind, bit) for bit, kind in sorted(self.adc_events)])
        lines = []
        for minimum, maximum, entries in self.segments:
            lines.append("4%04x%04x" % (minimum, maximum))
            lines.extend("%x%04x%04x" % entry for entry in entries)
        dump("results", lines)
        dump("reads", ["%x%04x%04x" % entry for entry in self.reads])


# Stimulus

def tach_edges(angle_of_time, pulses, start_ps, end_ps, step_ps=1000):
    """Rising-edge times of a tach with `pulses` per revolution for angle(t) in revolutions.

    Each edge is moved onto 2 ns after a CORE_CLK rise, so the synchronizer's first stage
    takes it at the next rise without doubt.
    """
    edges = []
    time = start_ps
    previous = angle_of_time(time) * pulses
    while time < end_ps:
        time += step_ps
        current = angle_of_time(time) * pulses
        if math.floor(current) > math.floor(previous):
            edge = core_edge_after(time - CORE_PERIOD_PS // 2)
            edges.append(core_edge_time(edge) + 2000)
        previous = current
    return edges


def tach_waveform(edges, line):
    """Events (time, four-bit TACH value) with each high phase half the interval after it."""
    events = []
    for index, edge in enumerate(edges):
        following = edges[index + 1] if index + 1 < len(edges) else edge + 2 * 10000000
        fall = core_edge_time(core_edge_after(edge + (following - edge) // 2)) + 2000
        events.append((edge, 1 << line))
        events.append((fall, 0))
    return events


def random_table(frames, seed):
    generator = random.Random(seed)
    return [[generator.randrange(-(1 << 23), 1 << 23) for _ in range(CHANNELS)] for _ in range(frames)]


def tone_table(frames, adc_start_edge, angle_of_time, seed, order_step=1):
    """Channels 0-15 carry orders 1-16 (times order_step) of the shaft angle plus a little noise,
    16-31 noise alone. The testbench repeats the table, so a run longer than it sees it again."""
    generator = random.Random(seed)
    table = []
    for frame in range(frames):
        time = adc_edge_time(adc_start_edge + FRAME_BITS * frame)
        angle = angle_of_time(time)
        row = []
        for channel in range(CHANNELS):
            noise = generator.randrange(-4096, 4096)
            if channel < 16:
                order = (channel + 1) * order_step
                value = int(round(3000000 * math.sin(2 * math.pi * order * angle + 0.3 * channel)))
                row.append(value + noise)
            else:
                row.append(noise * 64)
        table.append(row)
    return table


# Slot timing, exact as the front end section of the specification gives it
SLOT_LOAD_BIT = 31          # the slot register loads at the ADC_DCLK rise after the one that samples this bit
SLOT_LOAD_EXTRA_EDGES = 1
COMMAND_RESET_CYCLES = 32

# Latencies that the specification does not fix to the cycle. They place the model's events and
# bound busy, and the cases keep every outcome that hangs on them clear by a margin: the generator
# stops on a write that meets the end of busy or a start that meets a frame start.
DECODE_LATENCY = 7          # CORE_CLK rises from the capture of a packet's last byte to its effect
DECODE_SLACK = 4
BENCH_DECODE_LATENCY = 6    # DECODE_LATENCY as the testbench's clock phases give it exactly
START_DELAY = 2             # an accepted start sets run and restart after two cycles of start_wake
RESYNC_LATENCY = 4          # from the end of an ADC reset to the restart it causes in a run
WRITE_LATENCY = 9           # from a slot's take to the ring write of a copy's first line at S = 0
CHAIN_LATENCY_PER_STAGE = 24
TX_FRAME_START = (355, 400)  # from instant_start to the first word of its frame on TX
TX_FRAME_CYCLES = 98
TACH_DETECT_LATENCY = 2     # CORE_CLK rises from the first synchronizer stage to the recorded edge
READ_WINDOW = 8             # a read's value is checked only in bits stable this many cycles around it


REANCHORED = 1 << 20        # frame numbers of the stream after reframe n start at n x REANCHORED


class AdcTiming:
    """ADC frame timing: FS rise, slot loads and the core cycle in which each slot is taken.

    A reframe restarts the stream at an ADC_DCLK rise with frame 0 of the table. Frames of the
    stream after reframe n are numbered from n x REANCHORED.
    """

    def __init__(self, start_edge):
        self.starts = [start_edge]
        self.suppressed = set()

    @property
    def start_edge(self):
        return self.starts[0]

    def reanchor(self, edge):
        self.starts.append(edge)
        return REANCHORED * (len(self.starts) - 1)

    def bit_edge(self, frame, bit):
        return self.starts[frame // REANCHORED] + FRAME_BITS * (frame % REANCHORED) + bit

    def table_index(self, frame):
        return frame % REANCHORED

    def fs_time(self, frame):
        return adc_edge_time(self.bit_edge(frame, 0))

    def take_cycle(self, frame, slot):
        # links.take_cycle gives the rise that begins the take cycle, which is cycle rise + 1 here
        load = self.bit_edge(frame, 32 * slot + SLOT_LOAD_BIT) + SLOT_LOAD_EXTRA_EDGES
        return links.take_cycle(adc_edge_time(load), CORE_FIRST_RISE_PS, CORE_PERIOD_PS) + 1

    def first_frame_after(self, time_ps):
        """First frame whose FS bit is sampled after time_ps."""
        stream = 0
        while stream + 1 < len(self.starts) and adc_edge_time(self.starts[stream + 1]) <= time_ps:
            stream += 1
        frame = stream * REANCHORED
        frame += max(0, (adc_edge_after(time_ps) - self.starts[stream]) // FRAME_BITS)
        while self.fs_time(frame) <= time_ps:
            frame += 1
        if stream + 1 < len(self.starts) and self.bit_edge(frame, 0) >= self.starts[stream + 1]:
            frame = (stream + 1) * REANCHORED
        return frame

    def first_framing_after(self, time_ps):
        """First frame on which a receiver that is unframed at time_ps frames: a frame whose ADC_FS
        is held low is taken only by a framed receiver."""
        frame = self.first_frame_after(time_ps)
        while frame in self.suppressed:
            frame += 1
        return frame

    def clear_of_frames(self, cycle, margin=12):
        """True when a restart in this cycle cannot be confused with a frame start."""
        time = core_edge_time(cycle)
        frame = self.first_frame_after(time)
        previous = frame - 1
        if previous >= 0 and self.take_cycle(previous, 0) + margin > cycle:
            return False
        return core_edge_after(self.fs_time(frame)) > cycle + margin


class Chip:
    """Expected behaviour of the chip for one case, composed from the unit models.

    The test code records actions with the CORE_CLK cycle in which they take effect. The model
    then steps the chip cycle by cycle from the unit models and writes the expected TX words.
    """

    def __init__(self, case, adc_start_edge, table):
        self.case = case
        self.adc = AdcTiming(adc_start_edge)
        self.table = table
        self.actions = []
        self.tach_pin_edges = [[] for _ in range(4)]
        self.decode_latency = DECODE_LATENCY
        case.op(OP_ADC_START, adc_start_edge)
        case.op(OP_ADC_TABLE, len(table))
        case.op(OP_ADC_FS_BIT, 0)
        case.adc_table = table

    # stimulus recording
    def action(self, cycle, kind, *data):
        self.actions.append((cycle, len(self.actions), kind, data))

    def tach(self, line, edges):
        self.tach_pin_edges[line] = sorted(self.tach_pin_edges[line] + list(edges))
        self.case.tach.extend(tach_waveform(edges, line))

    def pin_reset(self, assert_edge, release_edge):
        self.case.at(assert_edge)
        self.case.reset_pin(0)
        self.action(assert_edge + 1, "pin_reset")
        self.case.at(release_edge)
        self.case.reset_pin(1)
        self.action(release_edge + 1, "pin_release")

    def send(self, data, kind, *details, idle=1, not_before=0):
        edge = self.case.host(data, idle)
        cycle = max(edge + self.decode_latency, not_before)
        self.action(cycle, kind, *details)
        return cycle

    def write(self, register, value, not_before=0):
        if register == REG_CONTROL and value & 4:
            self.case.op(OP_RESET_WINDOW, 80)
        return self.send(packet_write(register, value), "write", register, value, not_before=not_before)

    def read(self, register):
        return self.send(packet_read(register), "read", register)

    def coef_load(self, sram, address, word):
        return self.send(packet_coef_load(sram, address, word), "coef_load", sram, address, word)

    def coef_read(self, sram, address):
        return self.send(packet_coef_read(sram, address), "coef_read", sram, address)

    def load_bank(self, images, phases=None):
        """Bank words by COEF_LOAD, streamed by the testbench from tests/cases/bank.hex: all 2048,
        or the 64 words of each stored phase in `phases` (32 in SRAM A, then 32 in SRAM B)."""
        if phases is None:
            ranges = [(0, 2048)]
        else:
            ranges = [(sram * 1024 + 32 * phase, 32) for phase in phases for sram in (0, 1)]
        words = images[0] + images[1]
        for first, count in ranges:
            self.case.op(OP_LOAD_BANK, (count << 16) | first)
            for index in range(first, first + count):
                for byte in packet_coef_load(index // 1024, index % 1024, words[index]):
                    fall = self.case.next_host_fall()
                    self.case.time_ps = fall
                    capture = fall + HOST_PERIOD_PS // 2
                self.action(core_edge_after(capture) + self.decode_latency, "coef_load", index // 1024, index % 1024,
                            words[index])
        self.case.time_ps = self.case.next_host_fall()
        return core_edge_after(capture) + self.decode_latency

    def reframe(self, edge):
        """Restart the ADC stream at ADC_DCLK rise `edge`, off the current frame boundary.

        The receiver takes the new boundary when ADC_FS repeats 128 rises later, loses the slot in
        progress and marks the next slot it loads, which is slot 0 of the new framing. The handover
        drops that slot whichever old slot was lost, raises adc_resync, and the decoder restarts the
        run two cycles after that slot's take. Frame 0 of the new run is the next frame.
        """
        if (edge - self.adc.starts[-1]) % 32 == 0:
            raise RuntimeError("%s: a reframe on a slot boundary" % self.case.name)
        previous = self.adc.starts[-1]
        first = self.adc.reanchor(edge)
        marked = self.marked_load(previous, edge)
        if marked != (self.adc.bit_edge(first + 1, SLOT_LOAD_BIT) + SLOT_LOAD_EXTRA_EDGES, 0):
            raise RuntimeError("%s: the receiver model marks load %s after the reframe at %d"
                               % (self.case.name, marked, edge))
        self.case.adc_events.append((edge, 3))
        taken = self.adc.take_cycle(first + 1, 0)
        self.action(taken + 2, "reframe", self.adc.fs_time(first + 1))
        return taken + 2

    @staticmethod
    def marked_load(previous, edge):
        """(rise, slot) of the first load that the receiver model marks after a reframe at `edge`."""
        origin = previous + FRAME_BITS * max(0, (edge - previous) // FRAME_BITS - 1)
        words = []
        for rise in range(origin, edge + 3 * FRAME_BITS):
            start = edge if rise >= edge else previous
            words.append(((rise - start) % FRAME_BITS == 0) << 8)
        for load in links.receive(words):
            if load.reframe:
                return origin + load.edge, load.slot
        return None

    def resync(self):
        """Segment boundary after a reset that can cut a frame."""
        self.case.op(OP_RESYNC)
        self.action(core_edge_after(self.case.time_ps), "resync")

    # behaviour
    def config(self):
        return solver.Config(stages=self.registers[REG_STAGES], spacing=self.registers[REG_SPACING],
                             pulses=self.registers[REG_PULSES], tach_select=self.registers[REG_TACH_SELECT],
                             adc_latency=self.registers[REG_ADC_LATENCY],
                             timeout=self.registers[REG_TACH_TIMEOUT],
                             slope_floor=self.registers[REG_SLOPE_FLOOR])

    def reset_registers(self):
        self.regs = links.RegisterModel()
        self.registers = self.regs.values
        self.framed_since = None
        self.adc_release_ps = 0
        self.interval = None
        self.pending_start = None
        self.reset_datapath_state()

    @property
    def run(self):
        return self.regs.run

    @run.setter
    def run(self, value):
        self.regs.run = value

    def reset_datapath_state(self):
        self.sequencer = datapath.Sequencer()
        self.copies = [partition.ChannelGroupModel(self.registers[REG_STAGES]) for _ in range(GROUPS)]
        self.link_until = (0, 0)
        self.issue_pending = None
        self.restart_cycle = None
        self.interval = None

    def busy_bounds(self, cycle):
        """(certainly busy, possibly busy) of the datapath without run: queue, instant or results."""
        certain = self.sequencer_busy or cycle < self.link_until[0]
        possible = self.sequencer_busy or cycle < self.link_until[1]
        return certain, possible

    def start_interval(self, cycle, after_ps, check):
        """A restart in `cycle`: the rows, the solver and the queue begin again. A start must not
        meet a frame start (check), while a resynchronization defines its first frame itself."""
        end = self.end_cycle
        for action_cycle, _, kind, data in self.actions:
            ends = kind in ("pin_reset", "reframe") or (kind == "write" and data[0] == REG_CONTROL and data[1] & 7 != 1)
            if action_cycle > cycle and ends:
                end = action_cycle
                break
        first = self.adc.first_frame_after(after_ps)
        frames = []
        count = 0
        frame = first
        while self.adc.take_cycle(frame, 0) < end:
            frames.append((frame, count))
            frame += 1
            count += 1
        config = self.config()
        strobes = [(self.adc.take_cycle(f, 0) + 1, self.adc.take_cycle(f, 0), n) for f, n in frames]
        edges = [self.detected_edges(line) for line in range(4)]
        outcome = solver.run(config, edges, strobes, cycle, end)
        self.solver_outcome = outcome
        self.feed = {}
        self.writes = [[] for _ in range(GROUPS)]
        self.write_head = [0] * GROUPS
        self.advance_at = {}
        chain = CHAIN_LATENCY_PER_STAGE * config.stages
        emit = (1 << config.stages) - 1
        for f, n in frames:
            self.feed.setdefault(self.adc.take_cycle(f, 3) + 1, []).append((f, n))
            if n & emit != emit:
                continue
            for group in range(GROUPS):
                for slot in range(4):
                    take = self.adc.take_cycle(f, slot) + WRITE_LATENCY + 4 * group + chain
                    self.writes[group].append((take, False))
                    self.writes[group].append((take + 2, slot == 3))
        self.frame_takes = [self.adc.take_cycle(f, 0) for f, _ in frames]
        self.solved = {}
        for emit, row, phase, fraction in outcome.instants:
            if emit in self.solved:
                raise RuntimeError("two instants solved in cycle %d" % emit)
            self.solved[emit] = (row, phase, fraction)
        for copy in self.copies:
            copy.restart()
        self.framed_since = self.adc.take_cycle(first, 0)
        self.restart_cycle = cycle
        self.restarts.append(cycle)
        self.interval = (cycle, end)
        if check and not self.restart_clear(cycle):
            raise RuntimeError("%s: restart in cycle %d is too close to a frame start" % (self.case.name, cycle))

    def restart_clear(self, cycle):
        return self.adc.clear_of_frames(cycle, margin=DECODE_SLACK + 8)

    def coefficients(self, phase, fraction):
        self.used_phases.add(phase if phase < 32 else 62 - phase if phase < 63 else 0)
        key = (phase, fraction)
        if key not in self.coefficient_cache:
            images = self.bank_images
            self.coefficient_cache[key] = [datapath.coefficient(images, phase, fraction, k) for k in range(TAPS)]
        return self.coefficient_cache[key]

    def register_value(self, register, cycle):
        frames = 0
        if self.interval is not None:
            frames = max(0, sum(1 for take in self.frame_takes if take < cycle) - 1)
        certain, _ = self.busy_bounds(cycle)
        framed = self.framed_since is not None and self.framed_since <= cycle
        return self.regs.read(register, dropped=self.sequencer.dropped, frames=frames, instants=self.sequencer.issued,
                              datapath_busy=certain, tach_loss=bool(self.tach_loss_level(cycle)),
                              held=self.held_level(cycle), adc_framed=framed)

    def row_count_at(self, cycle):
        """Rows fed to the copies before a cycle in the current interval."""
        return sum(1 for feed in self.feed if feed < cycle)

    def held_level(self, cycle):
        if self.solver_outcome is None or self.interval is None or not self.run:
            return False
        return any(first <= cycle <= last for first, last in self.solver_outcome.held)

    def detected_edges(self, line):
        return [core_edge_after(time) + TACH_DETECT_LATENCY for time in self.tach_pin_edges[line]]

    def tach_loss_level(self, cycle):
        """tach_loss rises TACH_TIMEOUT + 2 cycles after the last edge of the chosen tach or restart."""
        events = [self.reset_release_cycle] + self.restarts
        events += [edge for edge in self.detected_edges(self.registers[REG_TACH_SELECT]) if edge <= cycle]
        last = max(event for event in events if event <= cycle)
        return STATUS_TACH_LOSS if cycle >= last + self.registers[REG_TACH_TIMEOUT] + 2 else 0

    def write_register(self, cycle, register, value):
        certain, possible = self.busy_bounds(cycle)
        start = register == REG_CONTROL and value & 1 and not value & 4 and not self.run
        if certain != possible and not self.run and (register != REG_CONTROL or start):
            raise RuntimeError("%s: write at cycle %d meets the end of busy" % (self.case.name, cycle))
        outcome = self.regs.write(register, value, datapath_busy=certain)
        if outcome.datapath_reset:
            self.datapath_reset_until = cycle + COMMAND_RESET_CYCLES
            self.reset_datapath_state()
            return
        if outcome.adc_reset:
            self.adc_reset(cycle)
        if outcome.start:
            self.regs.run = False
            self.pending_start = cycle + START_DELAY
            self.pending_restart = (cycle + START_DELAY, core_edge_time(cycle + START_DELAY), True)
        if register == REG_STAGES and not outcome.refused:
            self.copies = [partition.ChannelGroupModel(self.registers[REG_STAGES]) for _ in range(GROUPS)]

    def adc_reset(self, cycle):
        release = adc_edge_after(core_edge_time(cycle + COMMAND_RESET_CYCLES))
        self.adc_release_ps = adc_edge_time(release + 1)
        first = self.adc.first_framing_after(self.adc_release_ps)
        self.framed_since = self.adc.take_cycle(first, 0)
        if self.run:
            self.pending_restart = (cycle + COMMAND_RESET_CYCLES + RESYNC_LATENCY, self.adc_release_ps, False)

    def simulate(self, end_cycle):
        self.end_cycle = end_cycle
        self.case.reads = []
        self.coefficient_cache = {}
        self.used_phases = set()
        self.bank_images = [[0] * 1024, [0] * 1024]
        self.reset_release_cycle = 0
        self.in_pin_reset = True
        self.datapath_reset_until = 0
        self.pending_restart = None
        self.sequencer_busy = False
        self.reset_registers()
        self.issues = []
        self.restarts = []
        self.issue_details = []
        self.decisions = []
        self.advances = []
        self.solver_outcome = None
        self.actions.sort()
        reads = []
        read_samples = {}
        segments = [[]]
        frames_of_segment = segments[-1]
        windows = []
        read_register = {}
        floor = 0
        for cycle, index, kind, data in sorted(self.actions, key=lambda action: action[1]):
            if kind == "read":
                windows.append((cycle, index, floor))
                read_register[index] = data[0]
            if kind in ("write", "coef_load", "unknown", "overflow", "pin_release"):
                floor = max(floor, cycle)
        windows.sort()
        action_index = 0
        cycle = 0
        while cycle < end_cycle:
            if self.pending_start is not None and self.pending_start <= cycle:
                self.pending_start = None
                self.run = True

            # actions of this cycle
            while action_index < len(self.actions) and self.actions[action_index][0] <= cycle:
                _, order, kind, data = self.actions[action_index]
                action_index += 1
                if kind == "pin_reset":
                    self.in_pin_reset = True
                    self.reset_registers()
                    self.cut_frames(frames_of_segment, cycle)
                elif kind == "pin_release":
                    self.in_pin_reset = False
                    self.reset_release_cycle = cycle
                    self.adc_release_ps = core_edge_time(cycle + 2)
                    self.framed_since = self.adc.take_cycle(self.adc.first_framing_after(self.adc_release_ps), 0)
                elif self.in_pin_reset:
                    continue
                elif kind == "resync":
                    segments.append([])
                    frames_of_segment = segments[-1]
                elif kind == "write":
                    register, value = data
                    was_running = self.run
                    self.write_register(cycle, register, value)
                    if register == REG_CONTROL and value & 4:
                        self.cut_frames(frames_of_segment, cycle)
                    if was_running and not self.run and self.interval is not None:
                        self.interval = (self.interval[0], cycle)
                elif kind == "read":
                    reads.append((order, "read", data[0]))
                elif kind == "reframe":
                    if self.run:
                        self.pending_restart = (cycle, data[0], False)
                elif kind == "unknown":
                    self.regs.flag(STATUS_UNKNOWN)
                elif kind == "overflow":
                    self.regs.flag(STATUS_OVERFLOW)
                elif kind == "coef_load":
                    certain, possible = self.busy_bounds(cycle)
                    if certain != possible:
                        raise RuntimeError("%s: load at cycle %d meets the end of busy" % (self.case.name, cycle))
                    if certain or self.run:
                        self.regs.flag(STATUS_REFUSED)
                    else:
                        sram, address, word = data
                        self.bank_images[sram][address] = word
                        self.coefficient_cache = {}
                elif kind == "coef_read":
                    certain, possible = self.busy_bounds(cycle)
                    if certain != possible:
                        raise RuntimeError("%s: read at cycle %d meets the end of busy" % (self.case.name, cycle))
                    if certain or self.run:
                        self.regs.flag(STATUS_REFUSED)
                    else:
                        sram, address = data
                        reads.append((order, "coef", response_coef_read(sram, address, self.bank_images[sram][address])))

            # register samples around reads
            for window_cycle, order, floor in windows:
                if abs(window_cycle - cycle) <= READ_WINDOW and cycle > floor:
                    read_samples.setdefault(order, []).append(self.register_value(read_register[order], cycle))

            if self.in_pin_reset or cycle < self.datapath_reset_until:
                cycle += 1
                continue

            restart = False
            if self.pending_restart is not None and self.pending_restart[0] <= cycle:
                _, after_ps, check = self.pending_restart
                self.pending_restart = None
                after_ps = max(after_ps, self.adc_release_ps)
                self.start_interval(cycle, after_ps, check)
                restart = True

            # rows written in every copy
            advance = 0
            if self.run and self.interval is not None:
                for frame, count in self.feed.get(cycle, []):
                    samples = self.table[self.adc.table_index(frame) % len(self.table)]
                    for group, copy in enumerate(self.copies):
                        copy.frame(frame, count, samples[8 * group:8 * group + 8])

                # ring writes wait for the free cycles of an instant
                blocked = self.issues and self.issues[-1] + 3 <= cycle <= self.issues[-1] + TAP_CYCLES + 2
                for group in range(GROUPS):
                    head = self.write_head[group]
                    if not blocked and head < len(self.writes[group]) and self.writes[group][head][0] <= cycle:
                        self.write_head[group] = head + 1
                        if self.writes[group][head][1]:
                            self.advance_at[cycle + 1] = self.advance_at.get(cycle + 1, 0) | (1 << group)
                advance = self.advance_at.pop(cycle, 0)
                if advance:
                    self.advances.append((cycle, advance))

            solved = self.solved.get(cycle) if self.interval is not None and self.run else None
            out = self.sequencer.step(self.run, restart, solved, advance)
            if self.sequencer.launch[0]:
                self.decisions.append(cycle)
            self.sequencer_busy = out["busy"]
            if out["dropped_pulse"]:
                self.regs.flag(STATUS_DROPPED)
            if out["issue_valid"]:
                self.issue_pending = (out["issue_phase"], out["issue_fraction"])
            if out["instant_start"]:
                phase, fraction = self.issue_pending
                coefficients = self.coefficients(phase, fraction)
                results = []
                for copy in self.copies:
                    results.extend(copy.instant(out["instant_row"], coefficients))
                frames_of_segment.append([cycle, datapath.frame_words(out["instant_number"], results), True])
                self.issues.append(cycle)
                self.issue_details.append((cycle, out["instant_row"], phase, fraction))
                self.link_until = (cycle + TX_FRAME_START[0] + TX_FRAME_CYCLES,
                                   cycle + TX_FRAME_START[1] + TX_FRAME_CYCLES + 8)
            cycle += 1
            idle = not self.run and self.pending_start is None and not self.sequencer_busy
            if idle and cycle > self.link_until[1]:
                following = [a[0] for a in self.actions[action_index:]]
                following += [w for w, _, _ in windows if w + READ_WINDOW >= cycle]
                target = min(following) - READ_WINDOW if following else end_cycle
                cycle = max(cycle, min(end_cycle, target))

        # expected read-back responses in packet order
        for order, kind, data in sorted(reads):
            if kind == "coef":
                self.case.expect_read(data)
            else:
                samples = read_samples[order]
                stable = 0xFFFFFFFF
                for value in samples:
                    stable &= ~(value ^ samples[0])
                self.case.expect_read(response_read(data, samples[0] & stable, stable))

        # expected result frames by segment
        self.case.segments = []
        for frames in segments:
            entries = []
            certain = 0
            for issue, words, sure in frames:
                if sure and certain == len(entries) // 49:
                    certain += 1
                for index, word in enumerate(words):
                    entries.append((2 if index == 0 else 1, word, 0xFFFF))
            self.case.segments.append([certain, len(frames), entries])

    def cut_frames(self, frames, cycle):
        """Frames that a reset in this cycle may cut: their presence on TX is not certain."""
        for frame in frames:
            if frame[0] + TX_FRAME_START[1] + TX_FRAME_CYCLES + 8 >= cycle:
                frame[2] = False
        self.link_until = (0, 0)


# Cases

RELEASE_EDGE = 20
ADC_START_EDGE = 7


def bank_file(images):
    with open(os.path.join(CASE_DIR, "bank.hex"), "w") as handle:
        handle.write("// Generated by model/chip.py: coefficient words of SRAM A then SRAM B\n")
        for word in images[0] + images[1]:
            handle.write("%016x\n" % word)


def effect_of_packet(case, edge, length, latency=DECODE_LATENCY):
    """Cycle in which a packet of `length` bytes sent after AT edge would take effect."""
    saved = case.time_ps
    case.time_ps = max(case.time_ps, core_edge_time(edge) + 1000)
    capture = 0
    for _ in range(length):
        case.time_ps = case.next_host_fall()
        capture = case.time_ps + HOST_PERIOD_PS // 2
    case.time_ps = saved
    return core_edge_after(capture) + latency


def clear_edge(chip, edge, length=6):
    """First AT edge from `edge` on whose start restarts the run clear of every frame start."""
    while not chip.adc.clear_of_frames(effect_of_packet(chip.case, edge, length, chip.decode_latency) + START_DELAY,
                                       margin=DECODE_SLACK + 12):
        edge += 5
    return edge


# A case whose instants stay on a few phases loads only their stored phases, and a few spare ones
# so that the length of the load, and with it the case's timing, settles
BANK_PHASE_COUNT = 8
BANK_PHASE_SPARE = 4
BANK_PHASES = {}
SHORT_BANK = {"phase63": {0}, "resets": {0}, "reset_adc": set(), "config_busy": {0, 31}, "late_step": set()}


def prologue(chip, images, settings):
    case = chip.case
    case.op(OP_WATCHDOG, 0)
    case.at(RELEASE_EDGE)
    case.reset_pin(1)
    chip.action(RELEASE_EDGE + 1, "pin_release")
    case.at(RELEASE_EDGE + 110)
    chip.load_bank(images, BANK_PHASES.get(case.name))
    for register, value in settings:
        chip.write(register, value)


def start(chip, edge):
    edge = clear_edge(chip, edge)
    chip.case.at(edge)
    return chip.write(REG_CONTROL, 1)


def epilogue(chip, end_edge, tail=None):
    """Stop a run that is still going between two issues, wait for TX to drain, run the tail's
    further steps, and end."""
    case = chip.case
    chip.simulate(end_edge + 3000)
    if chip.run:
        following = [issue for issue in chip.issues if issue >= end_edge - 300]
        stop = following[0] + INSTANT_CYCLES // 2 if following else end_edge
        case.at(packet_at(chip, stop))
        chip.write(REG_CONTROL, 0)
        end_edge = core_edge_after(case.time_ps) + 1500
    if tail is not None:
        case.at(end_edge)
        tail(chip)
        end_edge = core_edge_after(case.time_ps) + 1500
    case.at(end_edge)
    case.op(OP_END)
    chip.simulate(end_edge + 2000)
    watchdog = [index for index, (code, _) in enumerate(case.script) if code == OP_WATCHDOG][0]
    case.script[watchdog] = (OP_WATCHDOG, end_edge + 12000)
    return chip


def accelerating(start_ps, revolution_cycles, change):
    """Shaft angle in revolutions whose speed changes by `change` (relative) per million cycles."""
    period = revolution_cycles * CORE_PERIOD_PS

    def angle(time):
        t = max(0, time - start_ps) / period
        return t + 0.5 * change * t * t * period / (1e6 * CORE_PERIOD_PS)
    return angle


def packet_at(chip, cycle, length=6):
    """AT edge from which a packet of `length` bytes takes effect in `cycle` or just after."""
    edge = max(core_edge_after(chip.case.time_ps), cycle - 40)
    while effect_of_packet(chip.case, edge, length, chip.decode_latency) < cycle:
        edge += 1
    return edge


def back_to_back(issues, spacing):
    """Longest run of issues exactly `spacing` apart, as (first index, last index)."""
    best = (0, 0)
    first = 0
    for index in range(1, len(issues) + 1):
        if index == len(issues) or issues[index] - issues[index - 1] != spacing:
            if index - 1 - first > best[1] - best[0]:
                best = (first, index - 1)
            first = index
    return best


def build_workload(images, plan=None):
    """Sustained instants at S = 0 with a fast dense wheel, after an idle window, ADC latency set."""
    pulses = 32
    spacing = 256
    latency = 4883
    horizon = 175000
    angle = accelerating(0, spacing * 257, 0.01)
    table = tone_table(horizon // 480, ADC_START_EDGE, angle, seed=1)
    case = Case("workload", "sustained instants at S = 0 with a fast dense wheel")
    chip = Chip(case, ADC_START_EDGE, table)
    chip.tach(0, tach_edges(angle, pulses, 0, core_edge_time(horizon)))
    prologue(chip, images, [(REG_STAGES, 0), (REG_SPACING, spacing), (REG_PULSES, pulses), (REG_TACH_SELECT, 0),
                            (REG_ADC_LATENCY, latency), (REG_TACH_TIMEOUT, 1000000)])
    case.op(OP_MEASURE, 0)
    measure_op = len(case.script) - 1
    idle = core_edge_after(case.time_ps) + 100
    case.at(idle)
    case.mark(0)
    case.at(idle + 5000)
    case.mark(1)
    start(chip, idle + 5000)
    if plan is None:
        return epilogue(chip, horizon)

    # the load window covers sustained instants only, not the wait for settled rows
    case.at(plan["first"])
    case.mark(2)
    stop_cycle = plan["stop"]
    case.at(packet_at(chip, stop_cycle - 3000))
    chip.read(REG_FRAMES)
    chip.read(REG_STATUS)
    case.at(packet_at(chip, stop_cycle))
    case.mark(3)
    chip.write(REG_CONTROL, 0)
    case.at(core_edge_after(case.time_ps) + 700)
    chip.read(REG_STATUS)
    chip.read(REG_DROPPED)
    chip.read(REG_INSTANTS)
    epilogue(chip, core_edge_after(case.time_ps) + 1000)
    first, last = back_to_back(chip.issues, INSTANT_CYCLES)
    if last - first < 60:
        raise RuntimeError("workload: only %d instants issued back to back" % (last - first + 1))
    case.script[measure_op] = (OP_MEASURE, (last << 16) | (first + 1))
    return chip


def case_workload(images):
    probe = build_workload(images)
    issues = probe.issues
    if len(issues) < 60:
        raise RuntimeError("workload: only %d instants issued" % len(issues))
    # the stop lands while the previous instant still streams its results
    plan = {"first": issues[0], "stop": issues[min(len(issues) - 1, QUEUE_ENTRIES + 4)] + 40}
    chip = build_workload(images, plan)
    if len(chip.issues) < QUEUE_ENTRIES + 4:
        raise RuntimeError("workload: %d instants do not pass through every queue entry" % len(chip.issues))
    return chip


def grid_edges(first_cycle, interval, count):
    """Tach rises exactly `interval` cycles apart, 2 ns after a CORE_CLK rise."""
    return [core_edge_time(first_cycle + n * interval) + 2000 for n in range(count)]


def grid_angle(first_cycle, interval, pulses):
    def angle(time):
        return (time - core_edge_time(first_cycle)) / (interval * pulses * CORE_PERIOD_PS)
    return angle


def standard_run(name, purpose, images, horizon, interval=1955, pulses=2, spacing=8, stages=0, offset=0,
                 extra=(), seed=2, line=0):
    """A case with a steady wheel on TACH[line], the bank loaded and the settings written, stopped.

    The other tach inputs carry unrelated wheels, which the chosen input must not see.
    """
    angle = grid_angle(3000 + offset, interval, pulses)
    table = tone_table(horizon // 480 + 2, ADC_START_EDGE, angle, seed=seed)
    case = Case(name, purpose)
    chip = Chip(case, ADC_START_EDGE, table)
    chip.tach(line, grid_edges(3000 + offset, interval, horizon // interval))
    if line != 0:
        for other in range(4):
            if other != line:
                other_interval = interval * (5 + other) // 7
                chip.tach(other, grid_edges(3100 + 37 * other, other_interval, horizon // other_interval))
    prologue(chip, images, [(REG_STAGES, stages), (REG_SPACING, spacing), (REG_PULSES, pulses),
                            (REG_TACH_SELECT, line), (REG_TACH_TIMEOUT, 1000000)] + list(extra))
    return chip, case


def probe_issues(build, images):
    chip = build(images, None)
    if len(chip.issues) < 8:
        raise RuntimeError("%s: only %d instants issued in the probe" % (chip.case.name, len(chip.issues)))
    return chip


def first_ready_capture(release_edge):
    """HOST_CLK rise that captures the first byte the link takes after RESET_N rises.

    The core side leaves reset after two CORE_CLK rises and sets read_ready at the third. Its
    synchronizer on HOST_CLK, itself out of reset after two HOST_CLK rises, shows ready after two
    more rises, and a byte captured at that rise is written at the next one.
    """
    rise = core_edge_time(release_edge)
    host_release = (rise + 1000 - HOST_OFFSET_PS) // HOST_PERIOD_PS + 2
    ready = core_edge_time(release_edge + 3)
    first = max((ready - HOST_OFFSET_PS) // HOST_PERIOD_PS + 1, host_release + 1)
    return first + 1


def build_reset_pin(images, plan):
    """RESET_N in mid-traffic, bytes in the first host cycles after it, then a new run on the kept bank."""
    chip, case = standard_run("reset_pin", "RESET_N alone in mid-traffic and the first access after it",
                              images, 330000, interval=1955, seed=21)
    start(chip, core_edge_after(case.time_ps) + 100)
    if plan is None:
        return epilogue(chip, 130000)
    pin_reset_and_access(chip, plan["reset"])
    for register, value in ((REG_SPACING, 8), (REG_PULSES, 2), (REG_TACH_TIMEOUT, 1000000)):
        chip.write(register, value)
    start(chip, core_edge_after(case.time_ps) + 50)
    return epilogue(chip, plan["end"])


def pin_reset_and_access(chip, assert_edge):
    """RESET_N from `assert_edge` for 60 cycles, the first host access after it, and reads of the
    ADC framing and of the registers' reset values."""
    case = chip.case
    release = assert_edge + 60
    chip.pin_reset(assert_edge, release)

    # Unknown opcodes in every HOST_CLK cycle before the link is ready, then a READ whose first
    # byte is in the first ready cycle: the unknown bytes must leave no flag and the READ an answer.
    first = first_ready_capture(release)
    capture = chip.case.next_host_fall() + HOST_PERIOD_PS // 2
    fill = (host_edge_time(first) - capture) // HOST_PERIOD_PS
    if fill < 1:
        raise RuntimeError("%s: no host cycle before the link is ready" % case.name)
    chip.send([0x50] * fill + packet_read(REG_ID), "read", REG_ID)
    chip.resync()

    # ADC_FS is held low around the release and at the first frame after it, so the chip must not
    # show ADC framed before the frame after that: the reset cleared the receiver's framing too.
    release_ps = core_edge_time(release)
    frame = chip.adc.first_frame_after(release_ps - 200000)
    while True:
        chip.adc.suppressed.add(frame)
        case.adc_events.append((FRAME_BITS * frame, 2))
        frame += 1
        if chip.adc.fs_time(frame - 1) >= release_ps + 400000:
            break
    case.at(packet_at(chip, chip.adc.take_cycle(frame - 1, 0) + 244, 2))
    chip.read(REG_STATUS)
    for register in (REG_STATUS, REG_STAGES, REG_SPACING, REG_PULSES, REG_TACH_TIMEOUT, REG_INSTANTS):
        chip.read(register)


def case_reset_pin(images):
    probe = probe_issues(build_reset_pin, images)
    issues = probe.issues
    plan = {"reset": issues[5] + 400}
    plan["end"] = plan["reset"] + 60 + (issues[0] - probe.restart_cycle) + 10 * 490 + 3000
    return build_reset_pin(images, plan)


def adc_reset_edge(chip, earliest):
    """AT edge for an ADC reset whose release comes just before a frame start.

    The ADC side leaves reset two ADC_DCLK rises after the 32-cycle command reset ends, so the
    FS of the next frame falls in the first ADC_DCLK cycle after the reset, and the command lands
    in slot 3 of the frame before, while the slot toggle is 1.
    """
    edge = earliest
    while True:
        command = effect_of_packet(chip.case, edge, 6, chip.decode_latency)
        release = adc_edge_after(core_edge_time(command + COMMAND_RESET_CYCLES)) + 1
        if (release + 1 - chip.adc.starts[-1]) % FRAME_BITS == 0 and slot_toggle(chip, command):
            return edge, command, release + 1
        edge += 1


def slot_toggle(chip, cycle):
    """Level of the ADC receiver's slot toggle in a cycle: it inverts at every slot load since
    RESET_N, as the receiver model loads slots from the frame starts of the stream and its
    reframes, and the test wants it at 1."""
    first = adc_edge_after(core_edge_time(RELEASE_EDGE + 1)) + 2
    last = adc_edge_after(core_edge_time(cycle))
    words = []
    for rise in range(first, last):
        start = max(edge for edge in chip.adc.starts if edge <= rise) if rise >= chip.adc.starts[0] else None
        words.append(int(start is not None and (rise - start) % FRAME_BITS == 0) << 8)
    loads = [load for load in links.receive(words) if adc_edge_time(first + load.edge) < core_edge_time(cycle)]
    return len(loads) % 2 == 1


def build_reset_adc(images, plan):
    """A reframe while the run waits for its first settled rows, then an ADC reset in mid-run with
    the toggle at 1, a stray ADC_FS before it, and a frame start right after it."""
    chip, case = standard_run("reset_adc", "reframe, ADC reset in mid-traffic, stray ADC_FS, first frame after",
                              images, 330000, interval=1955, seed=22, line=3)
    start(chip, core_edge_after(case.time_ps) + 100)
    plan = plan or {}
    if "reframe" in plan:
        restart = chip.reframe(plan["reframe"])
        case.at(restart + 3000)
        chip.read(REG_FRAMES)
        chip.read(REG_STATUS)
    if "reset" not in plan:
        return epilogue(chip, plan.get("probe_end", 130000))
    stray_frame = chip.adc.first_frame_after(core_edge_time(plan["stray"]))
    case.adc_events.append((FRAME_BITS * chip.adc.table_index(stray_frame) + 70, 1))
    edge, command, first_edge = adc_reset_edge(chip, plan["reset"] - 60)
    case.at(edge)
    chip.write(REG_CONTROL, 3)
    case.at(command + 400)
    chip.read(REG_FRAMES)
    chip.read(REG_STATUS)
    return epilogue(chip, plan["end"])


def reframe_in_settle(probe, slot):
    """A reframe edge in `slot` of the current framing, while the last started run still waits for
    its first settled rows. Its instants are queued then, but none is issued."""
    restart = probe.restarts[-1]
    edge = adc_edge_after(core_edge_time(restart + 50000))
    while (edge - probe.adc.starts[-1]) % FRAME_BITS not in range(32 * slot + 8, 32 * slot + 25):
        edge += 1
    if any(restart < issue < core_edge_after(adc_edge_time(edge)) + 2000 for issue in probe.issues):
        raise RuntimeError("%s: an instant is issued before the reframe" % probe.case.name)
    return edge


def case_reset_adc(images):
    probe = build_reset_adc(images, None)
    edge = reframe_in_settle(probe, 0)
    probe = build_reset_adc(images, {"reframe": edge, "probe_end": 240000})
    issues = [issue for issue in probe.issues if issue > probe.restarts[-1]]
    if len(issues) < 8:
        raise RuntimeError("reset_adc: only %d instants after the reframe" % len(issues))
    plan = {"reframe": edge, "stray": issues[1], "reset": issues[5] + 100}
    plan["end"] = plan["reset"] + (issues[0] - probe.restarts[-1]) + 8 * 490 + 3000
    return build_reset_adc(images, plan)


def datapath_reset(chip, edge):
    """Datapath reset sent at AT `edge`, with a start queued right behind it and reads after it."""
    case = chip.case
    case.at(edge)
    command = chip.write(REG_CONTROL, 4)
    chip.write(REG_CONTROL, 1, not_before=command + COMMAND_RESET_CYCLES + 10)
    case.at(command + 60)
    chip.resync()
    case.at(command + 300)
    for register in (REG_STATUS, REG_DROPPED, REG_INSTANTS, REG_STAGES, REG_SPACING):
        chip.read(register)
    return command


def datapath_reset_plan(probe, issues, settle, after_ps):
    """A reset that lands while a frame is on TX, with the start behind it clear of frame starts."""
    probe.case.time_ps = after_ps
    for index in range(3, len(issues) - 1):
        for offset in range(TX_FRAME_START[0] + 12, TX_FRAME_START[0] + 90, 2):
            edge = packet_at(probe, issues[index] + offset)
            command = effect_of_packet(probe.case, edge, 6, probe.decode_latency)
            if issues[index] + offset + 6 < command:
                continue
            if probe.adc.clear_of_frames(command + COMMAND_RESET_CYCLES + 10, margin=24):
                return {"edge": edge, "end": command + settle + 8 * 490 + 3000}
    raise RuntimeError("%s: no reset time inside a TX frame and clear of frame starts" % probe.case.name)


def build_reset_datapath(images, plan):
    """Datapath reset in the middle of a frame on TX, with a start queued right behind it."""
    chip, case = standard_run("reset_datapath", "datapath reset alone in mid-traffic and a start right after",
                              images, 330000, interval=1700, pulses=4, spacing=16, seed=23)
    start(chip, core_edge_after(case.time_ps) + 100)
    if plan is None:
        return epilogue(chip, 130000)
    datapath_reset(chip, plan["edge"])
    return epilogue(chip, plan["end"])


def case_reset_datapath(images):
    probe = probe_issues(build_reset_datapath, images)
    issues = probe.issues
    plan = datapath_reset_plan(probe, issues, issues[0] - probe.restart_cycle, 0)
    return build_reset_datapath(images, plan)


def build_resets(images, plan):
    """A datapath reset in the middle of a frame on TX with a start right behind it, then RESET_N in
    the new run, the first host access after it and a read of the kept bank."""
    chip, case = standard_run("resets", "datapath reset, then RESET_N, each alone in mid-traffic", images, 330000,
                              interval=1955, seed=21)
    start(chip, core_edge_after(case.time_ps) + 100)
    if plan is None:
        return epilogue(chip, 130000)
    datapath_reset(chip, plan["datapath"]["edge"])
    if "reset" not in plan:
        return epilogue(chip, plan["datapath"]["end"] + 10000)
    pin_reset_and_access(chip, plan["reset"])
    chip.coef_read(0, 5)
    return epilogue(chip, core_edge_after(case.time_ps) + 500)


def case_resets(images):
    probe = probe_issues(build_resets, images)
    issues = probe.issues
    settle = issues[0] - probe.restart_cycle
    plan = {"datapath": datapath_reset_plan(probe, issues, settle, 0)}
    second = build_resets(images, plan)
    later = [issue for issue in second.issues if issue > second.restarts[-1]]
    if len(later) < 8:
        raise RuntimeError("resets: only %d instants after the datapath reset" % len(later))
    plan["reset"] = later[5] + 400
    return build_resets(images, plan)


def build_config_busy(images, plan):
    """Writes while busy, read-back between frames, stop then load and start, FIFO overflow."""
    chip, case = standard_run("config_busy", "configuration while busy, read-back, stop, FIFO overflow",
                              images, 200000, interval=1955, seed=24, line=1)
    start(chip, core_edge_after(case.time_ps) + 100)
    if plan is None:
        return epilogue(chip, 130000)
    original_word = images[0][5]

    # every field written while running is refused and changes nothing
    case.at(plan["busy"])
    for register, value in ((REG_STAGES, 2), (REG_SPACING, 16), (REG_TACH_SELECT, 2), (REG_PULSES, 4),
                            (REG_ADC_LATENCY, 100), (REG_TACH_TIMEOUT, 5000), (REG_SLOPE_FLOOR, 7)):
        chip.write(register, value)
    chip.write(REG_CONTROL, 1)
    chip.read(REG_STATUS)

    # clearing the flag is a write too, so it is refused while busy
    chip.write(REG_STATUS, STATUS_REFUSED)
    chip.read(REG_STATUS)
    for register in (REG_STAGES, REG_SPACING, REG_TACH_SELECT, REG_PULSES, REG_ADC_LATENCY, REG_TACH_TIMEOUT,
                     REG_SLOPE_FLOOR, REG_CONTROL):
        chip.read(register)
    chip.coef_read(0, 5)

    # register reads spread over result frames
    for index in range(8):
        case.at(plan["busy"] + 1500 + 97 * index)
        chip.read(REG_ID)

    # stop, then a load and a start at once: both refused while the last instant finishes
    case.at(packet_at(chip, plan["stop"]))
    chip.write(REG_CONTROL, 0)
    chip.coef_load(0, 5, original_word ^ 0x00FF00FF00FF00FF)
    chip.write(REG_CONTROL, 1)
    chip.read(REG_STATUS)
    case.at(core_edge_after(case.time_ps) + 650)
    chip.read(REG_STATUS)
    chip.coef_read(0, 5)
    chip.coef_load(0, 5, original_word ^ 0x00FF00FF00FF00FF)
    chip.coef_read(0, 5)
    chip.coef_load(0, 5, original_word)
    chip.coef_read(1, 1023)

    # refused values while idle
    chip.write(REG_STAGES, 7)
    chip.write(REG_SPACING, 0)
    chip.write(REG_DROPPED, 5)
    chip.read(REG_STAGES)
    chip.read(REG_SPACING)

    # two writes to one register: the later value stays
    chip.write(REG_SLOPE_FLOOR, 0x12345678)
    chip.write(REG_SLOPE_FLOOR, 0x0000ABCD)
    chip.read(REG_SLOPE_FLOOR)
    chip.write(REG_SLOPE_FLOOR, 0)

    # an unknown opcode, then every sticky flag cleared
    case.host([0x50])
    chip.action(core_edge_after(case.time_ps) + DECODE_LATENCY, "unknown")
    chip.read(REG_STATUS)
    chip.write(REG_STATUS, 0xFFFF)
    chip.read(REG_STATUS)

    # A start once busy has fallen is taken, and the new run's rows begin at 0 in every copy. The new
    # run decimates once, which doubles its wait for settled rows.
    chip.write(REG_STAGES, 1)
    case.at(clear_edge(chip, core_edge_after(case.time_ps) + 20))
    restart = chip.write(REG_CONTROL, 1)
    case.at(restart + START_DELAY + READ_WINDOW + 2)
    chip.read(REG_STATUS)
    return epilogue(chip, restart + 2 * plan["settle"] + 4 * 600, tail=overflow)


def overflow(chip):
    """FIFO overflow: the decoder holds during a datapath reset while 20 bytes arrive. Sixteen fill
    the FIFO, the rest are dropped, and the decoder then discards everything it holds."""
    case = chip.case
    chip.write(REG_CONTROL, 4)
    case.host([0x20, REG_ID] * 10)
    chip.action(core_edge_after(case.time_ps), "overflow")
    case.at(core_edge_after(case.time_ps) + 100)
    chip.read(REG_STATUS)
    chip.write(REG_STATUS, STATUS_OVERFLOW)
    chip.read(REG_STATUS)
    chip.read(REG_ID)


def case_config_busy(images):
    probe = probe_issues(build_config_busy, images)
    issues = probe.issues
    plan = {"busy": issues[1] + 20, "stop": issues[10] + 132, "settle": issues[0] - probe.restart_cycle}
    chip = build_config_busy(images, plan)
    later = [issue for issue in chip.issues if issue > chip.restarts[-1]]
    if len(later) < 3:
        raise RuntimeError("config_busy: only %d instants in the run at S = 1" % len(later))
    return chip


def build_phase63(images, plan):
    """Instants at phase 63 over a sweep of fractions: every one reads tap 127 too."""
    offset = 0 if plan is None else plan["offset"]
    chip, case = standard_run("phase63", "instants at phase 63 over a sweep of fractions", images, 200000,
                              offset=offset, seed=25)
    start(chip, core_edge_after(case.time_ps) + 100)
    if plan is None:
        return epilogue(chip, 130000)
    return epilogue(chip, plan["end"])


def case_phase63(images):
    probe = probe_issues(build_phase63, images)
    _, row, phase, fraction = probe.issue_details[0]
    position = phase / 64 + fraction / 65536
    shift = (63.0 / 64 + 0.002 - position) % 1.0
    plan = {"offset": int(round(shift * 488.256)), "end": probe.issues[0] + 18 * 489 + 3000}
    chip = build_phase63(images, plan)
    sweep = [fraction for _, _, phase, fraction in chip.issue_details if phase == 63]
    if len(sweep) < 10 or max(sweep) - min(sweep) < 600:
        raise RuntimeError("phase63: fractions at phase 63 are %s" % sweep)
    return chip


def build_slow_brake(images, plan):
    """Slow shaft with long gaps between instants, then braking and a stopped tach."""
    interval = 12000
    case = Case("slow_brake", "slow shaft, braking, stopping tach: gates, held instants, tach loss")
    steady = 10
    edges = grid_edges(3000, interval, steady)
    last = 3000 + (steady - 1) * interval
    for gap in (13200, 18000):
        last += gap
        edges.append(core_edge_time(last) + 2000)
    horizon = last + 50000
    angle = grid_angle(3000, interval, 1)
    chip = Chip(case, ADC_START_EDGE, tone_table(horizon // 480 + 2, ADC_START_EDGE, angle, seed=3))
    chip.tach(0, edges)
    prologue(chip, images, [(REG_STAGES, 0), (REG_SPACING, 4), (REG_PULSES, 1), (REG_TACH_TIMEOUT, 40000)])
    start(chip, core_edge_after(case.time_ps) + 100)
    if plan is None:
        return epilogue(chip, horizon)
    for cycle in plan["reads"]:
        case.at(packet_at(chip, cycle, 2))
        chip.read(REG_STATUS)
    return epilogue(chip, horizon)


def case_slow_brake(images):
    probe = build_slow_brake(images, None)
    held = probe.solver_outcome.held
    edges = [probe.detected_edges(line) for line in range(4)]
    loss = solver.tach_loss(probe.config(), edges, probe.restarts, probe.end_cycle)
    if not held or not loss:
        raise RuntimeError("slow_brake: no held instant or no tach loss in the model")
    plan = {"reads": [held[0][0] + 200, loss[0] + 200]}
    return build_slow_brake(images, plan)


def build_queue_full(images, plan):
    """Instants faster than the issue rate: the queue fills and drops are counted."""
    chip, case = standard_run("queue_full", "instants faster than one per 264 cycles: queue full, drops",
                              images, 200000, interval=3400, pulses=4, spacing=64, seed=26)
    start(chip, core_edge_after(case.time_ps) + 100)
    if plan is None:
        return epilogue(chip, 140000)
    case.at(packet_at(chip, plan["stop"]))
    chip.write(REG_CONTROL, 0)
    case.at(core_edge_after(case.time_ps) + 700)
    chip.read(REG_STATUS)
    chip.read(REG_DROPPED)
    chip.read(REG_INSTANTS)
    return epilogue(chip, core_edge_after(case.time_ps) + 1000)


def case_queue_full(images):
    probe = probe_issues(build_queue_full, images)
    return build_queue_full(images, {"stop": probe.issues[30] + 132})


def build_tone(name, stages, images, horizon, issued):
    """A tone locked to the tach through a chain of `stages` half-band stages."""
    interval = 9600
    chip, case = standard_run(name, "tone locked to the tach at S = %d" % stages, images, horizon,
                              interval=interval, pulses=2, spacing=8, stages=stages, seed=10 + stages)
    start(chip, core_edge_after(case.time_ps) + 100)
    return epilogue(chip, horizon if issued is None else issued)


def case_tone(stages, horizon):
    def build(images):
        probe = build_tone("tone_s%d" % stages, stages, images, horizon, None)
        if len(probe.issues) < 12:
            raise RuntimeError("tone_s%d: only %d instants in the probe" % (stages, len(probe.issues)))
        return build_tone("tone_s%d" % stages, stages, images, horizon, probe.issues[11] + 100)
    return build


def build_restage(images, plan):
    """A run at S = 0, a stop, then S = 1 and a new spacing written while idle and a second run."""
    chip, case = standard_run("restage", "stage count and spacing changed between two runs", images, 400000,
                              interval=6000, pulses=2, spacing=8, stages=0, seed=27, line=2)
    start(chip, core_edge_after(case.time_ps) + 100)
    if plan is None:
        return epilogue(chip, 150000)
    case.at(packet_at(chip, plan["stop"]))
    chip.write(REG_CONTROL, 0)
    case.at(core_edge_after(case.time_ps) + 700)
    chip.write(REG_STAGES, 1)
    chip.write(REG_SPACING, 6)
    chip.read(REG_STATUS)
    chip.read(REG_STAGES)
    start(chip, core_edge_after(case.time_ps) + 20)
    return epilogue(chip, plan["end"])


def case_restage(images):
    probe = probe_issues(build_restage, images)
    stop = probe.issues[5] + INSTANT_CYCLES // 2
    plan = {"stop": stop, "end": stop + 160000}
    chip = build_restage(images, plan)
    if len(chip.issues) < 10:
        raise RuntimeError("restage: only %d instants in both runs" % len(chip.issues))
    return chip


def build_reframe(images, plans):
    """The ADC stream moves its frame boundary twice in mid-run, each time followed by a restart
    and exact results. The first new boundary lies in slot 1 of the old framing, the second in
    slot 0, where the slot lost at the reframe is slot 0 and the next slot 0 looks in sequence,
    so only the receiver's reframe mark shows the loss."""
    chip, case = standard_run("reframe", "ADC reframes during a run", images, 420000, interval=4000, pulses=2,
                              spacing=8, seed=28)
    start(chip, core_edge_after(case.time_ps) + 100)
    for plan in plans:
        restart = chip.reframe(plan["edge"])
        case.at(restart + 3000)
        chip.read(REG_FRAMES)
        chip.read(REG_STATUS)
    if not plans:
        return epilogue(chip, 140000)
    return epilogue(chip, plans[-1]["end"])


def reframe_plan(probe, slot, after):
    """A reframe edge in the middle of `slot` of the current framing, between two issues after
    cycle `after`, so no instant reads a row whose slots came from the moved stream."""
    issues = [issue for issue in probe.issues if issue > after]
    start = probe.adc.starts[-1]
    for index in range(4, len(issues) - 1):
        edge = adc_edge_after(core_edge_time(issues[index] + 10))
        while adc_edge_time(edge) < core_edge_time(issues[index + 1] - 800):
            if (edge - start) % FRAME_BITS in range(32 * slot + 8, 32 * slot + 25):
                first = probe.adc.reanchor(edge)
                restart = probe.adc.take_cycle(first + 1, 0) + 2
                probe.adc.starts.pop()
                if restart + 60 < issues[index + 1]:
                    return {"edge": edge, "end": restart + 75000 + 8 * 1000 + 3000}
            edge += 1
    raise RuntimeError("reframe: no place between two issues")


def case_reframe(images):
    probe = build_reframe(images, [])
    first = reframe_plan(probe, 1, 0)
    probe = build_reframe(images, [dict(first, end=first["end"] + 20000)])
    second = reframe_plan(probe, 0, first["end"] - 8000)
    return build_reframe(images, [first, second])


def build_dense_s6(images, issued):
    """A 60-tooth wheel at 3,000 rpm with 64 instants a revolution at S = 6 (long run).

    A revolution lasts exactly 4096 ADC frames, so tones of orders 4 to 64 repeat every 1024
    frames and the ADC table of 1024 frames repeats without a seam.
    """
    horizon = 5200000
    revolution_ps = 4096 * FRAME_BITS * ADC_PERIOD_PS
    origin = core_edge_time(3000)

    def angle(time):
        return (time - origin) / revolution_ps

    case = Case("dense_s6", "dense wheel and tones locked to it at S = 6")
    chip = Chip(case, ADC_START_EDGE, tone_table(1024, ADC_START_EDGE, angle, seed=16, order_step=4))
    chip.tach(0, tach_edges(angle, 60, origin, core_edge_time(horizon), step_ps=10000))
    prologue(chip, images, [(REG_STAGES, 6), (REG_SPACING, 64), (REG_PULSES, 60), (REG_TACH_TIMEOUT, 1000000)])
    start(chip, core_edge_after(case.time_ps) + 100)
    return epilogue(chip, horizon if issued is None else issued)


def case_dense_s6(images):
    probe = build_dense_s6(images, None)
    if len(probe.issues) < 6:
        raise RuntimeError("dense_s6: only %d instants in the probe" % len(probe.issues))
    return build_dense_s6(images, probe.issues[5] + 100)


def build_overwritten(images, plan):
    """A tooth that comes early after long intervals: steps solved up to 600 rows late are dropped.

    The old fit has reached half a pulse when the edge arrives after half an interval, so the
    steps of the other half are solved at once, at times up to a quarter interval in the past.
    Their rows lag the newest ring row by up to about 700, beyond the 376 that the ring can still
    serve, and beyond 512, where a nine-bit row would wrap into an apparently valid window.
    """
    interval = 1800000
    first = 60000
    edges = grid_edges(first, interval, 4)
    last = first + 3 * interval + interval // 2
    edges.append(core_edge_time(last) + 2000)
    horizon = last + 200000
    case = Case("overwritten", "steps solved far in the past are dropped, not issued on a wrapped row")
    chip = Chip(case, ADC_START_EDGE, random_table(1024, seed=17))
    chip.tach(0, edges)
    prologue(chip, images, [(REG_STAGES, 0), (REG_SPACING, 64), (REG_PULSES, 1), (REG_TACH_TIMEOUT, 4000000)])
    start(chip, core_edge_after(case.time_ps) + 100)
    case.at(last + 100000)
    chip.read(REG_STATUS)
    chip.read(REG_DROPPED)
    chip.read(REG_INSTANTS)
    return epilogue(chip, horizon)


def case_overwritten(images):
    chip = build_overwritten(images, None)
    lags = [chip.row_count_at(emit) - 1 - row for emit, row, _, _ in chip.solver_outcome.instants]
    if chip.sequencer.dropped == 0 or max(lags) < 600:
        raise RuntimeError("overwritten: lags reach only %d, %d dropped" % (max(lags), chip.sequencer.dropped))
    return chip


LATE_DUE = (1 << 20) + (1 << 16)
LEAD_LIMIT_ROWS = 256       # the sequencer drops an arrival whose row is further ahead than this


def build_late_step(images, plan):
    """A slowing shaft with one instant a pulse. The step after the fourth edge is solved at about
    0.71 million cycles and falls due after 2^20, so the solver holds it for about 4 ms.

    Going back from the newest edge, the intervals are 0.6 and 0.75 of the last one, so the fit
    reaches 1.4 intervals past its newest edge. The last interval is the shortest whose second step
    falls due after LATE_DUE. The run stops before then, and DROPPED, INSTANTS and STATUS are read
    after the first instant: nothing may be dropped or issued early.
    """
    settings = [(REG_STAGES, 0), (REG_SPACING, 1), (REG_PULSES, 1), (REG_TACH_TIMEOUT, 1000000)]
    config = solver.Config(stages=0, spacing=1, pulses=1, timeout=1000000)
    case = Case("late_step", "slowing shaft, a step solved 4 ms ahead falls due after 2^20 cycles")
    chip = Chip(case, ADC_START_EDGE, random_table(256, seed=29))
    prologue(chip, images, settings)
    restart = start(chip, core_edge_after(case.time_ps) + 100) + START_DELAY

    # last interval widened until the second step is late enough
    first = restart + 3000
    interval = 250000
    while True:
        cycles = [first, first + interval * 3 // 5, first + interval * 27 // 20, first + interval * 47 // 20]
        detected = [core_edge_after(core_edge_time(cycle) + 2000) + TACH_DETECT_LATENCY for cycle in cycles]
        fit = solver.compute_fit(detected, config)
        target, _ = solver.advance(0, 0, fit, config)
        outcome, _, due = solver.solve(fit, target, config)
        if outcome == "ready" and due >= LATE_DUE:
            break
        interval += 1000
    chip.tach(0, [core_edge_time(cycle) + 2000 for cycle in cycles])
    chip.late_due = due
    if plan is None:
        return epilogue(chip, cycles[-1] + 40000)
    case.at(packet_at(chip, plan["reads"], 2))
    chip.read(REG_DROPPED)
    chip.read(REG_INSTANTS)
    chip.read(REG_STATUS)
    return epilogue(chip, core_edge_after(case.time_ps) + 1000)


def case_late_step(images):
    probe = build_late_step(images, None)
    if len(probe.issues) != 1:
        raise RuntimeError("late_step: %d instants issued in the probe, one expected" % len(probe.issues))

    # A late step let out as soon as it is solved must land beyond the sequencer's lead, where the
    # drop shows in DROPPED and STATUS.
    emitted = probe.solver_outcome.instants[0][0]
    lead = LEAD_LIMIT_ROWS * FRAME_BITS * ADC_PERIOD_PS // CORE_PERIOD_PS
    if probe.late_due - emitted < 2 * lead:
        raise RuntimeError("late_step: the late step is due only %d cycles after it is solved"
                           % (probe.late_due - emitted))
    chip = build_late_step(images, {"reads": probe.issues[0] + 2000})
    if len(chip.issues) != 1 or chip.sequencer.dropped != 0 or chip.end_cycle >= LATE_DUE:
        raise RuntimeError("late_step: %d issued, %d dropped, end at cycle %d"
                           % (len(chip.issues), chip.sequencer.dropped, chip.end_cycle))
    return chip


CASES = {"workload": case_workload, "reset_pin": case_reset_pin, "reset_adc": case_reset_adc,
         "reset_datapath": case_reset_datapath, "config_busy": case_config_busy, "phase63": case_phase63,
         "slow_brake": case_slow_brake, "queue_full": case_queue_full, "tone_s3": case_tone(3, 700000), "restage": case_restage,
         "reframe": case_reframe, "resets": case_resets,
         "dense_s6": case_dense_s6, "overwritten": case_overwritten, "late_step": case_late_step}


def build_case(name, images):
    """Build a case, and for a short one settle the stored phases it loads: every phase that its
    instants use, read back or overwrite must be among them. A longer load moves the instants, so
    the list grows with some spare phases until it holds."""
    if name not in SHORT_BANK:
        return CASES[name](images)
    needed = set(SHORT_BANK[name])
    count = BANK_PHASE_COUNT
    for _ in range(8):
        count = min(32, max(count, len(needed) + BANK_PHASE_SPARE))
        phases = sorted(needed)
        phases += [phase for phase in range(32) if phase not in needed][:count - len(phases)]
        BANK_PHASES[name] = phases
        chip = CASES[name](images)
        if chip.used_phases <= set(phases):
            print("%s: %d stored phases loaded" % (name, len(phases)))
            return chip
        needed |= chip.used_phases
    raise RuntimeError("%s: the stored phases in use do not settle" % name)


def main():
    parser = argparse.ArgumentParser(description="Write the chip testbench cases into tests/cases")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    images = datapath.default_images()
    bank_file(images)
    for name in arguments.cases or sorted(CASES):
        chip = build_case(name, images)
        chip.case.write()
        counts = ["%d-%d" % (minimum, maximum) for minimum, maximum, _ in chip.case.segments]
        reads = sum(1 for kind, _, _ in chip.case.reads if kind == 2)
        print("%s: frames by segment %s, reads %d, end cycle %d" % (name, counts, reads, chip.end_cycle))


if __name__ == "__main__":
    main()
