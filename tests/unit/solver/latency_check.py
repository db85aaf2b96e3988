#!/usr/bin/env python3
"""Compares the instants that the solver bench saw in a case without ADC latency and in the same
case with the frames arriving a latency later: every instant must be the same, exactly that much later."""

import argparse
import sys
from pathlib import Path


def read_latency(path):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "C":
            return int(words[5])
    raise ValueError(f"{path}: no configuration line")


def read_instants(path):
    instants = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}: unparsed line '{line}'")
        instants.append(tuple(int(word) for word in words))
    return instants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_case", help="case without latency")
    parser.add_argument("base_instants", help="instants of that case as the bench saw them")
    parser.add_argument("late_case", help="the same case with the frames a latency later")
    parser.add_argument("late_instants", help="instants of that case as the bench saw them")
    arguments = parser.parse_args()
    base_latency = read_latency(arguments.base_case)
    latency = read_latency(arguments.late_case) - base_latency
    base = read_instants(arguments.base_instants)
    late = read_instants(arguments.late_instants)
    if len(base) < 300:
        print(f"latency check: only {len(base)} instants without latency")
        return 1
    if len(late) != len(base):
        print(f"latency check: {len(late)} instants with latency {latency}, {len(base)} without")
        return 1
    for index, (early, shifted) in enumerate(zip(base, late)):
        if shifted[1:] != early[1:] or shifted[0] - early[0] != latency:
            print(f"latency check: instant {index} is {shifted}, expected {(early[0] + latency,) + early[1:]}")
            return 1
    print(f"latency check: {len(base)} instants, each the same and {latency} cycles later")
    return 0


if __name__ == "__main__":
    sys.exit(main())
