Channel group: routing, views and the first full sign-off
=========================================================

The copy went from its placed database to GDS for the first time with the new
stages: global route with repair (``flow/route.tcl``), detailed route
(``flow/detail_route.tcl``), the final database with its netlist and three
SPEFs (``flow/final.tcl``), a timing view for each corner in a session of its
own (``flow/abstract.tcl``) and the GDS from KLayout.

First attempt (run 14)
----------------------

Global routing had no overflow and 15.8% of the derated tracks in use
(Metal2 39.5%, Metal3 36.8%). Detailed routing ended with no violation after
about 20 minutes on four cores, and the stage then stopped in its antenna
round::

   [INFO GRT-0012] Found 11 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

The filler cells, placed ahead of detailed routing, left no room for the 13
diodes. The detailed router now has a stage of its own, which starts from the
globally routed database and takes the filler out for each antenna round and
puts it back before the router runs again. Run 15 routed from the same
database: three antenna nets after the first pass, none after one round.

Three more faults showed on the way to GDS. ``write_verilog -remove_cells``
takes cell names, not library cells. KLayout reads every LEF beside the DEF,
and stopped on the copy's two physical views (``Duplicate MACRO name``), so
the DEF is now streamed from a folder of its own. The kit's SRAM bit-cell
kit has cells that are empty in its GDS, which the platform allows, and so do
we.

First sign-off (run 15)
-----------------------

``signoff run signoff/channel_group.toml`` on that database:

=============  ========  =====================================================
Check          Result    Miss
=============  ========  =====================================================
structure      FAIL      ``scan_test_mode`` is unread in the copy
equiv, rtl     PASS      compared with ``scan_en`` = 0
crossings      PASS
placement,     PASS
routing,
antenna
electrical     FAIL      slew at the state SRAM's ``A_DIN`` (1.1 ns against
                         0.595 ns at slow); 12 ports with no buffer
slack          FAIL      recovery -0.566 ns from ``rst_n``; setup -0.349 ns
                         from ``instant_start``; hold -0.044 ns at fast at
                         SRAM data pins (13 endpoints)
lvs, grid, ir  PASS
power, bench,  PASS
coverage
=============  ========  =====================================================

Causes and fixes, all in the next copy run:

- The stages after the clock tree read the SDC without the built tree, so
  the port budgets counted from the clock source and not from the registers'
  mean arrival, and the flow never saw the input path that sign-off missed.
  Every later stage now sets ``::clock_tree_built`` first.
- The datapath reset had the 6.0 ns input budget of the other ports and fans
  out to some 2,000 flops. Its synchronizer sits at the spine's mouth, so the
  reset now has 3.0 ns outside the copy and 7.0 ns inside.
- Hold repair ends many SRAM data paths in delay cells with slow edges. A
  second ``repair_design`` follows the hold repair, whose margin rises from
  0.08 ns to 0.12 ns, since 0.08 ns left 0.044 ns short after extraction.
- The place stage gives every port of the copy a buffer (``buffer_ports``).
- ``scan_test_mode`` stays in the port table of the plan and is listed under
  ``[[allow]]`` with its reason.
