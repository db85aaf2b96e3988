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

The picture is the routed top of this build (`make route-pictures`, runs 35
to 37): the four copies (light blue) around the 60 um spine and the 56.7 um
channel, with the clock trunk buffers and the antenna diodes in them, the top's
own cells (red) in the south band with the two coefficient SRAMs (dark blue),
and the pad ring. The host receiver sits in the band's east end, not in the
strip under the north pads that the plan gives it. Filler cells are left out.

## Status

The design is **not signed off**. This build ran from an empty build folder
(runs 31 to 38, `runs/flow_tuberose_shift_and_enables.rst`) through `make
-j3 signoff`, stopped and started again between stages as fixes went in, with
the flow of commit 54ba45d for the top's layout and commit cdf0a65 for its
final stage, which renames 18 nets of the scan clock trunks that shared their
buffers' names. The copy's sign-off on it gives SIGNOFF OPEN: every check
passes but `rtl`, which is in `signoff/pending` (merged registers). The top
went through its clock trees, global routing with no overflow, detailed
routing with no router marker (42 minutes on ten cores), its ECO stage and GDS
with fill. Its first sign-off run (run 37) stopped in its netlist reader on the
trunk nets' names. On the renamed final views (run 38) the top's sign-off gives
SIGNOFF FAIL: 22 checks pass; slack, electrical, clocks, routing and levels
are open on rows of `signoff/pending`; equiv, rtl and drc failed on misses that
were listed after the run (the copies' `scan_in` pins, merged ADC receiver
registers, short density windows and one TopMetal2 spacing marker), and record
had no figures of the top yet. The make ended with both verdicts and the
project's scan, power, four-state and floorplan checks passing, and flat
timing and the trunk plan failing on their figures. `make ci` passed on
commit e70949a in a fresh clone with an empty HOME, in 1,578 s with four cores
for the mutants.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 1024/LANES + 8 = 264 cycles an instant | 264 (`FIGURE cycles_per_instant`), LANES = 4 | chip bench `workload` |
| Chip bench, sign-off subset | every run passes | 9 of 9 at the top (with `scan_capture` and `settle_s2`), 7 of 7 in the copy | `make bench` |
| Coverage | 90% of lines and of branches | top bench 98.6% of lines, 97.7% of branches (CI on f141a6e); copy 98.3% and 97.4% (run 31) | `make coverage`, `make signoff` |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30 and 15 of 20 | `make mutants` in CI on f141a6e |
| Copy, full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, among them `electrical`, `gatesim` (14 of 14), `mutants`, slack at every corner and mode (setup +0.364 ns, hold +0.068 ns), DRC, LVS, antenna and IR (0.035%); `rtl` is open (merged registers) | run 31, `make signoff` |
| Copy clock | 1.5 to 2.0 ns inside, skew at most 0.5 ns | latency 1.453 ns, skew 0.191 ns (sign-off's figures) | run 31 |
| Top, sign-off | SIGNOFF PASS | SIGNOFF FAIL (run 38): 22 checks pass, among them gatesim (18 of 18), crossings (10 of 10), lvs (25 of 25), ir, power, mutants and parasitics; open on pending rows: slack (setup -0.262 ns on 2 solver endpoints, recovery -0.089 ns and hold -0.079 ns in shift), electrical (a repair-buffer chain along the channel, 4.146 ns and 617.5 fF), clocks (276 ps on 2 of 8,000 clock pins), routing (bond-pad pins), levels (the copy's OPEN); failed, listed since: equiv and rtl on the copies' `scan_in` pins (a `tool:` row), rtl on 25 merged ADC receiver registers, drc on 45 density windows and one TopMetal2 spacing marker; record had no figures of the top | `make signoff`, run 38 |
| Top route | no overflow, no router marker | 0 overflow at global route (setup -0.177 ns after repair), 0 router markers and no antenna net after detailed routing (42 minutes on ten cores) | runs 36 and 37 |
| Scan shift, final netlists | every chain | 8 of 8 chains shift in their traced lengths (1,999 cycles, 1,998 on chain 7) on this build's renamed netlists; the cut chain fails | `make scan`, run 38 |
| Flat timing | both modes, slow and fast | on this build's renamed final views: func setup -0.262 ns at slow on 2 CORE_CLK endpoints, func hold met at both corners, shift setup (recovery) -0.089 ns and hold -0.079 ns (one HOST_D scan input) at slow, everything at fast met; the TX outputs meet setup by 2.427 ns and every path across the copies' edges meets | `make flat-timing`, run 38 |
| Top clock: pad to each copy's `clk`, copy pin to sinks | at most 3.0 ns each | 2.953 to 2.984 ns to the pins and 1.359 to 1.372 ns inside at slow, each copy's sinks within 0.200 ns | `make clock-trunk`, run 38 |
| Top clock: domain skew | at most 0.7 ns | missed: 2.721 ns at slow, 1.111 ns at fast (coefficient bank registers from 3.096 ns, solver gate's registers up to 5.817 ns) | `make clock-trunk`, run 38 |
| Idle power | at most 15% of full load | 9.5% (10.794 of 114.132 mW standard-cell power, typical corner, extracted parasitics of this build's final views) | `make power`, run 38 |
| Four-state check | no control output unknown after reset | pass (880 checks after release, TX_CLK 229 rises) on the RTL | `make xcheck`, run 38 |
| Density fill | the kit's density rules | every global density within its limits on this build's filled GDS (Activ 39.1%, GatPoly 16.2%, Metal1 to Metal5 36.7 to 44.6%); 45 windows of 800 um under 25% (Metal1 7, Metal2 13, Metal3 16, Metal5 9) over the copies and the band's SRAMs; the fill-to-metal spacing markers of run 21 are gone | `make signoff`, run 38 |
| Starting utilization | 53% of each logic region | 54.5% copy, 53.7% south band at placement; the floorplan check passes on this build's final databases of both levels | `scripts/check_floorplan.tcl`, `make check-final` |
| Die | aspect at most 1.2, channels at most 60 um | 4,052.64 x 3,815.70 um (1.06 : 1), spine 60.00 um, channel 56.70 um | floorplan |
| SRAM macros | 14 | 14 | netlists |

## RTL freeze

The RTL is frozen at commit 0bbcd2c, the last change to `rtl/`, and every
build since implements it. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. One finding
stands against the frozen RTL, listed in `signoff/pending`: sign-off's `rtl`
check of the copy, which fails because synthesis merges the four lanes' equal
pipe registers (the netlist matches the RTL from reset). The top's mutants,
24 of 30 at the freeze, reach 26 of 30 with two new bench runs.

## What is open

- The top's sign-off on this build's renamed final views (run 38) gives
  SIGNOFF FAIL, with every miss now in `signoff/pending`: setup -0.262 ns on
  two solver endpoints; recovery in shift -0.089 ns from `RESET_N` into the
  coefficient bank; hold in shift -0.079 ns on one `HOST_D` scan input; a
  chain of repair buffers on copy 3's `result_data` nets at 4.146 ns of slew
  and 617.5 fF (the repair buffers run east along the channel and the last one
  drives 1.8 mm across the lower right copy, where no buffer can stand, to its
  load in the band, so the ECO's electrical rounds could not mend them); 276
  ps of clock slew at two ADC receiver registers; equiv and rtl on the copies'
  `scan_in` pins, which the stitch rewires and `[[inserted]]` cannot list (a
  `tool:` row); rtl on 25 ADC receiver registers that synthesis merges; drc on
  45 density windows under 25% and one TopMetal2 spacing marker under the
  north pads. The top's figures are recorded in `runs/signoff.csv` from a
  subset run on the same views, so record has a baseline from the next run on.
  The first run on these views (run 37) had stopped in its netlist reader on
  18 scan clock trunk nets that carried their buffers' names; the final stage
  now renames such nets.
- The top's clock domain skew (0.7 ns) is missed: after this build's tree the
  solver's registers take their clock at 3.99 to 5.94 ns at slow and the
  instant sequencer's at 3.95 to 5.64 ns, behind a regional gate and their own
  load gates with a tree of four levels under each, against the copies'
  registers at 4.13 ns. The hold repair's delay cells on the solver's paths
  follow from that skew.
- The host receiver is placed in the band's east end, some 3 mm from its pads,
  instead of the strip under the north pads; its clock pad drives a trunk of
  12 buffers to its mux.
- Since this build, the clock stage names its trunk nets apart from their
  buffers, and the ECO's incremental global route no longer writes congestion
  reports, which it had written under garbled file names (three in this
  build's top ECO, deleted by hand). Both change the stages' inputs, so the
  next `make` runs the top again from its clock stage. The copy's ECO, final
  and view stages were run again with the change after run 38: the same
  repairs and the same slack as the flow reads it (+0.364 ns), though not the
  same database byte for byte. The copy's sign-off figures above are from
  run 38.
- Fill: the fixed fill passed the deck's fill spacing and every global density
  on this build's GDS, and leaves 45 windows of 800 um under their 25% minimum
  (Metal1, Metal2, Metal3 and Metal5) over the copies and the band's SRAMs. The
  density deck took 60 minutes. The extra rules also mark 3,203 shapes under
  the minimum metal area (M2.d, M3.d, M4.d), all inside the copies, which the
  top's drc takes as black boxes and does not count; the one traced passes the
  copy's own drc. No seal ring is drawn.
- Port nets on the bond pads' TopMetal2 pins count against the top signal
  layer TopMetal1 (`routing:top_layer`); the limit is held open in
  `signoff/pending` rather than the pins moved.
- Signals through the spine's south half: 196 net segments in the top's
  second placement against the plan's 120.
- The top's own cells are well over the plan's 14,000, mostly in the angle
  solver and the instant queue's 128 x 26-bit storage. `LANES` stays 4.
- Mutants 1, 19 and 26 act only inside the chip (a copy's gate held open, an
  SRAM output following its written word), and 28 only after 2^20 cycles, so
  the bench does not see them; the top's bar of 26 of 30 is met without them.

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2
kit with its SRAM and I/O libraries (`$PDK_ROOT`). Sign-off is the installed
`signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as
signed off. One item is held open as a limit of the command itself (a `tool:` row
in `signoff/pending`): its `[[inserted]]` entry takes only ports, so the copies'
`scan_in` pins, which the scan stitch rewires, fail `equiv` and `rtl` at the
top. The copy's own `equiv` check (its outputs do not depend on `scan_in` with
`scan_en` at 0) and `make scan` stand in for them.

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
