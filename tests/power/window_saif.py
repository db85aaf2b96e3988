#!/usr/bin/env python3
"""Checks the replay's SAIF of one bench window and takes off the tracer's false first toggles.

usage: window_saif.py INPUT OUTPUT WINDOW_PS

The replay traces on window time, so DURATION must equal the window's length. The simulator's SAIF writer starts
every bit from 0, so a bit that is high at the window's start gets one toggle too many. That toggle comes off
every bit that stays high for the whole window. A bit that is high at the start and toggles later keeps its extra
toggle, at most one in the window. Only the chip's scope is kept.
"""

import re
import sys

ROOT = 'chip'
NET = re.compile(r'^(\s*\(\S+ \(T0 )(\d+)(\) \(T1 )(\d+)(\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC )(\d+)(\)\)\s*)$')


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    window = int(sys.argv[3])
    if window <= 0:
        raise SystemExit("window saif: window length %d ps" % window)
    durations = 0
    nets = 0
    corrected = 0
    depth = 0
    skipping = False
    with open(sys.argv[1]) as source, open(sys.argv[2], 'w') as output:
        for line in source:
            if depth == 1 and line.startswith(' (INSTANCE '):
                skipping = line.split()[1] != ROOT
            depth += line.count('(') - line.count('\\(') - line.count(')') + line.count('\\)')
            if skipping:
                if depth == 1:
                    skipping = False
                continue
            if line.startswith('(TIMESCALE') and line.strip() != '(TIMESCALE 1ps)':
                raise SystemExit("window saif: timescale is %s, 1ps expected" % line.strip())
            if line.startswith('(DURATION'):
                total = int(re.match(r'\(DURATION (\d+)\)', line).group(1))
                if total != window:
                    raise SystemExit("window saif: trace of %d ps for a window of %d ps" % (total, window))
                durations += 1
            elif '(T0 ' in line:
                match = NET.match(line)
                if not match:
                    raise SystemExit("window saif: cannot read %r" % line.strip())
                high = int(match.group(4))
                toggles = int(match.group(6))
                if high > window:
                    raise SystemExit("window saif: %s is high for longer than the window" % line.split()[0])
                if high == window and toggles == 1:
                    toggles = 0
                    corrected += 1
                line = '%s%d%s%d%s%d%s' % (match.group(1), window - high, match.group(3), high, match.group(5),
                                           toggles, match.group(7))
                nets += 1
            output.write(line)
    if durations != 1 or nets == 0:
        raise SystemExit("window saif: %d durations and %d nets in %s" % (durations, nets, sys.argv[1]))
    print("window saif: %d bits, %d high for the whole window" % (nets, corrected))


if __name__ == '__main__':
    main()
