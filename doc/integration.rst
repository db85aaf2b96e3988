Tuberose-OTR integration notes
==============================

Tuberose-OTR, the 32-channel order-tracking resampler, is a die of 4,052.64 x
3,808.14 um (run 65) with 79 pads of the kit's I/O library: 29 inputs, 18
outputs and 32 supply pads. The core runs on VDD and VSS, the pad ring on
IOVDD and IOVSS. Every input is an ``sg13g2_IOPadIn`` and every output an
``sg13g2_IOPadOut16mA``. A 70 x 70 um bond pad stands outside each pad cell. These notes give what a board, package
or tester needs from the chip. The protocol at the pins is in the Tuberose-OTR
interface, and the internal design in the Tuberose-OTR specification.

Figures marked with a run number come from that run's final views and will
be replaced by those of the release run. Limits are the specification's.

Supplies
--------

Sign-off times the chip at three corners, which set the supply ranges that
were checked. Nothing outside them has been analysed.

==============  ===========  ===========  ===========
Supply          Slow         Typical      Fast
==============  ===========  ===========  ===========
VDD (core)      1.08 V       1.20 V       1.32 V
IOVDD (pads)    3.0 V        3.3 V        3.6 V
Temperature     125 C        25 C         -40 C
==============  ===========  ===========  ===========

Each side has two VDD and VSS pairs. IOVDD and IOVSS come as one pair on the
west, north and south sides and as five pairs on the east side, where every
four TX outputs sit between their own pair to limit simultaneous switching
noise. A core ring on TopMetal1 and TopMetal2 joins all core supply pads.

At the typical corner the chip took 15.720 mW while configured and idle and
219.100 mW at full load in run 65, of which the pads took 6.223 and 15.361 mW
and the SRAMs 0.009 and 89.139 mW. The SRAM figures rest on the kit's typical
SRAM views alone, so they are estimates, and so are the two totals that
include them. The standard cells took 9.489 mW idle and 114.601 mW at full
load. Their idle power is thus 8.3% of full load, within the specification's
limit of 15%. The project's table "Power by group, run 69" gives run 69's
figures (both levels rebuilt from synthesis): 15.751 mW idle and 219.011 mW at
full load, pads 6.225 and 15.363 mW, standard cells 9.517 and 114.510 mW, 8.3%
again (run 68: 15.751 and 219.010 mW, run 67: 15.800 and 219.049 mW). Only the typical corner has been
computed.

Pins by side
------------

The tables give the pads in their order along each side, from south to north
on the west and east sides and from west to east on the north and south sides.
Bond pad centres are in um from the die's lower left corner, as placed in
run 65's final layout.

West
~~~~

===  =============  ======  =======================  ===============
#    Pin            Dir     Pad cell                 Bond pad (um)
===  =============  ======  =======================  ===============
1    VDD            supply  ``sg13g2_IOPadVdd``      105, 471
2    VSS            supply  ``sg13g2_IOPadVss``      105, 662
3    IOVDD          supply  ``sg13g2_IOPadIOVdd``    105, 853
4    ``ADC_D[0]``   in      ``sg13g2_IOPadIn``       105, 1044
5    ``ADC_D[1]``   in      ``sg13g2_IOPadIn``       105, 1235
6    ``ADC_D[2]``   in      ``sg13g2_IOPadIn``       105, 1426
7    ``ADC_D[3]``   in      ``sg13g2_IOPadIn``       105, 1617
8    ``ADC_DCLK``   in      ``sg13g2_IOPadIn``       105, 1808
9    ``ADC_FS``     in      ``sg13g2_IOPadIn``       105, 1999
10   ``ADC_D[4]``   in      ``sg13g2_IOPadIn``       105, 2190
11   ``ADC_D[5]``   in      ``sg13g2_IOPadIn``       105, 2381
12   ``ADC_D[6]``   in      ``sg13g2_IOPadIn``       105, 2572
13   ``ADC_D[7]``   in      ``sg13g2_IOPadIn``       105, 2763
14   IOVSS          supply  ``sg13g2_IOPadIOVss``    105, 2954
15   VSS            supply  ``sg13g2_IOPadVss``      105, 3145
16   VDD            supply  ``sg13g2_IOPadVdd``      105, 3336
===  =============  ======  =======================  ===============

