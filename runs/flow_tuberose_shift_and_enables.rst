Shift repair, scan clock trunks and the regional enables
========================================================

The previous build's sign-off of the top failed slack in ``shift`` (hold
-4.711 ns from ``HOST_D`` into the chains' first flops), crossings (a scan
segment ending on the host reset synchronizer's first stage) and clocks (1551
ps of clock slew at the packet decoder, and the port skew of one shift port
register), and the copy failed electrical on two state-SRAM data pins. This
record covers the build that followed, from an empty build folder, on eight
cores for the copy and ten for the top.

The copy (run 31)
-----------------

The ECO stage now extracts the routed result again after its repair and, while
any macro pin or cell pin is over its slew or capacitance limit, repairs on the
extracted wires and routes the changed nets once more. On this build the first
pass buffered five macro pins, and the extraction after routing found two more::

   ECO: 5 buffers at macro pins over their slew limit
   ECO: after routing round 1, 2 macro pins over their slew limit, 2 cell pins over a slew or capacitance limit
   ECO: 2 buffers at macro pins over their slew limit
   ECO: after routing round 2, 0 macro pins over their slew limit, 0 cell pins over a slew or capacitance limit

The copy's sign-off then passed electrical and failed only on its pending rows
for the two pins, which nothing failed under any more. Its setup slack is that
of run 25 and was recorded in ``runs/signoff.csv`` from a slack-only run on the
same views::

   fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   OPEN  record       19 of 20 items passed
   SIGNOFF FAIL channel_group (not signed off): 26 passed; failed: electrical; open: rtl, record

=======================  ===========  ===========
Copy                     Run 25       Run 31
=======================  ===========  ===========
Setup, slow (ns)         +0.364       +0.364
Hold, fast (ns)          +0.068       +0.068
SRAM data pins' slew     2 over       met
Power (mW)               14.07        14.07
IR drop                  0.035%       0.035%
Mutants                  n/a          86.7%
=======================  ===========  ===========

The top's clock stage (runs 32 to 35)
-------------------------------------

The clock stage now ends in a session of its own that reads the shift SDC and
repairs hold and then setup. Its first trial (run 32) used a hold margin of
0.3 ns, found 9,760 endpoints under it and put in 8,017 hold buffers, nearly
all on scan paths that met; it was stopped. The same trial showed why the scan
inputs had missed: ``SCAN_CLK`` reached the host mux through one
``sg13g2_buf_2`` that placement's repair had put on the net, 0.968 ns at the
placed estimate::

   0.381    0.679 ^ u_pad_scan_clk.u_cell/p2c (sg13g2_IOPadIn)
   0.968    1.647 ^ place24469/X (sg13g2_buf_2)
   0.619    2.266 ^ u_clock_reset.u_host_mux.u_cell/X (sg13g2_mux2_2)

Each root mux's test input now gets a chain of ``sg13g2_buf_8`` from the pad,
one every 350 um, held from repair (18 buffers). The shift session repairs at
the functional margin of 0.05 ns, with 1 ns more on the ``HOST_D`` inputs
through a lower input delay in that session only. In run 33 it put in 43 hold
buffers and left shift at setup +0.193 ns and hold +0.058 ns.

A query of run 32's database found the cause of the packet decoder's clock
slew: a branch buffer of the register tree in the channel between the copies,
at y = 2234 um, drove six leaf buffers and registers in the band 1.7 mm south.
Registers on a branch net more than 200 um from its driver are now grouped and
buffered like a leaf net's (308 split buffers on 146 nets, against 272 on
116).

Run 33's functional hold repair still put in 3,071 hold buffers, and setup
after the tree was -1.568 ns on a path from the sample timer into the solver
that carried nine ``dlygate4sd3_1``. A session with the fast corner alone on
the tree's database found 1,680 endpoints under the 0.05 ns margin, 802 of them
in the solver, so the misses were real skew and not the timer's mixing of
corners. The global route (run 34) had no overflow but left setup at -2.573
ns, with one tree buffer at 1.77 ns::

   1.768    5.220 ^ clkbuf_3_3_0_clk_regs/X (sg13g2_buf_8)

