Spine signals on the routed top, runs 65 to 68
===============================================

The plan allows fewer than 120 signals through the spine's south half. Up to
run 65 ``make spine-report`` counted routed nets across each cut line, and
called them signals because a straight buffer chain crosses a cut on one net
only. A signal that one buffer sends to the lower copies and another to the
upper ones is two nets side by side, though, and such branches cross the lower
spine together.

What changed
------------

The report now traces every net that crosses a cut back through buffers,
inverters and the hold repair's delay cells to the pin or chip port that
drives it, and counts distinct drivers. Both counts are printed; the plan's
limit is judged on signals. The trace stops with an error on a net with no
driver or with two, and on a repeater with other than one connected input. The
narrowest cut's signals are listed one by one and grouped by driver.

Run: ``make spine-report`` on run 65's ``6_final.odb`` (commit df4d281 built
it), with the report of this commit.

Counts
------

=================================  ======================  ==========  ============
Part of the spine                  Cuts at y (um)          Nets        Signals
=================================  ======================  ==========  ============
band's edge (copies' south edge)   1,107.54                163         133
lower spine                        1,157.54 to 1,607.54    155 to 166  129 to 131
lower spine                        1,657.54                148         126
lower spine, below the channel     1,707.54 to 2,207.54    123 to 129  115 to 118
channel's level                    2,250.99 and 2,257.54   120         114
upper spine, southern part         2,307.54 to 2,757.54    120 to 124  113 to 115
upper spine, northern part         2,807.54 to 3,357.54    43 to 99    37 to 92
=================================  ======================  ==========  ============

Excerpt::

   narrowest cut at y = 1107.54 um: 133 signals on 163 nets
   channel level y = 2250.99 um: 114 signals on 120 nets
   19 of these signals cross the cut on more than one net (branches or a chain that doubles back)
   SPINE FAIL: narrowest cut (y = 1107.54 um) carries 133 signals, over the limit of 120
   SPINE PASS: channel level (y = 2250.99 um) carries 114 signals, within the limit of 120

The same report with ``SPINE_LIMIT=140`` passes both cuts, and with
``SPINE_LIMIT=x`` it stops with an error, so the judgement follows the limit.
(From run 66 on, a count equal to the limit fails as well, since the plan says
under 120. On run 66's ``5_route.odb``, with ``SPINE_ODB`` pointing at it::

   SPINE_LIMIT=126: SPINE FAIL: narrowest cut (y = 1107.54 um) carries 126 signals, not under the limit of 126
   SPINE_LIMIT=127: SPINE PASS: narrowest cut (y = 1107.54 um) carries 126 signals, under the limit of 127

so the boundary falls where the plan puts it.)

Signals in the lower spine against the plan's list
--------------------------------------------------

At y = 1,607.54 um, 500 um above the band, 130 signals cross. They were
sorted by their drivers in the report's list:

==========================================================  ==========  =======
Group                                                       Plan        Run 65
==========================================================  ==========  =======
coefficient broadcast (18 data, valid)                      19          19
instant control (9 row bits, launch)                        10          10
samples (12 data, 4 channel, 6 frame, high, valid)          30          24
configuration (run, 3 stages, restart)                      ..          5
resets (pad, host synchronizer, three release gates)        ..          5
scan control (SCAN_EN, TEST_MODE, SCAN_CLK pads)            ..          3
copy clocks (regional gates; the lower copies' end below)   4           2
row-advance pulses                                          4           4
results (valid and two serial bits a copy)                  12          12
copies' scan outputs (the upper copies')                    8           4
host FIFO core side (8 read data, pointers, counts, flags)  about 19    20
in the plan's list                                          about 113   108
status_busy and the busy gates, status_overrun              none        9
HOST_D pads down the spine                                  none        4
tie cells of the copies' ``cfg_group`` pins                 none        4
scan stitch hops and lockup latches, a receiver slot bit    none        5
all                                                         under 120   130
==========================================================  ==========  =======

The plan gives the configuration, reset and scan control only as a share of
the 66 broadcast signals; the 13 found here are listed without a plan figure.

Cause
-----

The signals of the plan's list come to 108, under its estimate of 113. The
miss comes from 22 signals that the list leaves out:

- Each copy's ``status_overrun`` and ``status_busy`` outputs go to the band
  (9 signals with the two gates that combine the upper copies' busy).
- The four ``HOST_D`` inputs come down the spine from the north pads to the
  lower copies' ``scan_in`` pins (y = 1,372.46 and 1,374.56 um), so they cross
  every cut above those pins. Their four NAND gates were placed in the band
  (y = 733 to 843 um), so ``HOST_D`` runs on down to the band and the gates'
  outputs come back up, and both cross the band's edge: 8 of the 133 signals
  there.
- The tie cells of the lower copies' ``cfg_group`` pins (y = 1,664.36 and
  1,735.76 um) were placed in the band or beside it, up to 950 um below their
  pins (``u_group0_288`` at y = 718.2 um), and each tie net runs up the spine.
- The NAND gates and the tie cells stand in the band because the spine's soft
  placement blockage moves cells out of it. This is a flow weakness.
- The stitch of the top's scan segments hops across the spine in five places.

Open: the count stays over the plan's limit, and the row in
``signoff/pending`` names it. Placing the gates and tie cells beside the copies'
pins would take 11 signals off at the band's edge (133 to 122) and 4 in the
lower spine (130 to 126), not enough to close it; the rest needs the copies'
status outputs to share wires, a change of the partition's ports; the
partition passes sign-off as it stands.

Run 66: the detours taken out
-----------------------------

``make spine-report SPINE_LIST=1607.54`` on run 65's ``6_final.odb`` lists the
signals at the cut nearest that height. Among them, and among those at the
band's edge, are signals whose driver and loads all lie on one side of the cut,
with only a buffer or a diode of the net across it; a query script on the same
database walked every driver's buffer tree and found six such signals at
y = 1,607.54 um and nine at the band's edge. They have two causes, both in the
flow:

- The stitch of the top's scan segments handed the loads of a copy's scan
  output (the ``TX_D`` test mux) to the segment's last flop, but the loads it
  took were the placer's buffers, which lead from the copy's pin to the mux.
  Four ADC receiver flops in the band's west end (``slot_samples[107]``,
  ``[170]``, ``[59]`` and ``[98]``) then reached their muxes at the east edge
  through buffers up the spine as far as y = 2,829 um.
- The clock stage moves the enable registers to the root at the spine's mouth
  after placement, and placement's repair had buffered their nets from where
  the placer had put them. ``region_enable[3]`` reached the scan input of an
  ADC receiver flop through buffers at y = 2,753 and 2,235 um, and the sample
  timer's ``next_index[25]`` reached ``region_enable[2]``'s scan input through
  one at 2,235 um.

Fixes, in commit f0c762d:

- The stitch walks from a copy's scan output through the placer's buffers to
  the real loads and takes the buffers out before the loads move
  (``flow/place.tcl``, with the walks in ``flow/net_walk.tcl``).
- The clock stage takes every buffer that is not held off the nets of the enable
  registers' outputs, data and scan inputs as it moves them, and the routing
  stage's repair buffers those nets again (``flow/tuberose/cts.tcl``).
- The tie cells of the copies' ``cfg_group`` pins and the gates that join
  ``HOST_D`` with the scan enable for the copies' ``scan_in`` pins go into the
  spine beside their pins after global placement
  (``flow/tuberose/pin_cells.tcl``; 32 cells, placer buffers on the scan inputs
  included).
- Only the upper copies' four chains take the host receiver's flops, which
  stand in the north strip. A lower copy's chain now runs from its scan output
  at y = 1,367 um down to the band, where in run 65 it ran up to the strip and
  back.

Global placement is left as it was, so that the clock tree keeps run 65's
balance: of 8,213 registers, 8,206 stand where run 65's placement put them.
Run 66 is the top from placement on commit f0c762d (the copy as in run 65; its
placement was run again for the changed scripts, and ``cmp`` found its
``4_place.odb`` identical to run 65's), placement to global route on four
threads and the rest on twelve. The register positions were compared by a query
script that read both placed databases.
The clock stage gives run 65's estimate (domain skew 0.454 ns slow, 0.494 ns
fast), global route has no overflow and setup +0.039 ns after its repair, and
the detailed route ends with no router marker.

=================================  ======================  ===========  ===========
Part of the spine (signals)        Cuts at y (um)          Run 65       Run 66
=================================  ======================  ===========  ===========
band's edge                        1,107.54                133          126
lower spine                        1,157.54 to 1,407.54    131          123
lower spine                        1,457.54 to 1,607.54    129 to 130   121
lower spine                        1,657.54                126          117
lower spine, below the channel     1,707.54 to 2,207.54    115 to 118   109 to 111
channel's level                    2,250.99                114          109
upper spine, southern part         2,307.54 to 2,757.54    113 to 115   109
upper spine, northern part         2,807.54 to 3,357.54    37 to 92     34 to 88
=================================  ======================  ===========  ===========

