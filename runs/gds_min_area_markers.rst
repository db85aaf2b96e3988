Minimum-area markers inside the copies in the top's sign-off
============================================================

In run 38 the sign-off's extra rules marked 3,203 metal shapes under the kit's
minimum area on the top's GDS, all of them inside the four ``channel_group``
copies. The copy's own sign-off (run 39) passes the same rules without a
marker. Every marked place was measured in the layout itself, and none is a
real violation. Every figure below is from run 38's markers and GDS unless another
run is named.

What was read
-------------

- Run 38's top sign-off: its checked GDS (``checked.gds``, top cell
  ``tuberose``), the extra rule deck that made the markers and its marker
  database, and the log.
- The top's GDS of run 38 as the flow streamed it (``6_final.gds``, 356 MB),
  which keeps its hierarchy: ``tuberose`` holds four ``channel_group``
  instances, and ``channel_group`` holds its wires, the via cells
  (``VIA_Via1_YY``, ``VIA_Via2_YX`` and others), the standard cells and the
  SRAMs.
- Run 39's sign-off of the copy on its own: its checked GDS and its empty
  marker databases.

The deck reads ``Metal2`` as ``source.polygons("10/0")``, takes the shapes
outside ``EdgeSeal`` (run 38 has no seal ring, so that is all of them) and
marks every merged polygon with ``with_area < 0.144 um2``. Metal3 to Metal5 use
the same 0.144 um2 and Metal1 uses 0.09 um2. Both sign-off runs ran it with
``run_mode=flat``, so the deck merges every shape in the file it is given, and
the hierarchy of that file plays no part.

The log and the marker database agree on the counts below, and there is no
M1.d or M5.d marker::

   Rule M2.d: 3139 error(s)
   Rule M3.d: 63 error(s)
   Rule M4.d: 1 error(s)
   Number of DRC errors for maximum rule set: 3203

Method
------

``scripts/checks/min_area_probe.py`` reads the layer numbers and the limits
from the deck's rule text, and the markers from the database. For each marker
it collects the layer's shapes from every cell under ``tuberose`` in a window
2 um around the marker, merges them, and takes the merged polygon that
overlaps the marker. If that polygon reaches the edge of the window, the window
is grown (8, 32, then 128 um) until it does not. A marker is real when the
whole polygon is under the deck's limit. The script also measures the same
place in the checked GDS and inside the ``channel_group`` cell alone, at the
copy-local place found through the instance's transformation, and it lists
the cells whose shapes make up the polygon. It ends with status 1 when any
marker is real.

The whole run over 3,203 markers took 25 s on one core, with ``DRC`` standing
for run 38's sign-off folder of the top and ``RUN38`` for that run's flow
folder::

   python3 scripts/checks/min_area_probe.py measure --gds RUN38/tuberose/6_final.gds \
       --cell tuberose --checked DRC/checked.gds --markers DRC/extra5.lyrdb \
       --deck DRC/extra5.drc --copy-cell channel_group --csv run38_markers.csv

Results
-------

==========  =========  =========  =========  =========  ====  ========
Rule        u_group0   u_group1   u_group2   u_group3   Real  Artifact
==========  =========  =========  =========  =========  ====  ========
M2.d        889        878        697        675        0     3,139
M3.d        14         16         16         17         0     63
M4.d        0          1          0          0          0     1
==========  =========  =========  =========  =========  ====  ========

=====  ==================  =============================  ===================
Rule   Marker area (um2)   Merged area, full layout       Of these, 0.1459 to
                           (um2)                          0.1469 um2
=====  ==================  =============================  ===================
M2.d   0.058 to 0.140      0.1459 to 9.565                2,394
M3.d   0.058 to 0.114      0.1459 to 0.641                62
M4.d   0.061               1.157                          0
=====  ==================  =============================  ===================

