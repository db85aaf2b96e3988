Hand-off views, read back on runs 65, 69 and 70
===============================================

``make handoff`` collects the views that chip integration takes from both
levels' final databases into ``build/handoff`` (``HANDOFF_OUT``), and then
reads each one back in the tool that consumes it. The figures below are from
run 65's final views (``make signoff`` from an empty build on commit df4d281),
in the same build folder, and the sections Run 69 and Run 70 give the same
read-back on those runs' views. Nothing in the hand-off folder is committed. The first trial,
on run 38's views, and the checks on bad input are kept further down.

The views
---------

The target never runs a flow stage. It takes the final views as they stand and
stops on any missing source, so both levels must be built first. The chip's
netlists, abstract and timing views are written from its final database, and
the copy's netlists from its own. Every other view is copied.

=======  =======================================  ==================================================
View     Files                                    Source
=======  =======================================  ==================================================
GDS      ``tuberose.gds``, ``channel_group.gds``  each level's final GDS, the top's with its fill
                                                  and seal ring, the copy's with its fill
LEF      ``channel_group.lef``                    the copy's abstract, as the top was built with
LEF      ``tuberose.lef``                         ``write_abstract_lef`` on the top's final database
Liberty  ``channel_group_{slow,typ,fast}.lib``    the copy's timing views from the flow
Liberty  ``tuberose_{slow,typ,fast}.lib``         ``write_timing_model`` and the TX arcs, one corner
                                                  a session
Verilog  ``LEVEL.v``, ``LEVEL_pwr.v``             ``write_verilog``, and with ``-include_pwr_gnd``
SPEF     ``LEVEL_{slow,typ,fast}.spef``           the final stage's extraction
SDC      ``LEVEL_{func,shift}.sdc``               the files that sign-off reads
=======  =======================================  ==================================================

Each netlist without supply pins equals the one that the final stage wrote
beside its SPEF. The chip's timing views are written from the ``func`` SDC as
sign-off reads it, not from the flow's constraints, which free the scan enable
and take the TX outputs out of timing. ``manifest.json`` lists every file with
its size, SHA-256, stage and source, with the commit and a list of the
uncommitted paths. On run 65 it held 24 files at commit ``df4d281``; the one
uncommitted path was ``runs/signoff.csv``, which sign-off's record had just
written.

Read-back results
-----------------

``make handoff`` wrote the views and ran the read-back. The GDS session failed
once: it compared the top cell's extent in microns, as floats, with the LEF's
outline, and read the copy's extent of 1640.16 um as lying outside an outline
of 1640.16 um. The script now compares both in database units; it passed on
the same views, and failed on a copy of the hand-off folder whose copy LEF
gave a width of 1640.15 um::

   readback FAIL: .../gds/channel_group.gds: extent (0,0;1640.16,1115.1) leaves the LEF outline 1640.15 x 1115.1 um

``make handoff-readback`` then passed all 19 sessions on run 65's views. The
logs and a summary are under ``readback/`` in the hand-off folder.

==============================  ========  ======================================================================
View                            Tool      What it reported (run 65)
==============================  ========  ======================================================================
Netlist, Liberty, SPEF, SDC     OpenSTA   both levels linked in 12 sessions (2 modes, 3 corners), every loaded
                                          driver annotated, slacks in the next table
``tuberose.lef``                OpenROAD  block of 4052.64 x 3808.14 um, 51 pins (47 signal, 4 supply)
``channel_group.lef``           OpenROAD  block of 1640.16 x 1115.10 um, 77 pins (75 signal, 2 supply)
``channel_group_*.lib``         OpenROAD  77 pins as in the LEF, 140 arc sets at each corner
``tuberose_*.lib``              OpenROAD  51 pins as in the LEF, 67 arc sets; without arcs only the supplies,
                                          ``SCAN_CLK``, ``SCAN_EN`` and ``TEST_MODE``
TX arcs                         OpenSTA   18 pins, 144 values within 0.002 ns of a fresh timing at each corner
``tuberose_pwr.v``              OpenROAD  58,146 instances linked, 117,058 supply pins on IOVDD, IOVSS, VDD, VSS
``channel_group_pwr.v``         OpenROAD  28,954 instances linked, 57,911 supply pins on VDD, VSS
``tuberose.gds``                KLayout   one top cell ``tuberose``, 317 cells, 56 layers, extent within the LEF
                                          outline, 4 ``channel_group`` placements
