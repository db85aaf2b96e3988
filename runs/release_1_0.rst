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
