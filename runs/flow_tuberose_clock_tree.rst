Chip top: clock trees and the first global route
================================================

The top's clock stage (``flow/tuberose/cts.tcl``) builds CORE_CLK as the plan
draws it: a buffered trunk from the south pad to the core clock mux at the
spine's mouth, the seven regional gates and their enable registers beside it,
the copies' gates fed straight from the root, and one trunk up the spine to each
copy's ``clk`` pin. The tool builds the trees of the top's own sinks, and the
ADC, host and TX roots, with the copies' pins taken off their nets. The runs
below were made by hand on the top's placed database, four and later eight
pinned cores, each about 15 minutes.

Attempts
--------

``clock_tree_synthesis -clk_nets``, which the closing notes suggest to keep
the tool off an own trunk, first failed to find the nets (a Tcl list passed
as one string), and then stopped right after the tree with ``STA-0341
incomplete command at end of file``. The cause was in the project's own script: an
escaped brace in a regular expression inside a braced body left the Tcl
command incomplete. The stage now runs the tool without ``-clk_nets`` and with
the copies' pins off the tree instead.

With the tree built, the top's registers took their clock between 2.91 and
6.47 ns at the slow corner (mean 5.12 ns), while a gate's own registers lay
within 0.1 ns of each other. The tach history's branch shows why::

   0.791    1.709 ^ u_tach_timestamp.u_history_gate.u_cell/GCLK (sg13g2_slgcp_1)
   1.393    3.101 ^ clkbuf_0_u_tach_timestamp.history_clk/X (sg13g2_buf_8)

The kit has one clock gate, ``sg13g2_slgcp_1``, too weak for the wire to its
branch's first buffer. Every gate of the top now drives a ``sg13g2_buf_8``
beside it (219 buffers), and branches whose registers are early on average get
delay cells in front of their gate or leaf buffer (153 cells at 93 of 377
points).

=================================  ==============  ==============
Slow corner, before repair (ns)    Tree only       Gate buffers
                                                   and padding
=================================  ==============  ==============
Copies' ``clk`` pins from the pad  2.75 to 2.80    2.73 to 2.75
Top registers: min, max, mean      3.41, 6.36,     2.97, 5.59,
                                   5.05            4.56
Copies' registers (view)           4.14            4.11
Setup after repair                 -0.046          -0.045
Hold after repair, fast            -0.832 (52)     -0.623 (24)
=================================  ==============  ==============

The copies' pins meet the 3.0 ns target from the pad. The top's own
registers still spread over 2.5 ns, so the domain's 0.7 ns skew is missed,
and the hold repair stops with ``RSZ-0064`` on scan paths between branches.

Global route
------------

The first global route of the top on that database (Metal2 to TopMetal1,
adjustments 0.65, 0.5 and 0.15) ran its extra iterations at up to 40 s each.
A probe with five iterations left 13,538 overflowed edges, nearly all with no
capacity: over the copies next to the spine, between x = 1,500 and 2,500 um
and y = 1,500 and 3,000 um. A count of the placed nets gave 432 that cross the
channel's line and 212 across the middle of the lower copies, where the spine
has about 170 vertical tracks. The placer had spread the band's logic into the
spine and the channel. Soft blockages now keep global placement out of both,
and the top's Metal2 and Metal3 keep more of their tracks (0.4 and 0.3).

Second placement, tree and route (runs 20 and 21)
-------------------------------------------------

With the soft blockages and the clock roots at their pads, the tree stage gave
setup -0.331 ns on three endpoints, hold -0.189 ns at slow on two and hold met
at fast. The copies' clock pins stayed at 2.75 to 2.81 ns from the pad, and the
top's registers at 3.15 to 5.55 ns (mean 4.76 ns) against the copies'
registers at about 4.17 ns.

Global routing (run 20, adjustments 0.4, 0.3 and 0.15) ended with no
overflow, 13.9% of the derated tracks in use and 5.40 m of wire. Setup repair
on the global routes reached +0.002 ns. The hold repair on global routes then
reported a miss of 3.2 ns at the host receiver's data inputs that placement
parasitics had not shown (the placed estimate of the same database gives +0.08
ns at worst), and made no progress in 25 minutes, so the top no longer repairs
hold at this stage. At the end of the stage the estimate read setup -0.091 ns
and hold -1.281 ns, both from the global routes.

Detailed routing (run 21, eight cores) started with 28,230 violations, fell to
8,996 and 7,968 in the first two passes and reached none after 12 passes in
64 minutes. The antenna rounds then found 35 nets (72 diodes) and 2 nets, and
each round routed again.

First sign-off checks of the routed top (run 22)
------------------------------------------------

The final stage wrote the top's database, netlist, SPEFs and GDS (145 MB,
copies' GDS merged) straight from the route, without the ECO stage. At the
slow corner the flow's own extracted timing gave setup -0.216 ns and hold
-0.232 ns. A subset of sign-off ran on it::

   signoff run signoff/tuberose.toml --only structure,crossings,placement,macros,grid,routing,
     antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions

Nine checks passed: placement, structure, grid, antenna, macros, parasitics,
corners, exceptions and sdc. Six failed:

- slack: setup -0.216 ns on five endpoints (coefficient bank products); hold
  -0.232 ns in ``func`` on a scan path, and -2.40 ns in ``shift`` on 46
  endpoints, all functional inputs of crossings (host FIFO pointers into their
  synchronizers), which shift mode times on one clock.
- electrical: slew at the TEST_MODE pad's output (4.48 ns), which case
  analysis kept from the flow's repair, capacitance at the host clock pad and
  at lock-up latch outputs, and two tree buffers with a fanout of 16.
- clocks: clock slew at the host receiver (534 ps at typical) and the host
  registers' port skew in shift (3.0 ns).
- crossings and constrained: the 17 TX port registers take no clock, because
  the SDC finds TX_CLK's root as the driver of the TX_CLK pad's input, which is
  now a tree buffer; and the scan paths between the host or ADC root and the
  core root have no ``[[crossing]]`` entry.
- routing: the 47 port nets end on the bond pads' TopMetal2 pins, above the
  top signal layer.

The project's checks on the final views: ``make scan`` passed (all eight
chains shift their pattern in their traced lengths, 1,999 cycles and 1,998 on
chain 7, and the check fails on the cut chain), and the floorplan check
passed on both final databases. ``make flat-timing`` and ``make clock-trunk``
did not run to a result: they stop on 18 output pad nets without parasitics,
the nets between each output pad's pad pin and its port. The same nets on the
input side are now taken as what they are, a port on its pad's pin; the
output side is still open.

``make power`` on the final views of both levels, with their extracted SPEFs
and the activity of the chip bench's windows replayed on the netlists, gave
10.243 mW of standard-cell power idle and 112.705 mW at full load, 9.1%
against the 15% limit. The bench's activity came from the RTL with the reset
change of commit 0bbcd2c, which the top's netlist predates; the replay's
comparison of the TX pins with the RTL run passed.