The register tree's branch buffers stood in the channel because two of its 800
sinks, the upper copies' regional enable registers, were still under the north
pads: the stage placed each regional gate and the cell that drives its enable
beside the root, and that cell was the inverter that synthesis puts after the
register, not the register. The walk now passes inverters and buffers. The
detailed route on run 34 was stopped at its start.

====================================  =======  =============  =============
Top clock stage                       Run 26   Run 33         Run 35
====================================  =======  =============  =============
Functional hold buffers               n/a      3,071          1,087
Setup after the stage, slow (ns)      -1.459   -1.568         -0.767
Setup TNS (ns)                        -99.456  -25.729        -11.315
Balance cells                         21       21             385
Top sinks at slow, mean (ns)          4.688    4.689          4.583
Shift hold buffers                    n/a      43             36
Shift setup / hold after repair (ns)  n/a      +0.193/+0.058  +0.019/+0.054
====================================  =======  =============  =============

Run 26 is the previous build's clock stage. The hold figure at the fast corner
after the stage (-2.614 ns in run 35) is the TX port registers' D pins, where
the timer takes the divided TX clock's latency up to its divider from the slow
corner; sign-off times one corner at a time.

The top's route and first sign-off (runs 36 and 37)
---------------------------------------------------

Global route on run 35 had no overflow and left setup at -0.177 ns after its
repair (-2.573 ns in run 34). The detailed route reached no marker after 42
minutes on ten cores, with no antenna net. The ECO stage buffered six macro
pins over two rounds, and then 28 pins, the TX pads left out, stayed over a
slew or capacitance limit through its last two rounds. They belong to chains of
repair buffers on copy 3's ``result_data`` nets along the channel, which
electrical repair on the extracted wires did not mend::

   ECO: after routing round 4, 0 macro pins over their slew limit, 28 cell pins over a slew or capacitance limit
   place22611/A                            2.5074    4.4473   -1.9399 (VIOLATED)
   wire30308/X                             2.5074    4.1318   -1.6244 (VIOLATED)

The ECO's incremental global route also wrote three congestion reports under
garbled file names into the working folder.

