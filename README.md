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

The picture is the routed top of run 66 (`make route-pictures`): the four
copies (light blue) around the 60 um spine and the 56.7 um channel, the top's
own cells (red) in the south band with the two coefficient SRAMs (dark blue),
the host receiver in the strip under the north pads, and the pad ring. Filler
cells are left out.

## Status

The top's figures below come from run 66: the top rebuilt from placement on
commit f0c762d (`make -f flow.mk final-tuberose`, with the copy, the top's
synthesis and floorplan as run 65 built them), its sign-off with `--record`
and the project's own checks (`runs/flow_tuberose_closure.rst`, section Run
66). Placement, the clock stage and global route ran on four threads and the
rest on twelve. The copy's figures come from run 65, `make -j3 signoff` on
commit df4d281 with `build/` linked to an empty folder: run 66 placed the
copy again for the changed scripts and the database came out byte for byte
the same, so nothing after it was rebuilt. No `make signoff` from an empty
build has been run on f0c762d yet. The commit after f0c762d changes only
comments in four flow scripts, drops an unused list and names a split tie
cell's net apart from its cell (no tie was split in run 66), so `make` here
would run the top again from placement.

- The copy, `channel_group`, is signed off: **SIGNOFF PASS** (29 checks,
  setup +0.735 ns, hold +0.023 ns, run 65), and `signoff run --release` on the
  same views also gives SIGNOFF PASS (30 checks, `record` included).
