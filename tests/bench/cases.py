#!/usr/bin/env python3
"""Chip bench cases kept beside the chip model's own, built and written by the model's code."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import chip  # noqa: E402
import datapath  # noqa: E402

RESIDUE_INSTANTS = 6


def build_residue(images, plan):
    """Steps of a third of a tach interval (PULSES 1, SPACING 3). The step's Q15.24 part is short
    of a third, and the residue modulo SPACING carries one unit into every third step."""
    purpose = "steps of a third of a tach interval, whose residue carries into every third step"
    run, case = chip.standard_run("residue", purpose, images, 120000, interval=1955, pulses=1, spacing=3, seed=30)
    chip.start(run, chip.core_edge_after(case.time_ps) + 100)
    if plan is None:
        return chip.epilogue(run, 100000)
    return chip.epilogue(run, plan["end"])


def case_residue(images):
    probe = chip.probe_issues(build_residue, images)
    interval = (probe.issues[-1] - probe.issues[0]) // (len(probe.issues) - 1)
    run = build_residue(images, {"end": probe.issues[0] + RESIDUE_INSTANTS * interval + 3000})
    if len(run.issues) < RESIDUE_INSTANTS:
        raise RuntimeError("residue: only %d instants issued" % len(run.issues))
    return run


LATENCY_HORIZON = 400000


def build_latency(name, latency, interval, spacing, plan):
    """A steady tach with one pulse a revolution and an ADC latency of more than three intervals.
    Every step must give a frame, with nothing held or dropped."""
    purpose = "ADC latency of %d cycles, %d steps a tach interval of %d cycles" % (latency, spacing, interval)
    extra = [(chip.REG_ADC_LATENCY, latency)]
    run, case = chip.standard_run(name, purpose, images_of(plan), LATENCY_HORIZON, interval=interval,
                                  pulses=1, spacing=spacing, seed=31, extra=extra)
    chip.start(run, chip.core_edge_after(case.time_ps) + 100)
    if "reads" not in plan:
        return chip.epilogue(run, LATENCY_HORIZON)
    case.at(chip.packet_at(run, plan["reads"], 2))
    run.read(chip.REG_STATUS)
    run.read(chip.REG_DROPPED)
    run.read(chip.REG_INSTANTS)
    return chip.epilogue(run, chip.core_edge_after(case.time_ps) + 1000)


def images_of(plan):
    return plan["images"]


def case_latency(name, latency, interval=10000, spacing=8):
    def build(images):
        # The case expects no drop, so its instant rate must lie inside the queue's bound.
        rate = 100e6 * spacing / interval
        bound = datapath.rate_bound(0)
        if rate >= bound:
            raise RuntimeError("%s: %.0f instants a second is beyond the queue's bound of %.0f" % (name, rate, bound))
        probe = build_latency(name, latency, interval, spacing, {"images": images})
        run = build_latency(name, latency, interval, spacing, {"images": images, "reads": probe.issues[-1] + 2000})

        # Every step from the first one sent to the stop gives one frame, except those whose
        # oldest tap row is unsettled and those whose rows are still unwritten at the stop. At
        # nearly one instant per 264 cycles the last two written ones may still wait at the stop.
        instants = run.solver_outcome.instants
        times = [time_q8 / 256 for _, _, _, time_q8 in run.solver_outcome.details]
        step = interval / spacing
        gaps = [later - earlier for earlier, later in zip(times, times[1:])]
        written = run.row_count_at(run.interval[1])
        written_early = run.row_count_at(run.interval[1] - 2 * datapath.INSTANT_CYCLES)
        most = sum(1 for _, row, _, _ in instants if 143 <= row < written)
        least = sum(1 for _, row, _, _ in instants if 143 <= row < written_early)
        if not least <= len(run.issues) <= most or least < 80 or run.sequencer.dropped:
            raise RuntimeError("%s: %d steps sent, %d issued of %d to %d expected, %d dropped"
                               % (name, len(instants), len(run.issues), least, most, run.sequencer.dropped))
        if any(abs(gap - step) > 2 for gap in gaps):
            raise RuntimeError("%s: a step is missing between solved times" % name)
        return run
    return build


# Restarts and resets that meet an instant
# These cases place a CONTROL write on one exact cycle, so their model uses the bench's decode latency. The host's
# bytes are captured only at every other CORE_CLK rise, so a write's effect, and the restart of an ADC reset 36
# cycles later, can land only on cycles of one parity.

RESTART_INTERVAL = 2112
RESTART_HORIZON = 300000
RESTART_PARITY = (chip.BENCH_DECODE_LATENCY + chip.COMMAND_RESET_CYCLES + chip.RESYNC_LATENCY) % 2
RESTART_BURST = 24          # cycles from a slot's take to the end of its sample burst, with a margin


def random_word(generator):
    """Bank word of two taps, each coefficient and next-phase difference within +-2^11."""
    word = 0
    for _ in range(4):
        word = (word << 16) | (generator.randrange(-2048, 2048) & 0xFFFF)
    return word


def stored_phase(phase):
    return phase if phase < 32 else 62 - phase if phase < 63 else 0


def build_restart_run(name, purpose, images, spacing, seed, random_phase=None):
    """A run at S = 0 on random samples with a steady tach of 2,112 cycles an interval and one pulse a
    revolution, so eight steps give one every 264 cycles (dense) and four one every 528. The words of
    `random_phase`, a stored phase, are loaded with random values after the bank."""
    case = chip.Case(name, purpose)
    run = chip.Chip(case, chip.ADC_START_EDGE, chip.random_table(1024, seed))
    run.decode_latency = chip.BENCH_DECODE_LATENCY
    run.tach(0, chip.grid_edges(3000, RESTART_INTERVAL, RESTART_HORIZON // RESTART_INTERVAL))
    chip.prologue(run, images, [(chip.REG_STAGES, 0), (chip.REG_SPACING, spacing), (chip.REG_PULSES, 1),
                                (chip.REG_TACH_TIMEOUT, 1000000)])
    if random_phase is not None:
        generator = random.Random(seed)
        for sram in (0, 1):
            for index in range(32):
                run.coef_load(sram, 32 * random_phase + index, random_word(generator))
    chip.start(run, chip.core_edge_after(case.time_ps) + 100)
    return run, case


def restart_possible(run, restart):
    """True when an ADC reset can restart the run in cycle `restart`. The cycle must have the host's parity,
    and the ADC side must leave the reset clear of a frame start, so that the new run's first frame is
    certain. The reset must also meet neither the take of a frame's last slot before the restart nor the
    burst that carries it to the copies, because the model still gives such a frame its row while the chip
    loses the slot."""
    command = restart - chip.COMMAND_RESET_CYCLES - chip.RESYNC_LATENCY
    release = chip.adc_edge_after(chip.core_edge_time(command + chip.COMMAND_RESET_CYCLES)) + 1
    frame = run.adc.first_frame_after(chip.core_edge_time(command) - 2 * chip.FRAME_BITS * chip.ADC_PERIOD_PS)
    lost = any(command - RESTART_BURST <= run.adc.take_cycle(frame + k, 3) <= restart + 3 for k in range(4))
    return (restart % 2 == RESTART_PARITY and not lost
            and (release - run.adc.starts[-1]) % chip.FRAME_BITS in range(4, chip.FRAME_BITS - 4))


def adc_reset_restart(run, restart):
    """CONTROL = 3 (ADC reset, run kept) whose restart lands in cycle `restart`. Returns the write's cycle."""
    command = restart - chip.COMMAND_RESET_CYCLES - chip.RESYNC_LATENCY
    edge = chip.packet_at(run, command)
    if not restart_possible(run, restart) or chip.effect_of_packet(run.case, edge, 6, run.decode_latency) != command:
        raise RuntimeError("%s: no ADC reset gives a restart in cycle %d" % (run.case.name, restart))
    run.case.at(edge)
    return run.write(chip.REG_CONTROL, 3)


