#!/usr/bin/env python3
"""Filters sines at the instants that the solver bench saw and compares each result with the sine
at the step's exact time."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import datapath  # noqa: E402
import partition  # noqa: E402

CHANNELS = 32
FULL_SCALE = 1 << 23
TOLERANCE = 3000            # LSB; 1/4096 row off gives about 3,800 and 1/128 row about 75,000


def read_case(path):
    config = None
    restart = None
    rises = []
    frames = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        values = [int(word) for word in words[1:]]
        if words[0] == "C":
            config = values
        elif words[0] == "R" and restart is None:
            restart = values[0]
        elif words[0] == "P" and values[2] == 1:
            rises.append((values[0], values[1]))
        elif words[0] == "F":
            frames.append(values)
    stages, spacing, pulses, tach_select, latency = config[:5]
    if stages != 0:
        raise ValueError("the check needs S = 0")

    # A pin raised in cycle T - 2 is stamped T.
    edges = [cycle + 2 for cycle, pin in rises if pin == tach_select and cycle + 2 > restart]
    intervals = {later - earlier for earlier, later in zip(edges, edges[1:])}
    frames = [frame for frame in frames if frame[0] > restart]
    frames = frames[next(index for index, frame in enumerate(frames) if frame[2] == 0):]
    periods = {later[1] - earlier[1] for earlier, later in zip(frames, frames[1:])}
    if len(intervals) != 1 or len(periods) != 1:
        raise ValueError("the check needs a steady tach and whole-cycle frames")
    interval = intervals.pop()
    return {"first_step": edges[3], "step": interval * pulses / spacing, "origin": frames[0][1],
            "period": periods.pop(), "latency": latency}


def read_instants(path):
    instants = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4:
            instants.append(tuple(int(word) for word in words))
    return instants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="solver case file")
    parser.add_argument("instants", help="instants as the bench saw them: cycle row phase fraction")
    arguments = parser.parse_args()
    timing = read_case(arguments.case)
    instants = read_instants(arguments.instants)
    if len(instants) < 20:
        print(f"centre check: only {len(instants)} instants")
        return 1

    # one sine a channel, 0.15 to 0.21 of the row rate, 0.2 to 0.9 of full scale
    generator = random.Random(11)
    tones = []
    for channel in range(CHANNELS):
        frequency = 0.15 + 0.06 * channel / (CHANNELS - 1)
        amplitude = (0.2 + 0.7 * generator.random()) * FULL_SCALE
        tones.append((frequency, amplitude, generator.uniform(0, 2 * math.pi)))

    def sample(channel, row):
        frequency, amplitude, phase = tones[channel]
        return round(amplitude * math.sin(2 * math.pi * frequency * row + phase))

    images = datapath.default_images()
    worst = (0, None)
    for cycle, row, phase, fraction in instants:
        # the step nearest to the instant's own time
        position = row - 64 + (phase * 1024 + fraction) / 65536
        estimate = timing["origin"] - timing["latency"] + position * timing["period"]
        index = round((estimate - timing["first_step"]) / timing["step"])
        time = timing["first_step"] + index * timing["step"]
        if abs(estimate - time) > timing["step"] / 4:
            print(f"centre check: instant at cycle {cycle} lies {estimate - time:.1f} cycles from its step")
            return 1
        exact_row = (time + timing["latency"] - timing["origin"]) / timing["period"]

        coefficients = [datapath.coefficient(images, phase, fraction, k) for k in range(partition.TAPS)]
        for channel in range(CHANNELS):
            window = [sample(channel, row - k) for k in range(partition.TAPS)]
            result = partition.mac(window, coefficients)
            frequency, amplitude, offset = tones[channel]
            expected = amplitude * math.sin(2 * math.pi * frequency * exact_row + offset)
            error = abs(result - expected)
            if error > worst[0]:
                worst = (error, (cycle, channel))
    print(f"centre check: {len(instants)} instants, {CHANNELS} channels, largest error {worst[0]:.0f} LSB "
          f"(instant at cycle {worst[1][0]}, channel {worst[1][1]}), limit {TOLERANCE}")
    return 0 if worst[0] <= TOLERANCE else 1


if __name__ == "__main__":
    sys.exit(main())