North
~~~~~

===  =============  ======  =======================  ===============
#    Pin            Dir     Pad cell                 Bond pad (um)
===  =============  ======  =======================  ===============
1    VDD            supply  ``sg13g2_IOPadVdd``      485, 3703
2    VSS            supply  ``sg13g2_IOPadVss``      690, 3703
3    IOVDD          supply  ``sg13g2_IOPadIOVdd``    895, 3703
4    ``HOST_D[0]``  in      ``sg13g2_IOPadIn``       1100, 3703
5    ``HOST_D[1]``  in      ``sg13g2_IOPadIn``       1305, 3703
6    ``HOST_D[2]``  in      ``sg13g2_IOPadIn``       1510, 3703
7    ``HOST_D[3]``  in      ``sg13g2_IOPadIn``       1715, 3703
8    ``HOST_CLK``   in      ``sg13g2_IOPadIn``       1920, 3703
9    ``HOST_VLD``   in      ``sg13g2_IOPadIn``       2125, 3703
10   ``HOST_D[4]``  in      ``sg13g2_IOPadIn``       2330, 3703
11   ``HOST_D[5]``  in      ``sg13g2_IOPadIn``       2535, 3703
12   ``HOST_D[6]``  in      ``sg13g2_IOPadIn``       2740, 3703
13   ``HOST_D[7]``  in      ``sg13g2_IOPadIn``       2945, 3703
14   IOVSS          supply  ``sg13g2_IOPadIOVss``    3150, 3703
15   VSS            supply  ``sg13g2_IOPadVss``      3355, 3703
16   VDD            supply  ``sg13g2_IOPadVdd``      3560, 3703
===  =============  ======  =======================  ===============

East
~~~~

===  =============  ======  =======================  ===============
#    Pin            Dir     Pad cell                 Bond pad (um)
===  =============  ======  =======================  ===============
1    VDD            supply  ``sg13g2_IOPadVdd``      3947, 378
2    VSS            supply  ``sg13g2_IOPadVss``      3947, 476
3    IOVDD          supply  ``sg13g2_IOPadIOVdd``    3947, 574
4    ``TX_D[0]``    out     ``sg13g2_IOPadOut16mA``  3947, 672
5    ``TX_D[1]``    out     ``sg13g2_IOPadOut16mA``  3947, 770
6    ``TX_D[2]``    out     ``sg13g2_IOPadOut16mA``  3947, 868
7    ``TX_D[3]``    out     ``sg13g2_IOPadOut16mA``  3947, 966
8    IOVSS          supply  ``sg13g2_IOPadIOVss``    3947, 1064
9    IOVDD          supply  ``sg13g2_IOPadIOVdd``    3947, 1162
10   ``TX_D[4]``    out     ``sg13g2_IOPadOut16mA``  3947, 1260
11   ``TX_D[5]``    out     ``sg13g2_IOPadOut16mA``  3947, 1358
12   ``TX_D[6]``    out     ``sg13g2_IOPadOut16mA``  3947, 1456
13   ``TX_D[7]``    out     ``sg13g2_IOPadOut16mA``  3947, 1554
14   IOVSS          supply  ``sg13g2_IOPadIOVss``    3947, 1652
15   IOVDD          supply  ``sg13g2_IOPadIOVdd``    3947, 1750
16   ``TX_CLK``     out     ``sg13g2_IOPadOut16mA``  3947, 1848
17   ``TX_D[8]``    out     ``sg13g2_IOPadOut16mA``  3947, 1946
18   ``TX_D[9]``    out     ``sg13g2_IOPadOut16mA``  3947, 2044
19   ``TX_D[10]``   out     ``sg13g2_IOPadOut16mA``  3947, 2142
20   IOVSS          supply  ``sg13g2_IOPadIOVss``    3947, 2240
21   IOVDD          supply  ``sg13g2_IOPadIOVdd``    3947, 2338
22   ``TX_D[11]``   out     ``sg13g2_IOPadOut16mA``  3947, 2436
23   ``TX_D[12]``   out     ``sg13g2_IOPadOut16mA``  3947, 2534
24   ``TX_D[13]``   out     ``sg13g2_IOPadOut16mA``  3947, 2632
25   ``TX_D[14]``   out     ``sg13g2_IOPadOut16mA``  3947, 2730
26   IOVSS          supply  ``sg13g2_IOPadIOVss``    3947, 2828
27   IOVDD          supply  ``sg13g2_IOPadIOVdd``    3947, 2926
28   ``TX_D[15]``   out     ``sg13g2_IOPadOut16mA``  3947, 3024
29   ``TX_VLD``     out     ``sg13g2_IOPadOut16mA``  3947, 3122
30   IOVSS          supply  ``sg13g2_IOPadIOVss``    3947, 3220
31   VSS            supply  ``sg13g2_IOPadVss``      3947, 3318
32   VDD            supply  ``sg13g2_IOPadVdd``      3947, 3416
===  =============  ======  =======================  ===============

