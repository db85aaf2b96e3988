#!/usr/bin/env python3
"""Writes the clock trunk plan's region table, both corners side by side, from the four clock trunk logs.

Usage: clock_trunk_table.py OUT.rst LOG [LOG ...]
"""
import os
import re
import subprocess
import sys
import textwrap

CORNERS = ("slow", "fast")

# Regions and their entry points, in table order
# A row whose name has a comma splits the region above it.
REGIONS = {
    "func": [
        ("CORE_CLK domain", "root mux"),
        ("u_group0", "copy clk pin"),
        ("u_group1", "copy clk pin"),
        ("u_group2", "copy clk pin"),
        ("u_group3", "copy clk pin"),
        ("solver", "solver_clk gate"),
        ("solver, direct", "solver_clk gate"),
        ("solver, local gates", "solver_clk gate"),
        ("instant sequencer", "none"),
        ("sequencer, queue", "solver_clk gate"),
        ("sequencer, control", "root mux"),
        ("coefficient bank", "bank_clk gate"),
        ("bank, registers", "bank_clk gate"),
        ("bank, SRAM clock pins", "bank_clk gate"),
        ("output link", "link_clk gate"),
        ("enable registers", "root mux"),
        ("free branch, other", "root mux"),
        ("ADC_DCLK", "root mux"),
        ("HOST_CLK", "root mux"),
        ("TX_CLK", "root mux"),
    ],
    "shift": [
        ("SCAN_CLK", "none"),
        ("SCAN_CLK via adc_clk", "root mux"),
        ("SCAN_CLK via clk", "root mux"),
        ("SCAN_CLK via host_clk", "root mux"),
        ("SCAN_CLK via tx_clk", "root mux"),
    ],
}

SESSION = re.compile(r"^mode (func|shift), corner (slow|fast)$")
NETLISTS = re.compile(r"^netlists (.+)$")
TITLE = re.compile(r"^clock regions at (slow|fast), ns from the pad$")
HEADER = re.compile(r"^region +entry +first +last +skew +sinks$")
NUMBER = r"-?\d+\.\d{3}"
ROW = re.compile(rf"^(?P<name>\S.*?) +(?P<entry>-|{NUMBER}) +(?P<first>{NUMBER}) +(?P<last>{NUMBER}) "
                 rf"+(?P<skew>{NUMBER}) +(?P<sinks>\d+)$")
RESULT = re.compile(r"^result (PASS|FAIL: .+)$")


def fail(message):
    sys.exit(f"clock_trunk_table: {message}")


def read_log(path):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    sessions = [SESSION.match(line) for line in lines if SESSION.match(line)]
    if len(sessions) != 1:
        fail(f"{path}: expected one 'mode ..., corner ...' line, found {len(sessions)}")
    mode, corner = sessions[0].groups()
    netlists = [NETLISTS.match(line).group(1) for line in lines if NETLISTS.match(line)]
    if len(netlists) != 1:
        fail(f"{path}: expected one 'netlists' line, found {len(netlists)}")
    parasitics = [line for line in lines if line.startswith("parasitics ")]
    if len(parasitics) != 1:
        fail(f"{path}: expected one 'parasitics' line, found {len(parasitics)}")
    extracted = not parasitics[0].startswith("parasitics NONE")
    if not any(RESULT.match(line) for line in lines):
        fail(f"{path}: no result line, the session did not finish")

    titles = [number for number, line in enumerate(lines) if TITLE.match(line)]
    if len(titles) != 1:
        fail(f"{path}: expected one region section, found {len(titles)}")
    start = titles[0]
    if TITLE.match(lines[start]).group(1) != corner:
        fail(f"{path}: region section of the wrong corner: {lines[start]}")
    if start + 1 >= len(lines) or not HEADER.match(lines[start + 1]):
        fail(f"{path}, line {start + 2}: region header does not parse")

    rows = {}
    number = start + 2
    while number < len(lines) and lines[number].strip():
        match = ROW.match(lines[number])
        if not match:
            fail(f"{path}, line {number + 1}: region line does not parse: {lines[number]}")
        name = match.group("name")
        if name in rows:
            fail(f"{path}, line {number + 1}: region {name} listed twice")
        rows[name] = match.groupdict()
        number += 1

    expected = [name for name, _ in REGIONS[mode]]
    missing = [name for name in expected if name not in rows]
    unknown = [name for name in rows if name not in expected]
    if missing:
        fail(f"{path}: regions missing: {', '.join(missing)}")
    if unknown:
        fail(f"{path}: regions not in the table: {', '.join(unknown)}")
    for name, entry in REGIONS[mode]:
        if (rows[name]["entry"] == "-") != (entry == "none"):
            fail(f"{path}: region {name} has entry {rows[name]['entry']}, expected {entry}")
    return mode, corner, (netlists[0], extracted), rows


