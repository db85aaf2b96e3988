"""Bit-accurate and decision-accurate model of tach_timestamp, sample_timer and angle_solver."""

import bisect
from dataclasses import dataclass, field
from fractions import Fraction

# Fixed-point widths
VALUE_BITS = 32
FRACTION_BITS = 24
STEP_BITS = 40
TIME_BITS = 48
TIME_FRACTION = 8
REMAINDER_BITS = 33
QUOTIENT_BITS = 40
STREAM_BITS = 48
DIVISOR_BITS = 32
FRAME_INDEX_BITS = 26
WIDE_ROW_BITS = 20

# Rules
MIN_INTERVAL = 1024
NEWTON_ITERATIONS = 3
NEWTON_CLAMP = 1 << 23
CONVERGED = 64
SETTLED_FIRST_ROW = 79
HALF_INDEX = 512            # the prototype's centre lies 1/128 row after the tap grid
EARLY_FRAMES = 1 << 16
PERIOD_BLOCK = 1024
EDGE_QUEUE_DEPTH = 64

# Cycle latencies, counted from the idle cycle that takes the decision to the
# next idle cycle (map and emit: to the cycle in which solved_valid is high)
FIT_CYCLES = 276
SOLVE_CYCLES = 142
SOLVE_EARLY_CYCLES = 2
MAP_CYCLES = 47


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def mask(value, bits):
    return value & ((1 << bits) - 1)


def multiply_add(a, b, c=0):
    """Solver multiplier: signed 32 x 32, product shifted right by 24 (floor), plus c,
    kept to 32 bits."""
    product = (wrap(a, VALUE_BITS) * wrap(b, VALUE_BITS)) >> FRACTION_BITS
    return wrap(product + wrap(c, VALUE_BITS), VALUE_BITS)


def divide(start, stream, count, divisor):
    """Solver divider: restoring, one quotient bit a cycle, stream taken MSB first."""
    remainder = mask(start, REMAINDER_BITS)
    stream = mask(stream, STREAM_BITS)
    divisor = mask(divisor, DIVISOR_BITS)
    quotient = 0
    for _ in range(count):
        bit = stream >> (STREAM_BITS - 1)
        stream = mask(stream << 1, STREAM_BITS)
        trial = (remainder << 1) | bit
        if trial >= divisor:
            remainder = mask(trial - divisor, REMAINDER_BITS)
            quotient = mask((quotient << 1) | 1, QUOTIENT_BITS)
        else:
            remainder = mask(trial, REMAINDER_BITS)
            quotient = mask(quotient << 1, QUOTIENT_BITS)
    return quotient, remainder


def ones_magnitude(value, bits):
    """Magnitude as the hardware takes it: a negative value is inverted, not negated."""
    return mask(~value, bits) if value < 0 else value


def signed_divide(numerator, divisor):
    """numerator (Q.24, signed 32 bits) x 2^24 / divisor. A negative numerator gives the
    inverted quotient of its inverted magnitude."""
    value = wrap(numerator, VALUE_BITS)
    magnitude = ones_magnitude(value, VALUE_BITS)
    quotient, _ = divide(magnitude >> 8, mask(magnitude, 8) << 40, 32, divisor)
    return wrap(~quotient if value < 0 else quotient, VALUE_BITS)


def bit_length(value):
    return value.bit_length()


@dataclass
class Config:
    stages: int = 0
    spacing: int = 64
    pulses: int = 4
    tach_select: int = 0
    adc_latency: int = 0
    timeout: int = 0
    slope_floor: int = 0


@dataclass
class Fit:
    times: tuple
    valid: bool
    newest: int
    intervals: tuple
    shift: int
    h3n: int
    coefficients: tuple
    hold_at: int
    step_whole: int
    step_residue: int


@dataclass
class Result:
    instants: list = field(default_factory=list)
    fits: list = field(default_factory=list)
    held: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    tach_loss: list = field(default_factory=list)
    details: list = field(default_factory=list)


def normalize(value, shift):
    """An interval in units of 2^shift cycles, Q.24."""
    return mask(value << (24 - shift) if shift <= 24 else value >> (shift - 24), VALUE_BITS)