South
~~~~~

===  =============  ======  =======================  ===============
#    Pin            Dir     Pad cell                 Bond pad (um)
===  =============  ======  =======================  ===============
1    VDD            supply  ``sg13g2_IOPadVdd``      498, 105
2    VSS            supply  ``sg13g2_IOPadVss``      716, 105
3    IOVDD          supply  ``sg13g2_IOPadIOVdd``    934, 105
4    ``TACH[0]``    in      ``sg13g2_IOPadIn``       1152, 105
5    ``TACH[1]``    in      ``sg13g2_IOPadIn``       1370, 105
6    ``TACH[2]``    in      ``sg13g2_IOPadIn``       1588, 105
7    ``TACH[3]``    in      ``sg13g2_IOPadIn``       1806, 105
8    ``RESET_N``    in      ``sg13g2_IOPadIn``       2024, 105
9    ``CORE_CLK``   in      ``sg13g2_IOPadIn``       2242, 105
10   ``SCAN_CLK``   in      ``sg13g2_IOPadIn``       2460, 105
11   ``SCAN_EN``    in      ``sg13g2_IOPadIn``       2678, 105
12   ``TEST_MODE``  in      ``sg13g2_IOPadIn``       2896, 105
13   IOVSS          supply  ``sg13g2_IOPadIOVss``    3114, 105
14   VSS            supply  ``sg13g2_IOPadVss``      3332, 105
15   VDD            supply  ``sg13g2_IOPadVdd``      3550, 105
===  =============  ======  =======================  ===============

``TEST_MODE`` and ``SCAN_EN`` must be tied low on a board that does not test
the chip.

Clocks
------

============  ==============  ==========================================================
Clock         Period          Source and relation
============  ==============  ==========================================================
``CORE_CLK``  10 ns, 100 MHz  board oscillator; clocks everything but the two receivers
``TX_CLK``    20 ns, 50 MHz   made on chip, ``CORE_CLK`` divided by two, and sent out
                              with ``TX_D`` and ``TX_VLD``
``ADC_DCLK``  38.147 ns       forwarded by the ADCs (26.2144 MHz); asynchronous to
                              ``CORE_CLK``
``HOST_CLK``  20 ns, 50 MHz   forwarded by the host; asynchronous to ``CORE_CLK``
``SCAN_CLK``  40 ns, 25 MHz   tester, test mode only; every clock root runs on it there
============  ==============  ==========================================================