Every polygon measured whole, and the ``channel_group`` cell alone gives the
same area at every place, so the top adds nothing to them. In the checked GDS
the merged polygon is exactly the marker at all 3,203 places, so the script
sees what the deck saw. The 2,456 polygons of 0.1459 to 0.1469 um2 are the
router's minimum-area stubs: a short wire of ``channel_group`` (0.2 x 0.57 um
on Metal2) with the pads of two via cells on it, ``VIA_Via1_YY`` or
``VIA_Via1_XY`` with ``VIA_Via2_YX`` on Metal2, and ``VIA_Via2_YX`` with
``VIA_Via3_XY`` on Metal3. The marker there is the wire alone (0.114 um2,
1,358 times), a pad alone (0.0609 um2, 558) or the wire with one pad
(0.135 um2, 534). The first marker is such a wire, at copy-local
(104.64, 565.88) um in ``u_group3``::

   marker 0  M2.d  (3591.74,2832.06; 3591.94,2832.63)  0.114 um2 in the checked GDS
   full layout: 0.1459 um2 = channel_group wire + VIA_Via1_YY pad + VIA_Via2_YX pad

Cause
-----

The checked GDS of run 38 does not hold the copies' whole layout. Outside the
copies it matches the top's GDS. Two 50 x 40 um windows between and south of
the copies gave no XOR on Metal1 to Metal5, Via1 to Via4 and TopMetal1. Inside
the four copy outlines it holds:

- no Via1 cut at all (a count of the file's records on layer 19/0) and no
  standard cell instance,
- only part of the copies' Metal2 and Metal3. In a 150 x 150 um window of
  ``u_group3``, all 7,387 copy Metal2 shapes within 3 um of the top's Metal2
  fill are present. Of the 6,184 shapes 4 um or more from that fill, 5,818
  are missing.
- four different copies. In the top's GDS they are one cell. In the checked
  GDS, over a 150 x 150 um copy-local window, the Metal2 of ``u_group1``,
  ``u_group2`` and ``u_group3`` differs from ``u_group0``'s by 272, 134 and
  302 um2 (XOR).

Each marker is therefore a piece of copy metal whose neighbours were left out
of the checked file. At 1,855 M2.d and 46 M3.d markers only the via cells'
pads are missing. At the other 1,302, wires or patches of ``channel_group``
itself are missing, with or without via pads, and at 13 of them also the pin
metal of an SRAM. The first reading, that the via pads were read but not
merged with the wire, does not hold. The deck merges flat, and the pads are
not in the file it reads. How the sign-off builds its checked GDS from the
top's GDS was not traced. That step is the sign-off's own and was not
examined.

The copy's own run passes because its checked GDS holds the copy complete,
with the via cells' shapes flattened into ``channel_group`` (109,574 Via1
shapes). Note that run 39's copy is a later floorplan, 1640.16 x 1115.10 um
against the 1640.16 x 1118.88 um copy placed in run 38's top. At the markers'
copy-local places it holds no metal of the layer at 2,346 places and a polygon
over the limit at 857, so it cannot be compared place by place. The copy as
placed in run 38 was measured inside the top's GDS.

No change to the copy's flow is needed. A real marker would need a merged
polygon under the limit in the full layout, and none of the 3,203 is. The
tightest are the 2,456 router stubs at 0.1459 to 0.1469 um2, 0.0019 um2 or
more above 0.144 um2.

Bad input
---------

``min_area_probe.py make-bad-input`` writes a small GDS in which a cell
``copy``, placed twice (R0 and R180), holds a 0.2 x 0.57 um Metal2 stub with
``VIA_Via1_YY`` and ``VIA_Via2_YX`` cells on its end (0.1459 um2 merged) and a
lone 0.2 x 0.5 um Metal2 island (0.100 um2), with a marker on each of the
four. The probe found the islands real, the stubs not, and ended with status
1::

   M2.d   artifact  2
   M2.d   real      2
   markers 4, real 2
   min_area_probe: 2 of 4 markers are under the limit in the full layout

Not done
--------

- The sign-off was not run again, and neither were its decks. The script
  measures the layout on its own and does not replace them.
- How the checked GDS came to lack the copies' cuts, cells and part of their
  metal was not traced. The 3 um relation to the top's fill was seen in one
  window only. The current GDS step keeps the top's fill off the copies, and
  whether the next top sign-off still marks these places is not known.