def compute_fit(times, config):
    """Cubic through four edge times (oldest first), in the solver's fixed point."""
    e0, e1, e2, e3 = times
    raw = [mask(e1 - e0, TIME_BITS), mask(e2 - e1, TIME_BITS), mask(e3 - e2, TIME_BITS)]
    overflow = any(value >> 31 for value in raw)
    h1, h2, h3 = (mask(value, 32) for value in raw)
    shift = bit_length(h3)
    valid = (not overflow and h3 >= MIN_INTERVAL
             and 2 * h1 >= h3 and h1 <= 2 * h3 and 2 * h2 >= h3 and h2 <= 2 * h3
             and config.pulses != 0 and config.spacing != 0)
    h3n = normalize(h3, shift)
    h2n = normalize(h2, shift)
    h1n = normalize(h1, shift)
    sum32 = mask(h3n + h2n, VALUE_BITS)
    sum21 = mask(h2n + h1n, VALUE_BITS)
    sum321 = mask(h3n + h2n + h1n, VALUE_BITS)
    sum332 = mask(sum32 + h3n, VALUE_BITS)
    hold_time = mask(e3 + h3 + (h3 >> 1), TIME_BITS)
    hold_at = mask(hold_time + config.adc_latency + 1, TIME_BITS)

    # divided differences
    c1 = wrap(divide(1 << 16, 0, 32, h3n)[0], VALUE_BITS)
    b = wrap(divide(1 << 16, 0, 32, h2n)[0], VALUE_BITS)
    e = wrap(divide(1 << 16, 0, 32, h1n)[0], VALUE_BITS)
    c2 = signed_divide(c1 - b, sum32)
    d2 = signed_divide(b - e, sum21)
    c3 = signed_divide(c2 - d2, sum321)
    step_whole, step_residue = divide(0, config.pulses << 32, 40, config.spacing)

    # power form about the newest edge, where the other nodes lie at -h3n and -sum32
    a1 = multiply_add(c2, h3n, c1)
    a1 = multiply_add(c3, multiply_add(sum32, h3n), a1)
    a2 = multiply_add(c3, sum332, c2)
    c3x3 = multiply_add(c3, 2 << 24, c3)
    coefficients = (a1, a2, c3, wrap(a2 << 1, VALUE_BITS), c3x3)
    return Fit(tuple(times), valid, e3, (h1, h2, h3), shift, h3n, coefficients, hold_at,
               step_whole, mask(step_residue, 16))


def evaluate(fit, z, negative_target):
    """Residual u(z) - 3 - target and slope u'(z), both Q.24."""
    a1, a2, a3, a2x2, a3x3 = fit.coefficients
    s1 = multiply_add(a3, z, a2)
    ds1 = multiply_add(a3x3, z, a2x2)
    s2 = multiply_add(s1, z, a1)
    slope = multiply_add(ds1, z, a1)
    error = multiply_add(s2, z, negative_target)
    return error, slope


def solve(fit, target, config):
    """Newton solve of u(z) = 3 + target. Returns ('held'|'skip'|'ready', time_q8, due_at)."""
    if not fit.valid or target >= 2 << 24:
        return "held", None, None
    if target < -(3 << 24):
        return "skip", None, None
    negative_target = multiply_add(target, -(1 << 24))
    z = multiply_add(target, fit.h3n)
    for _ in range(NEWTON_ITERATIONS):
        error, slope = evaluate(fit, z, negative_target)
        magnitude = ones_magnitude(error, VALUE_BITS)
        if error == 0:
            step = 0
        elif slope <= 0 or 2 * magnitude >= slope:
            step = NEWTON_CLAMP
        else:
            step = divide(magnitude, 0, 24, slope)[0]
        z = wrap(z + step if error < 0 else z - step, VALUE_BITS)
    error, slope = evaluate(fit, z, negative_target)
    limit = fit.h3n + (fit.h3n >> 1)
    floor_scaled = mask(config.slope_floor, 32) << fit.shift
    if (z > limit or slope <= 0 or (slope << 16) < floor_scaled
            or ones_magnitude(error, VALUE_BITS) > CONVERGED):
        return "held", None, None
    offset = z << (fit.shift - 16) if fit.shift >= 16 else z >> (16 - fit.shift)
    time_q8 = mask((fit.newest << TIME_FRACTION) + offset, TIME_BITS + TIME_FRACTION)
    due_at = mask((mask(time_q8 + 255, 56) >> TIME_FRACTION) + config.adc_latency + 1, TIME_BITS)
    return "ready", time_q8, due_at


@dataclass
class Map:
    visible: int
    valid: bool
    early: bool
    time: int
    frame: int
    period: int
    stages: int


