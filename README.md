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

![Routed chip top: four copies of channel_group around the spine, the south band with the coefficient SRAMs, pad ring](runs/tuberose_route.png)

The picture is the routed top (`make route-pictures`, run 21): the four copies
(light blue) around the 60 um spine and the 56.7 um channel, with the clock
trunk buffers and the antenna diodes in them, the top's own cells (red) in the
south band with the two coefficient SRAMs (dark blue), the host receiver in
the strip under the north pads, and the pad ring. Filler cells are left out.

## Status

The design is **not signed off**. Both levels now go from RTL to GDS with the
project's own stages, and the copy has had full `signoff` runs; the top's
clock trees and routing are in their first pass: it is routed without a
violation and has a GDS, and a subset of sign-off has run on it. The figures
come from commit 017966c (the copy's layout, run 17) and from the top's stages
of runs 18 to 22 on commit 6839ddd, as `runs/index.rst` lists them. `make ci` passed on
commit 721c235 in a fresh clone with an empty HOME, in 1,450 s.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 1024/LANES + 8 = 264 cycles an instant | 264 (`FIGURE cycles_per_instant`), LANES = 4 | chip bench `workload` |
| Chip bench, sign-off subset | every run passes | 7 of 7 at both levels | `make bench` |
| Coverage, top bench | 90% of lines and of branches | 98.5% of lines, 96.9% of branches (RTL freeze not declared) | `make coverage` |
| Mutants, top | 26 of 30 and 14 of 20 | 24 of 30 (open, `signoff/pending`) and 15 of 20 | `make mutants` |
| Copy, full sign-off | SIGNOFF PASS | FAIL on `gatesim` (run built before the reset fix of 0bbcd2c; `--only gatesim` on that commit then passed 14 of 14) and `rtl` (merged registers, in `signoff/pending`); the other 26 checks pass, among them slack +0.728 ns setup and +0.068 ns hold at every corner and mode, DRC, LVS, antenna, IR 0.035% | run 17, `runs/signoff.csv` |
| Copy clock | 1.5 to 2.0 ns inside, skew at most 0.5 ns | latency 1.454 ns, skew 0.191 ns (sign-off's figures) | run 17 |
| Top, sign-off | SIGNOFF PASS | subset only (run 22): 9 checks pass (placement, structure, grid, antenna, macros, parasitics, corners, exceptions, sdc); slack (setup -0.216 ns, hold -2.40 ns in shift), electrical, clocks, crossings, constrained and routing fail, each in `signoff/pending`; drc, lvs, gatesim, rtl, power and ir not run | run 22 |
| Top route | no overflow, no router marker | 0 overflow, 0 markers, no antenna net | runs 20, 21 |
| Scan shift, final netlists | every chain | 8 of 8 chains shift in their traced lengths; the cut chain fails | `make scan` |
| Flat timing, trunk plan | run on final views | not run to a result (18 output pad nets without parasitics) | `make flat-timing`, `make clock-trunk` |
| Top clock: pad to each copy's `clk` | at most 3.0 ns | 2.75 to 2.81 ns at slow (placement parasitics) | run 20 |
| Top clock: domain skew | at most 0.7 ns | missed: top registers 3.15 to 5.55 ns, copies' registers about 4.17 ns at slow | run 20 |
| Top global route | no overflow | 0 overflow, setup +0.002 ns after repair | run 20 |
| Idle power | at most 15% of full load | 9.1% (10.24 of 112.71 mW standard-cell power, typical corner, extracted parasitics of both levels' final views) | `make power`, run 22 |
| Starting utilization | 53% of each logic region | 54.5% copy, 53.7% south band | `scripts/check_floorplan.tcl` |
| Die | aspect at most 1.2, channels at most 60 um | 4,052.64 x 3,815.70 um (1.06 : 1), spine 60.00 um, channel 56.70 um | floorplan |
| SRAM macros | 14 | 14 | netlists |

## What is open

- The top is routed for the first time in this pass, by hand from the
  project's stages, on RTL from before the last change to `clock_reset` and
  `output_link` (commit 0bbcd2c). Its GDS exists; its ECO stage, a full
  `signoff` run (drc, lvs, gatesim, rtl, power, ir), the flat timing and the
  trunk plan on its final views have not run; the project's power check has
  (9.1%). The misses of the
  sign-off subset (run 22) are in `signoff/pending` with their causes.
- `make signoff` from a clean checkout has not been run end to end. Every stage
  has run on its own, the copy through GDS and views by hand, so their content
  stamps do not yet reflect one make run.
- The top's clock domain skew is missed: the top's own registers spread over
  about 2.4 ns at the slow corner (3.15 to 5.55 ns), against the 0.7 ns target,
  although the copies' clock pins are within 2.75 to 2.81 ns of the pad.
- Signals through the spine's south half: 196 net segments in the top's placed
  design against the plan's 120.
- The copy's sign-off: gate-level runs and the netlist-against-RTL check failed
  in runs 15 to 17 (see `runs/flow_channel_group_routing.rst`); the gate-level
  failure came from the power-up reset in the bench and RTL and is fixed in
  0bbcd2c, after which `signoff run --only gatesim` passed all 14 runs; a full
  recorded run on that commit is not in yet.
- RTL freeze is not declared: the top has not been through sign-off on the
  current RTL.
- Fill for the kit's density rules and the seal ring are not in the GDS yet.
- The top's own cells are well over the plan's 14,000, mostly in the angle
  solver and the instant queue's 128 x 26-bit storage. `LANES` stays 4 although
  two lanes would come nearer the planned 17,000 cells a copy; two lanes would
  halve the required rate of one instant every 264 cycles.
- Mutants of the top: the survivors are listed in `signoff/pending`.

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2
kit with its SRAM and I/O libraries (`$PDK_ROOT`). Sign-off is the installed
`signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, the four-state check, the chip bench at both levels, coverage of the top bench, mutants of the top, the copy through placement with its floorplan check, and early sign-off of both levels (`.ci/run` calls it) |
| `make test-units` | unit benches of the front end, solver, partition and datapath against their models |
| `make xcheck` | Icarus four-state simulation: no control output at the pins is unknown after reset |
| `make bench` | `signoff --only lock,design,bench` for both levels |
| `make test-long` | chip bench runs that do not fit the sign-off bench's 40 s |
| `make cases` | regenerates the chip bench cases from the model |
| `make signoff` | both levels to GDS, `signoff` on each, then the project's own checks (floorplan on the final databases, scan shift, flat timing, clock trunk, power, four-state) |
| `make -f flow.mk final-LEVEL` | one level through routing, ECO and GDS (`channel_group` first, since the top reads its views) |
| `make scan`, `make flat-timing`, `make clock-trunk`, `make power` | the project's own checks on the final views |
| `make pictures`, `make route-pictures` | the layout pictures in `runs/` |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tuberose.sv` is the chip top, `channel_group.sv` the partition |
| `tb/` | the chip bench and simulation models of the kit cells the RTL names |
| `model/` | the bit-accurate reference model by area, and `chip.py`, which writes the chip bench cases |
| `tests/` | unit benches, long runs and the generated cases |
| `constraints/` | SDC by level and mode |
| `flow/`, `flow.mk` | ORFS synthesis settings and the project's own floorplan, power grid, scan, placement, clock tree, routing, ECO, extraction and view stages |
| `scripts/` | floorplan check, clock trunk plan, flat timing, power ratio, pad feed points, layout pictures |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table of runs, their records and the layout pictures |
