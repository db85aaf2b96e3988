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

The picture is the routed top of run 74 (`make route-pictures`): the four
copies (light blue) around the 60 um spine and the 56.7 um channel, the top's
own cells (red) in the south band with the two coefficient SRAMs (dark blue),
the host receiver in the strip under the north pads, and the pad ring. Filler
cells are left out.

## Status

Commits ce7f2c8, e3fdb43, bd8c700 and 19f2436 change the RTL: seven defects
that simulation at the chip's pins found are mended (section RTL freeze).
Commit 19f2436 is the last of them. It adds the tach edge queue, which holds
every tach stamp for the ADC latency, and moves the release of a read-back
response to the edge at which the TX port registers take its last word. The
layout of that RTL is run 74: the copy of runs 70 and 72, and the top
synthesized and placed as in run 73 (commit 4ebea2e), with the clock stage of
commit a930ca9, which keeps the clock muxes fixed while the trees are built,
and the ECO stage of commit 7b6c4d9 (`runs/flow_tuberose_closure.rst`,
sections Run 73 and Run 74). The figures below name their run.

- The copy's RTL and flow are unchanged by these commits. Run 72 rebuilt it
  from synthesis to a routed database byte for byte equal to run 70's, and
  its sign-off with `--record` gave **SIGNOFF PASS**, 29 checks, setup
  +0.916 ns, hold +0.081 ns (run 72). Runs 73 and 74 use that copy.
- The top of run 74 is laid out to GDS. Its clock stage made no clone of a
  clock mux; global route ended with no overflow, detailed route with 0
  violations, and the ECO's functional rounds at setup -0.183 ns, hold
  +0.016 ns, with no pin over a slew or capacitance limit. The skew stage then
  read setup +0.066 ns, hold +0.050 ns and a domain of 0.540 ns at slow on
  its own measure, and its fast session took the TX port registers' hold from
  -0.271 to +0.049 ns at the fast corner.
- The top's full sign-off on run 74 with `--record` gives **SIGNOFF OPEN**:
  29 checks pass (setup +0.066 ns, hold +0.060 ns; `size`, `slack` 39 of 39,
  `drc` in 7,431 s, `lvs`, `rtl`, `equiv`, `ir`, `gatesim`, `mutants`, and
  `crossings` and `constrained`, which failed on run 73), and `routing` is
  open on its `tool:` row alone (`routing:top_layer`, the same 47 bond pad
  nets on TopMetal2, for which `make check-top-layer` stands in and passes).
  So the top is not signed off, and nothing but that `tool:` row keeps it
  open (`runs/flow_tuberose_closure.rst`, section Run 74's sign-off).
- The project's checks on run 74's final databases pass: `make
  check-top-layer`, the floorplan check on the top (60.4% of the band), `make
  clock-trunk` (domain skew 0.641 ns at slow and 0.264 ns at fast against
  0.7 ns; the copies' clock pins 2.790 to 2.914 ns from the pad at slow
  against 3.0 ns), `make flat-timing` (func: setup +0.066 ns at slow, hold
  +0.050 ns at fast; shift: setup +1.277 ns, hold +0.049 ns; across the
  copies' edges setup +0.431 ns and hold +0.293 ns), `make scan` (8 chains
  of 1,587 to 1,589 flops, and the cut chain fails), `make test-gates` (all
  seven chip cases on the final netlists; `make test-gates-refused` fails
  `readback_reset` on the broken copy, as it must), `make spine-report` (119
  signals, under 120), `make power` (idle 10.1% of full load) and `make
  antenna-strict` (no marker).
- Run 73 (the same synthesis and placement) reached its GDS, and its
  sign-off found 18 TX port registers without a clock, because the tree
  builder had cloned the TX_CLK root mux; it was stopped after twenty checks.
  Run 72's top failed sign-off on `size` (43,378 logic cells against 42,000),
  on one hold path at fast into the TX valid port register (-0.151 ns), and
  on `ir`, whose feed points dated from an older die
  (`runs/flow_tuberose_closure.rst`, sections Run 72 and Run 73).
- On the RTL of commit 19f2436 and later: `make test-units`, `make xcheck`
  and all 15 runs of `make test-long` pass, and the top's `bench` (17 of 17
  items, the runs 88 s in all beside the flow), `coverage` (3 of 3) and
  `mutants` (26 of 30 and 16 of 20) pass, each run with `--only`, and so
  does early sign-off on the top's synthesized netlist (4 checks).
