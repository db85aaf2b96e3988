Floorplan, power grid and constraints
-------------------------------------

The chip is built in two levels. ``channel_group`` is synthesized, placed and
abstracted once, and the top ``tuberose`` places four copies of that abstract
around a 60 um spine, with its own logic in a band along the south edge and the
pad ring around everything. ORFS does the synthesis of each level, and the
project's own OpenROAD scripts do the floorplan, the power grid and the
placement.

Copy floorplan
~~~~~~~~~~~~~~

The copy is drawn as ``u_group0`` sees it, lower left of the cluster with the
spine to the east. Its width is set by the two history SRAMs side by side
(2 x 784.48 um plus margins, 1,640.16 um). Its height follows from the area. The
floorplan script sums the copy's cells with every flop counted as its scan twin,
leaves out the buffers that Yosys inserts, adds the three SRAMs and sizes the
core for 53% of that area, but no lower than 600 um. In run 65 (24,208 logic
cells and 1,995 flops, as the copy's sign-off counts them) the sum is
956,443 um2, so the core, 1,630.56 um wide inside margins of 4.80 um, is

   ceil(956,443 / 0.53 / 1,630.56 / 3.78) x 3.78 = 293 rows = 1,107.54 um

high. With 3.78 um of margin above and below, the outline is 1,640.16 x
1,115.10 um, close to the plan's 1,640 x 1,120 um. At the end of the flow the
copy's cells and SRAMs fill 55.4% of its core (floorplan check, run 65).

==================  ===========  ===============================================
Macro               Orientation  Place
==================  ===========  ===============================================
history SRAM A      MX           south edge, west end, pins facing north
history SRAM B      MX           beside A, 9.6 um to its east
state SRAM          R0           north edge, west end, pins facing south
==================  ===========  ===============================================

Rows stop 20 um short of every SRAM edge. Every port is on Metal3 on the east
edge within 300 um of mid-height, so the copies' ports meet the spine near the
middle of each copy. Signals route on Metal2 to Metal5, and TopMetal1 is left to
the grid.

Copy power grid
~~~~~~~~~~~~~~~

The cells' Metal1 rails join upright TopMetal1 straps (2.2 um wide, 75.6 um
pitch) through the via stack. The straps run to the outline and become the
copy's VDD and VSS pins, which the top reaches from TopMetal2 (64 VDD and 66 VSS
pin shapes in run 65). The SRAMs bring ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up on
upright Metal4 bars. A macro grid of horizontal Metal5 straps (2.0 um wide,
20.16 um pitch) crosses those bars and joins the TopMetal1 straps above. The
static IR drop of both levels and its limits are given in the integration
notes, section "IR drop".

Scan in the copy
~~~~~~~~~~~~~~~~

