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

The picture is the routed top of run 38 (`make route-pictures`): the four
copies (light blue) around the 60 um spine and the 56.7 um channel, the top's
own cells (red) in the south band with the two coefficient SRAMs (dark blue),
and the pad ring. In that build the host receiver sat in the band's east end.
The placement of the build now in progress, with the host receiver in the
strip under the north pads and the ADC receiver in the band's north-west
corner, is in `runs/tuberose_place.png` (run 54). Filler cells are left out.

## Status

The design is **not signed off**. The copy is: its sign-off on its GDS with
its own fill gives **SIGNOFF PASS** (run 58, 30 checks, setup +0.894 ns, hold
+0.075 ns).

The top's last full sign-off is run 63 (the top rebuilt from its floorplan on
commit 11c4a51, `runs/flow_tuberose_closure.rst`): SIGNOFF FAIL with 22 checks
passed, drc (with the density rules and the seal ring), lvs, equiv, rtl, ir,
gatesim, mutants, setup (+0.034 ns) and hold (+0.043 ns) among them. Its one
real miss was the SDC's 20 ns bound from `HOST_D` to the copies' scan inputs
against the specification's 10 ns limit on `set_max_delay`; the rest were the
`tool:` row of `routing:top_layer`, the `record` figures (not yet written for a
passing build) and seven rows of run 62 that no longer failed, since removed.
The project's scripts on run 63: domain skew 0.730 ns at slow against 0.7 ns
(the coefficient SRAM's clock pin, made late by an ECO buffer), and flat timing
-0.784 ns at slow on the same 20 ns crossing inside the copies; clock trunk at
fast and in shift, scan, power, floorplan, top layer and four-state pass; the
spine report counts 167 signals at the band's edge against the plan's 120.

Both causes are fixed in commit 33eb813 (each copy's scan input is `HOST_D`
AND `SCAN_EN` in the RTL; each coefficient SRAM clock pin gets its own buffer
in the top's clock stage), and run 64 rebuilt the top from synthesis with
them. On run 64's views `make clock-trunk` passes (domain skew 0.637 ns slow,
0.249 ns fast; copies' `clk` 2.774 to 2.899 ns), and flat timing, scan,
power (8.4%), check-final and check-top-layer pass; the spine report counts
166 against 120. Run 64's sign-off, at this landing: 21 checks pass (sdc,
constrained, slack, clocks, equiv, gatesim, ir and power among them),
`electrical` fails on three coefficient SRAM pins (A_DIN[40] slew 0.5997 ns
against 0.5952, A_DOUT[29] and [30] at 75.12 and 65.29 fF against 64),
`crossings` failed on a configuration entry for the removed path (taken out
since; `--only crossings` then passes), and rtl, mutants, lvs and drc had not
ended (`runs/flow_tuberose_closure.rst`).
Release 1.0 is not made.

`make ci` passed on commit 24e948a in a fresh clone with an empty HOME, the
mutants included (`mutants` 2 of 2 items), and the early sign-off of both
levels with them.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 1024/LANES + 8 = 264 cycles an instant | 264 (`FIGURE cycles_per_instant`), LANES = 4 | chip bench `workload` |
| Chip bench, sign-off subset | every run passes, all runs under 40 s together | 10 runs at the top (16 items) in 27.8 to 30.0 s, 7 runs in the copy, on the current RTL | `make bench` |
| Coverage | 90% of lines and of branches | top bench 98.6% of lines, 97.7% of branches (CI on f141a6e) | `make coverage` |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30 and 15 of 20 (CI on d23cb75; sign-off run 62 passes `mutants`) | `make mutants` |
| Copy, full sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, `rtl` and `equiv` among them, setup +0.894 ns, hold +0.075 ns, drc on its own filled GDS | run 58, `signoff run` on the copy |
| Top, sign-off | SIGNOFF PASS | SIGNOFF FAIL, 22 checks pass: setup +0.034 ns, hold +0.043 ns, drc, lvs, equiv, rtl, ir, gatesim; failed: sdc (`set_max_delay` 20 ns against 10), `record`, stale pending rows; open: `routing:top_layer` (`tool:`) | run 63 |
| Top route | no overflow, no router marker | 0 overflow (run 56), 0 router markers, 0 antenna nets after the ECO | runs 57 and 62 |
| Top clock: pad to each copy's `clk` | at most 3.0 ns | 2.797 to 2.857 ns at slow, 1.110 to 1.172 ns at fast | `make clock-trunk`, run 62 |
| Top clock: domain skew | at most 0.7 ns | 0.615 ns slow, 0.236 ns fast (run 38: 2.721 and 1.111); 0.730 ns slow on run 63 | `make clock-trunk`, runs 62 and 63 |
| Recovery in shift, `RESET_N` | met | met in sign-off (run 38: -0.089 ns); flat timing shift slow setup +0.588 ns | run 62 |
| Host receiver at its pads | in the north strip | 291 of 291 host cells in the strip (runs 51 and 54); the check fails on run 38's placement | floorplan check |
| Scan chains | 8 chains, each copy pin on its RTL driver | 8 segments of 998 flops traced from each copy's scan output to its TX_D mux (runs 51 and 54) | floorplan check |
| Idle power | at most 15% of full load | 8.3% (9.435 of 113.643 mW of standard cells, typical corner) | `make power`, run 62 |
| Starting utilization | 53% of each logic region | 54.7% copy, 55.9% south band at placement (run 54) | floorplan check |
| Die | aspect at most 1.2, channels at most 60 um, at most 15,500,000 um2 | 4,052.64 x 3,808.14 um (15,433,020 um2, 1.06 : 1), spine 60.00 um, channel 56.70 um | floorplan check |
| SRAM macros | 14 | 14 | netlists |

## RTL freeze

The RTL was frozen at commit 0bbcd2c. Two changes have been made since, each with
its reason from a report. The first, commit 030b713 holds the lanes' shared pipes and
coefficient operand once (`mac_control`), the half-band chain's write tag once,
and the ADC receiver's line registers in their generate blocks, because
sign-off's `rtl` check failed on 543 of the copy's and 25 of the top's
registers in run 38, all of them registers that synthesis merged or renamed.
The partition and front end unit benches and the chip bench subset pass on it,
and the copy's `rtl` and `equiv` checks pass (run 39).

A second change, commit 33eb813, gates each copy's scan input with `SCAN_EN`
in `tuberose`, because sign-off's `sdc` check failed in run 63 on the 20 ns
bound that the ungated path from `HOST_D` needed (`limits/func`, at most
10 ns). Only scan inputs that the RTL leaves unread change; an early sign-off
of the new synthesis passes `sdc`, `constrained` and `exceptions`. The chip
bench and sign-off on the rebuilt top have not run on it at this landing.

## What is open

- The top is not signed off. Run 63's misses (the crossing bound, the domain
  skew, flat timing) have fixes in commit 33eb813 that no routed build has
  shown yet; run 64, from synthesis, had reached placement at this landing.
