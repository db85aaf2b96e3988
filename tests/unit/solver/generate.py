#!/usr/bin/env python3
"""Writes the solver unit bench cases tests/cases/solver_*.txt from model/solver.py."""

import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import solver  # noqa: E402

FRAME_PERIOD = 1e8 / 204800
RESTART = 30011
PULSE_WIDTH = 40
LONG_LATENCY = 65535


def edges_from_intervals(start, intervals):
    times = [start]
    for interval in intervals:
        times.append(times[-1] + int(round(interval)))
    return times


def geometric(first, last, count):
    ratio = (last / first) ** (1 / (count - 1))
    return [first * ratio ** i for i in range(count)]


def frames_for(end, generator, restarts):
    """Frame strobes with a little jitter; the count restarts at 0 on the first frame
    that starts after each restart, as the handover does."""
    frames = []
    count = 5000
    n = 0
    origin = 1234.5
    waiting = sorted(restarts)
    while True:
        frame_time = int(origin + n * FRAME_PERIOD) + generator.choice((0, 0, 1))
        if frame_time + 1 > end:
            break
        while waiting and frame_time >= waiting[0]:
            waiting.pop(0)
            count = 0
        frames.append((frame_time + 1, frame_time, count))
        count += 1
        n += 1
    return frames


def scenarios():
    generator = random.Random(7)
    cases = {}
    resets = {}
    frames = {}
    single = [(RESTART, None)]

    # steady shaft, S = 0, with a second tach of another speed on the next pin
    edges = edges_from_intervals(2000, [8000] * 60)
    noise = edges_from_intervals(3100, [7100] * 60)
    cases["steady"] = (solver.Config(stages=0, spacing=64, pulses=4, tach_select=0,
                                     adc_latency=0, timeout=200000, slope_floor=1 << 20),
                       [edges, noise, [], []], single, 500000)

    # accelerating shaft, S = 2, ADC latency 300 cycles
    intervals = geometric(14000, 5000, 70)
    edges = edges_from_intervals(1500, intervals)
    cases["accelerating"] = (solver.Config(stages=2, spacing=32, pulses=2, tach_select=1,
                                           adc_latency=300, timeout=200000, slope_floor=1 << 20),
                             [[], edges, edges_from_intervals(900, [9000] * 50), []], single, 650000)

    # braking shaft, S = 3, ADC latency 1000 cycles, 16 instants per interval
    intervals = geometric(5000, 16000, 70)
    edges = edges_from_intervals(2500, intervals)
    cases["braking"] = (solver.Config(stages=3, spacing=128, pulses=8, tach_select=2,
                                      adc_latency=1000, timeout=300000, slope_floor=1 << 20),
                        [[], [], edges, []], single, edges[-1] + 30000)

    # stopping tach: braking by 10 % a pulse, then the pulses end; instants must hold and
    # tach_loss must rise
    intervals = geometric(6000, 6000 * 1.1 ** 25, 26)
    edges = edges_from_intervals(2200, intervals)
    cases["stopping"] = (solver.Config(stages=1, spacing=48, pulses=3, tach_select=3,
                                       adc_latency=64, timeout=150000, slope_floor=1 << 24),
                         [[], [], [], edges], single, edges[-1] + 400000)

    # braking cubic that peaks: intervals 10, 11 and 15 units, then a gap of 30 and a
    # steady run, with jitter on every edge
    intervals = [10000] * 6 + [11000, 15000, 30000] + [12000] * 20
    edges = edges_from_intervals(2000, intervals)
    edges = [edges[0]] + [t + generator.randint(-3, 3) for t in edges[1:]]
    cases["peak"] = (solver.Config(stages=0, spacing=16, pulses=1, tach_select=0,
                                   adc_latency=200, timeout=100000, slope_floor=1 << 18),
                     [edges, [], [], []], single, edges[-1] + 20000)

    # dense wheel at S = 6: 60 pulses and 64 instants a revolution
    intervals = geometric(3000, 2600, 1100)
    edges = edges_from_intervals(1700, intervals)
    cases["dense"] = (solver.Config(stages=6, spacing=64, pulses=60, tach_select=0,
                                    adc_latency=2000, timeout=100000, slope_floor=1 << 20),
                      [edges, [], [], []], single, edges[-1])

    # steps faster than the solver: 100 instants per pulse of 9000 cycles
    edges = edges_from_intervals(2000, [9000] * 40)
    cases["overload"] = (solver.Config(stages=0, spacing=100, pulses=1, tach_select=0,
                                       adc_latency=0, timeout=0, slope_floor=0),
                         [edges, [], [], []], single, edges[-1])

    # slow shaft: intervals near 2^17 cycles, so time is kept in units of 2^17 cycles
    intervals = geometric(120000, 150000, 30)
    edges = edges_from_intervals(5000, intervals)
    cases["slow"] = (solver.Config(stages=2, spacing=64, pulses=1, tach_select=2,
                                   adc_latency=700, timeout=400000, slope_floor=1 << 12),
                     [[], [], edges, []], single, edges[-1] + 50000)

    # restart in mid-run (ADC resync), a stop and a new start, then a datapath reset in
    # mid-run with a new start in the first cycle after it
    edges = edges_from_intervals(2000, geometric(7000, 9000, 90))
    windows = [(RESTART, None), (250013, 420007), (470003, 560011), (560030, None)]
    cases["restarts"] = (solver.Config(stages=1, spacing=32, pulses=2, tach_select=1,
                                       adc_latency=100, timeout=60000, slope_floor=1 << 20),
                         [[], edges, [], []], windows, edges[-1])
    resets["restarts"] = [(560011, 560030)]

    # Chip run phase63: a steady wheel of 1955 cycles at S = 0 whose instants, 488.75 cycles
    # apart, fall on the cycles of the frame takes. The frames are taken every 128 ADC_DCLK
    # periods of 38,145 ps on the 10 ns core clock. The handover raises the strobe in the
    # cycle after the take whose now is the frame time, so a step due in the take cycle is
    # mapped through the frame before.
    edges = edges_from_intervals(3480, [1955] * 101)
    takes = [45559 + (2720 + 4882560 * n) // 10000 for n in range(175)]
    frames["phase63"] = [(take + 1, take, n) for n, take in enumerate(takes)]
    cases["phase63"] = (solver.Config(stages=0, spacing=8, pulses=2, tach_select=0,
                                      adc_latency=0, timeout=1000000, slope_floor=0),
                        [edges, [], [], []], [(45377, 130555)], 131000)

    # steady shaft at S = 0 with whole-cycle frames, for the check of results against sines at
    # the solved times
    edges = edges_from_intervals(2000, [20000] * 26)
    takes = [30100 + 488 * n for n in range(1000)]
    frames["centre"] = [(take + 1, take, n) for n, take in enumerate(takes)]
    cases["centre"] = (solver.Config(stages=0, spacing=16, pulses=1, tach_select=0,
                                     adc_latency=0, timeout=0, slope_floor=0),
                       [edges, [], [], []], single, takes[-1])

    # ADC latency of 6.5 steady intervals, and the same shaft and samples without latency: the
    # frames arrive 65,535 cycles later, so every instant must be the same, 65,535 cycles later
    edges = edges_from_intervals(2000, [10000] * 60)
    frames["latency_zero"] = frames_for(edges[-1], generator, [RESTART])
    cases["latency_zero"] = (solver.Config(stages=0, spacing=8, pulses=1, tach_select=0,
                                           adc_latency=0, timeout=0, slope_floor=0),
                             [edges, [], [], []], single, edges[-1])
    frames["latency"] = [(strobe + LONG_LATENCY, take + LONG_LATENCY, count)
                         for strobe, take, count in frames["latency_zero"]]
    cases["latency"] = (solver.Config(stages=0, spacing=8, pulses=1, tach_select=0,
                                      adc_latency=LONG_LATENCY, timeout=0, slope_floor=0),
                        [edges, [], [], []], single, edges[-1] + LONG_LATENCY)

    # the longest latency with 34 steps a pulse and every fifth interval at 0.68 of the others
    intervals = [6286 if index % 5 == 4 else 9244 for index in range(36)]
    edges = edges_from_intervals(2000, intervals)
    cases["latency_uneven"] = (solver.Config(stages=0, spacing=34, pulses=1, tach_select=0,
                                             adc_latency=LONG_LATENCY, timeout=0, slope_floor=0),
                               [edges, [], [], []], single, edges[-1] + LONG_LATENCY)

    # more than 64 edges within the longest latency: the edge queue discards the edges that find
    # it full, and the fit holds the steps until four good edges have passed it
    edges = edges_from_intervals(2000, [10000] * 6 + [600] * 120 + [10000] * 24)
    cases["queue_full"] = (solver.Config(stages=0, spacing=8, pulses=1, tach_select=0,
                                         adc_latency=LONG_LATENCY, timeout=0, slope_floor=0),
                           [edges, [], [], []], single, edges[-1] + LONG_LATENCY)
    return cases, resets, frames, generator


def reference_error(result, frames, windows, config):
    """Largest distance in rows between an emitted instant and the exact cubic root,
    mapped through a straight line fitted to the frames of its run."""
    worst = 0.0
    lines = {}
    for start, _ in windows:
        following = [s for s, _ in windows if s > start]
        limit = following[0] if following else 10 ** 12
        used = [f for f in frames if start < f[0] <= limit]
        used = used[next(i for i, f in enumerate(used) if f[2] == 0):]
        lines[start] = solver.frame_line(used)
    for (emit, row, phase, fraction), (_, times, target, _) in zip(result.instants, result.details):
        line = lines[max(s for s, _ in windows if s < emit)]
        step = 3 + float(target)
        exact = solver.cubic_time(list(times), step, times[3] + float(target) * (times[3] - times[2]))
        reference = solver.reference_row(exact, line, config.stages, config.adc_latency)
        measured = row - 64 + (phase * 1024 + fraction + solver.HALF_INDEX) / 65536
        worst = max(worst, abs(measured - reference))
    return worst


def check_properties(name, result, config, edges):
    """Model-level rules: nothing is emitted before its time plus the latency and one cycle,
    nothing lies beyond the newest edge by more than 1.5 last intervals, and in the latency
    cases every step from the first instant to the last gives one."""
    for emit, times, _, time_q8 in result.details:
        time = time_q8 / 256
        # The queue case's short intervals lie outside the supported range, so the solver falls
        # behind its steps there and pushes some out before they are due.
        if emit < time + config.adc_latency + 1 and name != "queue_full":
            print(f"{name}: instant emitted at {emit} before its time {time:.1f} plus latency")
            return False
        if time > times[3] + 1.5 * (times[3] - times[2]) + 1:
            print(f"{name}: instant at {time:.1f} beyond the hold limit")
            return False
    if name.startswith("latency"):
        chosen = edges[config.tach_select]
        angles = [chosen.index(times[3]) + target for _, times, target, _ in result.details]
        step = Fraction(config.pulses, config.spacing)
        if len(angles) < 300 or any(later - earlier != step for earlier, later in zip(angles, angles[1:])):
            print(f"{name}: a step is missing")
            return False
    return True


def discarded_edges(config, edges, windows):
    """Stamps of the chosen tach that the edge queue discards in each run."""
    starts = [start for start, _ in windows]
    discarded = []
    for index, start in enumerate(starts):
        limit = starts[index + 1] if index + 1 < len(starts) else None
        stamps = sorted(t for t in edges[config.tach_select] if t > start and (limit is None or t <= limit))
        kept = set(solver.queued_edges(stamps, config.adc_latency))
        discarded += [t for t in stamps if t not in kept]
    return discarded


def main():
    cases, resets, fixed_frames, generator = scenarios()
    out = ROOT / "tests" / "cases"
    status = 0
    for name, (config, edges, windows, end) in cases.items():
        frames = fixed_frames.get(name)
        if frames is None:
            frames = frames_for(end, generator, [start for start, _ in windows])
        result = solver.run_windows(config, edges, frames, windows, end)
        error = reference_error(result, frames, windows, config)
        lines = [f"# generated by tests/unit/solver/generate.py from model/solver.py, case {name}"]
        lines.append(f"C {config.stages} {config.spacing} {config.pulses} {config.tach_select} "
                     f"{config.adc_latency} {config.timeout} {config.slope_floor} {end}")
        for start, stop in windows:
            lines.append(f"R {start}")
            # a datapath reset lowers run itself
            if stop is not None and stop not in [first for first, _ in resets.get(name, [])]:
                lines.append(f"S {stop}")
        for first, last in resets.get(name, []):
            lines.append(f"D {first} {last}")
        pins = []
        for pin, times in enumerate(edges):
            for t in times:
                pins.append((t - 2, pin, 1))
                pins.append((t - 2 + PULSE_WIDTH, pin, 0))
        for cycle, pin, level in sorted(pins):
            lines.append(f"P {cycle} {pin} {level}")
        for strobe, frame_time, count in frames:
            lines.append(f"F {strobe} {frame_time} {count}")
        for emit, row, phase, fraction in result.instants:
            lines.append(f"X {emit} {row} {phase} {fraction}")
        for rise in result.tach_loss:
            lines.append(f"L {rise}")
        for stamp in discarded_edges(config, edges, windows):
            lines.append(f"Q {stamp}")
        for first, last in result.held:
            lines.append(f"H {first} {last}")
        (out / f"solver_{name}.txt").write_text("\n".join(lines) + "\n")
        held = sum(last - first + 1 for first, last in result.held)
        print(f"{name}: {len(result.instants)} instants, {len(result.dropped)} dropped, "
              f"{len(result.fits)} fits, {held} held cycles, {len(result.tach_loss)} tach losses, "
              f"largest error {error:.5f} rows")
        if not check_properties(name, result, config, edges):
            status = 1
        if result.instants and error > 0.01:
            print(f"{name}: fixed-point error above 0.01 rows")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