``ADC_DCLK`` and ``HOST_CLK`` need no phase or frequency relation to
``CORE_CLK``, since every crossing passes a synchronizer. They must not run
faster than the periods above, and ``CORE_CLK`` must run whenever the chip is
used, because the host FIFO is read and every packet is decoded on it.
``TX_CLK`` runs whenever ``RESET_N`` is high and ``CORE_CLK`` runs. It first
rises at the third ``CORE_CLK`` rise after ``RESET_N`` rises, and then at every
second rise. The receiver of the output link should take ``TX_D`` and
``TX_VLD`` at the rise of ``TX_CLK``, since the chip changes them at its fall.

Sign-off times every clock with the specification's uncertainty of 0.3 ns for
setup and 0.05 ns for hold. Board jitter beyond that is not covered. In run 65
the clock reached each copy's ``clk`` pin 2.761 to 2.875 ns after the
``CORE_CLK`` pad at the slow corner, within the specification's 3.0 ns. It
reached the copies' registers and SRAMs 3.866 to 4.200 ns after the pad, and
the top's own 3.775 to 4.371 ns after it. The skew across the whole domain is
thus 0.596 ns at the slow corner and 0.236 ns at the fast corner, within the
specification's 0.7 ns. The project's table of clock regions ("Clock regions
of run 69") now gives run 69's figures (0.604 and 0.234 ns, pins at 2.841 to
2.879 ns; run 68: 0.603 and 0.234 ns, run 67: 0.628 and 0.221 ns); the table
of run 65's regions is the one at release 1.0.

Resets
------

``RESET_N`` is asynchronous and active low. It may be low for any time, and
``ADC_DCLK`` and ``HOST_CLK`` need not run while it is. Each clock domain
leaves reset two of its own clock edges after ``RESET_N`` rises, so a domain
whose clock is stopped stays in reset until its clock runs. ``TX_VLD`` and
``TX_D`` go low as soon as ``RESET_N`` falls. The coefficient SRAMs keep their
contents through ``RESET_N``, and their contents after power-up are undefined.

The host can also reset parts of the chip through the ``CONTROL`` register.
Each of these lasts 32 core cycles.

===================  =========================  =============================================
Reset                Started by                 What the board and the host see
===================  =========================  =============================================
Chip                 ``RESET_N`` low            everything cleared but the coefficients; the
                                                host link takes bytes again at most 4
                                                ``HOST_CLK`` and 4 ``CORE_CLK`` cycles after
                                                the rise
ADC                  ``CONTROL`` bit 1          ADC framing and frame count lost; a running
                                                acquisition restarts its rows and instants
                                                from the first frame after the new framing
Datapath             ``CONTROL`` bit 2          run stops, the queue and copies are cleared,
                                                a frame on TX is cut short at the next fall
                                                of ``TX_CLK``; the host sends at most 16
                                                bytes in the next 0.5 us
===================  =========================  =============================================

What each reset clears and keeps is listed in the Tuberose-OTR interface,
section Resets. In test mode every internal reset follows the ``RESET_N`` pin
directly, without its synchronizer.

Host bring-up
-------------

The chip holds no coefficients of its own, so the host loads them before the
first start. The chip bench brings the chip up in this order, and a host
should do the same:

1. Power up with ``RESET_N`` low, ``TEST_MODE`` and ``SCAN_EN`` low and
   ``CORE_CLK`` running.
2. Release ``RESET_N`` and wait 1 us before the first packet.
3. Load every word of both coefficient SRAMs (1,024 words each) with
   ``COEF_LOAD``. ``COEF_READ`` can read them back.
4. Write the configuration registers (``STAGES``, ``SPACING``, ``PULSES``,
   ``TACH_SELECT``, ``ADC_LATENCY``, ``TACH_TIMEOUT`` and ``SLOPE_FLOOR``, as
   the application needs).
5. Start with a write of 1 to ``CONTROL``. Samples are taken from the next
   ADC frame start, and the first result frame follows four new tach edges
   and 128 settled rows.

