Hand-off views, read back on run 38
===================================

``make handoff`` collects the views that chip integration takes from both
levels' final databases into ``build/handoff`` (``HANDOFF_OUT``), and then
reads each one back in the tool that consumes it. This is a trial on run 38's
views, taken from a frozen copy of that build (``FLOW_OUT`` pointing at it).
The release will repeat it on the release run's views, and its figures will
replace these. Nothing in the hand-off folder is committed.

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
LEF      ``channel_group.lef``                    the copy's abstract, as the top was built with
LEF      ``tuberose.lef``                         ``write_abstract_lef`` on the top's final database
Liberty  ``channel_group_{slow,typ,fast}.lib``    the copy's timing views from the flow
Liberty  ``tuberose_{slow,typ,fast}.lib``         ``write_timing_model``, one corner a session
Verilog  ``LEVEL.v``, ``LEVEL_pwr.v``             ``write_verilog``, and with ``-include_pwr_gnd``
SPEF     ``LEVEL_{slow,typ,fast}.spef``           the final stage's extraction
SDC      ``LEVEL_{func,shift}.sdc``               the files that sign-off reads
=======  =======================================  ==================================================

Each netlist without supply pins must equal the one that the final stage wrote
beside its SPEF, and both did in run 38. The chip's timing views are
written from the ``func`` SDC as sign-off reads it, not from the flow's
constraints, which free the scan enable and take the TX outputs out of timing.
``manifest.json`` lists every file with its size, SHA-256, stage and source,
with the commit and a list of the uncommitted paths. In this trial it held 24
files at commit ``550009d`` with a work tree that was not clean.

Read-back results
-----------------

``make handoff`` took 3 min 48 s on two cores, and ``make handoff-readback``
failed on run 38's views for the two reasons under Open items. The logs and a
summary are under ``readback/`` in the hand-off folder.

==============================  ========  ======================================================================
View                            Tool      What it reported (run 38)
==============================  ========  ======================================================================
Netlist, Liberty, SPEF, SDC     OpenSTA   both levels linked in 12 sessions (2 modes, 3 corners), every loaded
                                          driver annotated, slacks in the next table
``tuberose.lef``                OpenROAD  block of 4052.64 x 3811.92 um, 51 pins (47 signal, 4 supply)
``channel_group.lef``           OpenROAD  block of 1640.16 x 1118.88 um, 77 pins (75 signal, 2 supply)
``channel_group_*.lib``         OpenROAD  77 pins as in the LEF, 140 arc sets at each corner
``tuberose_*.lib``              OpenROAD  **FAIL**, 51 pins as in the LEF, two STA-1212 warnings a view
``tuberose_pwr.v``              OpenROAD  58,669 instances linked, 118,104 supply pins on IOVDD, IOVSS, VDD, VSS
``channel_group_pwr.v``         OpenROAD  29,402 instances linked, 58,807 supply pins on VDD, VSS
``tuberose.gds``                KLayout   one top cell ``tuberose``, 309 cells, extent equal to the LEF outline,
                                          4 ``channel_group`` placements
``channel_group.gds``           KLayout   one top cell ``channel_group``, 256 cells, extent equal to the LEF
                                          outline
Copy inside the top's GDS       KLayout   **FAIL**, differs from ``channel_group.gds``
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
tuberose       func   -0.262 / 2.084 / 1.838    0.062 / 0.059 / 0.038
tuberose       shift  -0.089 / 4.010 / 6.168    -0.079 / 0.059 / 0.038
channel_group  func   0.364 / 2.083 / 2.700     0.167 / 0.107 / 0.048
channel_group  shift  30.364 / 32.083 / 32.700  0.167 / 0.107 / 0.048
=============  =====  ========================  ======================

The copy's ``func`` figures agree with its final stage's log (setup +0.364 ns at
slow, hold +0.048 ns at fast).

Open items
----------

The chip's Liberty views have no arcs on ``TX_D[15:0]`` and ``TX_VLD``, and
``TX_CLK`` carries arcs from its own pin, which OpenROAD drops on reading::

   [WARNING STA-1212] .../lib/tuberose_slow.lib line 227, timing group from output port.
   readback lib tuberose slow: cell tuberose, 51 pins as in the LEF, 51 arc sets, 24 pins without arcs: IOVDD IOVSS
   SCAN_CLK SCAN_EN TEST_MODE TX_D[0] ... TX_D[15] TX_VLD VDD VSS

The TX clock is divided inside the chip and forwarded on the ``TX_CLK`` port,
and ``write_timing_model`` does not model that, so the TX interface cannot be
taken from these views. The read-back fails on them, and they stay a listed
miss until the TX port timing is given another way.

In the run-38 copy of the build, the copy's cell inside the top's GDS differs
from the copy's own GDS::

   readback FAIL: channel_group in the top's GDS differs from its own GDS: layer 10/0: 3 polygons differ
   readback FAIL: channel_group in the top's GDS differs from its own GDS: layer 30/0: 3 polygons differ
   readback FAIL: channel_group in the top's GDS differs from its own GDS: placements: 2 only in the copy's GDS, 3 only in the top's

These are Metal2, Metal3 and ``Via2`` cells. The copy's ECO, final and view
stages were run again after run 38, and the top's GDS had taken in the earlier
copy. The top's GDS rule depends on the copy's GDS, so a rebuilt top takes the
new one. For the same reason, the copy's netlist, SPEF and Liberty in this
trial are from the later copy build, and the top's from run 38.

The following were not checked:

- The SDCs source sign-off's SDC helper through ``SIGNOFF_SDC_HELPER`` for
  ``at_mean_arrival``. The helper is not part of the hand-off, so a consumer
  must provide it.
- The SDCs were copied from the work tree, in which ``tuberose_func.sdc`` had
  an uncommitted comment change.
- Run 38's GDS has no seal ring. The target copies the top's final GDS as the
  flow writes it, and the check of the extent against the LEF outline will
  judge the ring once it is added.
- The chip's abstract blocks every layer over the whole die, the bond pads
  included (``-bloat_occupied_layers``). It was only read in OpenROAD.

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