- Fill inside the copy's own GDS and the kit's seal ring on the top are in the
  GDS rule (`runs/gds_fill_and_seal_ring.rst`); drc passed with them on runs
  62 and 63.
- The hand-off (`make handoff`) has only been tried on run 38's views (17 of
  19 read-back sessions passed); the TX arcs of the chip's Liberty are since
  computed and read back (`runs/handoff_readback.rst`). It has not been made
  on a signed-off build, and release 1.0 is not made.
- Port nets on the bond pads' TopMetal2 pins count against the top signal
  layer TopMetal1 (`routing:top_layer`, a `tool:` row); `make
  check-top-layer` stands in and passed on run 38's routed top.
- Signals through the spine: 166 nets at the band's edge and 119 at the
  channel's level on run 38's routed top, 167 and 118 on run 62's (`make spine-report`),
  against the plan's 120; the lower spine carries the lower copies' signals
  beside the upper copies', which the plan's figure leaves out.
- The top's own cells are well over the plan's 14,000, mostly in the angle
  solver and the instant queue's 128 x 26-bit storage. `LANES` stays 4.
- Four of the top's 30 drawn mutants survive, none visible at the pins: 1 (a
  copy's busy flag inverted, which only holds its clock gate open longer), 19
  and 27 (an SRAM's read enable held on during writes, whose output no read
  takes) and 20 (the lanes' valid pipe without reset, which each sum's first
  product makes harmless). Mutant 29 (bit 20 of the solver's due time) is
  caught by `late_step`, whose late step is solved at 0.71 million cycles and
  due past 2^20. The run adds 745,000 cycles to every gate-level run, which
  has not been timed in sign-off's `gatesim` yet.

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2
kit with its SRAM and I/O libraries (`$PDK_ROOT`). Sign-off is the installed
`signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as
signed off. Where the command cannot serve this design, the item stays open in
`signoff/pending` on a row that starts with `tool:`, and a check of the
project's own stands in: `routing:top_layer` counts the chip's ports, which
stand on the kit's bond pads (TopMetal2 by construction), and `make
check-top-layer` checks instead that no routed signal or clock wire of the top
lies above TopMetal1. The two `tool:` rows on the copies' `scan_in` pins
(`equiv` and `rtl` at the top, which `[[inserted]]` could not list) no longer
apply to the current stitch, which keeps every copy pin on its RTL driver; they
stay until a sign-off run on the rebuilt top shows them gone.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, the four-state check, the chip bench at both levels, coverage of the top bench, mutants of the top, the copy through placement with its floorplan check, and early sign-off of both levels (`.ci/run` calls it) |
| `make test-units` | unit benches of the front end, solver, partition and datapath against their models |
| `make xcheck` | Icarus four-state simulation: no control output at the pins is unknown after reset |
| `make bench` | `signoff --only lock,design,bench` for both levels |
| `make test-long` | chip bench runs that do not fit the sign-off bench's 40 s |
| `make cases` | regenerates the chip bench cases from the model |
| `make -j3 signoff` | both levels to GDS, `signoff` on each (the copy's beside the top's flow), then the project's own checks (floorplan on the final databases, scan shift, flat timing, clock trunk, power, four-state); each step's exit status goes to `build/signoff-status` |
| `make -f flow.mk final-LEVEL` | one level through routing, ECO and GDS (`channel_group` first, since the top reads its views) |
| `make scan`, `make flat-timing`, `make clock-trunk`, `make power`, `make check-top-layer` | the project's own checks on the final views |
| `make clock-trunk-table`, `make power-table POWER_RUN=N` | the generated region and power tables in `doc/` from the last trunk plan or power run |
| `make spine-report` | signals through the spine's cross-sections, the longest top nets and wires over the copies, on the routed top |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, manifest) from both levels' final databases into `build/handoff`, each read back once |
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
