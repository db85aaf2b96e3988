Chip top: constraints on the routed top, and make signoff from a clean checkout
===============================================================================

Run 22 had judged the routed top with an SDC whose TX_CLK root search landed on
a tree buffer, so the 17 TX port registers had no clock and the TX outputs no
constraint. This record covers the fixes that followed and the first
``make signoff`` from a clean checkout.

Constraints on run 21's layout (run 23)
---------------------------------------

The SDCs now find the TX_CLK root mux from the TX_CLK pad back through the
tree's buffers and delay cells. The crossings between the host, ADC and core
roots got their ``[[crossing]]`` entries (the host FIFO's Gray pointers and the
single-bit toggles as synchronizers, the FIFO words and the held ADC slot as
qualified data, the decoder's ADC reset request as a reset, and the ADC scan
segments' lock-up latches into the copies as static in ``func``). The shift
SDC drops the hold check of functional D pins fed from the host and ADC
receivers, and the shift port registers on the host and TX roots are listed as
offsets. A subset of sign-off (``--only
crossings,constrained,sdc,exceptions,clocks,slack``) on run 21's final views
then passed crossings, constrained, sdc and exceptions, and showed what the
old SDC had hidden::

   fail output_setup/func/slow_1p08V_125C: -1.5537 ns, u_output_link.tx_data[15]$_DFF_NN0_/Q to TX_D[15]; 17 of 17 endpoints miss
   fail removal/func/slow_1p08V_125C: -1.2106 ns, u_clock_reset.u_core_reset.u_sync.q$_DFF_PN0_/Q to u_output_link.tx_data[4]$_DFF_NN0_/RESET_B
   fail hold/func/slow_1p08V_125C: -2.783 ns, u_output_link.word_data[0]$_DFFE_PN0P_/Q to u_output_link.tx_data[0]$_DFF_NN0_/D

The flat timing and trunk scripts ran to a result for the first time on the
same views, once output pad nets without wires were accepted under the same
narrow rule as input ones (one port, one pad pin, nothing else). Flat timing
gave the same TX figures; the trunk plan met every limit but the domain skew
(2.332 ns at slow, 0.959 ns at fast, against 0.7 ns).

The TX registers' clock
-----------------------

The TX port registers launch on the falling edge, through an inverter behind
the TX root mux. The tree builder stops at that inverter, so one ``inv_1``
drove the 17 registers along the east side, 6.5 ns from the root at the slow
corner. The clock stage now splits such a net into groups like a leaf net and
drives the groups through one more buffer beside the inverter.

For the outputs, the TX_CLK pin must reach the host about 4 ns after the
registers' own clock, since the data pads take 4.5 ns and the host's budget is
8 ns of a half period. The clock stage puts delay cells in front of the TX_CLK
pad until the slack is 0.3 ns or more. A first trial counted it with the
timer's own check and asked for more than 8 cells at -7.1 ns: with both
corners loaded, the forwarded clock's capture path was timed with the fast
corner's delays (the TX_CLK pad at 1.78 ns instead of 4.1 ns), and the early
arrival of the pin at the slow corner read the fast one's as well::

   (TX_CLK ^) r 6.2965:9.4921 f ---:---

The stage now works the slack out from the slow corner's late arrivals of the
pin and of the data, scaling the pin's by the derates (0.95 over 1.05). On a
trial clock tree database this asked for 4 cells, and after the flow's
repairs leave the TX outputs alone (the same corner mixing would have them
repaired wrongly).

Trial runs on a copy of the build (run 24) also showed the flow's hold repair
after the tree spending 5,700 iterations on the TX registers' scan enable pins
(``SCAN_EN`` is timed against CORE_CLK in the flow, and the TX registers
capture on TX_CLK), which cannot be met and which sign-off does not time. The
repair went on to the other endpoints and left these.

make signoff from a clean checkout
----------------------------------

The run started from a fresh clone in an empty build folder, on eight pinned
cores for the flow (``make -j3 signoff NUM_CORES=8 CPUS_channel_group=0-7
CPUS_tuberose=0-7 SIGNOFF_CORES=6``). It was started on commit 0e7eab9 and
updated to the commits that followed while it ran. Make was stopped and
started again twice, after a stage had finished. The second start reran the
copy from placement, because ``flow/constraints.tcl``, which every stage's
stamp reads, had changed after the copy's first placement; the copy's routed
database came out byte for byte the same, so its ECO, final and view stages
were not run again.

The copy (run 25)
~~~~~~~~~~~~~~~~~

The copy's sign-off ran beside the top's flow. It fails two checks and has
one open, and passes the other 25, ``gatesim`` among them (14 of 14, after
the reset fix of 0bbcd2c)::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_chain.u_state.u_macro/A_DIN[22] 0.6755 ns (at most 0.5952)
   OPEN  rtl          4 of 6 items passed
   FAIL  record       19 of 20 items passed
           fail setup_slack_ns: 0.36406, recorded as 0.72772 (within 0.2)
   SIGNOFF FAIL channel_group (not signed off): 25 passed; failed: electrical, record; open: rtl

=====================  ===========  ===========
Copy                   Run 17       Run 25
=====================  ===========  ===========
Setup, slow (ns)       +0.728       +0.364
Hold, fast (ns)        +0.068       +0.068
Clock latency (ns)     1.454        1.453
Clock skew (ns)        0.191        0.191
Power (mW)             14.08        14.07
IR drop                0.035%       0.035%
SRAM data pins' slew   met          2 over
=====================  ===========  ===========

Both misses follow from the ECO stage's new electrical repair, which runs on
the routed copy ahead of hold and setup repair; the macro pins over their
slew limit are taken from the parasitics extracted before the repair, so two
that went over afterwards kept their edge. They are listed in
``signoff/pending``.

The top (runs 26 to 28)
~~~~~~~~~~~~~~~~~~~~~~~

The clock stage on the clean placement (the RTL with the reset fix) gave::

   u_host_mux trunk: 12 buffers over 4416 um
   split tree nets: 272 buffers on 116 nets
   copy clock pins at slow: 2.725 2.725 2.712 2.706 ns
   balance: 21 cells at 9 of 377 points; top sinks at slow min 2.974 max 5.834 mean 4.688 ns, copies' registers at 4.130 ns
   TX_CLK pad: 5 delay cells, TX output setup slack 0.756 ns at slow
   setup slow WNS -1.459  TNS -99.456  failing 197 of 28329
   hold  fast WNS -4.145  TNS -170.612  failing 52 of 27574

The worst setup path runs from the sample timer into the solver and carries
seven ``dlygate4sd3_1`` cells that the hold repair after the tree put in. Its
launching register takes its clock at 5.08 ns, 0.42 ns after the capturing
one behind the solver's two gates, and one tree buffer on the way takes
0.995 ns. The hold figure is the TX registers' scan enable
pins, as in run 24. Global route had no overflow (repair on global routes
left setup at -1.216 ns, the worst path a recovery check from the datapath
reset into the coefficient bank). The detailed route then reached its fourth
pass (9,695 and 8,608 markers after the second and third) when the one-hour
stage time-out stopped it; the first pass by hand had needed 64 minutes for
twelve passes. The top's stages now have four hours, and the route runs again
from the global route's database, on 14 cores.

Fill
----

``scripts/fill_gds.py`` fills the top's GDS in the kit's filler purpose. On
run 21's GDS (145 MB, 415 MB with 4.2 million fill boxes) a ``--only drc`` run
gave every global density within its limits::

   Activ      Density % = 39.28%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 41.14%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 28.59%  [Min = 25.00%,  Max = 70.00%]

and 20 windows of 800 um below their 25% minimum (M1Fil.h 7, M2Fil.h 2,
M3Fil.h 8, M5Fil.h 3). The extra rules found 3,082 shapes under the minimum
metal area (M2.d 3,007, M3.d 72, M4.d 3). The first one looked at lies inside
a copy: a Metal2 stub of 0.2 x 0.57 um (0.114 um2) that ends in a via pad of
the copy's ``VIA_Via2_YX`` and ``VIA_Via1_YY`` cells. Together they make one
polygon of about 0.146 um2, over the 0.144 um2 limit, and the copy's own drc
passes the same GDS. In the top's run the stub is marked on its own, as if
the via cells' pads two levels down were not merged with it. The other
markers have not been looked at. The density deck took 107 minutes on that GDS, most of it on the
windows of the metal layers, so a fill with fewer and larger boxes would
shorten every top drc run.

The main and extra rules of the same run failed on the fill itself::

   fail rule/M1Fil.c: 1964975 of '5.18. M1Fil.c : Min. Metal1:filler space to Metal1 is 0.42 um'
   fail rule/M2Fil.c: 548685 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
   fail rule/M3Fil.c: 255834 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
   fail rule/M4Fil.c: 32129 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um'

The first marker looked at is a Metal1 fill box of 2.6 um over the bit-line
driver of an SRAM inside a copy. The script kept fill off the outlines of the
top's own SRAMs only, and left every SRAM cell's shapes out of its spacing,
so the copies' SRAMs were open to fill. It now keeps the SRAMs inside the
copies out as well: on the same GDS no metal fill box overlaps any of the 14
SRAM outlines, and the metal fill per layer fell from 17.9, 28.4, 15.9, 22.8
and 25.2% of the die (Metal1 to Metal5) to 10.8, 21.3, 10.8, 18.6 and 21.5%.
Part of the removed fill lay on the SRAMs' own metal and added no density, so
the global densities fall by less than that; whether Metal2 stays above its
35% has not been measured by the deck.

The top's route, ECO and final stages (runs 29 and 30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With four hours and 14 cores the detailed route reached no marker in 81
minutes, and two antenna rounds left no antenna net. The ECO stage repaired
on extracted parasitics (setup from -0.755 to -0.181 ns as the flow times it,
52 hold buffers, one buffer at an SRAM pin over its slew limit), routed 494
nets again and needed three antenna rounds (61 minutes). The final stage's
worst paths as the flow times them start at ``SCAN_EN``, which the flow
leaves free and sign-off holds by case analysis. The GDS was filled with the
fixed fill script.

The project's scripts on these views gave::

   scan PASS: every chain shifts its pattern in exactly its traced length
   scan FAIL on the cut chain 3, in the trace and in the simulation, as it must
   u_group0 pad to clk pin   2.959    limit 3.000 met
   domain skew             2.691    limit 0.700 MISSED
   setup all            CORE_CLK   WNS   -0.418  TNS     -1.277  failing      9 of  37476
   setup all            TX_CLK_PIN WNS    2.888  TNS      0.000  failing      0 of     17

The TX outputs, which missed by 1.554 ns on run 21's views, now meet by
2.888 ns at slow and 2.043 ns at fast with 5 delay cells ahead of the TX_CLK
pad. The CORE_CLK setup misses (9 endpoints, -0.418 ns) and the shift mode's
hold misses (-4.711 ns at slow on 16 endpoints) are open, as is the domain
skew, whose spread comes from the free branch (3.92 to 5.51 ns), the solver's
gated branch (3.96 to 5.68 ns) and the coefficient bank's (2.99 to 4.29 ns).

Not run
-------

The top's ``signoff`` run on these views had started and had not finished
when this record was written, and neither had the power and four-state
scripts. The fixed fill has not been through the kit's deck. The seal ring is
not drawn.
