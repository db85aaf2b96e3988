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

The design is **not signed off**. The first `make signoff` from a clean
checkout (runs 25 to 30) built both levels to GDS on commit 643a0d6: the copy
was judged by `signoff`, and the top went through placement, its clock trees,
global routing, detailed routing (no router marker, no antenna net, after the
one-hour stage time-out had stopped the first attempt), its ECO stage and the
final stage, and its GDS was streamed and filled. The project's scan, flat
timing and trunk scripts then ran on its final views. The top's own `signoff`
run had started and had not finished when this was written. The copy's figures below come from that run, on commit
90ad607, whose copy stages are the same as those of the later commits. The
top's signed-off figures still come from run 22 on commit 6839ddd, a layout
older than the RTL freeze. `make ci` passed on commit dbe81fd in a fresh clone
with an empty HOME, in 2,797 s on a loaded machine with three cores for the
mutants.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 1024/LANES + 8 = 264 cycles an instant | 264 (`FIGURE cycles_per_instant`), LANES = 4 | chip bench `workload` |
| Chip bench, sign-off subset | every run passes | 7 of 7 at both levels | `make bench` |
| Coverage | 90% of lines and of branches | top bench 98.5% of lines, 96.9% of branches; copy 98.3% and 97.4% | `make coverage`, run 25 |
| Mutants, top | 26 of 30 and 14 of 20 | 24 of 30 (open, `signoff/pending`) and 15 of 20 | `make mutants` |
| Copy, full sign-off | SIGNOFF PASS | FAIL on `electrical` (two state-SRAM data pins at 0.676 and 0.618 ns against their 0.595 ns slew limit) and `record` (setup slack +0.364 ns against +0.728 ns recorded), with `rtl` open (merged registers); the other 25 checks pass, among them `gatesim` (14 of 14), slack at every corner and mode (setup +0.364 ns, hold +0.068 ns), DRC, LVS, antenna and IR (0.035%) | run 25, `make signoff` |
| Copy clock | 1.5 to 2.0 ns inside, skew at most 0.5 ns | latency 1.453 ns, skew 0.191 ns (sign-off's figures) | run 25 |
| Top, sign-off | SIGNOFF PASS | on the clean run's final views, unfinished when recorded: design, size, placement, bench, structure, antenna, grid, parasitics, corners, coverage, macros, constrained, exceptions and sdc pass; routing is open only on the bond pads' TopMetal2 port pins; slack (setup -0.418 ns on 9 endpoints, hold -4.711 ns on HOST_D scan inputs in shift), electrical (coefficient SRAM address slew 2.3 ns), crossings (a scan segment ends on the host reset synchronizer's first stage) and clocks (1551 ps clock slew at the packet decoder) fail, each in `signoff/pending`; drc, lvs, gatesim, rtl, equiv, mutants, power and ir had not reported | `signoff run signoff/tuberose.toml` in the clean run |
| Top route | no overflow, no router marker | clean run: 0 overflow at global route (setup -1.216 ns after repair), 0 router markers and no antenna net after detailed routing (81 minutes on 14 cores) | runs 27 to 29 |
| Scan shift, final netlists | every chain | 8 of 8 chains shift in their traced lengths (1,999 cycles, 1,998 on chain 7) on the clean run's netlists; the cut chain fails | `make scan`, clean run |
| Flat timing | both modes, slow and fast | on the clean run's final views: func setup -0.418 ns at slow (9 CORE_CLK endpoints), func hold -0.155 ns at fast, shift setup -0.652 ns and hold -4.711 ns at slow; the TX outputs meet setup by 2.888 ns (-1.554 ns on run 21's views) and every path across the copies' edges meets | `make flat-timing`, clean run |
| Top clock: pad to each copy's `clk`, copy pin to sinks | at most 3.0 ns each | 2.948 to 2.967 ns to the pins at slow on the clean run's final views, each copy's sinks within 0.200 ns | `make clock-trunk`, clean run |
| Top clock: domain skew | at most 0.7 ns | missed: 2.691 ns at slow, 1.229 ns at fast on the clean run's final views (coefficient SRAM clock pins at 2.993 ns, solver gate's registers up to 5.684 ns) | `make clock-trunk`, clean run |
| Idle power | at most 15% of full load | 10.1% (11.621 of 114.913 mW standard-cell power, typical corner, extracted parasitics of the clean run's final views of both levels) | `make power`, clean run |
| Four-state check | no control output unknown after reset | pass (880 checks after release, TX_CLK 229 rises) on the RTL | `make xcheck`, clean run |
| Density fill | the kit's density rules | on run 21's GDS with the first fill: every global density within its limits (Activ 39.3%, GatPoly 16.3%, Metal1 to Metal5 41.1 to 47.0%, top metals 28.6 and 31.9%), 20 windows of 800 um under 25% on Metal1, 2, 3 and 5, and 2.8 million fill spacing markers over the copies' SRAMs, which the fixed fill keeps out; the fixed fill is not judged yet | `signoff run --only drc` on run 21's filled GDS |
| Starting utilization | 53% of each logic region | 54.5% copy, 53.7% south band at placement; the floorplan check passes on the clean run's final databases of both levels (band 60.9% with the tree and repairs) | `scripts/check_floorplan.tcl`, `make check-final` |
| Die | aspect at most 1.2, channels at most 60 um | 4,052.64 x 3,815.70 um (1.06 : 1), spine 60.00 um, channel 56.70 um | floorplan |
| SRAM macros | 14 | 14 | netlists |

## RTL freeze

The RTL is frozen at commit 0bbcd2c, the last change to `rtl/`, and the clean
`make signoff` run implements it. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. Two findings
stand against the frozen RTL, both listed in `signoff/pending`: sign-off's
`rtl` check of the copy, which fails because synthesis merges the four lanes'
equal pipe registers (the netlist matches the RTL from reset), and the top's
mutants at 24 of 30.

## What is open

- The top's `signoff` run on the clean run's final views had not finished
  when this was written (drc on the filled GDS takes hours). Of what had
  reported, the misses are in `signoff/pending`: setup -0.418 ns on 9
  endpoints; hold on the HOST_D scan inputs, since the host clock's new pad
  trunk made the host registers' clock later (-4.711 ns in shift, -0.044 ns
  in func); the coefficient SRAMs' address slew (2.3 ns); repair buffers over
  their capacitance limit; a 1551 ps clock slew at the packet decoder; the
  host reset synchronizer's first stage ending a scan segment; the port skew
  of one register in shift. The power check (10.1%) and the four-state
  check pass. With fill, the kit's
  density deck alone took 107 minutes on run 21's GDS, so the top's sign-off
  run takes some hours.