Run 66's nets across the same cuts: 153 at the band's edge, 145 to 153 and 151
to 155 in the two lower ranges, 137 at 1,657.54 um, 115 to 119 below the
channel, 115 at the channel and in the upper spine's southern part, 40 to 94
in its northern part.

Nets at the band's edge went from 163 to 153. The report on run 66's
``6_final.odb``::

   narrowest cut at y = 1107.54 um: 126 signals on 153 nets
   channel level y = 2250.99 um: 109 signals on 115 nets
   SPINE FAIL: narrowest cut (y = 1107.54 um) carries 126 signals, not under the limit of 120
   SPINE PASS: channel level (y = 2250.99 um) carries 109 signals, under the limit of 120

What is left, at y = 1,257.54 um (123 signals):

============================================================  =======
Group                                                         Run 66
============================================================  =======
coefficient broadcast (18 data, valid)                        19
instant control (9 row bits, launch)                          10
samples (12 data, 5 channel, 6 frame, high, valid)            25
configuration (run, 3 stages, restart)                        5
resets (three reset gates, host synchronizer, ``RESET_N``)    5
scan control (``SCAN_EN``, ``TEST_MODE``, ``SCAN_CLK`` pads)  3
copy clocks                                                   4
results (valid and two serial bits a copy)                    12
row-advance pulses                                            4
the lower copies' scan outputs, on their way to the band      4
lock-up latches of the upper copies' chains, to the band      3
host FIFO core side (8 read data, pointers, counts, flags)    20
``status_busy`` and ``status_overrun`` of the copies          6
the upper copies' busy gates and their shared input           3
all                                                           123
============================================================  =======

Between y = 1,457.54 and 1,607.54 um the four ``HOST_D`` inputs come down to
the lower copies' scan-input gates (y = 1,372 um) and the lower copies' scan
outputs and clocks have left the spine: 121. At the band's edge three cells
that the legalizer set in the spine's first rows add the solver's gate
output, its enable and the root mux's output: 126.

The upper copies' chains reach the band by their lock-up latches (3 of the 4
through the spine; the fourth latch's first buffer stands 700 um east of it in
the north strip, and its net does not cross the spine), since every chain ends at a ``TX_D``
mux in the band, and the lower copies' chains leave their copies there as
well. The three cells at the band's edge are a flow matter that run 66 did not
take up.

Open: the count is still over the plan's limit, and the row in
``signoff/pending`` names it. Two more flow steps were found and not taken in
this run: the upper copies' busy gates, which global placement put beside the
copies (y = 2,903 um) though their outputs feed enable registers at the root,
and the host reset's gate, which stands in the band between the host
synchronizer and the host receiver, both in the north strip. Estimated from
run 66's list, not run: each would take one signal off the cuts between the
lower copies, which would then still carry 121 at y = 1,157.54 to
1,407.54 um, and the three cells at the band's edge would bring that cut to the
same. Below that the partition's ports must change: the copies' six busy and
overrun outputs and the upper copies' busy gates, 9 signals, are what the
plan's list leaves out.

Run 67
------

Run 67 is ``make signoff`` on commit 19e1916 from an empty build folder. Its
placement is not run 66's: the copy's ECO now puts diodes beside gates near an
antenna limit, so the copy's timing views changed slightly and the top's
timing-driven placement with them. ``make spine-report`` on run 67's
``6_final.odb``::

   narrowest cut at y = 1107.54 um: 125 signals on 152 nets
   SPINE FAIL: narrowest cut (y = 1107.54 um) carries 125 signals, not under the limit of 120
   SPINE PASS: channel level (y = 2250.99 um) carries 108 signals, under the limit of 120

=================================  ======================  ===========  ===========
Part of the spine (signals)        Cuts at y (um)          Run 66       Run 67
=================================  ======================  ===========  ===========
band's edge                        1,107.54                126          125
lower spine                        1,157.54 to 1,407.54    123          123
lower spine                        1,457.54 to 1,607.54    121          120 to 121
lower spine                        1,657.54                117          117
lower spine, below the channel     1,707.54 to 2,207.54    109 to 111   109 to 111
channel's level                    2,250.99                109          108
=================================  ======================  ===========  ===========