Sign-off of the top on the final views (run 37) was stopped after its netlist
reader had failed: the scan clock trunk's nets carried their buffers' names,
which is invalid Verilog, and its SPEF nodes read as pins of those buffers::

   ERROR rtl  ... ERROR: Cannot add cell `\clock_scan_u_adc_mux_1' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 18 of 57348 loaded nets have no or partial parasitics

The checks that need no netlist had reported by then. Hold met in both modes at
every corner, and the port skew in shift no longer failed::

   fail setup/func/slow_1p08V_125C: -0.26249 ns (at least 0), u_angle_solver.time_right_high[28]$_DFF_PN0_/Q to u_angle_solver.in_range$_DFFE_PN0P_/D; 2 of 16603 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -0.088964 ns (at least 0), RESET_N to u_coefficient_bank.word_a[7]$_DFF_PN0_/RESET_B; 7 of 3394 endpoints miss
   fail slew/func/slow_1p08V_125C: 8 pins over; worst place22611/A 4.146 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 24 pins over; worst wire30308/X 617.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 276.27 ps (at most 150), u_adc_receiver.slot_samples[144]$_DFFE_PN0P_/CLK; 2 of 8000 pins over

=============================================  ===============  ===============
Top sign-off                                   Previous build   Run 37
=============================================  ===============  ===============
Setup, func slow (ns)                          -0.418 (9)       -0.262 (2)
Hold, shift slow (ns)                          -4.711 (16)      met
Hold, func fast (ns)                           -0.191 (4)       met
Recovery, shift slow (ns)                      -0.652 (6)       -0.089 (7)
Worst slew over its limit                      2.299 ns (SRAM)  4.146 ns (repair chain)
Clock slew at typical, worst (ps)              1551             276
Port skew in shift                             1.932 ns         met
=============================================  ===============  ===============

The final stage now renames every net that carries an instance's name, which
changes no wire. The clock stage's own fix, naming the trunk nets apart from
their buffers, was committed and reverted, since it would have run the top's
layout again from its tree, and the content stamp of the tree stage was set
back to the inputs that built run 35. On the renamed views the project's scan
(8 of 8 chains), power (idle 9.5% of full load), four-state and floorplan checks
pass, and the top's sign-off was started again.

Sign-off on the renamed views (run 38)
--------------------------------------

``make -j3 signoff`` ran the final stage again (18 nets renamed, the copy's
final database byte for byte the same), streamed the top's GDS with fill, and
ran both sign-offs and the project's scripts. The copy gives SIGNOFF OPEN, with
``rtl`` its one open check. The project's scripts on the top's views::

   setup all            CORE_CLK   WNS   -0.262  TNS     -0.300  failing      2 of  37476   (func, slow)
   hold  all            CORE_CLK   WNS    0.062  TNS      0.000  failing      0 of  37322   (func, slow)
   hold  all            SCAN_CLK   WNS   -0.079  TNS     -0.079  failing      1 of  34036   (shift, slow)
   domain skew             2.721    limit 0.700 MISSED
   POWER PASS: idle is 9.5% of full load (limit 15%)
   scan PASS: every chain shifts its pattern in exactly its traced length

The top's sign-off ended in 5,600 s with::

   SIGNOFF FAIL tuberose (not signed off): 22 passed; failed: equiv, rtl, drc, record; open: routing, slack, clocks, electrical, levels

22 checks pass, gatesim (18 of 18, the two new bench runs included), crossings,
lvs, ir, power and mutants among them. Slack, electrical, clocks and routing
are open on their pending rows, with the figures of run 37 and one more hold
miss in shift, -0.079 ns from a ``HOST_D`` scan input, which the partial
parasitics of run 37 had hidden. Two checks fail and were listed afterwards::

   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 848 macro inputs differ from the synthesised netlist: u_group3/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed
           fail registers: 25 of 8001 registers' next states differ from the RTL: u_adc_receiver.shift[1][0], u_adc_receiver.slot_samples[24], ...

The copies' ``scan_in`` pins are rewired by the stitch at layout, and the
top's ``[[inserted]]`` entry cannot name them: a trial with
``ports = ["u_group*/scan_in*"]`` stopped on "matches no port of the final
netlist", so they stand as a ``tool:`` row, with the copy's own equiv check
and ``make scan`` in their place. The ADC receiver's
``slot_samples[24]`` to ``[47]`` have no partner in the netlist, and the equiv
check, netlist against netlist, passes its registers, so the difference comes
from synthesis; it has not been traced further.

The bench's two new runs (``scan_capture``, ``settle_s2``) have run on the RTL
(bench, coverage, mutants) but not yet on the netlists (``gatesim``).

The drc check failed on the density rules and one TopMetal2 spacing marker::

   fail rule/M1Fil.h: 7 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   fail rule/M2Fil.h: 13 of ...
   fail rule/M3Fil.h: 16 of ...
   fail rule/M5Fil.h: 9 of ...
   fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at (2059.47, 3458.76) in tuberose

Every global density is within its limits (Metal2 at 36.67% against 35%), and
the 2.8 million fill spacing markers of run 21 are gone. The density deck took
60 minutes against 107 on run 21's GDS. The extra rules' 3,203 minimum-area
markers lie inside the copies and are not counted. The record check had no
figures of the top; they were recorded from a subset run on the same views.
All these misses are now in ``signoff/pending``.