A configuration write, a ``COEF_LOAD`` or ``COEF_READ`` or a start while the
chip is busy is refused and sets STATUS bit 3. To change the configuration
during operation, the host stops the run with a write of 0 to ``CONTROL`` and
waits for busy (STATUS bit 0) to fall, either by polling STATUS or by waiting
6 us after the last byte of the stop packet. Busy falls once the instant in
flight has left on TX. The link has no back-pressure, so after a ``READ`` or
``COEF_READ`` the host sends at most 16 bytes until the response appears on
TX. The bound on the wait and the other pacing rules are in the Tuberose-OTR
interface, sections Host pacing and Run, stop and the host's wait.

Port budgets
------------

The budgets hold at the pins, against the clock as it arrives at its own
pin. An input delay of 2.0 to 17.0 ns means that the data may change from
2.0 ns to 17.0 ns after a rise of its clock and is stable for the rest of the
period. For the TX outputs, the maximum output delay of 8.0 ns is the
receiver's setup time before the rise of ``TX_CLK`` at the pin, and the
minimum of -1.0 ns its hold time of 1.0 ns after the rise.

=============================  =====  ============  ======  ========  ========  =====
Pins                           Mode   Clock at pin  Kind    Min (ns)  Max (ns)  Load
=============================  =====  ============  ======  ========  ========  =====
``ADC_D[7:0]``, ``ADC_FS``     func   ``ADC_DCLK``  input   2.0       17.0
``HOST_D[7:0]``, ``HOST_VLD``  func   ``HOST_CLK``  input   2.0       9.0
``TX_D[15:0]``, ``TX_VLD``     func   ``TX_CLK``    output  -1.0      8.0       10 pF
``TX_CLK``                     both                 output                      10 pF
``HOST_D[7:0]``                shift  ``SCAN_CLK``  input   0.0       16.0
``TX_D[7:0]``                  shift  ``SCAN_CLK``  output  0.0       16.0      10 pF
=============================  =====  ============  ======  ========  ========  =====

``TACH[3:0]`` and ``RESET_N`` are asynchronous and have no budget at the pin.
The chip bounds only its own wire from each pad to the first register (10 ns).
In shift the same holds for ``ADC_D``, ``ADC_FS`` and ``HOST_VLD``, from which
nothing is captured.

The budgets assume 10 pF on every TX pin, ``TX_CLK`` included, and an input
edge like that of an ``sg13g2_buf_4`` at every input pin. A heavier load slows
the TX pads beyond what was timed. The 10 pF are already above the output
pad's own capacitance limit and within its delay tables, so sign-off lists
these pins, holds their load to the range of the delay tables and does not
judge their slew. The pulse widths on ``TACH`` are in the
Tuberose-OTR interface, section Tach inputs.

In run 65 sign-off found the TX outputs within their budgets, with 2.339 ns
of setup slack at the slow corner, 2.026 ns at the typical and 1.796 ns at the
fast corner, and with 6.025, 6.919 and 7.539 ns of hold slack at the same
corners.

Scan
----

The chip has eight scan chains. They enter on ``HOST_D[7:0]`` and leave on
``TX_D[7:0]``, so a tester needs no pins beyond the functional ones and
``SCAN_CLK``, ``SCAN_EN`` and ``TEST_MODE``.

=============  ===========  ===========  ===================================
``TEST_MODE``  ``SCAN_EN``  Mode         Clocks and registers
=============  ===========  ===========  ===================================
0              0            functional   normal operation
1              1            shift        every root on ``SCAN_CLK``, every
                                         clock gate open, every register
                                         takes its scan input
1              0            capture      every root on ``SCAN_CLK``, every
                                         register takes its functional input
=============  ===========  ===========  ===================================

``RESET_N`` must stay high during shift, because in test mode it clears the
registers directly. ``TX_D[15:8]``, ``TX_VLD`` and ``TX_CLK`` hold defined
levels in test mode, with ``TX_D[15:8]`` and ``TX_VLD`` low. The TX port
registers shift on the fall of ``SCAN_CLK``, the rest on its rise. The
project's shift simulation drives each new bit on ``HOST_D`` 5 ns after a fall
of ``SCAN_CLK`` and reads ``TX_D`` 5 ns before a rise.

