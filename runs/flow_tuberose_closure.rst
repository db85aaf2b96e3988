Closure pass: the copy signed off, the top rebuilt with planned trees and nets
==============================================================================

Runs 39 to 48 start from run 38's misses. The copy is rebuilt from synthesis on
RTL that holds its lanes' shared registers once, and the top from synthesis
with its receivers placed at their pads, the copies' outputs buffered down the
spine, planned reset trees, the scan chains behind the copies and a clock tree
built to a budget. The top's build is still in progress at the end of this
record: its figures stop at the clock stage and global routing.

Copy: merged registers
----------------------

Sign-off's ``rtl`` check failed on 543 of the copy's 2,051 registers in run 38::

   differs registers g_lane[0].u_lane.accumulator[0]
   only in the RTL: g_lane[*].u_lane.valid_pipe / first_pipe / last_pipe / accumulator_done
   only in the RTL: g_lane[*].u_lane.coefficient_operand (54 bits)
   only in the RTL: u_chain.tag_new, u_chain.state_write
   unmatched macros u_chain.u_state.u_macro/A_REN, A_WEN

Every lane of a group sees the same operand strobes and coefficient, so
synthesis kept one of each of the lanes' equal registers, and in the half-band
chain ``state_write``, ``tag_last`` and ``tag_new`` were one register. The RTL
now holds them once: a ``mac_control`` pipe and one coefficient operand
register drive all lanes, the half-band lane takes a tap code register decoded
after it, and its write tag follows ``state_write``. At the top the ADC
receiver's unpacked ``shift`` array came out of synthesis as ``shift[0][24..47]``
(25 registers against the RTL), so each line keeps its register in its
generate block. The partition unit bench, the front end unit bench and the chip
bench subset pass on the new RTL.

The copy's ECO then met hold by 0.05 ns on the estimate and missed it by 0.02
to 0.055 ns at the ring's address into its SRAM once the changed nets were
routed, so each extraction round of the ECO stage now repairs hold as well::

   ECO: after routing round 1, 0 macro pins ..., worst hold slack -0.070 ns
   ECO: after routing round 2, 0 macro pins ..., worst hold slack 0.062 ns

Run 39 is the copy's sign-off on that build: ``SIGNOFF PASS channel_group: 29
passed``, setup +0.894 ns and hold +0.075 ns, with its figures recorded.

Top placement
-------------

The host receiver sat 3 mm from its pads in the band's east end, and the ADC
receiver spread from the channel to the north strip. The strip as a placement
region made the global placer diverge, since it counts fixed instances outside
the region into the region's area::

   [INFO GPL-0015] Region area:                202022.554 um^2
   [INFO GPL-0017] Fixed instances area:       908678.736 um^2
   [INFO GPL-0019] Utilization:                    -1.582 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