``channel_group.gds``           KLayout   one top cell ``channel_group``, 258 cells, 41 layers, extent within the
                                          LEF outline
Copy inside the top's GDS       KLayout   the same shapes and placements as ``channel_group.gds``
==============================  ========  ======================================================================

The timing sessions time each level on its own, the top with its copies by
their Liberty views, so their slacks are not sign-off's flat figures. Their
job here is to show that the views read, link and annotate. At the top, 461
pad-ring and bond-pad instances stay black boxes, and 47 port-to-pad nets have
no wire, both as in the flat timing scripts.

=============  =====  ========================  ======================
Level          Mode   Setup worst (ns)          Hold worst (ns)
                      slow / typ / fast         slow / typ / fast
=============  =====  ========================  ======================
tuberose       func   0.063 / 2.026 / 1.812     0.117 / 0.079 / 0.009
tuberose       shift  1.575 / 4.978 / 6.869     0.117 / 0.079 / 0.009
channel_group  func   0.731 / 1.951 / 2.626     0.112 / 0.068 / 0.003
channel_group  shift  30.731 / 31.951 / 32.626  0.112 / 0.068 / 0.003
=============  =====  ========================  ======================

The copy's fast hold here (+0.003 ns) is its flow's own figure from the
flow's extraction; sign-off read the copy's hold as +0.023 ns (run 65).

Corner order of the timing views: ``scripts/checks/view_corners.py``, which
``make check-views`` runs on the copy's views, was also run by hand on the
chip's three hand-off views from run 65. Each clock-to-output table is ordered
fast < typical < slow: 36 tables on 18 pins, the closest pair ``TX_D[0]``
rising, 2.641 ns apart between fast and typical. On the copy's views it finds
16 tables on 8 pins in order (``runs/flow_checks_on_bad_input.rst``).

Not checked on run 65:

- The SDCs source sign-off's SDC helper through ``SIGNOFF_SDC_HELPER`` for
  ``at_mean_arrival``. The helper is not part of the hand-off, so a consumer
  must provide it.
- The chip's abstract blocks every layer over the whole die, the bond pads
  included (``-bloat_occupied_layers``). It was only read in OpenROAD.

Run 69
------

``make handoff`` ran again in the build of run 69 (``make signoff`` from an
empty build on commit bfe998d, in a fresh clone), beside the top's sign-off,
in 270 s. The manifest holds the same 24 files, at commit ``bfe998d`` with a
clean work tree. All 19 read-back sessions pass. The views keep run 65's
shape: the top's LEF of 4052.64 x 3808.14 um with 51 pins, the copy's of
1640.16 x 1115.10 um with 77, 67 and 140 arc sets in the Liberty views, the
TX arcs within 0.00001 ns of a fresh timing at every corner, and the copy
inside the top's GDS equal to its own GDS. The top links 57,893 leaf
instances, the copy 28,962.

=============  =====  ========================  ======================
Level          Mode   Setup worst (ns)          Hold worst (ns)
                      slow / typ / fast         slow / typ / fast
=============  =====  ========================  ======================
tuberose       func   0.270 / 1.954 / 1.781     0.122 / 0.074 / 0.044
tuberose       shift  1.416 / 4.878 / 6.907     0.122 / 0.074 / 0.044
channel_group  func   0.731 / 1.951 / 2.626     0.113 / 0.069 / 0.003
channel_group  shift  30.731 / 31.951 / 32.626  0.113 / 0.069 / 0.003
=============  =====  ========================  ======================

The chip's corner order was not checked by hand on these views. Release 1.0
stays run 65's, and no release has been made from run 69.

Run 70
------

``make handoff`` ran on run 70's views (both levels built from commit
``bd8c700``, whose RTL has the six mends), beside the top's second sign-off,
in about 12 minutes. The manifest holds the same 24 files, at commit
``d1e540e`` with three uncommitted paths (the datapath model, the chip bench's
case script and the top's sign-off configuration, none of them read by a
view). All 19 read-back sessions pass. The LEF views keep their size and pins
(4052.64 x 3808.14 um with 51 pins, 1640.16 x 1115.10 um with 77), the
Liberty views keep 67 and 140 arc sets, the TX arcs lie within 0.00001 ns of
a fresh timing at every corner, and the copy inside the top's GDS equals its
own GDS. The top links 57,961 leaf instances, the copy 28,883.