def landed(run, restart, issue=None):
    if restart not in run.restarts or (issue is not None and issue not in run.issues):
        raise RuntimeError("%s: the restart is not in cycle %d or the instant not at %s"
                           % (run.case.name, restart, issue))


def frame_numbers(run):
    return [word & 0xFFF for _, _, entries in run.case.segments for kind, word, _ in entries if kind == 2]


def settle_cycles(probe):
    return probe.issues[0] - probe.restarts[0]


def build_restart_taps(images, plan):
    """A dense run whose ADC reset restarts it while an instant reads its taps, a quarter of the way
    through them. That instant's results must come out as without the restart."""
    run, case = build_restart_run("restart_taps", "ADC reset whose restart meets an instant's tap reads", images,
                                  8, 41, random_phase=plan["random_phase"])
    if "restart" not in plan:
        return chip.epilogue(run, 130000)
    adc_reset_restart(run, plan["restart"])
    return chip.epilogue(run, plan["restart"] + 3000)


def case_restart_taps(images):
    probe = build_restart_taps(images, {"random_phase": 0})
    index = 4
    issue = probe.issues[index]
    restart = [cycle for cycle in range(issue + chip.TAP_CYCLES // 4, issue + chip.TAP_CYCLES * 3 // 4)
               if restart_possible(probe, cycle)][0]
    phase = probe.issue_details[index][2]
    run = build_restart_taps(images, {"random_phase": stored_phase(phase), "restart": restart})

    # the restart falls well inside the tap cycles of that instant, its last before the restart
    landed(run, restart, issue)
    if not issue + 16 <= restart <= issue + chip.TAP_CYCLES - 16 or run.issues.index(issue) != index:
        raise RuntimeError("restart_taps: restart at %d is not inside the taps of the instant at %d" % (restart, issue))
    if len([start for start in run.issues if start < restart]) != index + 1:
        raise RuntimeError("restart_taps: the instant at %d is not the last before the restart" % issue)
    return run


def build_restart_issue(images, plan):
    """An ADC reset whose restart lands in the issue_valid cycle of an instant. That instant is sent with
    its number of the old run, the new run's frames number from 0, and INSTANTS counts only the new run."""
    run, case = build_restart_run("restart_issue", "ADC reset whose restart lands in an issue_valid cycle", images,
                                  8, 42)
    if "restart" not in plan:
        return chip.epilogue(run, 140000)
    adc_reset_restart(run, plan["restart"])
    case.at(chip.packet_at(run, plan["restart"] + 1000, 2))
    run.read(chip.REG_INSTANTS)
    return chip.epilogue(run, plan["end"], tail=final_counts)


def final_counts(run):
    for register in (chip.REG_INSTANTS, chip.REG_DROPPED, chip.REG_STATUS):
        run.read(register)


def case_restart_issue(images):
    probe = build_restart_issue(images, {})
    issue = [start for start in probe.issues[3:] if restart_possible(probe, start - 1)][0]
    restart = issue - 1
    index = probe.issues.index(issue)
    plan = {"restart": restart, "end": restart + settle_cycles(probe) + 6 * 264 + 3000}
    run = build_restart_issue(images, plan)

    # issue_valid is high in the cycle before instant_start
    landed(run, restart, issue)
    later = len(run.issues) - index - 1
    if later < 4 or frame_numbers(run) != list(range(index + 1)) + list(range(later)):
        raise RuntimeError("restart_issue: frames numbered %s" % frame_numbers(run))
    return run


def build_restart_row(images, plan):
    """A dense run whose ADC reset restarts it two cycles after an issue decision, in the cycle before
    every copy reports a row finished once the previous instant's tap reads let its writes through. The
    new run's rows count from its own first row, and every frame is exact. The first instant of the new
    run has random coefficients, so that its newest tap row counts."""
    run, case = build_restart_run("restart_row", "ADC reset whose restart meets row advances of the old run",
                                  images, 8, 43, random_phase=plan["random_phase"])
    if "restart" not in plan:
        return chip.epilogue(run, 160000)
    adc_reset_restart(run, plan["restart"])
    return chip.epilogue(run, plan["end"])


def case_restart_row(images):
    probe = build_restart_row(images, {"random_phase": 0})
    advances = dict(probe.advances)
    every = (1 << chip.GROUPS) - 1
    decisions = [decision for decision in probe.decisions if decision > probe.issues[3]
                 and advances.get(decision + 3) == every and restart_possible(probe, decision + 2)]
    if not decisions:
        raise RuntimeError("restart_row: no decision with every copy's row advance three cycles later")
    decision = decisions[0]
    restart = decision + 2
    plan = {"random_phase": 0, "restart": restart, "end": restart + settle_cycles(probe) + 8 * 264 + 3000}
    run = build_restart_row(images, plan)
    plan["random_phase"] = stored_phase([phase for start, _, phase, _ in run.issue_details if start > restart][0])
    run = build_restart_row(images, plan)

    # the model drops the advances that cross the restart, so they are checked in the probe
    landed(run, restart)
    before = [advance for advance in probe.advances if advance[0] <= restart]
    if decision not in run.decisions or [advance for advance in run.advances if advance[0] <= restart] != before:
        raise RuntimeError("restart_row: the run differs from its probe before the restart")
    later = [start for start in run.issues if start > restart]
    if len(later) < 6:
        raise RuntimeError("restart_row: only %d instants in the new run" % len(later))
    return run


def build_readback_reset(images, plan):
    """A READ of ID accepted while a result frame is on TX, then at once a datapath reset, which cuts the
    frame. Once the run has stopped, a COEF_READ with a datapath reset right behind it. Each response
    must be sent whole once its reset has ended."""
    run, case = build_restart_run("readback_reset", "READ and COEF_READ each met at once by a datapath reset",
                                  images, 4, 44)
    if "read" not in plan:
        return chip.epilogue(run, 140000)
    case.at(chip.packet_at(run, plan["read"], 2))
    run.send(chip.packet_read(chip.REG_ID), "read", chip.REG_ID, idle=0)
    command = run.write(chip.REG_CONTROL, 4)
    case.at(command + 100)
    run.resync()
    case.at(command + 400)
    run.send(chip.packet_coef_read(0, 5), "coef_read", 0, 5, idle=0)
    run.write(chip.REG_CONTROL, 4)
    case.at(chip.core_edge_after(case.time_ps) + 300)
    run.read(chip.REG_STATUS)
    return chip.epilogue(run, chip.core_edge_after(case.time_ps) + 1000)


def case_readback_reset(images):
    probe = build_readback_reset(images, {})
    issue = probe.issues[3]
    run = build_readback_reset(images, {"read": issue + chip.TX_FRAME_START[1] + 4})

    # The READ finds the frame complete or on TX, and the reset lands while it is still on TX. The
    # COEF_READ's reset follows by the WRITE's six bytes alone, which is less than its response needs.
    read, coef_read = [cycle for cycle, _, kind, _ in sorted(run.actions) if kind in ("read", "coef_read")][:2]
    reset, second = [cycle for cycle, _, kind, data in sorted(run.actions)
                     if kind == "write" and data == (chip.REG_CONTROL, 4)]
    if issue not in run.issues or read < issue + chip.TX_FRAME_START[1] \
            or reset + 8 > issue + chip.TX_FRAME_START[0] + chip.TX_FRAME_CYCLES:
        raise RuntimeError("readback_reset: READ at %d and reset at %d miss the frame of the instant at %d"
                           % (read, reset, issue))
    if second - coef_read != 12:
        raise RuntimeError("readback_reset: the reset follows the COEF_READ by %d cycles" % (second - coef_read))
    return run


# Read-back responses met by a datapath reset in their last slots
# The decoder serves the WRITE only once the link has accepted the request before it, so a COEF_READ alone meets
# its reset in the slot before its last at the earliest, and a READ alone has gone out before it. A response queued
# behind another one starts an odd number of cycles after the first, which puts its slots in the other phase of
# TX_CLK.

READBACK_ORDERS = (("read",), ("coef_read",), ("read", "read"), ("coef_read", "read"), ("coef_read", "coef_read"))
READBACK_DELAYS = 12        # AT offsets after the last request byte, 0 to 5 idle HOST_CLK cycles before the WRITE


def build_readback_reset_last(images, plan):
    """READ and COEF_READ on an idle chip, each alone and queued behind a response, then WRITE CONTROL = 4
    0 to 11 core cycles after the last request byte. The reset meets the response in its last slots, before, at
    and after the TX_CLK fall that takes its last word. A response whose last word was on TX_D at a TX_CLK rise
    must not be sent again, and one that the reset cut must be sent again whole."""
    case = chip.Case("readback_reset_last", "READ and COEF_READ met by a datapath reset in their last slots")
    run = chip.Chip(case, chip.ADC_START_EDGE, chip.random_table(16, 45))
    run.decode_latency = chip.BENCH_DECODE_LATENCY
    chip.prologue(run, images, [])
    edge = chip.core_edge_after(case.time_ps) + 200
    trial = 0
    for order in READBACK_ORDERS:
        for delay in range(READBACK_DELAYS):
            case.at(edge)
            for kind in order:
                if kind == "read":
                    run.send(chip.packet_read(chip.REG_ID), "read", chip.REG_ID, idle=0)
                else:
                    sram, address = trial % 2, (37 * trial) % 256
                    run.send(chip.packet_coef_read(sram, address), "coef_read", sram, address, idle=0)
                trial += 1
            last_byte = case.time_ps
            case.at(chip.core_edge_after(last_byte) + delay)
            plan["idle"].append((case.next_host_fall() - last_byte) // chip.HOST_PERIOD_PS - 1)
            command = run.write(chip.REG_CONTROL, 4)
            edge = command + 200
    return chip.epilogue(run, edge + 200)


def case_readback_reset_last(images):
    plan = {"idle": []}
    run = build_readback_reset_last(images, plan)

    # every order meets its WRITE after 0 to 5 idle HOST_CLK cycles, each at two delays
    expected = sorted(list(range(READBACK_DELAYS // 2)) * 2)
    for index in range(len(READBACK_ORDERS)):
        idle = plan["idle"][index * READBACK_DELAYS:(index + 1) * READBACK_DELAYS]
        if sorted(idle) != expected:
            raise RuntimeError("readback_reset_last: idle HOST_CLK cycles before the WRITEs %s" % idle)
    requests = sum(1 for _, _, kind, _ in run.actions if kind in ("read", "coef_read"))
    if sum(1 for kind, _, _ in run.case.reads if kind == 2) != requests:
        raise RuntimeError("readback_reset_last: %d responses expected for %d requests"
                           % (sum(1 for kind, _, _ in run.case.reads if kind == 2), requests))
    return run


CASES = {"residue": case_residue, "latency_35000": case_latency("latency_35000", 35000),
         "latency_65535": case_latency("latency_65535", 65535),
         "latency_rate": case_latency("latency_rate", 58916, interval=10800, spacing=40),
         "restart_taps": case_restart_taps, "restart_issue": case_restart_issue, "restart_row": case_restart_row,
         "readback_reset": case_readback_reset, "readback_reset_last": case_readback_reset_last}
SHORT_BANK = {"residue": set(), "latency_35000": set(), "latency_65535": set(), "latency_rate": set(),
              "readback_reset_last": set()}


# File titles
def retitle(name):
    for suffix in ("script", "tach", "adc", "adcevents", "results", "reads"):
        path = os.path.join(chip.CASE_DIR, "%s.%s.hex" % (name, suffix))
        with open(path) as handle:
            lines = handle.readlines()
        lines[0] = lines[0].replace("Generated by model/chip.py", "Generated by tests/bench/cases.py with model/chip.py")
        with open(path, "w") as handle:
            handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Write these chip bench cases into tests/cases")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    chip.CASES.update(CASES)
    chip.SHORT_BANK.update(SHORT_BANK)
    images = datapath.default_images()
    for name in arguments.cases or sorted(CASES):
        run = chip.build_case(name, images)
        run.case.write()
        retitle(name)
        counts = ["%d-%d" % (minimum, maximum) for minimum, maximum, _ in run.case.segments]
        print("%s: frames by segment %s, end cycle %d" % (name, counts, run.end_cycle))


if __name__ == "__main__":
    main()