Every flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) at the end of the
floorplan, before the power grid, because ``scan_replace`` fails on this kit once
the grid exists. After global placement the flops are ordered in a serpentine
over 40 um bands of the core and cut into two chains of equal length, from
``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` drives every SCE pin. The
RTL's tie on ``scan_out`` is removed. In run 65 the copy has 1,995 flops, in
chains of 997 and 998.

Copy clock tree
~~~~~~~~~~~~~~~

The copy's tree starts at its ``clk`` pin and reaches the 1,995 flops and the
three SRAMs' ``A_CLK`` pins. It is built of ``sg13g2_buf_8`` alone, so that the
top's trunk can use the same cell and track the copy's delay from corner to
corner. Leaf clusters hold eight sinks at most, so that no tree net drives more
than the kit's fanout limit of 8, and branches get a buffer every 200 um. The
SRAMs have a short tree of their own, balanced against the registers' tree.
Once the tree exists the SDC is read again, so that the port budgets count from
the registers' mean clock arrival, and setup and then hold are repaired at both
corners with a hold margin of 0.05 ns.

==========================================  ==============  ==============
Figure, clock stage of run 65               Slow corner     Fast corner
==========================================  ==============  ==============
Insertion delay, mean (ns)                  1.786           0.907
Insertion delay, range (ns)                 1.559 to 1.838  0.725 to 0.946
Skew, spread of late arrivals (ns)          0.279           0.221
SRAM clock pins (ns)                        1.559 to 1.595  0.725 to 0.750
==========================================  ==============  ==============

These are the clock stage's own figures, with placement parasitics. Insertion
delay is counted from ``clk`` to each of the 1,998 register and SRAM clock pins,
with the late derate. The SRAMs are clocked about 0.2 ns ahead of the mean
flop, which gives their read paths time and takes it from their input paths.
The routed figures, timed in the chip, are given in the clocking section.

Scan at the top
~~~~~~~~~~~~~~~

The top's flops are replaced in the same way. Chain k (0 to 7) enters on
``HOST_D[k]`` straight into scan input k mod 2 of copy k / 2, as the RTL
connects it, and the copy's scan output then passes one eighth of the top's
flops before it reaches the RTL's test mux in front of ``TX_D[k]``. So every
copy's scan pins keep their RTL drivers and loads, and sign-off's equivalence
and RTL checks see the copies' pins as the RTL has them. The flow finds each
flop's clock root by walking back from its clock pin through buffers,
inverters and clock gates to a root mux of ``clock_reset``. Each segment holds,
in serpentine order within each group, host receiver flops first, then core
flops, then ADC flops last. A lock-up latch follows the host flops, whose root
is early, ahead of the core flops. The copy launches later than any top flop
and the ADC root is early again, so the other steps need none. The 17 TX port
registers, clocked through an inverter, sit in the middle of the last segment's
core flops. Because the first of them follows a rising-edge flop, it takes its
bit in the same shift cycle, and that segment shifts one cycle short of its flop
count. In run 65 each segment holds 998 of the top's 7,984 scan flops.

No group or copy chain ends on the first stage of a synchronizer, since that
stage may feed only its second stage: the last flop that is no first stage
moves to the end. In ``func`` the functional SDC drops the paths from
``HOST_D`` to ``CORE_CLK`` registers, which are only the copies' scan inputs,
because a copy takes its scan input only with ``scan_en`` high and its timing
view cannot show that. Their hold and setup are timed in ``shift``, where the
clock stage and the ECO stage both repair hold on them.

Top floorplan
~~~~~~~~~~~~~

The core is two copy widths and the spine wide. From south to north it holds the
band, the lower copies, a 56.70 um channel, the upper copies and a 60.48 um strip
under the north pads for the host receiver. The spine is 60.00 um (125 Metal2
pitches) and the channel 15 rows, both within the 60 um that the requirements
allow between copies. The band is sized like the copy, from the top's own cells
with scan twins and without Yosys buffers, plus the two coefficient SRAMs, at
53% of the band. The pad ring takes 356.16 um on every side, that is 140 um of
seal ring and bond pads, 180 um of pad cell and 35 um for the core ring, rounded
up to a common multiple of the Metal1 and Metal2 pitches.

The top's logic area in run 65 is 1,322,404 um2, so the band is

   ceil(1,322,404 / 0.53 / 3,340.32 / 3.78) x 3.78 = 198 rows = 748.44 um

high instead of the plan's 460 um. The core is 3,340.32 um wide (two copies of
1,640.16 um and the spine) and 748.44 + 2 x 1,115.10 + 56.70 + 60.48 =
3,095.82 um high, and the die 4,052.64 x 3,808.14 um, which is 15,433,020 um2
at an aspect of 1.064 : 1, within the 1.2 : 1 that the floorplan check allows.
The plan's die of about 3,780 x 3,260 um left only 220 um a side for the pad
ring, which needs 356 um with the kit's pads and bond pads outside them. The
east side must also hold its 32 pads of 80 um with a fifth to spare, which is
1.2 x 80 x 32 = 3,072 um between the corner cells, and a smaller band would be
grown for them. The die's east side gives 3,808.14 - 2 x 320 = 3,168.14 um
there, so the band's area sets the height.

The rows lie on the 3.78 um grid from the die's edge, so they start at
y = 359.10 um, 2.94 um above the core's edge, and the north strip holds 15 rows
(56.70 um) above the upper copies. At the end of the flow the cells and SRAMs in
the band fill 59.7% of it (3,340 x 748 um), within the floorplan check's 45% to
62%, and the check finds the spine 60.00 um and the channel 56.70 um wide
(run 65).

The spine and the channel carry soft placement blockages, so only repair
buffers, clock trunk buffers and antenna diodes go there. The nets between the
band and the upper copies need every track of the spine, and in the first
routed attempt the placer had spread the band's logic into both.

Three groups are placed by the flow rather than left to the placer. The host
group holds the host receiver, its clock mux and its reset synchronizer, the
ADC group the ADC receiver, its clock mux and reset synchronizer and the
handover, and the reader group the host FIFO reader, which runs on the core
clock. Each group's registers are set out in a box in name order before global
placement and held there, and the placer brings their logic, which has no names
of its own after flat synthesis, to them.

=============  ==========================================  ======================
Group          Box                                         Run 65
=============  ==========================================  ======================
host           720 um of the north strip centred on the    291 cells, 34% of the
               ``HOST_CLK`` pad, at the spine's north end  box
ADC            square at the band's north-west corner      736 cells, 268 um a
               below the ``ADC_DCLK`` and ``ADC_FS``       side, 50% of the box
               pads, sized for 50%
reader         square at the band's top by the spine's     25 cells, 57 um a
               mouth, sized for 50%                        side, 48% of the box
=============  ==========================================  ======================

The boxes keep the host clock tree and the ``HOST_D`` and ``HOST_VLD`` paths
local. Left to the placer (run 38), the host receiver sat in the band's east end
some 3 mm from its pads, and the ADC receiver spread from the channel to the
north strip with one ``ADC_DCLK`` branch net 2.5 mm long. The global placer
diverged with the strip as a region. Registers moved into their boxes after
global placement left their logic behind, so the host FIFO's write logic stayed
in the band's east end and reached the strip through 716 repair buffers along
the channel. Left free, the reader's write-pointer synchronizers went to the
north strip, 2.4 mm from the core clock's root. The floorplan check fails on any
host cell outside the strip, and found none in run 65.

Each copy output whose loads lie in the band gets a chain of ``sg13g2_buf_4`` in
the spine, one every 400 um from the copy's pin to the spine's mouth, and the
last one drives the band's loads (88 buffers on 28 outputs in run 68). The
chains are held from repair, so that no repair buffer can drive across a copy,
as one of copy 3's result nets did in run 38. The upper copies' scan outputs
run north to the host strip and keep their nets.

Each reset net with more than 20 reset pins, that is each reset synchronizer's
output, gets a tree built from its loads' places. Groups of at most eight loads
within 200 um get a ``sg13g2_buf_4`` at their centre, groups of those buffers a
``sg13g2_buf_8``, and so on. The timing-driven placer's own buffers on these
nets are removed first. In run 65 the largest tree has 489 buffers in three
levels for 2,164 reset pins. Left to repair, the datapath reset had become a
chain of ten ``sg13g2_buf_1`` with 7.8 ns of delay, and the coefficient bank
missed recovery in ``shift`` (run 38).

=============  ===========  ====================================================
Instance       Orientation  Place
=============  ===========  ====================================================
copy 0         R0           lower left, pins on the spine
copy 1         MY           lower right, mirrored, pins on the spine
copy 2         MX           upper left, history SRAMs on its north edge
copy 3         R180         upper right
bank SRAMs     MX           middle of the band on its south edge, pins north
=============  ===========  ====================================================

The copies are taken in the order of their instance names. The RTL names them
``g_group[0].u_group`` to ``g_group[3].u_group`` after flattening, which sorts
in group order.

Pads are placed evenly along each side in the order below. Supply pads are in
the RTL and are found by their instance names, and signal pads through their
ports.

=====  =========================================================================
Side   Order (west and east from south to north, north and south from west)
=====  =========================================================================
West   VDD, VSS, IOVDD, ADC_D[3:0], ADC_DCLK, ADC_FS, ADC_D[7:4], IOVSS, VSS, VDD
North  VDD, VSS, IOVDD, HOST_D[3:0], HOST_CLK, HOST_VLD, HOST_D[7:4], IOVSS, VSS,
       VDD
East   VDD, VSS, five groups of an IOVDD, four outputs and an IOVSS (TX_D[3:0],
       TX_D[7:4], TX_CLK and TX_D[10:8], TX_D[14:11], TX_D[15] and TX_VLD), VSS,
       VDD
South  VDD, VSS, IOVDD, TACH[3:0], RESET_N, CORE_CLK, SCAN_CLK, SCAN_EN,
       TEST_MODE, IOVSS, VSS, VDD
=====  =========================================================================

Spine cross-section
~~~~~~~~~~~~~~~~~~~

The plan allows fewer than 120 signals through the spine's south half. The
spine report (``make spine-report``) finds the routed nets that cross the spine
every 50 um along its height, traces each back through buffers, inverters and
delay cells to the pin or port that drives it, and counts distinct drivers as
signals. A signal that the flow buffered into branches, one to the lower copies
and one to the upper ones, crosses a cut on two nets but counts once.

================================  ======================  ==========  =======
Part of the spine, run 68         Cuts at y (um)          Nets        Signals
================================  ======================  ==========  =======
band's edge                       1,107.54                139         119
lower spine                       1,157.54 to 1,407.54    142 to 148  119
lower spine                       1,457.54 to 1,607.54    147 to 153  117
lower spine                       1,657.54                134         112
lower spine, below the channel    1,707.54 to 2,207.54    112 to 119  105 to 107
channel's level                   2,250.99 and 2,257.54   108         101
upper spine, southern part        2,307.54 to 2,757.54    111 to 112  104 to 105
================================  ======================  ==========  =======

On run 68's final database the spine's south half carries at most 119 signals,
under the plan's limit, and 101 at the channel's level (run 67: 125 at the
band's edge and 120 to 123 in the lower spine; run 65: 133 and 129 to 131).
Run 69, both levels rebuilt from synthesis, gives the same counts at every cut.
The count is the plan's list, with the lower copies' ``HOST_D`` inputs and scan
outputs, the copies' ``status_busy`` and ``status_overrun`` outputs and three
reset gates' outputs. Four flow steps keep other signals out of it. The tie
cells of the lower copies' ``cfg_group`` pins and their scan-input gates stand
beside those pins, and only the upper copies' chains pass the north strip. A
hard placement blockage over the spine's first five rows keeps the clock
stage's balance cells and later diodes out of them, the upper copies' busy
gates stand beside their enable registers at the mouth, and the lock-up
latches at the end of the host segments reach the band along the core's east
and west edges on held chains of ``sg13g2_buf_8``. The margin is one signal,
so a change that adds a spine net must be counted again with the report. The
record of each step is in the runs (spine signals on the routed top, runs 65
to 68).

In run 68 the longest routed nets are a fan-out buffer's net of 4,171 um and
an upper level of the core reset tree (4,165 um, driven by a ``sg13g2_buf_8``),
then eight nets of 2,637 to 3,917 um, among them a clock split net of 2,758 um
along the east edge. Routed wire of 16 nets lies inside a copy's outline. The
ten longest of those runs (1,115.1 to 1,116.5 um) lie along the copies' outer
edges, in the 4.80 um margin outside the copy's rows.

Top power grid
~~~~~~~~~~~~~~

A core ring on TopMetal1 and TopMetal2 (10 um wide) takes the supply pads' core
pins. It stands 7.5 um off the core, and its two TopMetal2 lines are 5.0 um
apart, because rule TM2.bR asks 5.0 um beside a TopMetal2 line of 5 um or more
over a run of 50 um, and a strap may be centred on the core edge. With 6.0 um
and 3.0 um, the north strap stood 4.32 um from the ring (the TM2.bR marker of
run 38). TopMetal2 straps (5 um wide, 50 um pitch) run east to west over the
whole core and land on the copies' TopMetal1 pins. The top's cells get Metal1
rails and TopMetal1 straps, which the copies' obstructions stop at their
outlines, and the coefficient SRAMs get the same Metal5 macro grid as the
copy's.

Constraints
~~~~~~~~~~~

Each level has one SDC per mode. ``func`` holds ``TEST_MODE`` and ``SCAN_EN``
(at the copy ``scan_test_mode`` and ``scan_en``) at 0 by case analysis, and
``shift`` holds them at 1. Every SDC sets the specification's uncertainty (0.3
ns setup, 0.05 ns hold), 5% early and late derates on cells and nets, a
``sg13g2_buf_4`` driver on every input and a fanout limit of 8.

===============  =======  =========================================================
Clock            Period   Source
===============  =======  =========================================================
``CORE_CLK``     10 ns    port ``CORE_CLK`` (copy: port ``clk``)
``TX_CLK``       20 ns    divided by two from ``CORE_CLK``, on the output of the
                          TX_CLK root mux, which drives the TX registers and pad
``TX_CLK_PIN``   20 ns    ``TX_CLK`` as it leaves the chip on port ``TX_CLK``
``ADC_DCLK``     38.147   port ``ADC_DCLK``
``HOST_CLK``     20 ns    port ``HOST_CLK``
``SCAN_CLK``     40 ns    port ``SCAN_CLK`` in shift (copy: port ``clk``), and in shift
                          ``TX_CLK_PIN`` is SCAN_CLK forwarded on the TX_CLK pin
===============  =======  =========================================================

The top's budgets are those of the pin table, at the pins: ADC inputs 2.0 to
17.0 ns on ``ADC_DCLK``, host inputs 2.0 to 9.0 ns on ``HOST_CLK``, TX outputs
-1.0 to 8.0 ns against ``TX_CLK_PIN`` with 10 pF, and in shift 0 to 16 ns on
``SCAN_CLK`` for ``HOST_D`` and ``TX_D[7:0]``. ``TX_D[15:8]`` and ``TX_VLD`` must
be constant in shift, and the RTL holds them low under ``TEST_MODE``.

The copy's ports are registered on both sides. The top may spend 6.0 ns of the
period on a path between its register and a copy pin: about 0.5 ns of
clock-to-output and 5 ns for 1.8 mm of buffered spine wire to an upper copy. The
copy keeps the other 4.0 ns, less uncertainty and setup, for the path between
its pin and its port register. So every copy input has 0.5 to 6.0 ns and every
output 0.0 to 6.0 ns against the mean clock arrival, with a 20 fF load, in both
modes.

========================================  ========================================
Exception                                 Reason
========================================  ========================================
``TACH``, ``RESET_N``: max delay 10 ns,   asynchronous inputs into synchronizers,
no hold                                   which carry a zero input delay only so
                                          that OpenSTA has an arrival to bound
``ADC_DCLK`` and ``CORE_CLK`` both ways:  held slot taken after a synchronized
max delay 10 ns, no hold                  toggle, and the ADC reset request
``HOST_CLK`` and ``CORE_CLK`` both ways:  Gray pointers and FIFO storage of the
max delay 10 ns, no hold                  host FIFO
functional inputs in shift: max delay     nothing is captured from them in shift
10 ns, no hold
========================================  ========================================

The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a
library whose unit is the picofarad. The flow reads run-time copies of the SRAM
views with 64 fF, on our reading that the value was written in farads. Since
run 65 those copies also carry the flow's margins. ``A_DOUT`` is judged at
58 fF, and every SRAM pin's ``max_transition`` at 95% of the kit's (0.5654 ns
for the data inputs at the slow corner), so every repair stage keeps that
margin at the SRAM pins. Sign-off's extraction reads a few percent above the
flow's, and in run 64 it found an input at 0.5997 ns and an output at 75.1 fF
that the flow had read within the full limits. Sign-off must list these pins
under ``[[timing.macro_pin]]``.

Flow
~~~~

``make -f flow.mk final-channel_group`` and ``final-tuberose`` run the stages
below for each level under ``build/flow/LEVEL``, on pinned cores with a fixed
thread count, so that a stage repeats exactly.
Each stage writes a database, and a stage reruns only when the hash of its
inputs (scripts, constraints, the previous database, the level's source files)
changes.

=============  ================================================================
Stage          Work
=============  ================================================================
synth          ORFS synthesis from the design JSON's files with the ABC area
               script, the top with ``channel_group`` as a black box
floorplan      outline, tracks, removal of Yosys buffers, macros, keep-outs,
               pins or pad ring, scan flops
pdn            grids as above
place          TX port registers to their pads at the top, timing-driven
               global placement, scan stitching, electrical repair, a short
               setup repair, legalization, with an estimate of the forwarded
               TX clock's latency at the top
abstract       the copy's LEF and one Liberty view a session at slow, typical
               and fast
cts            the copy's clock tree, or the top's tree built to its budget by
               region, port budgets from the tree, setup and hold repair at
               both corners, legalization
grt            global route, setup and hold repair, antenna diodes
route          detailed route, up to three antenna rounds
eco            repair on extracted parasitics, the changed nets routed again
final          database, netlists and SPEF at each extraction corner
gds            stream, fill, and the seal ring at the top
=============  ================================================================

The ECO stage extracts the routed database in a session of its own and reads
the SPEF of every corner. It repairs slew and capacitance, hold with a margin
of 0.05 ns, setup, and the slew at macro input pins, each such pin with a
buffer of its own, and then routes again the nets whose pins changed or moved.
Up to three more rounds extract the result and repair what is still over a
limit, since a repair judges the nets it changes by estimated wires. A driver
that the extraction finds over its own limit takes the next larger size of its
cell. Pad pins and macro output pins are left to sign-off, which holds them to
the SDC's limits. At the top the ECO's hold repair leaves out the checks that
TX_CLK captures, since with every corner loaded the timer gives TX_CLK at the
fast corner the slow corner's latency up to its divider. The top then runs a
second session in ``shift`` with the shift SDC, which repairs hold and setup on
the scan paths. Because that hold repair adds cells too, the shift session
checks the same limits after each routing round (macro input slew, macro output
capacitance, cell pins and clock slew), buffers macro pins and upsizes drivers,
but runs no general electrical repair. In run 65 its first round found a
coefficient SRAM's ``A_DOUT`` at 60.1 fF against the flow's 58 fF, left by its
hold repair, and its second round found nothing over a limit.

The TX outputs leave only 1.7 ns beside their pads, and a pad is slower the
slower the edge at its input. So before global placement the top's place stage
puts each of the 17 TX port registers and its test mux at the east end of the
free core row nearest its pad, in the band, the horizontal channel or the north
strip, with a ``sg13g2_buf_8`` that drives the pad. Since the copies reach the
core's east edge, a driver can stand well away from its pad. In run 65 the
farthest, ``TX_D[14]``'s in the channel, stands 466 um below its pad's centre.
After scan stitching a ``sg13g2_buf_2`` beside each register takes its other
loads, its successor's scan input and, for ``TX_VLD``, the output link's logic.

Clocks are ideal through placement, so the top's place stage gives
``TX_CLK_PIN`` a source latency equal to the delay that the timer finds from
the TX_CLK root mux through the TX_CLK pad, 4.08 ns early at the slow corner
for setup and 1.93 ns late at the fast corner for hold in run 65. It is measured
again after each new parasitic estimate, and it is not part of the SDC, which
sign-off times with propagated clocks. ``make -f flow.mk report-LEVEL`` gives
the placed setup and hold slack of each clock and the worst failing endpoints
of each unit, with the same estimate.

The place stage stops when an SDC name matches nothing, when a supply shape or
instance is unconnected, when legalization fails, or when ``check_setup`` finds
an unconstrained endpoint, an unclocked register, a loop or a bad generated
clock (a clock's own source port aside). ``scripts/check_floorplan.tcl`` then
holds the placed database to these targets: utilization of the level's logic
region between 45% and 62%, no cell within 20 um of an SRAM, macro and copy
orientations as in the tables above, ports on the spine edge (copy) or pads on
the side of the pin table (top), supply pins on TopMetal1 (copy) or TopMetal2
(top), signal pins at or below Metal5 in the copy, and scan chains (two in the
copy, eight segments at the top) that hold every scan flop of the level once
and differ in length by two at most.

Open items
~~~~~~~~~~

The build's open items and their figures are kept in the README, under "What
is open", with the run that measured each. The spine's cross-section, above
the plan's 120 signals in run 65, is one of them.
