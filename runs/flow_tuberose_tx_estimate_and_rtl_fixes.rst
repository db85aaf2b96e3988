Chip top: forwarded clock estimate and the pipelined solver and sequencer
=========================================================================

The last top placement (run 8) missed setup by 4.604 ns. Two things caused
this. The TX outputs were timed against an ideal ``TX_CLK_PIN``, which reaches
the pin with no delay while the data carry their pads' 4 to 5 ns. The core clock
missed by 2.262 ns on RTL paths: the instant sequencer's window check and drop
counter increment in one cycle, and the solver's divider, range check,
multiplier and 57-bit time adder.

Forwarded clock at placement
----------------------------

The place stage now gives ``TX_CLK_PIN`` a source latency equal to the delay
that the timer finds from the TX_CLK root mux through the TX_CLK pad to the pin.
The value is the early arrival at the slow corner for setup (4.085 ns) and the
late arrival at the fast corner for hold (1.963 ns). The delay is measured again
after each new parasitic estimate, and the sign-off SDC has no such latency. The
delay counts from the mux output, where ``TX_CLK`` is defined, and not from the divider
register. The mux also clocks the TX port registers, so its 0.38 ns at the slow
corner reaches both sides, and counting it on the pin's side alone would make
the margins look that much better. The
launching registers' own clock branch (an inverter driving 17 registers, 0.40
ns at the slow corner before any tree) is still missing from the data side, so
the margins below are about that much too good.

The latency cannot be taken from a propagated generated clock in this session.
With both corners loaded, OpenSTA mixes them in a generated clock's latency,
so the slow setup check got the fast corner's pad (1.744 ns) and the fast hold
check the slow one. The stage therefore reads the master clock's arrival at the
pad's output in each corner and sets the two values itself. If that arrival is
missing, the stage stops. This was tried once with the pad's arc disabled:

::

   stopped: no rising TX_CLK arrival at u_pad_tx_clk.u_cell/pad in slow

On run 8's database, the estimate alone moved the TX outputs from -4.604 ns to
-0.519 ns (TX_D[15]), -0.508 (TX_D[14]) and -0.189 (TX_D[7]), with the other 14
met.

RTL fixes
---------

The sequencer now registers the solver's outputs and its drop decision. The
solver adds the low 28 bits of its time adder while the operands load and
registers the carry, and the multiplier registers its operand halves. The unit
benches passed on this RTL (``tests/unit/solver/run.sh``, ten cases, and
``tests/unit/datapath/run.sh``). The top was synthesized and placed again with
``make -f flow.mk place-tuberose NUM_CORES=8 CPUS_tuberose=7-14``. The copy's
RTL did not change. Its place stage ran again for the new script and wrote the
same database, so its abstract stayed as it was. The top's place stage then ran
once more on the same inputs, after the estimate moved into a file of its own
(``flow/tx_clock.tcl``), and gave the same figures in 465 s.

Synthesis gave 39,465 logic cells with 7,969 flops (run 8: 38,570 and 7,939).
The band grew from 740.88 to 748.44 um, the core to 3,340.80 x 3,107.16 um and
the die to 4,053.12 x 3,819.48 um.

This run's figures come from ``make -f flow.mk report-tuberose``, which times
the placed database with the place stage's estimate. Run 8's were taken on its
database in the same way before this run replaced it, except the first
TX_CLK_PIN value and the slow hold, which are from its place log.

=====================================  ===============  ===============
Figure                                 Run 8            This run
=====================================  ===============  ===============
CORE_CLK setup WNS, slow (ns)          -2.262           -0.297
CORE_CLK setup TNS, slow (ns)          -87.364          -4.326
CORE_CLK failing endpoints             117              21
TX_CLK_PIN setup WNS, slow (ns)        -4.604 (ideal),  -0.701
                                       -0.519
TX_CLK_PIN setup TNS, slow (ns)        -1.216           -2.759
TX_CLK setup WNS, slow (ns)            +4.346           +3.956
HOST_CLK setup WNS, slow (ns)          +7.420           +6.317
ADC_DCLK setup WNS, slow (ns)          +18.372          +17.386
Reset recovery, worst (ns)             +1.454           +1.509
Max delay bounds, worst (ns)           +3.168           +2.946
CORE_CLK hold WNS, fast (ns)           -0.216           -0.242
CORE_CLK hold TNS, fast (ns)           not taken        -7.548
Hold WNS, slow (ns)                    -0.519           -0.586
Placed area (um2)                      8,750,894        8,744,290
Place stage run time (s)               511 (4 cores)    640, 465 (8)
=====================================  ===============  ===============

The other clocks keep their hold. Their worst at the fast corner is +0.168 ns
(ADC_DCLK), and TX_CLK_PIN's is +8.716 ns.

What still misses
-----------------

The core clock now misses by 0.297 ns at most, on 21 endpoints. The solver has
one at -0.005 ns. The sample timer has 20, on the carry chain from
``u_adc_handover.frame_time`` into ``map_period``, which met in run 8 and now
lands 0.3 ns short:

::

   unit  u_angle_solver             1 failing endpoints, worst  -0.005 ns
   unit        -0.005  u_angle_solver.hold$_DFFE_PN0P_/D
   unit  u_sample_timer            20 failing endpoints, worst  -0.297 ns
   unit        -0.297  u_sample_timer.map_period[4]$_DFF_PN0_/D
   unit        -0.285  u_sample_timer.map_period[10]$_DFF_PN0_/D
   unit        -0.281  u_sample_timer.map_period[19]$_DFF_PN0_/D

Six TX outputs miss, by up to 0.701 ns (TX_D[9], [11], TX_VLD, TX_D[8], [10],
[12]). The data leave 10 ns before the capturing edge, and the 8 ns budget
leaves 1.7 ns after uncertainty. The data pads take up to 4.94 ns late at the
slow corner, against 4.085 ns early for the clock pad. The 5% derates on each
side account for 0.45 ns of that difference, and the slower input slew on long
wires to the pads accounts for the rest. On TX_D[9] the port register drives
0.208 pF and the last buffer 0.214 pF to the pad, because the output link sits
in the band while the TX pads spread along the whole east side. The launch
branch's latency comes on top of this after the tree. Placing the TX registers
and their pad drivers at the pads, or moving the TX pads south towards the band,
is the next step for these outputs.

Early sign-off
--------------

Both levels were run on their placed databases
(``signoff run signoff/LEVEL.toml --early build/flow/LEVEL/4_place.odb``). Each
gave SIGNOFF PARTIAL, the best verdict of an early run. Lock, constrained, sdc
and exceptions passed, and placement was not applicable. The top took 46 s and
the copy 17 s. ``scripts/check_floorplan.tcl`` passed on the top (53.9% of the
band, segments of 996 and 997 flops).
