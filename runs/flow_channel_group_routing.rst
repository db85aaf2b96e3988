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
kit has cells that are empty in its GDS, which the platform allows, and so does
the project's merge.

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

Second placement and the ECO stage (runs 16 and 17)
---------------------------------------------------

Run 16 placed the copy again with the fixes above and routed it. Sign-off then
passed structure, setup, recovery and the ports, and missed slew at ten state
SRAM data pins (1.09 ns against 0.595 ns) and hold at 14 SRAM pins
(-0.051 ns at the fast corner). The second ``repair_design`` at global route
had not seen the slew, because the nets that fan out along the SRAM's edge
(the state's sign bits drive six data pins each) only reach it once
extracted.

The ECO stage (``flow/eco.tcl``) now follows detailed routing. It extracts
the routed copy in a session of its own, repairs hold and setup on those
parasitics, puts a buffer beside each SRAM input over its slew limit, removes
the wires of every changed or moved net and routes them again. A first
attempt extracted inside the ECO session and the router then stopped::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(48.825, 340.11) end=(48.96, 340.62), layer Metal2 on net net186

because extraction drops the router's patches from the wires. On the copy the
stage added 36 hold buffers and 10 slew buffers and routed 143 nets again in
about 10 minutes (run 17).

=========================  ==============  ==============
Sign-off figure            Run 16          Run 17 (ECO)
=========================  ==============  ==============
Setup slack, slow (ns)     +0.000 or more  +0.728
Hold slack (ns)            -0.051          +0.068
Slew misses                10 pins         none
Clock latency, skew (ns)   n/a             1.454, 0.191
Port skew (ns)             n/a             0.049
Power (mW)                 n/a             14.08
Static IR drop             n/a             0.035%
DRC, router markers        0, 0            0, 0
=========================  ==============  ==============

Run 17 (``signoff run signoff/channel_group.toml --record``) passes 26 checks
and fails two: ``gatesim`` and ``rtl``. The gate-level runs failed every test
from random starts. The cause was not the netlist: the bench held RESET_N low
from time zero, so a reset synchronizer that started at 0 never gave a falling
edge, and registers behind closed clock gates kept their power-up values. The
all-RTL bench fails the same way from random starts, while the copy's netlist
passes the partition bench from random starts and matched the RTL over
1.4 M random cycles after reset in a lockstep run (with a 1-bit fault planted
in the netlist, that comparison reported 9,988 mismatches). The regional and
collector gates now open during reset and the bench lets RESET_N fall after
power-up (commit 0bbcd2c); run 17 was built before that commit. The ``rtl``
misses come from registers that synthesis merges: the four lanes' equal pipe
registers, and three tag registers of the half-band chain that drive the state
SRAM's enables. They are in ``signoff/pending`` with that reason.

After that commit, ``signoff run signoff/channel_group.toml --only gatesim``
on the same layout passed all 14 gate-level runs, on the synthesized and the
final netlist, from three random starts and from all ones.