and its incremental mode skips a placed design ("Identified all instances as
placed. Skipping incremental mode"). Each group is therefore moved after
global placement into its box with its placed order kept and legalized there:
291 host cells into 720 um of the north strip at ``HOST_CLK``, 736 ADC
receiver and handover cells into a square of 267 um at the band's north-west
corner. A first box of 99 um along the band's height left the handover's slot
multiplexer with 700 um wires and -0.66 ns at placement (run 40, on run 38's
copy views), which the square brought to -0.58 ns.

Each reset synchronizer's net is rebuilt as a tree from its loads' places,
after the timing-driven placer's own buffers on it are removed (run 46)::

   reset root _12528_: 2164 reset pins of 2172 loads, 359 buffers removed
   reset tree _12528_: 471 buffers in 3 levels, 8 loads on the driver's net

Recovery to the coefficient bank, which missed by 0.089 ns in shift in run 38
through a chain of ten ``sg13g2_buf_1``, meets with 4.0 ns to spare at
placement with ideal clocks (0.95 ns before). The spine chains put 72 buffers
on 21 copy outputs; the upper copies' busy flags and the scan outputs run north
and keep their nets.

Top clock tree
--------------

Run 38's tree put the bank's SRAM clock pins at 3.10 ns and the solver's
registers behind its load gates at up to 5.82 ns, 20 to 24 cells from the
root. Level balancing deepened every branch to the deepest, and the balance
loop padded the solver's regional gate for its few direct registers, which
delayed the gated ones further. Runs 41 to 48 rebuild the stage step by step,
the first five on the placement of run 40 and the rest on the build's own
(run 46).

=====  ===============================================  ===========  ===========  =====================
Run    Change                                           Domain slow  Domain fast  Latest top sink slow
=====  ===============================================  ===========  ===========  =====================
38     run 38's stage (routed views, trunk plan)        2.721        1.111        5.817
41     regional gates on the root, no level balancing   2.099        1.687        5.948 (TX divider)
42     target below the latest sinks, copy pins padded  2.067        1.295        5.988 (TX divider)
43     TX divider at its mux in the band                1.173        0.709        5.262 (handover pads)
44     delay cells legalized after each pass            0.911        0.684        4.865
45     a tree buffer every 300 um (run 40's placement)  0.800        0.598        4.739
47     the same on run 46's placement                   0.518        0.526        4.446
48     three gates behind the late root, earliest pin   0.604        0.605        4.613
50     the same on run 49's placement                   0.858        0.775        4.895
52     the same on run 51's placement                   1.500        1.612        5.540
55     reader's registers in the band, target capped    0.478        0.562        4.481
=====  ===============================================  ===========  ===========  =====================

All figures but run 38's are the clock stage's own estimate with placement
parasitics, copies' registers taken from their views. Run 47 left the copies'
pins at 2.827 ns, 45 to 57 ps later than in run 38, because the root mux drove
all seven gates. Run 38's routed views read the pins 0.17 to 0.26 ns later than
the stage's estimate, against a limit of 3.0 ns, so in run 48 the solver's,
bank's and link's gates hang on the late root buffer and the mux drives only
the copies' gates and that buffer (pins at 2.773 ns). Run 48 also pads each
point to its earliest pin with a second pass of buffers, after padding to the
mean had left registers 0.2 ns under the target. The fast corner's 35 hold
misses at the clock stage (up to -4.07 ns) are on the TX port registers, where
the timer takes the slow corner's latency up to the TX divider at the fast
corner; sign-off times one corner at a time.

The global route after run 48 was still removing overflow after 19 extra rounds
(run 38's had needed 16) and was stopped. Cell density in 100 um bins reached
0.87 to 1.01 around the ADC corner, against at most 0.61 anywhere in run 38's
placement: the ADC group had been moved onto cells of the placer's, which
legalization pushed aside. Run 49 keeps the placer out of both receiver boxes
with hard blockages during global placement, but the corner's bins still read
1.01 and 1.05, since the box is sized from the group's registers alone (50% of
their area) while their logic, which has no names of its own after flat
synthesis, follows them. On run 49's placement the clock stage (run 50) puts
the bank's word registers and a few of the solver's at up to 4.91 ns, so the
target rose to 4.38 ns, above the copies' registers, and the estimated domain
skew is 0.858 ns at slow and 0.775 ns at fast. Setup after the stage is
-1.027 ns on 32 endpoints.

The global route on run 50 showed why: the 128 host FIFO storage registers had
moved to the north strip, but the write logic in front of them, which has no
names of its own after flat synthesis, stayed where the placer had put it in
the band's east end, and reached the strip through 716 repair buffers along
the channel. Run 51 therefore sets each group's registers out in their box in
name order before global placement and holds them there, so that the placer
brings their logic to them. That placement meets setup at the slow corner with
ideal clocks (+0.046 ns, the ``SCAN_EN`` paths included), its band sits at
55.8%, and the floorplan check passes with every host cell in the strip and
eight segments of 998 flops.

Its clock stage (run 52) meets setup after repair (+0.087 ns) but misses the
domain skew badly in its estimate (1.500 ns at slow, 1.612 ns at fast). Some of
the host FIFO reader's ``CORE_CLK`` registers now stand in the north strip
beside the storage they synchronize (reader registers from y = 1,050 to
3,447 um), 2.4 mm from the root, and their natural latency (5.08 ns at slow)
raised the balance target to 4.73 ns, above the copies' registers at 4.10 ns.
Padding towards that target also overshot at points in crowded rows (the tach
timestamp's counter to 5.56 ns). The global route on it (run 53) ended with no
overflow and setup at +0.010 ns after its repair.

Run 54 sets the reader's 25 registers out in a box at the band's top by the
spine's mouth as well, and its clock stage (run 55) caps the target at 0.3 ns
above the copies' registers. The placement meets setup to -0.002 ns with ideal
clocks; the clock stage meets setup (+0.041 ns) and hold at slow after its
repair, and estimates a domain skew of 0.478 ns at slow and 0.562 ns at fast,
with the copies' pins at 2.773 ns and the top's sinks from 4.003 to 4.481 ns.
A trial of both stages on four threads gave the same figures as the build's
twelve.

Detailed route
--------------

The global route on run 55 (run 56) ended with no overflow and setup at
+0.020 ns after its repair; its hold figure (-5.712 ns) is the TX port
registers' removal check at the fast corner, where the timer mixes the
corners. The detailed route (run 57) reached no router marker in 14.5 minutes
on twelve threads::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 47 net violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spine_u_group2_status_overrun_1_out

and stopped in its antenna repair, which could not hang a diode on a held spine
net. The routing and ECO stages now free held nets for the diodes and hold them
again. Run again, the stage took 1,908 s, its three antenna rounds left 10, 5
and 3 antenna nets, and the router reported no marker after each. The copy's
route and ECO stages ran again for the changed scripts (run 58) and wrote the
same timing views, so the top's stages before the ECO stood.

The copy with its own fill
--------------------------

The copy's GDS is now filled in a cell of its own (Metal1 9.7%, Metal2 17.2%,
Metal3 14.2%, Metal4 22.8%, Metal5 34.3% and TopMetal1 15.4% of the die in
fill). Its sign-off on that GDS (run 58) gave ``SIGNOFF PASS channel_group:
30 passed``, with the same timing as run 39 (setup +0.894 ns, hold
+0.075 ns); its drc found no marker, and the density rules run only at the
top.

ECO on extracted parasitics
---------------------------

The top's first ECO (run 59) read setup at +0.096 ns and hold at -2.838 ns
on the routed database. The hold figure is the TX port registers' hold and
removal checks at the fast corner, where with every corner loaded the timer
gives ``TX_CLK`` the slow corner's latency up to its divider::

   u_output_link.tx_data[12]$_DFF_NN0_/D (sg13g2_sdfrbpq_1)   16.172   13.333   -2.838 (VIOLATED)
     10.000   10.000   clock TX_CLK' (rise edge)
      6.297   16.297   clock network delay (propagated)

The hold repair chased them and put delay cells on the core reset tree
(``hold27592`` to ``hold27603`` ahead of and behind ``reset_tree_core_rst_n``)
without meeting them (RSZ-0064). Its rounds on the extracted result did not
converge either, because four coefficient SRAM data outputs (``A_DOUT``, at
65.8 to 68.2 fF against the 64 fF that their tables reach) and two long wire
buffers (``sg13g2_buf_1`` at 313.5 and 302.9 fF against 300 fF, one of them
driving 1.15 mm to a TX port register) stayed over their limits, which the
estimate read as met. The shift session's second round then ran
``repair_design`` and stopped with RSZ-0074 on a net without global routes.
Read one corner at a time, as sign-off does, every CORE_CLK hold path met
with the TX checks set aside (+0.050 ns at worst on that database).

The ECO therefore leaves the checks that ``TX_CLK`` captures out of its hold
repair, judges macro inputs and outputs apart from cell pins, upsizes a driver
that the extraction finds over its limit, and in ``shift`` judges hold alone.
Its second run (run 60) met hold in both modes and left one wire buffer at
302.9 fF; the stage then stopped at its last line, since the ECO script had been
replaced on disk while the stage ran, so its database counts for nothing but
the trial below.

Trial sign-off
--------------

Run 61 is a sign-off of run 60's database, after its final stage and GDS, in
a folder of its own, with its files named by a copy of the configuration. It
found, apart from checks that passed:

=================  =========================================================================
Check              Finding (run 61)
=================  =========================================================================
grid               148 supply pins on no net: the 74 spine chain buffers, which
                   ``global_connect`` passes over as held instances
ir                 could not run, for the same pins
electrical         4 pins over their capacitance limit at slow: three coefficient SRAM
                   ``A_DOUT`` pins (67.75 fF at worst against 64) and ``wire28801``
                   (302.9 fF against 300)
clocks             52 clock pins over 150 ps at typical (180.21 ps at worst), behind the
                   clock stage's ``buf_2`` padding with eight spread loads, and one SRAM
                   ``A_CLK`` behind a ``dlygate4sd1`` (234 ps)
clocks             shift port skew 1.356 ns against 1.2 ns: the ADC receiver's port
                   registers on the ADC root by the west pads, at 2.67 ns against a mean of
                   4.027 ns
constrained        ``HOST_CLK`` to ``CORE_CLK``: no bound on ``HOST_D`` to the copies'
                   ``scan_in`` pins, which the functional SDC declared false
equiv              ``TX_D[7:0]`` differ: in test mode they carry the top segments' last
                   flops, where the RTL gives the copies' scan outputs
routing            ``top_layer``: the 47 bond pad pins, as in run 38
=================  =========================================================================

Every other check passed, among them ``macros`` (the copies' ``scan_in`` pins
now on their RTL drivers), ``structure``, ``crossings``, ``slack`` (39 items),
``corners``, ``sdc``, ``exceptions``, ``power``, ``bench`` and ``antenna``.

The fixes went in as follows. The ECO buffers macro outputs over their limit
beside the pin (the read path had 1.29 ns of setup slack), lists the drivers of
clock pins over 140 ps in a session at the typical corner and upsizes them or,
for a delay cell, buffers their loads, frees held instances for
``global_connect`` and stops if any supply pin is left on no net, and repairs
setup in its later rounds as well. Sign-off compares the netlists with
``TEST_MODE`` held low as well as ``SCAN_EN``, and ``make scan`` flushes
every chain through ``TX_D`` in test mode. The ADC receiver's registers join
the host and TX port registers listed as clocked apart on ``SCAN_CLK``. The
functional SDC bounds ``HOST_D`` to the copies' scan inputs with
``set_max_delay 20.0 -ignore_clock_latency`` and a false hold path, in place
of the false path; since every stage of the top reads that SDC, the top is
rebuilt from its floorplan for it.

Sign-off of the rebuilt top
---------------------------

Run 62 is the ECO of commit 96415af on run 57's route, its final stage and GDS
(``make -f flow.mk final-tuberose``), the top's sign-off on them
(``signoff run signoff/tuberose.toml``), and the project's scripts. The ECO's
rounds ended with every macro pin, cell pin and clock driver within its limit
on the ECO's own extraction, setup +0.025 ns and hold +0.032 ns, after ten
padding buffers were upsized to ``buf_4`` and one SRAM clock got a buffer.
Sign-off gave SIGNOFF FAIL with 22 checks passed, and these results:

=================  =========================================================================
Check              Result (run 62)
=================  =========================================================================
slack              setup +0.043 ns, hold +0.045 ns; every run 38 row closed (solver setup,
                   shift recovery, shift hold at ``HOST_D``)
electrical         one pin: ``hold27538/X`` at 312.5 fF against 300 fF, a hold delay cell
                   from an earlier stage 1.15 mm from the TX port register it drives; the
                   repair chain across copy 3 and every slew miss of run 38 closed
clocks             clock slew at typical closed; shift port skew 1.351 ns against 1.2 ns at
                   the ADC receiver's port registers on the ADC root
drc                passed, density rules and seal ring included; the 45 density windows and
                   the TM2.bR marker of run 38 are gone
equiv              passed, with ``TEST_MODE`` held low, the copies' ``scan_in`` pins included
rtl                open: 479 registers, led by the packet decoder's recoded state register,
                   and five SRAM address inputs whose registers synthesis merged
constrained        no bound from ``HOST_D`` to the copies' ``scan_in`` pins
ir                 could not run: a VSS feed point of the configuration lay off the moved
                   core ring
routing            ``top_layer``, the 47 bond pads (``tool:``)
=================  =========================================================================

``lvs``, ``gatesim`` (the ``late_step`` run included), ``mutants``,
``grid``, ``antenna``, ``power``, ``crossings`` and ``levels`` passed. The
project's scripts on the same views:

=======================  ===============================================================
Script                   Result (run 62)
=======================  ===============================================================
``make clock-trunk``     PASS at both corners and modes: domain skew 0.615 ns slow,
                         0.236 ns fast (limit 0.7); pad to the copies' ``clk`` 2.797 to
                         2.857 ns at slow (limit 3.0); latest sink 4.339 ns
``make flat-timing``     PASS: func slow setup +0.043 ns, hold +0.142 ns slow and
                         +0.051 ns fast; TX_CLK hold +0.576 ns slow and +0.191 ns fast
``make scan``            PASS, and fails on a cut chain
``make power``           PASS: idle 9.435 mW, full load 113.643 mW of standard cells
                         (8.3%, typical corner)
``make check-final``     PASS
``check-top-layer``      PASS
``make xcheck``          PASS
``make spine-report``    FAIL: 167 signals at the band's edge, 118 at the channel,
                         against the plan's 120
=======================  ===============================================================

The TX_CLK hold figures, one corner at a time, confirm that the checks the ECO
leaves out are met. The misses left are answered as follows. The ECO gives a
driver with no larger size a ``buf_4`` beside it (commit after 96415af). The
functional SDC bounds ``HOST_D`` to the copies' scan inputs, so the top is
rebuilt from its floorplan (run 63, in progress at the end of this record;
its placement meets setup at -0.002 ns with ideal clocks as run 54 did). The
ADC receiver's registers are listed as clocked apart on ``SCAN_CLK``, and the
feed points are written again by ``scripts/pad_sources.tcl``. The ``rtl``
misses are being traced in the top's synthesis settings.

Rebuild for the crossing bound
------------------------------

Run 63 is the top rebuilt from its floorplan on commit 11c4a51 (the SDC's
bound from ``HOST_D`` to the copies' scan inputs, and the ECO's buffer for a
driver with no larger size), in a work tree of its own, with the copy's views
unchanged. Its placement met setup at -0.002 ns with ideal clocks, and its ECO
rounds ended with every pin within its limit, setup +0.038 ns and hold
+0.049 ns. Its sign-off was still running at the end of this record. The checks
it had finished pass their items, and the rows of run 62 for the hold delay
cell's capacitance, the crossing bound and the ADC receiver's port skew are
closed, with one new miss::

   fail limits/func: set_max_delay: 20 (at most 10)

The specification bounds every ``set_max_delay`` at 10 ns, and the bound
counts ``HOST_D``'s 9 ns input delay, so it needs another form. ``make
clock-trunk`` on this build read a domain skew of 0.730 ns at slow against
0.7 ns (0.615 ns on run 62's build, from the same clock stage script), and
passed at fast and in shift. Both are listed in ``signoff/pending``.

Later results of run 63, before its drc had ended: ``rtl`` passed (12 of
24,849 compare points rest on 20,000 random cycles, in the solver's
multiplier), and so did ``ir`` with the feed points written again, ``lvs``,
``gatesim``, ``mutants`` and ``power``. The rows of run 62 for ``rtl`` and
``ir`` are therefore closed. ``make flat-timing`` failed at slow in ``func``
on four endpoints (-0.784 ns, ``HOST_D[2]`` to a copy's scan flop), because
flat timing carries the 20 ns crossing bound past the copies' ``scan_in``
pins to the scan flops inside, and passed in every other mode and corner.
``make clock-trunk`` put the copies' pins at 2.796 to 2.885 ns, and the spine
report counted 167 signals at the band's edge and 118 at the channel.

Run 63's sign-off ended after the record above was written: ``drc`` passed
(3 of 3 items, 4,926 s), and the run ended SIGNOFF FAIL with 22 checks
passed. Its failing items were the ``set_max_delay`` limit, ``routing``'s
``tool:`` row, the ``record`` figures (not yet written for this build), and
seven pending rows of run 62 under which nothing failed any more (capacitance
in both modes, the crossing bound, the port skew in ``shift``, the VSS drop,
and ``rtl``'s registers and macros); those rows were removed from
``signoff/pending``::

   FAIL  sdc          24 of 25 items passed, 160 s
           fail limits/func: set_max_delay: 20 (at most 10)
   PASS  drc          3 of 3 items passed, 4926 s

Run 64: the crossing and the SRAM clock pins
---------------------------------------------

Cause of the ``set_max_delay`` miss: ``HOST_D`` reached the copies'
``scan_in`` pins in ``func``, and the path carries, besides the pin's 9 ns
input delay, the delay cells that shift mode's hold at the copies needs (the
copies' registers take ``SCAN_CLK`` some 5.8 ns after the pad). No bound of
10 ns can be met on that path, and without a bound ``constrained`` fails (run
62). Fix, in the RTL: each copy scan input is ``HOST_D`` AND ``SCAN_EN``, so
that under the functional case analysis the path does not exist, and host
traffic no longer toggles the four long nets to the copies. The functional
SDC loses the 20 ns bound and its hold exception. The flow leaves ``SCAN_EN``
free, so its global-route and ECO sessions drop the path in a flow-only
exception with that reason.

Cause of the domain skew of 0.730 ns in run 63: the latest sink was the
coefficient SRAM ``u_sram_a``'s ``A_CLK`` at 4.485 ns, 0.25 ns later than in
run 62. The clock stage had padded the SRAM pin with a
``sg13g2_dlygate4sd1_1`` that drove it directly over the 20 um between the
rows and the macro; its slew at the typical corner was 353 ps, the ECO put a
``sg13g2_buf_4`` beside the pin for the clock slew limit, and that buffer's
delay came after the balance. Fix, in the top's clock stage: each coefficient
SRAM clock pin gets a ``sg13g2_buf_4`` in the row beside it before the
balance, and the balance pads in front of that buffer.

Run 64 is the top from synthesis on commit 33eb813, with the copy's views
unchanged (the copy's stages from global route ran again for comment-only
changes, and its ``6_final.odb`` and three timing views came out
byte-identical). The clock stage's estimate read a domain skew of 0.582 ns at
slow and 0.603 ns at fast; global route had no overflow and detailed route no
marker. The ECO's rounds put no buffer at an SRAM clock pin; its last
functional round ended at setup +0.088 ns and hold +0.008 ns, and its shift
session at setup +1.324 ns and hold +0.033 ns.

The project's scripts on run 64's views::

   make clock-trunk   PASS: domain skew 0.637 ns slow, 0.249 ns fast (limit 0.7);
                      copies' clk 2.774 to 2.899 ns (limit 3.0); coefficient
                      SRAM clock pins 4.143 and 4.113 ns (4.485 in run 63)
   make flat-timing   PASS in both modes at both corners; worst setup across
                      the copies' edges +0.972 ns func slow, +0.772 ns shift slow
   make scan          PASS, 8 chains, once its trace passes the scan-enable
                      gates in front of the copies (NAND and inverter in the
                      netlist); the cut chain still fails
   make power         PASS, idle 8.4% of full load (114.275 mW)
   make check-final, make check-top-layer   PASS
   make spine-report  FAIL: 166 nets at the band's edge, 115 at the channel

Sign-off of run 64 (``signoff run ... --record``), the checks that had ended
when this record was written: 21 pass, among them corners, slack (39
items), sdc (25 of 25, the longest ``set_max_delay`` 10 ns), constrained,
exceptions, clocks, equiv, gatesim, power and ir; ``routing`` is open on its
``tool:`` row. Two checks fail::

   FAIL  electrical   13 of 19 items passed
     slew: u_coefficient_bank.u_sram_b.u_macro/A_DIN[40] 0.5997 ns (at most 0.5952), func and shift, slow
     capacitance: u_coefficient_bank.u_sram_a.u_macro/A_DOUT[29] 75.12 fF (at most 64) and A_DOUT[30]
       65.29 fF at slow, A_DOUT[29] 67.69 fF at typical, func and shift
   FAIL  crossings    9 of 10 items passed
     static/HOST_D: matches no crossing that an earlier entry has not taken

The crossing entry from ``HOST_D`` to the copies described the path that the
scan-enable gates removed; it was taken out of the configuration, and
``--only crossings`` then passed (9 of 9). The electrical misses are the
coefficient SRAMs' pins, which the ECO's last functional round read within
their limits; they need its macro-pin repair with more margin, and are open.
``rtl``, ``mutants``, ``lvs`` and ``drc`` had not ended.

The session that ran run 64's sign-off stopped before ``rtl``, ``mutants``,
``lvs`` and ``drc`` ended, and run 64's build was not kept.

Run 65: SRAM pin margins and the whole sign-off from an empty build
--------------------------------------------------------------------

Cause of run 64's electrical misses. The ECO's functional session repairs
macro pins on its own extraction, and its last round had read every SRAM pin
within its limit. The shift session that follows it repaired hold and setup
and checked no limit at all, so cells that its hold repair added went
unchecked; and the flow's extraction reads a few percent below sign-off's, so
a pin just inside its limit in the flow can be just outside at sign-off.

Fixes (commit aa4f0aa):

- The flow reads the SRAM views with their pin limits tightened: every
  ``max_transition`` at 95% (0.5654 ns for the data inputs at the slow
  corner) and ``A_DOUT``'s ``max_capacitance`` at 58 fF against the 64 fF of
  its tables (``flow/setup.tcl``). Every stage's repair then keeps that margin
  at the SRAM pins.
- The ECO's shift session checks the same limits as the functional one after
  each routing round: macro input slew, macro output capacitance, cell pins
  over a slew or capacitance limit, and clock slew. It buffers macro pins and
  upsizes drivers, but runs no ``repair_design`` (which had stopped there with
  RSZ-0074 in an earlier build).

Run 65 is ``make -j3 signoff`` on commit df4d281 (the flow's inputs as in
aa4f0aa) with ``build/`` linked to an empty folder, both levels from
synthesis: the copy on six pinned cores, the top on twelve, each level's
sign-off with ``--record``. The copy took 17 minutes to its views, the top
2 h 12 min from synthesis to GDS (detailed route 37 minutes, ECO 50 minutes).

==========================  ===============================================================
Stage (top)                 Figures
==========================  ===============================================================
clock stage (estimate)      domain skew 0.454 ns slow, 0.494 ns fast; shift setup +0.262,
                            hold +0.039 ns after its repair
global route                no overflow on any layer; setup -0.000 ns after repair
detailed route              0 router markers; one antenna net, repaired in the ECO
ECO, functional session     routed before repair: setup +0.227 ns, hold -0.139 ns; one
                            ``A_DOUT`` buffered; round 1 found 2 macro inputs over the
                            flow's slew limit, 13 cell pins and 2 clock drivers, round 2
                            none: setup +0.052 ns, hold +0.030 ns
ECO, shift session          before repair setup +1.302 ns, hold +0.013 ns; round 1 found
                            ``u_coefficient_bank.u_sram_a.u_macro/A_DOUT[37]`` at 60.1 fF
                            (flow limit 58 fF) and one ``buf_1`` at 313.7 fF against 300,
                            both left by its hold repair; round 2 none: setup +1.575 ns,
                            hold +0.026 ns
==========================  ===============================================================

The shift session's first round shows the cause: its hold repair put an
``A_DOUT`` pin over the flow's limit and a wire buffer over its own, which
run 64's shift session would have left in the final database.

The project's scripts on run 65's final views, run by ``make signoff``::

   make check-final      PASS
   make check-top-layer  PASS: 56953 signal and clock nets, none above TopMetal1
   make scan             PASS: 8 chains of 998 flops, each shifts its pattern in
                         its traced length; the cut chain 3 fails, as it must
   make flat-timing      PASS in both modes at both corners: func slow setup
                         CORE_CLK +0.063 ns, func fast hold CORE_CLK +0.007 ns,
                         across the copies' edges setup +1.124, hold +0.305 ns;
                         shift slow setup +0.979, shift fast hold +0.007 ns
   make clock-trunk      PASS: domain skew 0.596 ns slow, 0.236 ns fast (limit
                         0.7); pad to each copy's clk 2.761 to 2.875 ns slow
                         (limit 3.0); coefficient SRAM clock pins 4.047 and
                         4.055 ns
   make power            PASS: idle 9.489 mW, 8.3% of full load 114.601 mW
   make xcheck           PASS
   make spine-report     FAIL: 166 nets at the band's edge (y = 1607.54 um),
                         120 at the channel's level, against the plan's 120
                         (run separately, not part of make signoff)

Sign-off of run 65. The copy's run inside ``make signoff`` ended SIGNOFF PASS
(29 checks; setup +0.735 ns, hold +0.023 ns), and ``signoff run --release`` on
the same views also passed (30 checks, ``record`` among them). The top's run
inside ``make signoff`` was killed by the machine's out-of-memory handler
during ``drc`` (exit status 137)::

   Out of memory: Killed process 19811 (python3) total-vm:28326268kB, anon-rss:23603376kB

A second sign-off of the top, started beside it with ``--release``, held about
23 GB as well. Both were stopped, and the top's sign-off was run again alone on
the same views (``signoff run signoff/tuberose.toml -j 12 --record``). Until
its ``drc`` ended, every check that had ended passed, except ``routing``, which
is open on its ``tool:`` row.

The top's second sign-off of run 65 ended **SIGNOFF OPEN**: 29 checks pass,
``routing`` is open on its ``tool:`` row alone, and ``frozen``, ``rebuilt``,
``faults`` and ``record`` do not apply::

   PASS  electrical   19 of 19 items passed, 129 s
   PASS  slack        39 of 39 items passed, 132 s
   OPEN  routing      5 of 6 items passed, 1362 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 6429 s
   SIGNOFF OPEN tuberose (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

==========================  ==================  ==================
Top, sign-off               Run 64              Run 65
==========================  ==================  ==================
electrical                  FAIL, 13 of 19      PASS, 19 of 19
setup (func, slow)          not recorded        +0.063 ns
hold (worst, fast)          not recorded        +0.042 ns
IR drop, VDD                not recorded        0.702%
drc, lvs, rtl, mutants      not ended           PASS
verdict                     FAIL                OPEN (``routing:top_layer``)
==========================  ==================  ==================

The worst hold is from ``u_coefficient_bank.write_data[44]`` at the fast
corner in both modes, and the worst setup from ``u_packet_decoder.cfg_run``
into a gate of the instant queue's entries. ``routing:top_layer`` still
reports the 47 bond-pad pins on TopMetal2 with signoff 1.6d, so its row stays.

Run 66: spine detours
---------------------

Run 66 rebuilds the top from placement on commit f0c762d to take out the
spine's detours that ``runs/spine_signals.rst`` (run 66 section) traces to
the flow: the tie cells and scan-input gates of the copies' pins stand beside
their pins, the lower copies' scan chains stay off the north strip, the stitch
takes the placer's buffers off the copies' scan outputs, and the clock stage
takes the repair buffers off the enable registers' nets as it moves them. The
copy is run 65's: its placement ran again for the changed scripts and wrote
the same database byte for byte, so no later stage of the copy ran. Placement,
clock stage and global route ran on four threads, detailed route, ECO and the
final stage on twelve (``NUM_CORES_tuberose=12 CPUS_tuberose=0-11``).

==========================  ===============================================================
Stage (top)                 Figures
==========================  ===============================================================
placement                   setup -1.472 ns (TNS -5.508 ns), hold -0.535 ns with ideal
                            clocks, 8,738,475 um2 placed; of 8,213 registers 8,206 where
                            run 65's placement put them;
                            32 cells beside the copies' pins; 78 spine buffers on 26 copy
                            outputs (run 65: 74 on 22; the lower copies' scan outputs now
                            run down to the band)
clock stage (estimate)      domain skew 0.454 ns slow, 0.494 ns fast (as run 65); setup
                            +0.077 ns, hold at fast -4.084 ns (35 endpoints, as many as
                            in run 65);
                            6 repair buffers taken off the enable registers' nets; 26
                            scan clock trunk buffers
global route                no overflow; setup +0.039 ns after repair, hold -4.095 ns
detailed route              0 router markers; two antenna nets, repaired in the ECO
ECO, functional session     routed before repair: setup +0.449 ns, hold -0.171 ns; round 3
                            none over a limit: setup +0.406 ns, hold +0.009 ns
ECO, shift session          before repair setup +1.611 ns, hold +0.017 ns; round 2 none
                            over a limit: setup +1.605 ns, hold +0.045 ns
==========================  ===============================================================

The project's scripts on run 66's final views::

   make check-final      PASS
   make check-top-layer  PASS: 56987 signal and clock nets, none above TopMetal1
   make check-views      PASS (the copy's views, as in run 65)
   make scan             PASS: 8 chains of 998 top flops, each shifts its pattern
                         in its traced length (1,995 or 1,996 cycles)
   make flat-timing      PASS in both modes at both corners: func slow setup
                         CORE_CLK +0.405 ns, func fast hold CORE_CLK +0.007 ns,
                         across the copies' edges setup +1.131, hold +0.303 ns;
                         shift slow setup +1.261, shift fast hold +0.007 ns
   make clock-trunk      PASS: domain skew 0.594 ns slow, 0.212 ns fast (limit
                         0.7); pad to each copy's clk 2.780 to 2.902 ns slow
                         (limit 3.0); coefficient SRAM clock pins 4.059 and
                         4.070 ns
   make power            PASS: idle 9.471 mW, 8.3% of full load 114.536 mW
   make xcheck           PASS
   make antenna-strict   FAIL: 52 markers (run 65: none), at the input of one
                         spine buffer and at two flops in the band
                         (runs/antenna_strict.rst, run 66)
   make spine-report     FAIL: 126 signals (153 nets) at the band's edge, 121 to
                         123 between the lower copies, 109 at the channel's
                         level (run 65: 133, 129 to 131, 114)

Sign-off of run 66 (``signoff run signoff/tuberose.toml -j 10 --record``, alone
on the machine beside the project's scripts) ended **SIGNOFF OPEN**: 29 checks
pass, ``routing`` is open on its ``tool:`` row alone (the same 47 bond-pad
nets), and ``frozen``, ``rebuilt``, ``faults`` and ``record`` do not apply::

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        39 of 39 items passed, 119 s
   OPEN  routing      5 of 6 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 5552 s
   SIGNOFF OPEN tuberose (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

==========================  ==================  ==================
Top, sign-off               Run 65              Run 66
==========================  ==================  ==================
setup (func, slow)          +0.063 ns           +0.405 ns
hold (worst, fast)          +0.042 ns           +0.048 ns
IR drop, VDD                0.702%              0.700%
verdict                     OPEN (``routing``)  OPEN (``routing``)
==========================  ==================  ==================

Run 67: make signoff from an empty build
----------------------------------------

Run 67 is ``make -j3 signoff`` on commit 19e1916 in a fresh clone, with
``build/`` linked to an empty folder: both levels from synthesis, both
sign-offs with ``--record`` and the project's scripts, 4 hours 24 minutes in
all. Against run 66 it carries two changes: the ECO puts a diode beside every
gate input at 0.9 of a cumulative antenna limit (``runs/antenna_strict.rst``,
run 67), and ``flow.mk`` holds the thread counts that run 66 took on the
command line (the copy on four, the top's placement, clock stage and global
route on four, its detailed route, ECO and final stage on twelve, the top's
sign-off on ten). The copy's placement and global route came out byte for byte
as run 65's; its ECO added 7 diodes, so its timing views changed a little, and
the top's timing-driven placement with them.

==========================  ===============================================================
Stage (top)                 Figures
==========================  ===============================================================
placement                   setup -1.383 ns (TNS -5.396 ns), hold -0.533 ns with ideal
                            clocks, 8,737,795 um2 placed, 287 s
clock stage (estimate)      domain skew 0.475 ns slow, 0.486 ns fast; setup +0.008 ns,
                            hold at fast -4.000 ns (35 endpoints, as in runs 65 and 66);
                            shift after repair setup +0.128 ns, hold +0.014 ns; 26 scan
                            clock trunk buffers
global route                no overflow; setup +0.016 ns after repair, hold -3.716 ns
detailed route              0 router markers, 1,954 s on twelve threads; two antenna nets,
                            repaired in the ECO
ECO, functional session     routed before repair: setup +0.113 ns, hold -0.100 ns; round 4
                            none over a limit: setup +0.143 ns, hold +0.050 ns; antenna
                            rounds: 19 nets over a limit and 30 diodes beside gates near
                            one, none left in the third round
ECO, shift session          before repair setup +1.322 ns, hold +0.013 ns; round 1 none over
                            a limit: setup +1.321 ns, hold +0.050 ns; one antenna net and
                            one gate near a limit, none in the second round
==========================  ===============================================================

The copy: ECO 810 s, setup +0.734 ns and hold +0.023 ns at sign-off.

The project's scripts in the same ``make signoff``::

   make check-final      PASS
   make check-top-layer  PASS: 56676 signal and clock nets, none above TopMetal1
   make check-views      PASS: every clock-to-output table is ordered fast < typical < slow
   make antenna-strict   PASS: no marker (55 minutes on four threads)
   make scan             PASS: 8 chains of 998 top flops, each shifts its pattern
                         in its traced length (1,995 or 1,996 cycles)
   make flat-timing      PASS in both modes at both corners: func slow setup
                         CORE_CLK +0.161 ns, func fast hold CORE_CLK +0.008 ns,
                         across the copies' edges setup +0.780, hold +0.305 ns;
                         shift slow setup +0.568, shift fast hold +0.008 ns
   make clock-trunk      PASS: domain skew 0.628 ns slow, 0.221 ns fast (limit
                         0.7); pad to each copy's clk 2.790 to 2.846 ns slow,
                         1.109 to 1.172 ns fast (limit 3.0)
   make power            PASS: idle 9.562 mW, 8.3% of full load 114.544 mW
   make xcheck           PASS

Run apart from ``make signoff`` on the same databases: ``make spine-report``
FAIL, 125 signals (152 nets) at the band's edge, 120 to 123 between the lower
copies, 108 at the channel's level (``runs/spine_signals.rst``, run 67).

Sign-off of the copy ended **SIGNOFF PASS** (28 checks), and of the top
**SIGNOFF OPEN**: 28 checks pass, ``routing`` is open on its ``tool:`` row
alone (the same 47 bond-pad nets). ``lock`` does not apply in the clone, whose
folder lacks the locked limits' source; ``signoff lock`` passes on the same
``signoff/`` in the working tree. ``frozen``, ``rebuilt``, ``faults`` and
``record`` do not apply::

   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        39 of 39 items passed, 135 s
   OPEN  routing      5 of 6 items passed, 1351 s
   PASS  ir           2 of 2 items passed, 1425 s
   PASS  lvs          25 of 25 items passed, 2100 s
   PASS  drc          3 of 3 items passed, 6108 s
   SIGNOFF OPEN tuberose (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS channel_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` exited 0: the command gives SIGNOFF OPEN an exit status of 0,
and the target took that status as it was. The target now writes ``open`` as a
level's status unless its verdict line is SIGNOFF PASS, and so fails on such a
run (seen with a stand-in command that printed PASS, OPEN and FAIL verdicts:
statuses 0, ``open`` and 1); run 67 was made before that change.

==========================  ==================  ==================  ==================
Top, sign-off               Run 65              Run 66              Run 67
==========================  ==================  ==================  ==================
setup (func, slow)          +0.063 ns           +0.405 ns           +0.161 ns
hold (worst, fast)          +0.042 ns           +0.048 ns           +0.048 ns
IR drop, VDD                0.702%              0.700%              0.701%
strict antenna deck         PASS                FAIL (52 markers)   PASS
verdict                     OPEN (``routing``)  OPEN (``routing``)  OPEN (``routing``)
==========================  ==================  ==================  ==================

Setup at the top fell from +0.405 to +0.161 ns with the new placement. The
worst path in ``build/flatsta/flat_timing_func_slow.rpt`` of run 67 runs from
``u_instant_sequencer.head[2]`` to ``head_entry[22]``: after a ``fanout``
buffer, 12 placer buffers (``place24206`` to ``place24092``, ``sg13g2_buf_1``
and ``buf_2``; 13 in all) on the head pointer's fan-out take it from 4.75 to 10.19 ns, and
the compare logic ends it at 13.211 ns against 13.372 ns required. Run 66's
worst path (+0.405 ns) was the coefficient bank's product logic
(``control2[4]`` to ``product_main[25]``). The chain has not been taken up.