def track_frames(frames, restart, config):
    """sample_timer: map snapshots after each frame strobe, visible the next cycle."""
    for strobe, frame_time, _ in frames:
        # The handover registers the stamp and the strobe together. A strobe in the take
        # cycle itself would move every anchor change one cycle early.
        if strobe != frame_time + 1:
            raise ValueError("frame stamped %d has its strobe in cycle %d, not %d"
                             % (frame_time, strobe, frame_time + 1))
    snapshots = []
    anchored = False
    index = 0
    origin = 0
    valid = False
    early = True
    period = 0
    for strobe, frame_time, count in frames:
        if strobe <= restart:
            continue
        if not anchored and count != 0:
            continue
        if not anchored:
            anchored = True
            index = 0
            origin = frame_time
            valid = False
            early = True
        else:
            index = mask(index + 1, FRAME_INDEX_BITS)
            power = index != 0 and index & (index - 1) == 0 and index <= PERIOD_BLOCK
            if power or (index & (PERIOD_BLOCK - 1)) == 0:
                span = mask(frame_time - origin, TIME_BITS)
                if power:
                    span <<= 10 - (index.bit_length() - 1)
                period = min(span, (1 << 20) - 1)
                valid = True
                if index & (PERIOD_BLOCK - 1) == 0:
                    origin = frame_time
            if index >= EARLY_FRAMES:
                early = False
        snapshots.append(Map(strobe + 1, valid, early,
                             mask(frame_time - config.adc_latency, TIME_BITS),
                             index, period, config.stages))
    return snapshots


def map_row(time_q8, snapshot):
    """Wide row, phase and fraction of a solved time, or None when it is dropped."""
    delta = time_q8 - (snapshot.time << TIME_FRACTION)
    magnitude = ones_magnitude(delta, 57)
    in_range = magnitude < (1 << 32)
    quotient, _ = divide(magnitude >> 16, mask(magnitude, 16) << 32, 40, snapshot.period)
    frames = -quotient - 1 if delta < 0 else quotient
    position = ((snapshot.frame - 4) << 22) + frames
    row_position = (position >> (snapshot.stages + 6)) + (4 << 16) - HALF_INDEX
    if not in_range or (snapshot.early and row_position < SETTLED_FIRST_ROW << 16):
        return None
    row = mask((row_position >> 16) + 64, WIDE_ROW_BITS)
    return row, (row_position >> 10) & 63, row_position & 1023


def queued_edges(stamps, latency):
    """Edges that pass the edge queue. An edge stamped T leaves it in cycle T + latency + 1, and an
    edge that finds 64 stamps waiting at the end of its cycle is discarded."""
    kept = []
    for stamp in stamps:
        waiting = sum(1 for earlier in kept[-EDGE_QUEUE_DEPTH:] if earlier + latency + 1 > stamp)
        if waiting < EDGE_QUEUE_DEPTH:
            kept.append(stamp)
    return kept


def run(config, edges, frames, restart, end):
    """Emitted instants of one run that starts (restart and run set) in cycle `restart`
    and lasts until cycle `end`, at which run falls or the next restart comes.

    edges: list per tach input of edge detection cycles (the `now` value recorded).
    frames: list of (strobe cycle, frame_time, frame_count), frame_count 0 at the first
    frame after the restart. frame_time is `now` in the take of slot 0 and the strobe is in
    the next cycle, frame_time + 1. Returns a Result with instants (emit cycle, wide row, phase,
    fraction), the cycles of dropped instants and the intervals in which held is high.
    """
    result = Result()
    chosen = queued_edges(sorted(t for t in edges[config.tach_select] if t > restart), config.adc_latency)
    arrival = [t + config.adc_latency + 1 for t in chosen]
    maps = track_frames(frames, restart, config)
    visible = [snapshot.visible for snapshot in maps]

    def map_at(cycle):
        index = bisect.bisect_right(visible, cycle)
        return maps[index - 1] if index else None

    def edges_upto(cycle):
        return bisect.bisect_right(arrival, cycle)

    cycle = restart + 1
    consumed = 0
    fitted = False
    fit = None
    target = 0
    residue = 0
    state = "none"
    time_q8 = None
    due_at = None
    held_from = None

    def close_held(last):
        nonlocal held_from
        if held_from is not None and held_from <= last:
            result.held.append((held_from, last))
        held_from = None

    while cycle <= end:
        pending = edges_upto(cycle - 2) - consumed
        count = edges_upto(cycle - 1)
        snapshot = map_at(cycle)
        mapped = snapshot is not None and snapshot.valid

        # a step that the refit would skip goes out first, with the current fit and anchor
        pushed = (pending > 0 and count >= 4 and fitted and fit.valid
                  and wrap(target - (min(pending, 15) << 24), STEP_BITS) < -(3 << 24)
                  and (state == "none" or (state == "ready" and mapped)))
        if pending > 0 and count >= 4 and not pushed:
            seen = edges_upto(cycle)
            new = min(seen - consumed, 15)
            consumed = seen
            if state == "held":
                close_held(min(cycle + 2, end))
            fit = compute_fit(chosen[seen - 4:seen], config)
            if fitted:
                target = wrap(target - (new << 24), STEP_BITS)
            else:
                target = 0
                residue = 0
            fitted = True
            result.fits.append((cycle, fit.valid))
            state = "none"
            cycle += FIT_CYCLES
            continue
        if not fitted:
            following = bisect.bisect_right(arrival, cycle - 2)
            if following >= len(arrival):
                break
            edge = arrival[following]
            cycle = edge + 1 if edge + 1 > cycle else edge + 2
            continue
        if state == "none":
            outcome, time_q8, due_at = solve(fit, target, config)
            early = not fit.valid or target >= 2 << 24 or outcome == "skip"
            if outcome == "skip":
                target, residue = advance(target, residue, fit, config)
            else:
                state = outcome
            cycle += SOLVE_EARLY_CYCLES if early else SOLVE_CYCLES
            if state == "held":
                held_from = max(cycle, fit.hold_at) + 1
            continue
        if state == "ready" and mapped and (cycle >= due_at or pushed):
            row = map_row(time_q8, map_at(cycle + 1))
            emit = cycle + MAP_CYCLES
            if emit > end:
                break
            if row is None:
                result.dropped.append(emit)
            else:
                result.instants.append((emit,) + row)
                exact = Fraction(target * config.spacing + residue, config.spacing << 24)
                result.details.append((emit, fit.times, exact, time_q8))
            target, residue = advance(target, residue, fit, config)
            state = "none"
            cycle += MAP_CYCLES
            continue

        # next cycle at which a decision can change
        candidates = []
        following = bisect.bisect_right(arrival, cycle - 2)
        if following < len(arrival):
            candidates.append(arrival[following] + 2)
        if state == "ready":
            candidates.append(due_at)
            index = bisect.bisect_right(visible, cycle)
            if index < len(visible):
                candidates.append(visible[index])
        candidates = [c for c in candidates if c > cycle]
        if not candidates:
            break
        cycle = min(candidates)
    if state == "held":
        close_held(end)
    return result


