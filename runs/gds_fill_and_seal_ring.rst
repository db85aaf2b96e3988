GDS step: fill inside the copy, and the seal ring
=================================================

The GDS step streams each level from its final DEF, fills it for the kit's
density rules and, at the top, now draws the kit's seal ring. The density deck
checks every layer's global density and windows of 800 um stepped by 400 um, in
which Metal1 to Metal5 must reach 25%. Run 38's sign-off found 45 windows under
that (Metal1 7, Metal2 13, Metal3 16, Metal5 9) over the copies and the band's
coefficient SRAMs. Every figure below is from run 38's final views, with the
GDS step run again from them by the new rule in a scratch folder. The copy's
views in that build were made again after run 38 with the ECO change, so the
top merges the newer copy.

Cause
-----

There were four reasons, all in the fill:

- The copy's GDS had no fill. On its own it reached 7.9% Metal5 and none of
  its windows reached 25% on Metal2 to Metal5. The top's fill went over the
  copies between their wires, which puts the top's shapes into a hardened
  block, and it added only 2.7% Metal1 there.
- ``fill_region`` hands back the polygons that took no tile at all apart from
  the rest of the partly filled ones. The script passed only the rest on to
  the small tiles, so every strip too narrow for a large tile stayed empty. In
  the copy's logic that is most of the free Metal1 (rows without cells, between
  the rails, as filler cells are left out) and much of Metal2 and Metal3. The
  copy's Metal1 fill came to 2.1% of its area before this was mended and 9.7%
  after.
- With one tile grid for the whole die, a narrow strip took a row of tiles
  only where the grid happened to fit it.
- The SRAMs carry no Metal5, and the fill kept off their outlines on every
  metal. The two coefficient SRAMs side by side (1,589 x 337 um) left the
  Metal5 windows over them at 19.6%.

Fix
---

The copy's GDS rule now runs ``scripts/fill_gds.py`` as well. Its fill goes
into a cell of its own, ``channel_group_fill``, under ``channel_group``, 5 um
inside the outline, on Activ, Metal1 to Metal5 and TopMetal1. It gets no
TopMetal2, where the top's supply straps cross the copies. The top's fill
keeps off the copies on every layer. In the script, the polygons that took no
tile go on to the next pattern, and each pattern is laid four times, shifted
by a quarter pitch. Metal2 and Metal3 take tiles of 1.0 x 3.0 um along their
routing direction and 1.0 um squares after the large ones. The metals keep
0.2 um to the design's metal, and a tile sits at least 0.25 um inside its
pitch, which gives 0.45 um against the 0.42 um of ``MxFil.c``. A band of
60 um around every SRAM takes 3.0 um tiles at a 3.5 um pitch (73%), and
Metal5 now goes over the SRAMs, whose abstract leaves it free. The script's
own checks now end with status 1: KLayout ends with 0 on ``SystemExit`` with a
message, so the old check for a missing top cell passed silently.

The seal ring
-------------

The pad cells sit 140 um in from the die edge and the bond pads from 70 to
140 um, which leaves the outer 70 um free. The kit's ring on the whole die
(4052.64 x 3811.92 um in run 38) has its EdgeSeal boundary on the die outline,
Passiv from 25.0 to 29.2 um, metals and vias from 32.2 to 36.4 um, and corners
that step in to 53.2 um, so 34 um are left to the bond pads. The rule reads
the die from the DEF's ``DIEAREA``. The kit's ``sealring.py`` hands its width
to the PCell's ``w``, which is the Y size: a ring asked for as 4052.64 x
3811.92 um came out 3811.92 x 4052.64 um, so the rule passes the die's height
as width. The fill checks the ring against the die and stops on a mismatch.

The fill must keep out of the ring. The kit's own filler fills only inside the
ring's inner edge, and the filler rules hold every fill shape 0.42 um (Metal1
to Metal5) or 3.0 um (TopMetal1, TopMetal2) off the ring's metal. With run
38's fill and the ring drawn over it, the filler tables on a 700 um clip of
the south-west corner gave these markers, all along the ring::

   M1Fil.c 726   M2Fil.c 726   M3Fil.c 364   M4Fil.c 364   M5Fil.c 726
   TM1Fil.c 10   TM2Fil.c 10

The ring is now drawn on its own first, the fill stays 5 um inside its inner
edge, and the ring is then drawn into the filled GDS. The band outside the
ring's inner edge holds no fill, and the top's Activ fell from 39.09 to
37.89%.

Results
-------