The words of the instant queue and of the tach edge queue (4,416 registers
without reset, read through multiplexers like a register file) are not on
the chains from run 73 on. They keep their value in shift and capture only
through the functional path.

Chain ``k`` passes one eighth of the top's scanned flops, then enters copy ``k / 2``
on its scan input ``k mod 2``. The copy's 1,995 flops form two chains, 997
behind scan input 0 and 998 behind scan input 1. The top segments of chains 4
to 7 each hold one lock-up latch where they pass from the host clock root to
the core root. The latch is open while its clock is low, so it adds no cycle.
The lengths are those traced on the final netlists of runs 73 and 74, where every chain
shifted a pseudo-random pattern in exactly its traced length.

=============  ==============  ===============  =========  ==========  =====  ============
Chain          In              Out              Top flops  Copy flops  Flops  Shift cycles
=============  ==============  ===============  =========  ==========  =====  ============
0, 4           ``HOST_D[k]``   ``TX_D[k]``      590        997         1,587  1,587
2, 6           ``HOST_D[k]``   ``TX_D[k]``      591        997         1,588  1,588
1, 3, 5        ``HOST_D[k]``   ``TX_D[k]``      591        998         1,589  1,589
7              ``HOST_D[7]``   ``TX_D[7]``      591        998         1,589  1,588
=============  ==============  ===============  =========  ==========  =====  ============

Chain 7 shifts in one cycle fewer than its flop count. The first of its 18
TX port registers follows a flop clocked on the rise, so it takes its bit on
the fall in the same cycle.

IR drop
-------

Each level has its own limit on static IR drop. The top's drop is measured
from feed points beside the VDD and VSS pads, and the copy's from the copy's
own supply pins, so the two add for a cell inside a copy.

=================  ===========  ===========================  ===========================
Level              Limit        VDD                          VSS
=================  ===========  ===========================  ===========================
``tuberose``       2.0%         0.702% (8.42 mV), run 65     0.489% (5.87 mV), run 65
``channel_group``  1.0%         0.036% (0.436 mV), run 65    0.031% (0.366 mV), run 65
=================  ===========  ===========================  ===========================

For a cell inside a copy the two levels add up to 0.738% on VDD at worst in
run 65. The top's worst VDD point lies in the spine between the lower
copies, at one of the buffers that carry the copies' results to the band.

The analysis is static, at the workload's typical power, and leaves out the
pads' own current. IOVDD and IOVSS were not analysed, since they feed no
logic cell or macro.

Corners and modes
-----------------

