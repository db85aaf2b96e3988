Release 1.0
===========

Release 1.0 is made from run 65, ``make -j3 signoff`` on commit df4d281 with
``build/`` linked to an empty folder. ``signoff run --release`` then judged
each level's final views in a folder of its own
(``--out build/signoff/LEVEL.release``), after the level's sign-off had
recorded its figures in ``runs/signoff.csv``. The release bars fail any item
that is open, and compare the recorded figures with the run's.

The copy
--------

``signoff run signoff/channel_group.toml --release -j 4`` gave **SIGNOFF
PASS** with 30 checks passed and ``frozen``, ``rebuilt``, ``levels`` and
``faults`` not applicable. ``record`` passed its 20 items against the figures
that the copy's sign-off in run 65 had written. The release's ``drc`` notes
that the kit's extra rules are not run for a release of over 10,000 cells,
and that density is not checked at this level::

   PASS  drc          3 of 3 items passed, 425 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS channel_group: 30 passed; not applicable: frozen, rebuilt, levels, faults

The copy's own sign-off in run 65 ran the extra rules and passed ``drc`` with
them (3 of 3 items, 1,296 s into the run).

The top
-------

``signoff run signoff/tuberose.toml --release -j 14`` gave **SIGNOFF FAIL**
with 30 checks passed and ``frozen``, ``rebuilt`` and ``faults`` not
applicable. The one failed check is ``routing``, on the item that the
top's sign-off lists as open in ``signoff/pending`` (``tool:``), since the
release bars let no item stay open::

   FAIL  routing      5 of 6 items passed, 358 s
           fail top_layer: 47 nets above TopMetal1: ADC_DCLK on TopMetal2 at 105.000 1808.000 um, ...
   PASS  drc          3 of 3 items passed, 2921 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL tuberose (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

The 47 nets are the chip's signal ports, each on its bond pad's TopMetal2 pin.
``make check-top-layer`` on the same database finds no signal or clock wire
above TopMetal1. ``record`` compared 22 figures with those that the top's
sign-off of run 65 had written, and all agreed. The top's sign-off of run 65
ran the kit's extra rules and passed ``drc`` with them.

Release 1.0 is therefore made from run 65 with the copy passing the release
bars and the top failing them on the ``tool:`` row alone. The design is not
signed off.