=============  =====  ========================  ======================
Level          Mode   Setup worst (ns)          Hold worst (ns)
                      slow / typ / fast         slow / typ / fast
=============  =====  ========================  ======================
tuberose       func   0.196 / 1.711 / 1.626     0.101 / 0.064 / 0.019
tuberose       shift  0.785 / 4.503 / 6.683     0.101 / 0.064 / 0.019
channel_group  func   0.918 / 2.051 / 2.689     0.219 / 0.132 / 0.059
channel_group  shift  30.918 / 32.051 / 32.689  0.219 / 0.132 / 0.059
=============  =====  ========================  ======================

The first trial, on run 38's views
----------------------------------

On run 38's views the read-back failed on two things, both since mended: the
chip's Liberty views had no arcs on ``TX_D[15:0]`` and ``TX_VLD``, since
``write_timing_model`` does not model a clock that is divided inside the chip
and forwarded on a port (the section TX interface arcs below gives the fix),
and the copy's cell inside the top's GDS differed from the copy's own GDS,
because the copy had been rebuilt after the top's GDS had taken it in. Run
38's GDS had no seal ring.

Checks on bad input
-------------------

The read-back was run once on a hand-off folder with three faults: the top's
slow SPEF cut in the middle of a net, the copy's typical SPEF without its last
500 nets, and the copy's ``shift`` SDC removed. Every session that read one of
them failed, and the rest passed as before::

   readback timing_tuberose_func_slow: FAIL (exit status 1, 0 of 1 summary lines)
   Error: readback_timing.tcl, 109 read_spef: Error: 1670 .../spef/tuberose_slow.spef line 1287925, syntax error
   readback timing_channel_group_func_typ: FAIL (exit status 1, 0 of 1 summary lines)
   Error: readback_timing.tcl, 217 500 loaded drivers have no parasitics and 0 have them only in part
   readback timing_channel_group_shift_slow: FAIL (exit status 1, 0 of 1 summary lines)
   Error: readback_timing.tcl, 105 missing or empty file: .../sdc/channel_group_shift.sdc

``make handoff-views`` was run on a flow folder without the copy's fast SPEF
and stopped at ``handoff: missing file .../channel_group/6_final_fast.spef``.
With one cell of the copy's final netlist changed from ``sg13g2_buf_1`` to
``sg13g2_buf_2``, it stopped at ``handoff: the channel_group netlist differs
from the one the final stage wrote with its SPEF``.

TX interface arcs
-----------------

The TX pins now get their arcs from the session that writes each of the
chip's timing views. After ``write_timing_model``, the session times every
output pin with the ``func`` SDC and that corner's SPEF, and
``scripts/handoff/tx_arcs.tcl`` writes one ``rising_edge`` arc from
``CORE_CLK`` into each of ``TX_CLK``, ``TX_D[15:0]`` and ``TX_VLD``, in place
of the ``TX_CLK`` arcs from its own pin. Every TX pin changes at a
``CORE_CLK`` rise. ``TX_CLK`` rises and falls at alternate rises, and
``TX_D`` and ``TX_VLD`` change at its fall, so one arc per pin with both
``cell_rise`` and ``cell_fall`` covers both edges of the forwarded clock. The
script stops if a path to a TX pin starts at another clock, or at a clock edge
that is not a ``CORE_CLK`` rise.

Each figure is the arrival at the pin minus the launching clock edge and minus
the ``CORE_CLK`` arrival at its input pad. The SDC's driving cell thus stays
outside the arc, and only the edge rate it gives is inside it. A data pin
takes the worst of all paths from each edge of ``CORE_CLK`` and ``TX_CLK``
(``find_timing_paths``), and ``TX_CLK`` the arrival of its own clock at the
port. The tables are scalar and hold late (max path) values with the
SDC's derates, at the 10 pF that the SDC sets on every TX pin. The view's
header says so. OpenSTA reads only the first of two arcs between the same pins
and uses it for both min and max, as a bench with two such arcs showed (a
``min_delay_flag`` attribute is not read either). Each pin's early values
are therefore given in a comment after its arc, and a consumer that times hold
on the link has to take them from there. With an ideal ``CORE_CLK``, OpenSTA
takes the pin's ``max_clock_tree_path`` off each arc, so
the arcs are meant for a propagated clock.