The copy is measured on its own GDS (8 windows), the top on its GDS with the
filled copies (90 windows). Global densities are from the density deck, window
minima from a scratch script on the deck's window grid, which gave the deck's
counts and ratios on both levels before the change.

===========  ======================  ======================  ======================  ======================
Layer        Copy before             Copy after              Top before              Top after
             global / min / < 25%    global / min / < 25%    global / min / < 25%    global / min / < 25%
===========  ======================  ======================  ======================  ======================
Activ        31.94 / 31.65 / 0       32.81 / 32.84 / 0       39.09 / 28.72 / 0       37.89 / 29.55 / 0
GatPoly      24.16                   24.16                   16.21                   16.21
Metal1       26.02 / 21.29 / 4       35.75 / 34.40 / 0       38.22 / 22.16 / 7       42.14 / 32.92 / 0
Metal2       17.14 / 7.07 / 8        34.29 / 29.59 / 0       36.67 / 19.48 / 13      39.52 / 26.61 / 0
Metal3       19.82 / 9.74 / 8        33.95 / 29.52 / 0       39.57 / 21.13 / 16      43.06 / 27.78 / 0
Metal4       17.36 / 3.12 / 8        40.34 / 34.62 / 0       44.61 / 29.36 / 0       47.40 / 32.19 / 0
Metal5       7.89 / 2.29 / 8         42.65 / 39.58 / 0       42.49 / 19.55 / 9       49.41 / 35.63 / 0
TopMetal1    5.81                    21.21                   28.33                   34.61
TopMetal2    0.00                    0.00                    31.82                   32.00
===========  ======================  ======================  ======================  ======================

The densest window after the change is Metal5's at 61.6%, against the 75% of
``MxFil.k``. The top with the seal ring passed the density deck without a
marker. On its own the copy misses the chip's global minima on Activ, Metal2,
Metal3, TopMetal1 and TopMetal2, which only the whole chip has to meet. The
top's GDS is 310 MB (356 MB before), as the copy's fill is stored once in the
copy's 66 MB GDS.

=================================  ==============
Step, on two cores                 Time
=================================  ==============
Copy: stream                       6 s
Copy: fill                         100 to 125 s
Top: stream with the filled copy   9 s
Top: seal ring on its own          3 s
Top: fill                          252 to 341 s
Top: seal ring into the GDS        7 to 10 s
Density deck, copy                 9.8 min
Density deck, top with the ring    48.7 min
Seal ring and filler tables, top   50.6 min
Full deck, copy                    96 min
=================================  ==============

The GDS steps were timed in two runs each, the deck times with two or three
runs sharing the two cores.

DRC with the seal ring
----------------------

On the whole top with the ring, the seal ring table and every filler table
(``sealring``, ``metalnfiller``, ``activfiller``, ``topmetal1filler``,
``topmetal2filler``, ``--mp=2``) passed without a marker.

The full deck without density (``--mp=2``) ran on the copy's filled GDS and on
a clip of the top made of two 700 um boxes, the south-west corner and the
middle of the south edge, in which every instance and top-level shape that
touches a box is kept whole, the seal ring with it. The seal ring rules
(``Seal.l``, ``Seal.n``, ``Seal.b``, ``Seal.k``, ``Seal.m``) ran with the
ring in place and gave no marker, and neither did any filler rule on either
GDS. What remains on the clip is the same, rule for rule and count for count,
as on the same clip of run 38's GDS without ring:

=======================  =======  =============================================
Rule                     Count    Where
=======================  =======  =============================================
Pad.fR_M2 .. Pad.fR_TM2  106      where the bond pads join the pad cells
Pad.d1R                  11       bond pads
Pad.kR                   288      the kit's bond pad cell
M2.d, M3.d               20, 24   wires cut by the clip's upper edge (700 um)
metal1_pin_Offgrid       1024     the kit's 1024x64 SRAM
=======================  =======  =============================================

The copy's full deck marked only ``metal1_pin_Offgrid``, 1024 in each SRAM
kind.

The script's checks were seen to fail: a ring drawn without the width swap
stopped the fill with ``seal ring (0,0;1118.88,1640.16) does not match the die
(0,0;1640.16,1118.88)``, and a DEF whose ``DIEAREA`` starts at 10 um stopped
the ring step with ``no DIEAREA from 0 0``, both with status 1.

Not run
-------

The full deck on the whole top, LVS and antenna were not run on these GDS,
nor was ``signoff`` on either level. The build in progress was not touched,
and its next GDS step runs the new rule. The rule reads the die from the DEF,
so a floorplan of another size needs no change.
