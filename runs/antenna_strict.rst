Strict antenna deck on run 65's top
===================================

Why
---

The copy's abstract carries no antenna areas, so neither the top's router nor
sign-off's ``antenna`` check (``check_antennas`` on the top's database) sees the
gates that a top wire into a copy charges, nor a copy's wire that reaches a
gate of the top. The flow puts an ``sg13g2_antennanp`` beside each copy input
and beside each gate that a copy drives. The kit's antenna deck counts a net as
protected by any diode on it, even one that only a higher metal joins, so it
would pass a diode that was not yet joined while the lower metals were etched.

What was run
------------

``make antenna-strict`` writes a strict form of the kit's deck at run time
(three edits, nothing of the kit committed): the deck's diode flag is never
set, each layer's ratio sees the diodes, and a layer's ratio counts as zero
only where a diode is already joined at that layer. The deck then ran on run
65's ``6_final.gds`` of the top (commit df4d281 built it), with fill, seal
ring and the copies' layout, on four threads: 50 minutes, 3.7 GB at most.

Excerpt::

   activ_drw has 48321767 polygons
   gatpoly_drw has 39215807 polygons
   recog_diode has 2622 polygons
   31 rules in the report
   ANTENNA PASS: no marker in build/checks/antenna_strict_tuberose.lyrdb

A first run of the same deck, started by hand before the make target existed,
gave the same result in 53 minutes.

Bad input
---------

``make antenna-strict-refused`` writes a small GDS from the kit's cells
(``scripts/checks/antenna_probe.py``): an inverter at y = 0 whose input runs
on 1,000 um of Metal2 with no diode, and one at y = 100 um whose same wire
reaches an ``sg13g2_antennanp`` only through Metal3. Both decks mark the first.
The kit's deck passes the second, and the strict deck marks it::

   kit's deck on the late diode: exit 0
   Ant.b_Metal2: 2 markers, first at (0.72 100.96), (0.72 102.63)
   ANTENNA FAIL: 12 markers in build/checks/probe/strict.lyrdb
   strict deck marked the diode that only Metal3 joins

A report that lacks the deck's last rules (as when the deck stops early) ends
the script with exit status 2.

Run 66
------

``make antenna-strict`` on run 66's ``6_final.gds`` of the top (commit f0c762d
built it), four threads, **fails** with 52 markers at three gates::

   31 rules in the report
     Ant.b_Metal4: 4 markers, first at (662.25 900.86), (661.37 902.46), (1983.86 738.06), (1983.60 739.66)
     Ant.b_Metal5: 16 markers, first at (2015.20 1433.58), (2015.72 1433.58), (2016.22 1433.58), (2016.74 1433.58), (2017.24 1433.58)
     Ant.b_TopMetal1: 16 markers, first at (2015.20 1433.58), ...
     Ant.b_TopMetal2: 16 markers, first at (2015.20 1433.58), ...
   ANTENNA FAIL: 52 markers in build/checks/antenna_strict_tuberose.lyrdb