Trial on an earlier build's final database (the top's copy in the scratch
folder, with the copy's views of the later copy build), delays in ns from the
``CORE_CLK`` rise at its pad, early to late:

======  ===============  ===============  ===============  ===============
Corner  ``TX_CLK`` rise  ``TX_CLK`` fall  ``TX_D``         ``TX_VLD``
======  ===============  ===============  ===============  ===============
slow    12.602 - 13.997  11.939 - 13.238  10.257 - 12.385  10.781 - 12.321
typ     7.703 - 8.558    7.102 - 7.878    6.027 - 7.626    6.487 - 7.628
fast    5.012 - 5.568    4.584 - 5.086    3.860 - 5.030    4.210 - 5.069
======  ===============  ===============  ===============  ===============

The ``TX_D`` and ``TX_VLD`` columns run from the earliest edge of any bit to
the latest. The transitions at the pins were 2.81 and 2.66 ns (rise and fall)
at slow, 1.83 and 1.70 ns at typ and 1.30 and 1.21 ns at fast.

The read-back checks the arcs in two places. ``readback_abstract.tcl`` now
fails a view whose pins without arcs are not exactly its supplies and a listed
set. The top lists ``TEST_MODE`` and ``SCAN_EN``, which case analysis holds
low, and ``SCAN_CLK``, which clocks nothing while ``TEST_MODE`` is low, and
the copy lists ``scan_test_mode``. A new session per corner,
``readback_tx_arcs.tcl``, links the chip's view into a bench, takes the late
values through OpenSTA and the early ones from the comments, and compares all
144 figures with a fresh timing of the chip from the hand-off netlist, SPEF
and SDC. The fresh figures come from the text of ``report_checks``, except the
``TX_CLK`` fall, which no check captures on and which is read from the port's
arrivals as in the writing session. On the trial views every session passed::

   readback lib tuberose slow: cell tuberose, 51 pins as in the LEF, 67 arc sets, 7 pins without arcs: IOVDD IOVSS
   SCAN_CLK SCAN_EN TEST_MODE VDD VSS
   readback tx tuberose slow: 18 pins, 144 values within 0.002 ns of a fresh timing, largest difference 0.00001 ns
   (TX_D[12] late fall delay)

The new checks failed on bad input. With the slow view's ``TX_D[3]`` rise
delay raised by 5 ps, and with the typical view put in place of the slow
one, the TX session stopped::

   readback FAIL: tx slow: TX_D[3] late rise delay is 11.55444 ns in the view and 11.54943 ns in a fresh timing
   Error: readback_tx_arcs.tcl, 188 1 of 144 TX arc values differ from a fresh timing by more than 0.002 ns
   Error: readback_tx_arcs.tcl, 188 144 of 144 TX arc values differ from a fresh timing by more than 0.002 ns

With the arc of ``TX_VLD`` removed from the slow view, the abstract session
failed::

   readback FAIL: .../lib/tuberose_slow.lib: pins without arcs differ from the expected list (without arcs: TX_VLD;
   with arcs, expected without: )

In the same trial the GDS session failed because the copy's GDS had been
rewritten while the top's still held the earlier copy, as in the first trial on run 38.
Every other session passed.

The following were not done:

- The arcs are scalar, so a board load other than 10 pF, or a ``CORE_CLK``
  edge unlike the SDC's driving cell's, is not followed.
- The arcs do not remove the pessimism on the clock path that ``TX_CLK`` and
  the TX registers share, 0.589 ns for ``TX_D[0]`` at slow. A consumer that
  times the link from the view sees that much less slack than the chip's own
  timing.
- An arc from ``CORE_CLK`` says that ``TX_D`` may change at every rise, while
  it changes only at the ``TX_CLK`` fall. The link was not timed from the view
  with a consumer's SDC, so the constraints such a consumer needs for hold
  are not given here.
- The hand-off manifest still names only ``write_timing_model`` as the source
  of the chip's timing views. The script that adds the TX arcs is named in
  each view's header.