def table(regions, figures):
    header = ["Region", "Entry point", "Entry", "First", "Last", "Skew", "Entry", "First", "Last", "Skew", "Sinks"]
    body = []
    for name, entry in regions:
        slow, fast = figures["slow"][name], figures["fast"][name]
        if slow["sinks"] != fast["sinks"]:
            fail(f"region {name} has {slow['sinks']} sinks at slow and {fast['sinks']} at fast")
        cells = [name, entry]
        for corner in (slow, fast):
            cells += ["n/a" if corner["entry"] == "-" else corner["entry"], corner["first"], corner["last"],
                      corner["skew"]]
        body.append(cells + [slow["sinks"]])

    # The corner titles span four columns each.
    titles = {2: "Slow corner (ns)", 6: "Fast corner (ns)"}
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    for first, title in titles.items():
        while sum(widths[first:first + 4]) + 6 < len(title):
            widths[first + 3] += 1
    starts = [sum(widths[:column]) + 2 * column for column in range(len(widths))]

    def place(cells):
        text = ""
        for start, cell in cells:
            text = text.ljust(start) + cell
        return text

    def line(cells):
        return place(zip(starts, cells))

    border = "  ".join("=" * width for width in widths)
    spans = [(0, 1), (1, 1), (2, 4), (6, 4), (10, 1)]
    underline = "  ".join("-" * (sum(widths[first:first + count]) + 2 * (count - 1)) for first, count in spans)
    corners = place([(starts[0], "\\"), (starts[1], "\\"), (starts[2], titles[2]), (starts[6], titles[6]),
                     (starts[10], "\\")])
    return [border, corners, underline, line(header), border] + [line(row) for row in body] + [border]


def main():
    if len(sys.argv) < 3:
        fail("usage: clock_trunk_table.py OUT.rst LOG [LOG ...]")
    output, paths = sys.argv[1], sys.argv[2:]

    figures = {mode: {} for mode in REGIONS}
    sources = set()
    for path in paths:
        mode, corner, source, rows = read_log(path)
        if corner in figures[mode]:
            fail(f"{path}: a second {mode} log at {corner}")
        figures[mode][corner] = rows
        sources.add(source)
    for mode in REGIONS:
        for corner in CORNERS:
            if corner not in figures[mode]:
                fail(f"no {mode} log at {corner} among {', '.join(paths)}")
    if len(sources) != 1:
        fail("the logs come from different netlists or differ in parasitics")
    extracted = next(iter(sources))[1]

    run_name = os.environ.get("RUN_NAME", "unnamed run")
    # The commit is that of the checkout holding this script, which also works from a folder outside the work tree.
    checkout = os.path.dirname(os.path.realpath(__file__))
    try:
        commit = subprocess.run(["git", "-C", checkout, "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
    except OSError as error:
        fail(f"git rev-parse failed: {error}")
    except subprocess.CalledProcessError as error:
        fail(f"git rev-parse failed: {error.stderr.strip()}")

    lines = [
        f".. Generated by scripts/clock_trunk_table.py from the clock trunk logs of {run_name} at commit {commit}."
        " Do not edit.",
        "",
    ]
    lines += textwrap.wrap(
        f"Clock regions of {run_name}, insertion delay in ns from the pad of each clock. Entry is the region's"
        " entry point (a copy's clk pin, a regional gate's output or a root mux's output), First and Last are"
        " its earliest and latest sink, and Skew is Last less First. CORE_CLK, ADC_DCLK, HOST_CLK and TX_CLK"
        " are timed in func and SCAN_CLK in shift."
        + ("" if extracted else " The sessions read no parasitics, so these are no sign-off figures."), 116)
    lines.append("")
    lines += table(REGIONS["func"] + REGIONS["shift"],
                   {corner: {**figures["func"][corner], **figures["shift"][corner]} for corner in CORNERS})
    with open(output, "w") as rst:
        rst.write("\n".join(lines) + "\n")
    print(f"clock_trunk_table: wrote {output} for {len(REGIONS['func']) + len(REGIONS['shift'])} regions")


main()