The cells at those places in run 66's final database are the spine buffer
``place19977`` (``sg13g2_buf_16`` at 2006.40, 1432.62 um), whose input net
``net19977`` runs 2 mm from ``place19978`` in the north strip and has no
diode cell, and the band flops ``u_sample_timer.origin[0]`` and
``u_coefficient_bank.word_a[27]``. The kit's own deck, run by hand on the same
GDS with the same threads, passes it (``ANTENNA PASS: no marker``), and
sign-off's ``antenna`` check passed on run 66. The strict deck counts as a
diode any contacted active area of the net (the kit deck's ``diode`` layer,
the driver's diffusion included) only on the layers where it is already
joined. Which layer joins these gates to their drivers' diffusion, and so
whether a diode or a lower route is the repair, has not been worked out.
Open, and listed in ``signoff/pending``.

Cause of run 66's markers
-------------------------

The strict deck's report gives each marked gate's ratios layer by layer. All
three gates are over the cumulative limit of 200 by less than 1: 200.70
(``u_sample_timer.origin[0]``, input ``SCD``, net ``sample_valid``), 200.86
(``u_coefficient_bank.word_a[27]``, input ``D``, net ``net24814``) and 200.12
(``place19977``, input ``A``). In each the net's driver is joined only on a
higher layer (Metal5 for the two flops, TopMetal1 for the spine buffer), so the
lower layers count without a diode: one long Metal4 or Metal3 wire gives most
of each sum (Metal4 139.2 and 199.3 of the first and third, Metal3 181.9 of the
second). ``check_antennas -net -verbose`` on run 66's final database puts the
same gates at 198.25, 199.90 and 199.85 (its cumulative sum starts at
Metal2 and takes the gate area from the cell's LEF, the deck's starts at Metal1
and measures the drawn gate). It sees, as the strict deck does, that no diode is
joined below the driver's layer: its limit on those layers is 200, on the
layers above 3,200 or more. So both tools agree on the cause, and the tool of
the flow reads the three gates just under the limit. ``repair_antennas
-ratio_margin 10`` does not reach them: in a scratch session on the same
database it found no net to repair, since the margin widens the partial ratios
only, and the kit's metal layers limit only the cumulative one.

Repair (commit 724c772)
-----------------------

The ECO's antenna rounds (``flow/eco.tcl``) now read ``check_antennas
-verbose`` and put a diode beside every gate input whose cumulative ratio on
some layer reaches 0.9 of a limit of 200 or less, then route the changed nets
as the ECO's other changes are routed, up to three rounds with the repair of
nets over a limit.

A scratch session ran the new procedures, taken from ``flow/eco.tcl`` as
committed, on run 66's ``5_eco.odb`` of the top (six threads; nothing written
into the build): 35 gate inputs on 30 nets were at 0.9 of the limit or more, the
three marked gates among them; 35 diodes were placed, the 30 nets routed again
in 12 minutes with no router marker left, and the next round found no gate
input at 0.9 of a limit and no net over one. The strict deck was not run on
that session's layout; it runs on run 67's GDS in ``make signoff``.

Run 67
------

``make signoff`` on commit 19e1916 (the repair above and the flow's thread
counts, from an empty build folder) ran the new antenna rounds in both levels'
ECO. The copy put 7 diodes beside gate inputs at 0.9 of a limit (6 in the first
round, 1 in the second, after one net over a limit). The top's functional
session found 19 nets over a limit after its timing rounds (the detailed route
had left 2) and 49 gate inputs at 0.9 of one; after ``repair_antennas`` 30 of
them remained and got diodes, and the third round found none. The shift session
found one net over a limit and one gate input near one, and its second round
none. ``make antenna-strict`` on run 67's ``6_final.gds`` of the top, four
threads, 55 minutes::

   31 rules in the report
   ANTENNA PASS: no marker in build/checks/antenna_strict_tuberose.lyrdb

Run 70
------

``make antenna-strict`` on run 70's ``6_final.gds`` of the top (commit bd8c700
built it), two threads beside the top's second sign-off, **fails** with 10
markers, two polygons of one gate on each layer from Metal3 to TopMetal2::

   31 rules in the report
     Ant.b_Metal3: 2 markers, first at (1618.22 668.74), (1618.22 666.93)
     ...
     Ant.b_TopMetal2: 2 markers, first at (1618.22 668.74), (1618.22 666.93)
   ANTENNA FAIL: 10 markers in build/checks/antenna_strict_tuberose.lyrdb

The gate lies inside the coefficient SRAM ``u_coefficient_bank.u_sram_a``
(placed MX at 1232.10, 695.56 um), 27 um in from its pin edge and 0.3 um from
the column of its ``A_CLK`` pin, whose net ``clock_sram_drive_026279`` comes
from the SRAM's own clock buffer. Its ratios are 95.4 on Metal2 and 113.9 on
Metal3, 210.2 in all against the limit of 200, with no diode joined on any
layer. Which pin's net reaches the gate was not traced in the GDS, and the
kit's deck was not run on this GDS. The ECO's antenna rounds judge nets with
``check_antennas``, which takes the macro's gate from its LEF
(``ANTENNAGATEAREA``) and found none of them at 0.9 of a limit. A repair is a
diode beside the pin, in an ECO round on the routed top, with its own
sign-off. It is open, on the ``antenna_strict`` row of ``signoff/pending``.

Run 74
------

``make antenna-strict ANTENNA_THREADS=12`` on run 74's GDS (the top of the
flow of commit 7b6c4d9, after its sign-off) ended::

   31 rules in the report
   ANTENNA PASS: no marker in build/antenna74/antenna_strict_tuberose.lyrdb

The ``antenna_strict`` row is removed from ``signoff/pending``. The ECO's
antenna rounds still judge the SRAM pins from the macro's LEF, so the check
has to run again on each new layout.