Both levels were judged by sign-off in two modes, ``func`` and ``shift``, at
three corners: slow (``slow_1p08V_125C`` with the pads' ``slow_1p08V_3p0V_125C``),
typical (``typ_1p20V_25C`` with ``typ_1p2V_3p3V_25C``) and fast
(``fast_1p32V_m40C`` with ``fast_1p32V_3p6V_m40C``). At the fast corner the
SRAMs are timed with the kit's fast view, which is characterized at -55 C.
Capture has no constraints of its own and is not timed.

In run 65 the copy's sign-off gave SIGNOFF PASS, with 29 checks passed and
five that do not apply to it (frozen, rebuilt, levels, faults and record). Its
worst slack was +0.735 ns for setup (``func``, slow corner) and +0.023 ns for
hold (fast corner, both modes).

In run 65 the top's sign-off gave SIGNOFF OPEN, with 29 checks passed,
``routing`` open on the one item listed under Open misses, and ``frozen``,
``rebuilt``, ``faults`` and ``record`` not applicable. Its ``drc`` ran the
kit's rules with the density deck on the chip's GDS, seal ring and fill
included, and found no marker outside the kit's own cells. A first run of the
top's sign-off was stopped by the machine's memory limit while a second ran
beside it, and the figures here are from the run that followed on the same
views. The top is not signed off while ``routing`` is open.

Sign-off's ``antenna`` check sees of each copy only what its abstract
states, which has no antenna areas. A strict form of the kit's antenna deck,
which counts a diode only on the layers where it is already joined (``make
antenna-strict``), ran on run 65's top GDS with the copies' layout in it and
marked nothing (50 minutes on four threads); the same deck marks an inverter
whose Metal2 input reaches its diode only through Metal3, which the kit's
deck passes.

The worst slack that sign-off found at the top, with the copies' timing
views in place:

=======  ==========  ===========  ===========
Mode     Corner      Setup (ns)   Hold (ns)
=======  ==========  ===========  ===========
func     slow        +0.063       +0.117
func     typical     +2.026       +0.079
func     fast        +1.796       +0.043
shift    slow        +1.575       +0.117
shift    typical     +4.979       +0.079
shift    fast        +6.832       +0.042
=======  ==========  ===========  ===========

The setup figures in ``func`` at the typical and fast corners are at the TX
outputs, and those in ``shift`` are from ``RESET_N`` into the TX port
registers. The project's flat timing of run 65, which puts the copies' final
netlists and parasitics in place of their views, read the worst hold as
+0.007 ns at the fast corner in both modes, inside a copy, and kept at least
1.124 ns of setup and 0.305 ns of hold slack on the paths across the copies'
pins in ``func``.

What was not run
----------------

- No test patterns were generated and no fault coverage is known. Shift was
  simulated on the final netlists, and capture in one chip bench case on the
  RTL and the final netlists (run 65).
- Equivalence and the RTL check compare the netlists with ``SCAN_EN`` and
  ``TEST_MODE`` low only. Test mode rests on the scan simulation and the
  capture case.
- IR drop was analysed statically only. Neither dynamic drop nor current
  density was checked.
- Simultaneous switching on the TX outputs was not analysed.
- Power was computed at the typical corner only.
- The copy's DRC on run 65 left out the density rules, which are judged on
  the whole chip at the top.

Open misses
-----------

These misses stand against run 65, whose views this note hands off. The first
is listed with its reason in the project's pending list, and the second is
closed from run 68 on.

- Sign-off's routing check counts the 47 port nets as above the top signal
  layer, because the bond pads' pins are TopMetal2 by construction. This is a
  limit of the tool, not of the layout. The project's own check stands in, and
  it finds none of the 56,953 signal and clock nets of run 65's routed
  database above TopMetal1.
- The spine's south half carries 133 signals (163 nets) at the band's edge
  and 129 to 131 between the lower copies, against the plan's limit of 120,
  and 114 at the level of the channel between the lower and upper copies, in
  run 65's routed top. The plan's list accounts for 108 of them; the copies'
  busy and overrun outputs, the ``HOST_D`` scan inputs, four tie nets and
  scan stitch hops add 22. The spine report runs apart from sign-off. Run 66
  rebuilt the top from placement on commit f0c762d without the flow's
  detours (tie cells and scan-input gates in the band, the lower copies'
  chains through the north strip, buffers left on moved nets) and counts 126
  signals at the band's edge, 121 to 123 between the lower copies and 109 at
  the channel; run 67, both levels from synthesis on commit 19e1916, counts
  125, 120 to 123 and 108. Run 68, the top from placement on commit 4dd2032,
  keeps the spine's first rows clear, puts the upper copies' busy gates by
  their enable registers and takes the host segments' scan exits along the
  core's edges, and counts at most 119, under the limit, and 101 at the
  channel. Run 69, both levels from synthesis on commit bfe998d, counts 119
  and 101 again. The hand-off views of this note are run 65's, as released
  in 1.0. ``make handoff`` wrote them again from run 69, and all 19 read-back
  sessions pass (``runs/handoff_readback.rst``); no release has been made
  from those.

Run 38's other misses, in slack, pin slew and capacitance, clock slew,
equivalence and the RTL check of both levels, are closed, since the checks
concerned (``slack``, ``electrical``, ``clocks``, ``equiv`` and ``rtl``)
passed on run 65. So is the core clock's skew, now the 0.596 ns given under
Clocks.
