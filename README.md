# Tuberose-OTR

Tuberose-OTR is a 32-channel computed order-tracking resampler for the IHP
SG13G2 process at 100 MHz. It takes 24-bit samples from eight four-slot TDM ADC
lines, timestamps four tachometer inputs, fits a cubic to the last four edges
of the chosen tach and solves, by Newton iteration, the time of each equal step
of shaft angle. Four copies of the hardened partition `channel_group` decimate
their eight channels through zero to six half-band stages, keep 512 rows a
channel in SRAM history rings, and compute a 128-tap polyphase dot product at
each solved instant. Results leave on a 16-bit source-synchronous link, and a
byte-wide host link carries configuration, coefficient loads and read-back.

![Placed chip top: four copies of channel_group above the south band, coefficient SRAMs at the south edge, pad ring](runs/tuberose_place.png)

The picture is the top after placement (`make pictures`): the four copies
(light blue) around the 60 um spine, the top's own cells (red) in the south
band with the two coefficient SRAMs (dark blue), and the pad ring.

## Status

The design is **not signed off**. RTL, unit benches, the chip bench, both
levels' constraints and the flow through placement are in place; clock trees,
routing, GDS and the full `signoff` runs are not done yet. The figures below
come from commit ac36ca2 and the runs that `runs/index.rst` lists (runs 9
and 11 for the placed figures). Placed timing is with ideal clocks and
placement parasitics, before the clock tree, with the forwarded TX_CLK's pad
delay estimated by the place stage.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 1024/LANES + 8 = 264 cycles an instant | 264 (`FIGURE cycles_per_instant`), LANES = 4 | chip bench `workload` |
| Chip bench, sign-off subset | every run passes | 7 of 7 at both levels, 24.6 s | `make bench` |
| Coverage, top bench | 90% of lines and of branches | 98.5% of lines, 96.9% of branches | `make coverage` |
| Mutants, top | 26 of 30 and 14 of 20 | 24 of 30 (open, `signoff/pending`) and 14 of 20 | `make mutants` |
| Copy setup, placed, slow, `func` | WNS at least -0.5 ns | +0.039 ns | `runs/` run 9 |
| Top setup, placed, slow, `func` | WNS at least -0.5 ns | -0.283 ns on CORE_CLK, +0.199 ns at the TX outputs | `runs/` run 11 |
| Hold, slow and fast | met after repair | not repaired yet: copy -0.185 ns, top -0.181 ns at fast, -0.469 ns at slow | `runs/` runs 9 and 11 |
| Copy size | about 17,000 cells planned | 24,639 logic cells | ORFS synthesis |
| Top size | about 14,000 cells planned, 28,000 in the limits | 39,465 logic cells | ORFS synthesis |
| Starting utilization | 53% of each logic region | 54.5% copy, 53.7% south band | `scripts/check_floorplan.tcl` |
| Die aspect | at most 1.2 | 4,053 x 3,819 um, 1.06 : 1 | floorplan |
| Channels between copies | at most 60 um | 60 um | floorplan |
| SRAM macros | 14 | 14 | netlists |
| CORE_CLK insertion, skew | 6.0 ns, 0.7 ns domain, 0.5 ns a copy | not measured (no clock tree yet) | |
| Idle power | at most 15% of full load | not measured | |
| Static IR drop | 3% per rail (1.0% copy, 2.0% top) | not measured | |
| DRC, LVS | clean | not run (no GDS yet) | |

## What is open

- Clock tree synthesis, hold repair, routing, GDS, views and full `signoff`
  runs of both levels in `func` and `shift`, with the trunk script, the flat
  timing, the scan shift simulation, the four-state simulation on the netlists and the power
  and floorplan scripts that stand beside `signoff`.
- The top's own cells are well over the plan's 14,000, mostly in the angle
  solver and the instant queue's 128 x 26-bit storage.
- `LANES` stays 4 although two lanes (16,678 cells) come nearer the planned
  17,000 than four (24,639): two lanes would halve the required rate of one
  instant every 264 cycles. The specification gives the reasoning.
- Mutants of the top: the survivors are listed in `signoff/pending` with their
  reasons.
- Review findings R9, R11, R13 and R14 and the power side of C6 need runs that
  come with routing (`doc/design_review.rst`).

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2
kit with its SRAM and I/O libraries (`$PDK_ROOT`). Sign-off is the installed
`signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, the four-state check, the chip bench at both levels, mutants of the top, the copy through placement with its floorplan check, and early sign-off of both levels (`.ci/run` calls it) |
| `make test-units` | unit benches of the front end, solver, partition and datapath against their models |
| `make xcheck` | Icarus four-state simulation: no control output at the pins is unknown after reset |
| `make bench` | `signoff --only lock,design,bench` for both levels |
| `make test-long` | chip bench runs that do not fit the sign-off bench's 40 s |
| `make cases` | regenerates the chip bench cases from the model |
| `make -f flow.mk flow-all` | both levels from synthesis through placement |
| `make pictures` | the layout pictures in `runs/` |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tuberose.sv` is the chip top, `channel_group.sv` the partition |
| `tb/` | the chip bench and simulation models of the kit cells the RTL names |
| `model/` | the bit-accurate reference model by area, and `chip.py`, which writes the chip bench cases |
| `tests/` | unit benches, long runs and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/`, `flow.mk` | ORFS synthesis settings and the project's own floorplan, power grid, scan and placement stages |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table of runs, their records and the layout pictures |