- The top's timing after the clean run's tree: setup -1.459 ns with 197
  endpoints missing after the tree's repair, where hold delay cells sit on
  setup paths into the solver, and -1.216 ns after global route. The hold
  repair after the tree also spends most of its effort on the TX registers'
  scan enable pins, which the flow times against CORE_CLK and sign-off does
  not time.
- The top's clock domain skew is missed (2.332 ns against 0.7 ns on run 21's
  views), between the coefficient SRAMs' clock pins and the solver gate's
  registers.
- The copy: two state-SRAM data pins over their slew limit, and a setup slack
  below its recorded figure (run 25); the `rtl` check as above.
- Fill: on run 21's filled GDS the deck found 2.8 million fill-to-metal
  spacing markers, from fill over the copies' SRAMs; the script now keeps
  those out, and the fixed fill has not been through the deck. The same run
  had 20 windows of 800 um under their 25% minimum on Metal1, Metal2, Metal3
  and Metal5, and 3,082 markers of the
  extra rules' minimum metal area (M2.d, M3.d, M4.d) in the same run. The one
  looked at is a wire stub inside a copy that, merged with its via pads, meets
  the limit and passes the copy's own drc; the rest are not traced yet. No seal ring is drawn.
- Port nets on the bond pads' TopMetal2 pins count against the top signal
  layer TopMetal1 (`routing:top_layer`); the limit is held open in
  `signoff/pending` rather than the pins moved.
- Signals through the spine's south half: 196 net segments in the top's
  second placement against the plan's 120.
- The top's own cells are well over the plan's 14,000, mostly in the angle
  solver and the instant queue's 128 x 26-bit storage. `LANES` stays 4.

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