def run_windows(config, edges, frames, windows, end):
    """Several runs: windows is a list of (start, stop) cycles, stop None for no stop.
    A start raises restart and run; a stop lowers run. Returns one merged Result."""
    merged = Result()
    for index, (start, stop) in enumerate(windows):
        limit = end if stop is None else stop
        if index + 1 < len(windows):
            limit = min(limit, windows[index + 1][0])
        part = run(config, edges, frames, start, limit)
        merged.instants += part.instants
        merged.details += part.details
        merged.fits += part.fits
        merged.held += part.held
        merged.dropped += part.dropped
    merged.tach_loss = tach_loss(config, edges, [start for start, _ in windows], end)
    return merged


def tach_loss(config, edges, restarts, end):
    """Cycles in which tach_loss rises. The quiet count restarts after every edge of the
    chosen tach and every restart, and the flag rises timeout + 2 cycles after either."""
    if not config.timeout:
        return []
    events = sorted(set(edges[config.tach_select]) | set(restarts))
    rises = []
    for index, event in enumerate(events):
        rise = event + config.timeout + 2
        following = events[index + 1] if index + 1 < len(events) else end + 1
        if rise <= following and rise <= end:
            rises.append(rise)
    return rises


def advance(target, residue, fit, config):
    total = residue + fit.step_residue
    carry = 1 if total >= config.spacing else 0
    if carry:
        total -= config.spacing
    return wrap(target + fit.step_whole + carry, STEP_BITS), mask(total, 16)


# Float references

def cubic_time(times, step, guess):
    """Float reference: time at which the Lagrange cubic through (times[i], i) reaches
    `step` edges, by bisection within one last interval of `guess`."""
    base = times[3]
    nodes = [t - base for t in times]

    def angle(t):
        total = 0.0
        for i, ti in enumerate(nodes):
            term = float(i)
            for j, tj in enumerate(nodes):
                if j != i:
                    term *= (t - tj) / (ti - tj)
            total += term
        return total
    low = guess - base - (times[3] - times[2])
    high = guess - base + (times[3] - times[2])
    for _ in range(100):
        middle = (low + high) / 2
        if angle(middle) < step:
            low = middle
        else:
            high = middle
    return base + (low + high) / 2


def frame_line(frames):
    """Least-squares line frame_time = origin + period x n through a run's frames."""
    count = len(frames)
    mean_n = (count - 1) / 2
    mean_t = sum(f for _, f, _ in frames) / count
    slope = sum((n - mean_n) * (f - mean_t) for n, (_, f, _) in enumerate(frames))
    slope /= sum((n - mean_n) ** 2 for n in range(count))
    return mean_t - slope * mean_n, slope


def reference_row(time, line, stages, adc_latency):
    """Float row position of a time, from a frame line of frame_line()."""
    origin, period = line
    position = (time + adc_latency - origin) / period
    return (position - 4) / (1 << stages) + 4