- The top, `tuberose`, is **not signed off**: its sign-off on run 66 gives
  **SIGNOFF OPEN** with 29 checks passed (setup +0.405 ns, hold +0.048 ns,
  drc with the density rules, lvs, electrical, rtl, equiv, ir, mutants), and
  `routing` open on its one `tool:` row (`routing:top_layer`, which counts the
  bond pads' TopMetal2 pins). Run 65's sign-off had given the same verdict
  with setup +0.063 ns and hold +0.042 ns.
- The project's checks on run 66 pass, but for one: flat timing in both
  modes at both corners, the clock trunk (domain skew 0.594 ns slow and 0.212
  ns fast against 0.7 ns), scan shift on all eight chains, power (idle 8.3% of
  full load), the four-state check, the floorplan and top-layer checks on the
  final databases and the corner order of the copy's timing views (`make
  check-views`) pass. The strict form of the kit's antenna deck, which counts a
  diode only on the layers where it is already joined (`make antenna-strict`),
  **fails** on run 66's GDS with 52 markers at three gates, where run 65's
  passed (`runs/antenna_strict.rst`, run 66). It is listed in
  `signoff/pending`. The spine report still misses the plan's
  120 signals: 126 at the band's edge and 121 to 123 between the lower copies
  (y = 1,157.54 to 1,607.54 um; run 65: 133 and 129 to 131), listed in
  `signoff/pending`.
- `make handoff` built the hand-off views from run 65 and read each back: 19
  of 19 sessions pass (`runs/handoff_readback.rst`). None has been written from
  run 66.
- **Release 1.0** is made from run 65 (the build of commit df4d281; records
  and documents at the commit that marks it, tag `v1.0`): the copy's `signoff
  run --release` passes, and the top's gives SIGNOFF FAIL on the `routing`
  `tool:` row alone, with the other 30 checks passing and `record` agreeing
  with run 65's figures (`runs/release_1_0.rst`). Release 1.0 is not signed
  off.

`make ci` passed on commit df4d281 in a fresh clone with an empty HOME, and
again on commit 557b5a9, which adds the view and antenna checks and the spine
report's signal count.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 1024/LANES + 8 = 264 cycles an instant | 264 (`FIGURE cycles_per_instant`), LANES = 4 | chip bench `workload`, run 65 |
| Chip bench, sign-off subset | every run passes, all runs under 40 s together | 10 runs at the top (16 items) and 7 in the copy pass; the top's took 42 s in all while the flow's own checks shared the machine in run 65, and took 23 s in all in run 66's sign-off | `bench`, runs 65 and 66 |
| Coverage | 90% of lines and of branches | passes at both levels (`coverage` 3 of 3 items each; the top again in run 66) | run 65 |
| Mutants, top | 26 of 30 and 14 of 20 | passes (`mutants` 2 of 2 items, runs 65 and 66); survivors 1, 19, 20 and 27 of the drawn set (runs 65 and 66) | runs 65 and 66 |
| Copy, full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +0.735 ns, hold +0.023 ns, drc, lvs, rtl, equiv | run 65 |
| Top, sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass: setup +0.405 ns, hold +0.048 ns, drc, lvs, electrical, rtl, equiv, ir; open: `routing:top_layer` (`tool:`) | run 66 |
| Top route | no overflow, no router marker | 0 overflow at global route, 0 router markers, no antenna net after the ECO | run 66 |
| Top clock: pad to each copy's `clk` | at most 3.0 ns | 2.780 to 2.902 ns at slow, 1.112 to 1.191 ns at fast | `make clock-trunk`, run 66 |
| Top clock: domain skew | at most 0.7 ns | 0.594 ns slow, 0.212 ns fast (run 65: 0.596 and 0.236; run 38: 2.721 and 1.111) | `make clock-trunk`, run 66 |
| Flat timing | met in both modes at both corners | func slow setup +0.405 ns, func fast hold +0.007 ns, shift fast hold +0.007 ns | `make flat-timing`, run 66 |
| Host receiver at its pads | in the north strip | every host cell in the strip; the check fails on run 38's placement | `make check-final`, run 66 |
| Scan chains | 8 chains, each copy pin on its RTL driver | 8 chains of 1,995 or 1,996 flops, each shifts its pattern in its traced length | `make scan`, run 66 |
| Idle power | at most 15% of full load | 8.3% (9.471 of 114.536 mW of standard cells, typical corner) | `make power`, run 66 |
| Spine | under 120 signals through the spine's south half | 126 signals (153 nets) at the band's edge, 121 to 123 between the lower copies, 109 at the channel's level (open; run 65: 133, 129 to 131, 114) | `make spine-report` on run 66's top |
| Die | aspect at most 1.2, channels at most 60 um, at most 15,500,000 um2 | 4,052.64 x 3,808.14 um (15,433,020 um2, 1.06 : 1), spine 60.00 um, channel 56.70 um | floorplan check, run 66 |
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
10 ns). Only scan inputs that the RTL leaves unread change. Run 65 built the
top from it: `sdc`, `rtl`, `equiv`, the chip bench and the scan shift pass.

## What is open

- The top is not signed off: `routing:top_layer` stays open on its `tool:`
  row (`signoff/pending`), and `make check-top-layer` stands in.
- Signals through the spine: 126 signals (153 nets) at the band's edge, 121
  to 123 between the lower copies (y = 1,157.54 to 1,607.54 um) and 109 at
  the channel's level on run 66's routed top (`make spine-report`, which
  traces each net back through buffers to its driver), against the plan's
  "under 120" (run 65: 133, 129 to 131 and 114). Run 66 took out three kinds
  of flow detour: tie cells and scan-input gates placed in the band, the
  lower copies' scan chains through the north strip, and placer and repair
  buffers left on nets whose loads or drivers changed later
  (`runs/spine_signals.rst`). At y = 1,257.54 um what is left is the plan's
  list, the copies' busy and overrun outputs with the upper copies' busy gates
  (9 signals the list leaves out), and the chains' way to the band (the lower
  copies' scan outputs and three of the upper chains' lock-up latches). Three
  cells that the legalizer set in the spine's first rows add 3 at the band's
  edge. An estimate from run 66's list, not run: two flow steps not taken (the
  upper busy gates and the host reset's gate moved into the regions they
  serve) would leave 121; below that the partition's status ports must
  change. Listed in `signoff/pending`.
- The strict antenna deck fails on run 66's top GDS: 52 markers at three gates
  (the input of spine buffer `place19977`, whose 2 mm net from the north strip
  has no diode cell, and two flops in the band), where run 65's GDS passed; the
  kit's own deck and sign-off's `antenna` check pass run 66. Cause and repair
  are open (`runs/antenna_strict.rst`, `signoff/pending`).
- Hold margins are thin: sign-off reads +0.023 ns in the copy (run 65) and
  +0.048 ns at the top (run 66), and the project's flat timing +0.007 ns at
  the fast corner, in both modes.
- The top's own cells are well over the plan's 14,000, mostly in the angle
  solver and the instant queue's 128 x 26-bit storage. `LANES` stays 4.
- Four of the top's 30 drawn mutants survive, none visible at the pins: 1 (a
  copy's busy flag inverted, which only holds its clock gate open longer), 19
  and 27 (an SRAM's read enable held on during writes, whose output no read
  takes) and 20 (the lanes' valid pipe without reset, which each sum's first
  product makes harmless). Mutant 29 (bit 20 of the solver's due time) is
  caught by `late_step`, whose late step is solved at 0.71 million cycles and
  due past 2^20.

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
lies above TopMetal1. It passed on runs 65 and 66. The row was tried again
with signoff 1.6d on run 65 and on run 66 (its sign-off) and fails in the same
way, on the same 47 bond-pad nets.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, the four-state check, the chip bench at both levels, coverage of the top bench, mutants of the top, the copy through placement with its floorplan check, and early sign-off of both levels (`.ci/run` calls it) |
| `make test-units` | unit benches of the front end, solver, partition and datapath against their models |
| `make xcheck` | Icarus four-state simulation: no control output at the pins is unknown after reset |
| `make bench` | `signoff --only lock,design,bench` for both levels |
| `make test-long` | chip bench runs that do not fit the sign-off bench's 40 s |
| `make cases` | regenerates the chip bench cases from the model |
| `make -j3 signoff` | both levels to GDS, `signoff` on each (the copy's beside the top's flow), then the project's own checks (floorplan on the final databases, top layer, corner order of the copy's timing views, the strict antenna deck on the top's GDS, scan shift, flat timing, clock trunk, power, four-state); each step's exit status goes to `build/signoff-status` |
| `make -f flow.mk final-LEVEL` | one level through routing, ECO and GDS (`channel_group` first, since the top reads its views) |
| `make scan`, `make flat-timing`, `make clock-trunk`, `make power`, `make check-top-layer`, `make check-views` | the project's own checks on the final views (`check-views`: the copy's fast, typical and slow timing views, written one corner to a session, keep every clock-to-output table in that order) |
| `make clock-trunk-table`, `make power-table POWER_RUN=N` | the generated region and power tables in `doc/` from the last trunk plan or power run |
| `make antenna-strict` | a strict form of the kit's antenna deck, written at run time, on the top's GDS: a diode protects a gate only on the layers where it is already joined (`antenna-strict-refused` shows it marking such a case that the kit's deck passes) |
| `make spine-report` | signals through the spine's cross-sections (each crossing net traced back to its driver), the longest top nets and wires over the copies, on the routed top; `SPINE_LIST=y` also lists the signals at the cut nearest y um |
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