- Run 70 is the layout of commit bd8c700, the RTL before commit 19f2436. Its
  top never reached a sign-off verdict (`runs/flow_tuberose_closure.rst`,
  section Run 70).

Run 69, the last build of the RTL before the mends, gave the figures below:
`make -j3 signoff` on commit bfe998d in a fresh clone with `build/` linked to
an empty folder, both levels from synthesis, both sign-offs with `--record`
and the project's scripts, 4 hours 30 minutes in all
(`runs/flow_tuberose_closure.rst`, section Run 69).

- The copy, `channel_group`, is signed off: **SIGNOFF PASS** (28 checks,
  setup +0.734 ns, hold +0.023 ns, run 69, as in run 67). Release 1.0's
  `signoff run --release` on run 65's views also gave SIGNOFF PASS.
- The top, `tuberose`, is **not signed off**: its sign-off in run 69 gives
  **SIGNOFF OPEN** with 28 checks passed (setup +0.270 ns, hold +0.049 ns,
  drc with the density rules, lvs, electrical, rtl, equiv, ir 0.70%,
  mutants), and `routing` open on its one `tool:` row (`routing:top_layer`,
  which counts the bond pads' TopMetal2 pins; the same 47 nets again). `lock`
  does not apply in the clone, and `signoff lock` passes in the working tree.
- The project's checks in run 69 pass: flat timing in both modes at both
  corners, the clock trunk (domain skew 0.604 ns slow and 0.234 ns fast
  against 0.7 ns), scan shift on all eight chains, power (idle 8.3% of full
  load), the four-state check, the floorplan and top-layer checks on the final
  databases, the corner order of the copy's timing views, and the strict form
  of the kit's antenna deck on the top's GDS (no marker).
- The spine report on run 69's top passes: at most 119 signals through the
  spine's south half, under the plan's 120, and 101 at the channel's level,
  as in run 68 (`runs/spine_signals.rst`).
- `make signoff` in run 69 wrote status 0 for the copy and for all nine
  scripts, and `open` for the top, so it failed on the top's verdict alone.
- `make handoff` wrote the hand-off views from run 69 and read each back: 19
  of 19 sessions pass (`runs/handoff_readback.rst`, section Run 69).
- **Release 1.0** is made from run 65 (the build of commit df4d281; records
  and documents at the commit that marks it, tag `v1.0`): the copy's `signoff
  run --release` passes, and the top's gives SIGNOFF FAIL on the `routing`
  `tool:` row alone, with the other 30 checks passing and `record` agreeing
  with run 65's figures (`runs/release_1_0.rst`). Release 1.0 is not signed
  off, and no release has been made from run 69.

`make ci` passed on commit df4d281 in a fresh clone with an empty HOME, again
on commit 557b5a9, which adds the view and antenna checks and the spine
report's signal count, on commit f391f04 (with the `residue` run), in about
15 minutes, and on commit 4f24e30, which records run 69, in 17 minutes. On
commit fcfc721, the RTL of commit 19f2436, it passed in a fresh clone with an
empty HOME in 20 minutes beside the top's flow (the top's bench runs 53 s
together, mutants 26 of 30 and 16 of 20).

In the table, a figure of runs 72 to 74 is of a layout of the RTL of commit
19f2436 (run 74 with the flow of commit 7b6c4d9), and a figure of run 70 of
the layout of commit bd8c700, whose RTL is the one before commit 19f2436.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput | 1024/LANES + 8 = 264 cycles an instant | 264 (`FIGURE cycles_per_instant`), LANES = 4 | chip bench `workload`, run 70 |
| Chip bench, sign-off subset | every run passes, all runs under 40 s together | `bench` passes at both levels: 17 items at the top and 10 in the copy. Time not met: the top's runs took 88 s together on the RTL of commit 19f2436 beside the flow, and on free cores 98 s on commit d1e540e's and 95 s on commit bfe998d's, which took 30.9 s on free cores when run 69 was made, so the host sets the figure; the copy's took 54 s beside a sign-off | `signoff --only lock,design,bench`, commits 2a66974, d1e540e and bfe998d |
| Coverage | 90% of lines and of branches | passes at both levels (`coverage` 3 of 3 items each), at the top also on the RTL of commit 19f2436 | run 70; `signoff --only coverage` on commit 2a66974 |
| Mutants, top | 26 of 30 and 14 of 20 | passes (`mutants` 2 of 2 items): 26 of 30 and 16 of 20; survivors 1, 19, 20 and 27 of the drawn set and 93, 95, 96 and 103 of the control set, the same four mutants that were numbered 92, 94, 95 and 102 before commit 19f2436 | `signoff --only mutants` on the RTL of commit a9823d1 |
| Copy, full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +0.916 ns, hold +0.081 ns, drc, lvs, rtl, equiv (run 69: 28 checks, +0.734 and +0.023 ns) | runs 70 and 72 |
| Top, sign-off | SIGNOFF PASS | SIGNOFF OPEN on run 74: 29 checks pass (setup +0.066 ns, hold +0.060 ns, `size`, `slack` 39 of 39, `drc`, `lvs`, `rtl`, `equiv`, `ir`, `gatesim`, `mutants`, `crossings`, `constrained`), `routing` open on its `tool:` row alone (`make check-top-layer` stands in and passes). Run 73 (stopped after twenty checks) failed `crossings` and `constrained` on the TX port registers that a cloned clock mux left without a clock. Run 72: SIGNOFF FAIL on `size`, `slack` (hold -0.151 ns at fast) and `ir`. Run 69 (RTL with the defects): SIGNOFF OPEN, 28 checks | runs 74, 73, 72 and 69 |
| Top route | no overflow, no router marker | 0 overflow at global route, 0 router markers, no antenna net after the ECO, and no marker from the strict antenna deck (run 74); the strict deck marked one gate inside a coefficient SRAM at 207.6 against 200 on run 73's GDS (run 70: 210.2; run 69: no marker) | runs 74, 73 and 70 |
| Top clock: pad to each copy's `clk` | at most 3.0 ns | 2.790 to 2.914 ns at slow, 1.113 to 1.200 ns at fast (run 72: 2.896 to 2.958 and 1.149 to 1.218) | `make clock-trunk`, run 74 |
| Top clock: domain skew | at most 0.7 ns | 0.641 ns slow, 0.264 ns fast (run 72: 0.600 and 0.220; run 38: 2.721 and 1.111) | `make clock-trunk`, run 74 |
| Flat timing | met in both modes at both corners | func slow setup +0.066 ns, func fast hold +0.050 ns, shift slow setup +1.277 ns, shift fast hold +0.049 ns; across the copies' edges setup +0.431 ns, hold +0.293 ns (run 70: +0.196 and +0.019 ns in func) | `make flat-timing`, run 74 |
| Host receiver at its pads | in the north strip | every host cell in the strip (291); the check fails on run 38's placement | floorplan check on the final database, run 74 |
| Scan chains | 8 chains, each copy pin on its RTL driver | 8 chains of 1,587 to 1,589 flops (590 or 591 of the top's, the queues' storage left out), each shifts its pattern in its traced length, and the check fails on a cut chain (run 70: 1,995 or 1,996 flops) | `make scan` on the final netlists of runs 73 and 74 |
| Idle power | at most 15% of full load | 10.1% (11.858 of 117.209 mW of standard cells, typical corner; run 70: 8.7%, run 69: 8.3%) | `make power`, run 74 |
| Spine | under 120 signals through the spine's south half | at most 119 signals (126 nets at the narrowest cut), 100 at the channel's level (run 70: 117 and 101; runs 68 and 69: 119 and 101) | `make spine-report` on run 74's top |
| Die | starting utilization 53%, aspect at most 1.2, channels at most 60 um, at most 15,500,000 um2 | 4,052.64 x 3,823.26 um (15,494,296 um2, 1.06 : 1), spine 60.00 um, channel 56.70 um; the band starts at 53.1% and ends at 60.4% in run 74 (run 73: 60.3%; run 72: 55.7% and 63.1%, over the floorplan check's 62%) | floorplan log and the floorplan check on the final database, runs 72 to 74 |
| SRAM macros | 14 | 14 | netlists |

## RTL freeze

The RTL was frozen at commit 0bbcd2c. Three changes have been made since, each with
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

A third change, commits ce7f2c8, e3fdb43, bd8c700 and 19f2436, mends seven
defects that simulation at the chip's pins found against the interface and the
specification. Each has a test that fails on the RTL before it and passes
after it:

| Defect | Mend | Test |
|---|---|---|
| Every result was the input 1/128 row after the solved time (the prototype's half index) | `angle_solver` takes 1/128 row off the mapped position | solver bench centre check: sines through the prototype at the RTL's instants against the sine at each step's time |
| A restart in an instant's tap cycles corrupted that instant | `history_ring` loads the read enables from the read requests in its restart branch | partition bench `flight`: a restart 1 to 551 cycles after each of 551 starts; chip bench `restart_taps` (`make test-long`) |
| A read-back waiting behind a frame was lost by a datapath reset | `output_link` keeps the held response, its accept and its busy on the chip reset | link bench: a READ and a COEF_READ met by a datapath reset behind a frame; chip bench `readback_reset` (`make test-long`) |
| A datapath reset at the edge that put a response's last word on TX sent the whole response twice | the TX port registers load `response_sent` beside `TX_D`, which frees the holding register in either phase of `TX_CLK` | link bench: a register and a coefficient read met by a reset at each of 14 edges after the accept, in both phases; chip bench `readback_reset_last` (`make test-long`) |
| Above three tach intervals of ADC latency steps were skipped, or sent early and dropped at one step per 270 cycles | `tach_timestamp` holds each tach stamp in a 64-entry queue for the latency and gives the solver a time base delayed by it, so the solver works in the samples' time frame | solver bench `latency_uneven`, and `latency` against `latency_zero` (every instant the same, 65,535 cycles later); chip bench `latency_rate`, `latency_35000` and `latency_65535` (`make test-long`) |
| A restart in the `issue_valid` cycle counted the old run's instant in the new run | `instant_sequencer` counts an issue in its `issue_valid` cycle | sequencer bench: a restart in that cycle, then instants numbered 0 and 1; chip bench `restart_issue` (`make test-long`) |
| A row advance that crossed a restart was counted in the new run | `instant_sequencer` ignores `row_advance` in the cycle after a restart | sequencer bench: a restart in the cycle before the copies' last old row; chip bench `restart_row` (`make test-long`) |

## What is open

- The top's `rtl` check failed in both full sign-offs of run 70, on 784 of
  7,914 registers and 5 SRAM address pins, while `--only rtl` on the same
  database passed. In run 72's full sign-off it passed (7 of 7 items, 12 of
  28,323 compare points on random cycles), and in run 74's (6 of 6 items),
  so its two `tool:` rows are gone from `signoff/pending`. What brought on run 70's second, optimised read of
  the RTL was not established.
- The top's layout on the mended RTL, run 74, gives SIGNOFF OPEN with only
  the `routing:top_layer` `tool:` row open. A sign-off's process held 26 GB
  a quarter of an hour into run 74's sign-off on a 47 GB machine (23.7 GB in
  `drc` in run 70), and its `drc` took 7,431 s, so it runs with no other
  sign-off process beside it.
- The ECO script repairs on extracted parasitics with no estimate made, so
  the resizer takes each net that it changes as having no wire (EST-0027),
  and its repairs read 0.12 to 0.17 ns better than the routed result in run
  73; in run 74 its rounds ended at -0.194, -0.195 and -0.183 ns. The
  script serves both levels and was left as it is, since a change would
  build the signed-off copy again; the top's ECO runs it inside a wrapper
  (commit 7b6c4d9) that goes on after RSZ-0074. The skew stage, which runs on
  the top alone, lays placement estimates under the extraction instead, and
  in run 74's third round its setup repair still found no miss where the
  extraction read -0.065 ns.
- The integration notes' chain table is run 73's, traced and shifted by
  `make scan` on its final netlists; `make scan` on run 74's gives the same
  chains.
- The clock stage balances the domain on placement estimates, which read
  long clock wires at Metal2's resistance, so the routed top came out 0.28 ns
  wider than the stage's estimate (0.814 against 0.533 ns at slow, run 72).
  The skew stage pads it back on extracted wires (0.540 ns by its own
  measure in run 74, with the copies' sinks from the copy's slow view), and
  `make clock-trunk` reads 0.641 ns on run 74's flat views against 0.7 ns. The clock stage
  also leaves a tree buffer far from its one load when the regional gates
  that shared its net move to the root (`clkbuf_leaf_10_clk`, 1.43 mm from
  the tach queue's entry 33), since it moves buffers before it moves the
  gates. The skew stage repeats the ECO's procedures for the nets to route
  again rather than sharing them, since a change to the ECO's script would
  have run that stage again.
- The copies' clock pins are at most 2.914 ns from the pad at slow in run
  74, 0.086 ns inside their 3.0 ns limit (run 70: 0.090 ns).
- `make antenna-strict` failed on run 70's top (210.2 against 200, one gate
  inside `u_coefficient_bank.u_sram_a` beside its `A_CLK` pin) and on run
  73's (207.6, inside `u_sram_b`), gates that `check_antennas` cannot see from
  the macro's LEF. On run 74's GDS it passes with no marker (12 threads,
  about 47 minutes), so its pending row is gone; nothing in the flow makes
  sure of that for the next layout, since the ECO's antenna rounds still
  judge those pins from the LEF.
- The tach edge queue takes about 98,000 um2, so the top's band started at
  55.7% under the die area goal with every register scanned (53.1% with the
  queues' storage out of scan), and the top is placed at a density of 0.65
  (0.60 spilled the output link into the north strip). The queue's 17-bit
  keys and its discard rule are checked by the solver bench only. `make
  test-gates` ran on run 73's top netlist with the copy's netlist of runs 70
  and 72, and on run 74's: all seven cases pass (`latency_rate` and
  `readback_reset_last` among them), and `make test-gates-refused` fails
  `readback_reset` on the broken copy, as it must.
- At the chip's pins, `readback_reset_last` meets a response's last slot
  only in its second cycle and in the slot before, because the decoder serves
  the CONTROL write only after the request's accept, so every reset lands an
  odd number of cycles after the header. The reset at the first edge of the
  last slot is met only in the link bench's sweep, which is the test that
  fails on a flag decoded one cycle early.
- The mend of the doubled read-back keeps the response flag on the TX port
  registers' clock, because in RTL simulation a TX register takes the word
  that the core edge loads while on silicon it takes the word before, so a
  flag decoded in the core domain from the divider's phase doubled responses
  in the link bench. The flag is placed beside TX_VLD's port register and is
  on the shift mode's offset list; its paths have not been through sign-off.
- The sign-off bench takes longer than the 40 s that the command asks for. On
  free cores the top's runs took 98 s together on the mended RTL, and 95 s on
  commit bfe998d, whose same bench took 30.9 s on free cores when run 69 was
  made. The command notes it and passes `bench`.
- Two ways to skip a step remain once the solver has fallen behind its steps,
  which does not happen inside the supported range, and both are stated in the
  solver section: a second tach edge whose strobe falls in the capture cycle of
  a refit, and a held step or a ready step without a valid map.
- The restart and read-back mends are met at the chip's pins only in `make
  test-long` (`restart_taps`, `restart_issue`, `restart_row`,
  `readback_reset`) and, on the final netlists, in `make test-gates`, not in
  the sign-off bench. Each fails with the RTL before
  its own mend and passes now. The host's bytes are captured at every other
  CORE_CLK rise, so a CONTROL write's restart lands on one cycle parity only:
  `restart_row` restarts two cycles after an issue decision, with every copy's
  row advance in the cycle after, and not one cycle after it. A COEF_READ is
  refused while the datapath is busy, so it cannot wait behind a frame, and
  `readback_reset` meets its reset with the response on TX (cut and sent again
  whole). `restart_issue` expects the instant issued in the restart's cycle to
  be sent, which is one of the outcomes that the interface allows.
- The chip model still gives a row to a frame whose last slot, or the burst
  that carries it to the copies, meets an ADC reset before its restart, where
  the chip loses the slot. The restart cases keep clear of such frames, and
  their generator refuses a timing that meets one. Mending the model at S > 0
  needs partial frames in its half-band chain.
- The prototype bank's first tap of every phase is close to zero, so a chip
  case on that bank hardly sees an error in an instant's newest tap row. The
  restart cases load random coefficients into the phase that their instant
  uses, and the other chip cases do not.
- A datapath reset that cuts a read-back response already on TX sends that
  response again, whole, after the reset, so the host first sees a burst
  shorter than the response (the interface, section Resets).
- The centre check of the solver bench leaves 1,975 LSB between a result and
  the sine at the solved time (limit 3,000, the old map gave 75,644).
- The top is not signed off: `routing:top_layer` stays open on its `tool:`
  row (`signoff/pending`), and `make check-top-layer` stands in.
- The spine's count is under the plan's limit with one signal to spare: 119
  signals at the band's edge and between the lower copies on the routed top of
  run 74, 100 at the channel's level (`make spine-report`; runs 68 and 69:
  119 and 101; run 67: 125 and 120 to 123). A change that adds a spine net must be counted again. The host reset's
  gate still stands in the band between its synchronizer and the host
  receiver, both in the north strip, so one reset takes two signals
  (`runs/spine_signals.rst`).
- Hold margins are thin: the project's flat timing reads +0.050 ns in the
  functional mode and +0.049 ns in shift at the fast corner (run 74; run 70:
  +0.019 ns in both), and the copy's sign-off +0.081 ns (run 72).
- Setup at the top is +0.066 ns in run 74's flat timing, on the angle
  solver's `state[3]` into its `hold` register (run 70: +0.196 ns, from the
  core reset's synchronizer to a regional clock enable). In the flat timing
  reports of runs 67 to 69 the worst path ran from the instant sequencer's
  `head[2]` through a chain of `sg13g2_buf_1` and `buf_2` buffers that
  placement's repair left on the head pointer's fan-out; that chain has not
  been taken up.
- The top's own cells are well over the plan's 14,000, mostly in the angle
  solver and the instant queue's 128 x 26-bit storage. `LANES` stays 4.
- Four of the top's 30 drawn mutants survive, and none of them changes what
  the pins show, so they stay without a test. Mutant 1 (copy 0's `start`
  inverted in its busy flag) holds copy 0's regional gate open whenever the
  copy is not starting an instant: in `slow_brake` its enable was high in
  195,175 of the 195,177 cycles after reset, against 146,842 for the other
  copies. Only power changes, and the bench cannot see a gated clock from the
  pins. Mutants 19 and 27 (`A_REN` held high in a state SRAM and in a ring
  SRAM) turn every write into the kit's write-through, which the SRAM
  datasheet's operation table allows. The output then shows the written word,
  but no read takes the output of a write cycle: a write's tag takes its
  operand from the write register, and a ring read is registered at the edge
  after it. Mutant 20 (copy 2's lane valid pipe without reset) can leave stale
  accumulate enables after a reset, but each sum's first product replaces the
  accumulator and the result strobe comes from the last-tap pipe, which is
  reset. Mutant 29 (bit 20 of the solver's due time) is caught by `late_step`,
  whose late step is solved at 0.71 million cycles and due past 2^20.
- Five mutants of the top's control set survived runs 65 to 67. Mutant 107
  (the solver's step carry loaded only while `clear` is high) is now caught by
  the chip bench run `residue`, which steps by a third of a tach interval
  (`PULSES` 1, `SPACING` 3). Every other run of the sign-off bench steps by a
  power-of-two fraction, whose residue never carries (only the long run
  `restage` uses `SPACING` 6, and it was not run with the mutant). Run with
  the mutant's own command line from a `signoff` mutants run, `residue` fails
  with 134 wrong result words from its second frame on, and it passes on the
  RTL. The case is written by `tests/bench/cases.py` with the chip model's
  builders, which `make cases` runs after the model's own list. A full
  `signoff run --only mutants` on commit f4e2064 catches 26 of the 30 drawn
  mutants and 16 of the 20 in the control set.
- The other four stay without a test, because none changes the pins. Their
  numbers below are those of the runs before commit 19f2436, which numbers
  them 93, 95, 96 and 103. Mutants
  92, 95 and 102 drop the reset of copy 0's half-band output valid, copy 2's
  tag pass and the instant sequencer's head valid. Every reset clocks these
  registers while their reset is still low: `RESET_N` opens every regional
  gate at once, a datapath reset closes a busy copy's gate only one edge after
  its busy flag clears, and the sequencer runs on the free clock. In reset the
  next value of the output valid and of the head valid is 0 (the stage count,
  the sample buffer and the queue are cleared). The tag pass is read only
  together with the tag valid, which is reset and moves through the same
  three stages. Mutant 94 (the bank's accept inverted in the packet decoder's
  `BANK_REQUEST` state) lets the decoder go on before the accept arrives, but
  the bank takes every request in its first cycle, because COEF_LOAD and
  COEF_READ are refused while an instant is queued or running. The decoder
  only goes idle one cycle earlier, which no timing in the interface document
  constrains.
- The reasons above were checked with a build of the chip bench kept outside
  the project, which reads registers inside the design and lists every TX
  word, against the RTL with each mutant written in by hand (in every
  instance of its module, except 1, which was kept to copy 0). Each run loads
  the whole bank, starts, resets in mid-run and starts again, and compares TX
  word for word with the unmutated RTL, frames after the second start
  included. For 20, 92, 95 and 102, `RESET_N` was placed in a cycle in which
  the register held a value other than its reset value (five times, at S = 0
  and S = 1), and a datapath reset was sent at 30 offsets. No TX word changed.
  One such run with a datapath reset showed no change for 1, 19, 27 and 94
  either. At `SPACING` 3 mutant 107 changed 279 of 327 solved instants and
  8,897 TX words.
- The top's bench runs took 37.0 s together in run 69's sign-off, with the
  flow's scripts sharing the machine, and 30.9 s with `--only design,bench`
  on commit bfe998d on six free cores (`late_step` 10.3 s of it), under the
  40 s that sign-off asks for. A timing on commit f4e2064, with the same bench
  and RTL, gave 49 s. The figure follows the machine's load, and under load
  the margin is 3 s.
- The ECO's antenna rounds share a block of code (freeing held nets for
  `repair_antennas`) with the detailed route stage's; not yet made one
  procedure.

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
lies above TopMetal1. It passed on runs 65 to 70 and 72. The row was tried again
with signoff 1.6d on run 65, on run 66 (its sign-off and once more with
`--only routing`), on run 67 (its sign-off and once more with `--only
routing`), on runs 68 and 69 (their sign-offs) and on run 70 (both its
sign-offs and once more in an `--only` run), and fails in the same way, on
the same 47 bond-pad nets, and again in run 72's sign-off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, the four-state check, the chip bench at both levels, coverage of the top bench, mutants of the top, the copy through placement with its floorplan check, and early sign-off of both levels (`.ci/run` calls it) |
| `make test-units` | unit benches of the front end, solver, partition and datapath against their models |
| `make xcheck` | Icarus four-state simulation: no control output at the pins is unknown after reset |
| `make bench` | `signoff --only lock,design,bench` for both levels |
| `make test-long` | chip bench runs that do not fit the sign-off bench's 40 s |
| `make test-gates` | the chip bench's `restart_taps`, `restart_issue`, `restart_row`, `readback_reset`, `readback_reset_last`, `latency_rate` and `workload` on the final netlists of both levels, with cell models from the typical Liberty view (`test-gates-refused` shows `readback_reset` failing on a copy of the top whose `response_held` is back on the datapath reset) |
| `make cases` | regenerates the chip bench cases from the model, the `residue` case with `tests/bench/cases.py` |
| `make -j3 signoff` | both levels to GDS, `signoff` on each (the copy's beside the top's flow), then the project's own checks (floorplan on the final databases, top layer, corner order of the copy's timing views, the strict antenna deck on the top's GDS, scan shift, flat timing, clock trunk, power, four-state, the chip cases on the final netlists); each step's exit status goes to `build/signoff-status`, where a level's is `open` unless its verdict is SIGNOFF PASS; the top's detailed route, ECO and final stage run on twelve threads, the rest of the flow on four, the top's sign-off on ten |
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
| `tests/` | unit benches, long runs, the generated cases and the script that writes the cases outside the model's list |
| `constraints/` | SDC by level and mode |
| `flow/`, `flow.mk` | ORFS synthesis settings and the project's own floorplan, power grid, scan, placement, clock tree, routing, ECO, extraction and view stages |
| `scripts/` | floorplan check, clock trunk plan, flat timing, power ratio, pad feed points, layout pictures |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the specification, the interface, the design review |
| `runs/` | the table of runs, their records and the layout pictures |