The signals were not listed group by group for run 67. The count is still over
the plan's limit, and the row in ``signoff/pending`` gives run 67's figures.

Run 68: three flow causes taken out
-----------------------------------

Run 67's list at y = 1,257.54 um and a query of its routed database gave three
causes that the flow controls.

- The balance buffers that the clock stage sets just above the gates at the
  mouth (``clock_trunk_balance_*``, ``clock_pad_*``), the last buffers of two
  spine chains and one routing diode stood in the spine's first rows, because
  the band's rows at the mouth were full. Their nets crossed the band's edge
  and came back, which added the root mux's output and an enable register's
  output at y = 1,107.54 um only (125 there, 123 just above).
- The gates that join the upper copies' ``status_busy`` with the wake request
  (two ``sg13g2_nor2``) stood beside the copies' pins at y = 2,899 um, though
  they feed the enable registers at the mouth. Their two outputs came down the
  spine and the shared wake request went up: three signals for two flags.
- Three of the four upper chains' lock-up latches in the north strip drove
  their next segment's first flop in the band down the spine. The fourth went
  along the core's east edge, where the router follows the copies' outer edges
  in the margin outside their rows, and did not cross the spine.

Fixes, in commit 4dd2032 (``flow/tuberose/place_nets.tcl``, after global
placement, which is unchanged):

- A hard placement blockage over the spine's first five rows (18.9 um), so that
  no later cell is legalized into them.
- A gate that is a copy output's only load, stands above the band and feeds
  only the band (the enable registers counted at the mouth, where the clock
  stage puts them) goes beside its loads, and the copy output then gets a
  spine chain like the other outputs. Two gates moved.
- Each lock-up latch output whose load lies in the band gets a held chain of
  ``sg13g2_buf_8`` along the strip to the nearer core edge, one buffer in the
  channel and one at the band's top there, and on along the band to the flop:
  24 buffers on 4 nets, two chains on each edge.

Run 68 is the top from placement on commit 4dd2032, with the copy as built in
run 67 (its files were not rebuilt; the content stamps of every copy stage
matched). ``make spine-report`` on run 68's ``6_final.odb``::

   narrowest cut at y = 1357.54 um: 119 signals on 148 nets
   SPINE PASS: narrowest cut (y = 1357.54 um) carries 119 signals, under the limit of 120
   SPINE PASS: channel level (y = 2250.99 um) carries 101 signals, under the limit of 120

The same report on run 68's ``5_route.odb``, before the ECO, gave the same
counts.

=================================  ======================  ===========  ===========
Part of the spine (signals)        Cuts at y (um)          Run 67       Run 68
=================================  ======================  ===========  ===========
band's edge                        1,107.54                125          119
lower spine                        1,157.54 to 1,407.54    123          119
lower spine                        1,457.54 to 1,607.54    120 to 121   117
lower spine                        1,657.54                117          112
lower spine, below the channel     1,707.54 to 2,207.54    109 to 111   105 to 107
channel's level                    2,250.99                108          101
upper spine, southern part         2,307.54 to 2,757.54    108 to 109   104 to 105
=================================  ======================  ===========  ===========

Nets at the band's edge went from 152 to 139. The gain is the estimate's six
signals, and the count is under the plan's limit by one. What is left at
y = 1,357.54 um is the plan's list with the lower copies' ``HOST_D`` inputs
and scan outputs, the copies' four ``status_overrun`` and four ``status_busy``
outputs, and the outputs of three reset gates in the band (the core's, the
datapath's and the host's). The host reset's gate output runs up to the north
strip while its synchronizer's output comes down to the gate, two signals for
one reset. Routed wire of 16 nets lies inside a copy's outline (14 in run 67).
The ten longest of those runs lie along the copies' outer edges, three of them
on the new edge chains.

Run 69
------

Run 69 is ``make signoff`` on commit bfe998d from an empty build folder, both
levels from synthesis. Its top repeats run 68's placement (the same figures at
placement and global route), and ``make spine-report`` on its ``6_final.odb``
gives the counts of run 68 at every cut in the table above::

   narrowest cut at y = 1357.54 um: 119 signals on 148 nets
   SPINE PASS: narrowest cut (y = 1357.54 um) carries 119 signals, under the limit of 120
   SPINE PASS: channel level (y = 2250.99 um) carries 101 signals, under the limit of 120

Routed wire of 16 nets lies inside a copy's outline, as in run 68. The report
runs apart from ``make signoff``, on the same database.
