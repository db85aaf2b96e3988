Spine signals on run 65's routed top
====================================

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

Signals in the lower spine against the plan's list
--------------------------------------------------

At y = 1,607.54 um, 500 um above the band, 130 signals cross. They were
sorted by their drivers in the report's list:

==========================================================  ========  =======
Group                                                       Plan      Run 65
==========================================================  ========  =======
coefficient broadcast (18 data, valid)                      19        19
instant control (9 row bits, launch)                        10        10
samples (12 data, 4 channel, 6 frame, high, valid)          30        24
configuration (run, 3 stages, restart)                      ..        5
resets (pad, host synchronizer, three release gates)        ..        5
scan control (SCAN_EN, TEST_MODE, SCAN_CLK pads)            ..        3
copy clocks (regional gates; the lower copies' end below)   4         2
row-advance pulses                                          4         4
results (valid and two serial bits a copy)                  12        12
copies' scan outputs (the upper copies')                    8         4
host FIFO core side (8 read data, pointers, counts, flags)  about 19  20
in the plan's list                                          about 113 108
status_busy and the busy gates, status_overrun              none      9
HOST_D pads down the spine                                  none      4
tie cells of the copies' ``cfg_group`` pins                 none      4
scan stitch hops and lockup latches, a receiver slot bit    none      5
all                                                         under 120 130
==========================================================  ========  =======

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
