Clock regions of run 38, before the trunk is rebuilt
====================================================

The trunk plan (``make clock-trunk``) now reports every region of the core
clock on its own, and the ADC, host, TX and scan clocks from their pads, so
that the top's tree can be rebuilt with a budget for each region.
``make clock-trunk-table`` turns the four session logs into one table for the
hand-off. These are the figures of run 38, taken from a frozen copy of that
build (``FLOW_OUT`` pointing at it), on one pinned core, in 5.7 minutes for
the four sessions::

   make -k clock-trunk clock-trunk-table FLOW_OUT=... FLATSTA_OUT=... FLATSTA_THREADS=1 RUN_NAME="run 38"

The limits and their verdicts are unchanged. Both func sessions still fail
on the domain skew only, with the same summaries as before up to the new
region lines::

   result FAIL: domain skew 2.721 ns > 0.700 ns
   result FAIL: domain skew 1.111 ns > 0.700 ns

Regions
-------

A sink belongs to the last regional gate that its clock passes, as before, and
the top's regions are then split by instance name and by the clock gates that
lie behind the regional gate. Apart from the domain's own row, every sink
falls in exactly one row without a comma, and the rows with a comma split the
region above them.

=====================  ==============================================  ======================
Region                 Sinks                                           Entry
=====================  ==============================================  ======================
``u_group0`` to 3      the copy's registers and SRAMs, through the     the copy's ``clk`` pin
                       copy's netlist
solver                 ``u_angle_solver`` behind the solver gate       solver gate's output
solver, direct         its registers with no other gate on the way     solver gate's output
solver, local gates    its registers behind its own 27 gates           solver gate's output
instant sequencer      ``u_instant_sequencer``, both parts below       none
sequencer, queue       the queue on the solver gate (``queue_clk``)    solver gate's output
sequencer, control     its registers on the free branch                root mux output
coefficient bank       every sink behind the bank gate                 bank gate's output
bank, SRAM clock pins  the two coefficient SRAMs' ``A_CLK``            bank gate's output
output link            every sink behind the link gate                 link gate's output
enable registers       the seven ``region_enable`` registers           root mux output
free branch, other     the rest of the free branch                     root mux output
ADC_DCLK, HOST_CLK     every sink of that clock, in func               root mux output
TX_CLK                 the TX port registers, in func                  TX mux output
SCAN_CLK via a root    every sink behind that root mux, in shift       root mux output
=====================  ==============================================  ======================

Entry, First and Last are insertion delays from the pad of the clock. TX_CLK
is generated from CORE_CLK at the TX mux, so its figures count from the
CORE_CLK pad through the divider register. SCAN_CLK is a clock only in shift,
so two shift sessions measure it, with no limit. A copy's entry is the latest
arrival at the leaf pins that its ``clk`` pin feeds, as for the pad-to-pin
limit.

Figures
-------

=====================  ===============  =====  =====  =====  =====  =====  =====  =====  =====  =====
\                      \                Slow corner (ns)            Fast corner (ns)            \
---------------------  ---------------  --------------------------  --------------------------  -----
Region                 Entry point      Entry  First  Last   Skew   Entry  First  Last   Skew   Sinks
=====================  ===============  =====  =====  =====  =====  =====  =====  =====  =====  =====
CORE_CLK domain        root mux         1.404  3.096  5.817  2.721  0.546  1.228  2.338  1.111  15412
u_group0               copy clk pin     2.984  4.113  4.313  0.200  1.211  1.668  1.748  0.080  2005
u_group1               copy clk pin     2.967  4.092  4.292  0.200  1.206  1.660  1.741  0.080  2005
u_group2               copy clk pin     2.953  4.085  4.285  0.200  1.154  1.612  1.693  0.080  2005
u_group3               copy clk pin     2.964  4.102  4.302  0.200  1.165  1.627  1.707  0.080  2005
solver                 solver_clk gate  2.785  4.027  5.817  1.790  1.104  1.603  2.338  0.735  1423
solver, direct         solver_clk gate  2.785  4.027  4.256  0.229  1.104  1.603  1.688  0.085  58
solver, local gates    solver_clk gate  2.785  4.865  5.817  0.952  1.104  1.941  2.338  0.397  1365
instant sequencer      none             n/a    3.809  5.389  1.580  n/a    1.529  2.158  0.629  3571
sequencer, queue       solver_clk gate  2.785  4.040  5.389  1.350  1.104  1.607  2.158  0.551  3364
sequencer, control     root mux         1.404  3.809  4.888  1.079  0.546  1.529  1.986  0.457  207
coefficient bank       bank_clk gate    2.473  3.096  4.435  1.338  0.973  1.228  1.794  0.567  438
bank, registers        bank_clk gate    2.473  4.067  4.435  0.368  0.973  1.637  1.794  0.157  436
bank, SRAM clock pins  bank_clk gate    2.473  3.096  3.098  0.001  0.973  1.228  1.228  0.000  2
output link            link_clk gate    2.462  3.496  4.234  0.738  0.970  1.422  1.722  0.300  1004
enable registers       root mux         1.404  4.104  4.902  0.798  0.546  1.638  1.979  0.341  7
free branch, other     root mux         1.404  3.965  4.932  0.967  0.546  1.599  1.986  0.387  949
ADC_DCLK               root mux         1.612  3.881  5.777  1.896  0.638  1.541  2.470  0.928  424
HOST_CLK               root mux         2.953  3.474  4.226  0.752  1.224  1.431  1.763  0.333  169
TX_CLK                 root mux         5.568  6.676  7.184  0.507  2.135  2.535  2.883  0.348  17
SCAN_CLK               none             n/a    2.200  6.263  4.063  n/a    0.834  2.671  1.836  16022
SCAN_CLK via adc_clk   root mux         2.146  4.414  6.263  1.849  0.845  1.749  2.671  0.922  424
SCAN_CLK via clk       root mux         1.763  3.456  6.176  2.721  0.702  1.383  2.494  1.111  15412
SCAN_CLK via host_clk  root mux         1.679  2.200  2.912  0.712  0.628  0.834  1.161  0.326  169
SCAN_CLK via tx_clk    root mux         2.484  4.313  4.820  0.507  0.893  1.608  1.956  0.348  17
=====================  ===============  =====  =====  =====  =====  =====  =====  =====  =====  =====

At the slow corner the copies' sinks lie at 4.085 to 4.313 ns, in the middle
of the domain's 3.096 to 5.817 ns. The early end is the coefficient bank's two
SRAM clock pins (3.096 and 3.098 ns), which hang only two buffers below the
bank gate's drive buffer, and the output link's 91 registers on its gate's
register tree (3.496 to 3.542 ns). The late end is the solver's 1,365
registers behind its own clock gates (4.865 to 5.817 ns) and the sequencer's
queue behind its 128 entry gates (up to 5.389 ns). The solver's 58 registers
directly under its regional gate take the clock at 4.027 to 4.256 ns, so the
solver spreads over 1.790 ns, and its gated registers lie 0.61 to 1.56 ns
after the latest direct one. The sequencer spreads over 1.580 ns: its control
on the free branch takes the clock at 3.809 to 4.888 ns and its queue at 4.040
to 5.389 ns. The head entry register, which loads from the queue storage, is
clocked at 3.828 to 4.888 ns, and the storage behind the entry gates at 4.611
to 5.389 ns. On the free branch, 118 registers and two enable registers
(``region_enable[2]`` and ``[6]``, 4.894 and 4.902 ns) sit behind a second
delay cell, about 0.8 ns after the other five enable registers (4.104 to 4.107
ns).

The fast corner keeps the same order at about 0.4 times the delay: the domain
spans 1.228 to 2.338 ns, the copies 1.612 to 1.748 ns, and the solver's gated
registers end the domain at 2.338 ns. Of the other roots, ADC_DCLK has the
widest spread (3.881 to 5.777 ns at slow), and TX_CLK reaches its 17
registers 6.676 to 7.184 ns after the CORE_CLK pad. In shift the host root is
the earliest (2.200 ns) and the ADC root the latest (6.263 ns), and the core
root carries the same 2.721 ns spread as in func.

Tree structure at the top
-------------------------

The structure below was read from the top's final netlist of run 38, with the
arrival at each clock cell's output from a slow-corner session on the same
views, measured as the trunk plan measures its sinks. An arrival at a cell
includes the wire into it, so a level's share is the difference between the
outputs of consecutive cells. The top's CORE_CLK network holds 2,925 cells:
2,319 ``sg13g2_buf_8``, 259 ``sg13g2_buf_2``, 126 ``sg13g2_dlygate4sd3_1``,
219 ``sg13g2_slgcp_1`` (7 regional gates and 212 local ones), the root mux and
the pad. At slow a ``sg13g2_buf_8`` adds 0.10 to 0.46 ns (median 0.156 ns), a
``sg13g2_buf_2`` 0.10 to 0.35 ns (median 0.119 ns), a delay cell 0.58 to 0.81
ns (median 0.627 ns), a regional gate 0.169 to 0.244 ns and a local gate
0.168 to 0.202 ns.

Every region shares the path from the pad to the root mux:

==========  ====================================================================  ===================
Stage       Cells                                                                 Output, slow (ns)
==========  ====================================================================  ===================
Pad         ``u_pad_core_clk`` (``sg13g2_IOPadIn``)                               0.567
Pad trunk   3 ``sg13g2_buf_8`` (``clock_pad_trunk_*``)                            0.848, 0.983, 1.128
Root mux    ``u_clock_reset.u_core_mux`` (``sg13g2_mux2_2``), drives net ``clk``  1.404
==========  ====================================================================  ===================

The root drives the four copies' gates and one ``buf_8``
(``clock_late_root*``, 1.631 ns), which feeds two trees built by the tool. The
``clk`` tree (``clkbuf_0_clk`` at 1.849 ns, then two more levels to 2.18 to
2.22 ns) feeds the solver, bank and link gates, each through its own
``buf_2`` padding, and the free branch's four gates. The ``clk_regs`` tree
(``clkbuf_regs_0_CORE_CLK`` at 1.828 ns, ``clkbuf_0_clk_regs`` at 1.950 ns and
six more ``buf_8`` levels to 2.85 to 2.95 ns) feeds the free branch's
registers, the enable registers and the sequencer's control. Every gate of
the top drives a ``buf_8`` beside it (``clock_gate_drive_*``). Behind a
regional gate that buffer feeds two trees again, one for the registers
directly on the gate (``clkbuf_regs_N_CORE_CLK`` and ``*_clk_regs``) and one
for the local gates or the SRAMs (``*_clk``).

In the table below cells are named without their ``sg13g2_`` prefix, a gate
or local gate is one ``slgcp_1``, and the figures in brackets are the local
gates' output arrivals. The cell count runs from the root mux to the sink,
gates and drive buffers included, and for a copy it gives the cells up to its
``clk`` pin and then those inside. The solver's 27 local gates are the 22
``g_load`` gates and the divider's and multiplier's five (``u_divisor_gate``,
``u_step_gate``, ``u_half_gate``, ``u_partial_gate``, ``u_sum_gate``), the
queue's are the 128 ``g_entry`` gates with 26 registers each, the link's 53
are the 48 ``g_word`` gates, four ``g_collector`` gates and
``u_response_gate``, and the free branch's four are the sample timer's
``u_frame_gate``, ``u_origin_gate`` and ``u_period_gate`` and the tach
history's ``u_history_gate``. The queue's 36 ``arrival_*`` registers take the
solver gate's register tree, like the solver's direct registers. All times
are at slow.

==============================  ======================  ================  ===============================================================================  ================  ==============
Region (sinks)                  Root mux to entry       Entry (ns)        Entry to sinks                                                                   Cells after root  Sinks (ns)
==============================  ======================  ================  ===============================================================================  ================  ==============
u_group0, 1 (2,005 each)        own gate                pin 2.984, 2.967  11 buf_8 (4 balance, drive, 6 trunk), 7 to 9 buf_8 in the copy                   12 + 7 to 9       4.092 to 4.313
u_group2, 3 (2,005 each)        own gate                pin 2.953, 2.964  7 buf_8 (drive, 6 trunk), 7 to 9 buf_8 in the copy                               8 + 7 to 9        4.085 to 4.302
solver, direct (58)             4 buf_8, 4 buf_2, gate  2.785             8 to 9 buf_8                                                                     17 to 18          4.027 to 4.256
solver, local gates (1,365)     4 buf_8, 4 buf_2, gate  2.785             7 to 8 buf_8, local gate (4.38 to 4.85), 3 to 7 buf_8                            20 to 24          4.865 to 5.817
queue, arrival registers (36)   4 buf_8, 4 buf_2, gate  2.785             8 to 9 buf_8                                                                     17 to 18          4.040 to 4.259
queue, entries (3,328)          4 buf_8, 4 buf_2, gate  2.785             7 to 8 buf_8, entry gate (4.15 to 4.91), 3 to 4 buf_8                            20 to 22          4.611 to 5.389
sequencer, control (207)        none                    root 1.404        11 buf_8, up to 2 dlygate4sd3_1 and 5 buf_2                                      12 to 16          3.809 to 4.888
bank, SRAM clock pins (2)       4 buf_8, 1 buf_2, gate  2.473             3 buf_8                                                                          9                 3.096 to 3.098
bank, registers (436)           4 buf_8, 1 buf_2, gate  2.473             10 buf_8                                                                         16                4.067 to 4.435
output link, direct (91)        4 buf_8, 1 buf_2, gate  2.462             5 buf_8                                                                          11                3.496 to 3.542
output link, local gates (913)  4 buf_8, 1 buf_2, gate  2.462             4 buf_8, local gate (3.59 to 3.66), 3 to 4 buf_8                                 14 to 15          4.003 to 4.234
enable registers (7)            none                    root 1.404        11 buf_8, 1 to 2 dlygate4sd3_1, 2 to 3 buf_2                                     14 to 16          4.104 to 4.902
free branch, registers (586)    none                    root 1.404        10 to 11 buf_8, 1 to 2 dlygate4sd3_1, 1 to 3 buf_2                               13 to 16          3.965 to 4.932
free branch, gated (363)        none                    root 1.404        5 buf_8, 1 dlygate4sd3_1, 1 to 5 buf_2, local gate (3.24 to 3.65), 3 to 6 buf_8  13 to 15          4.038 to 4.270
==============================  ======================  ================  ===============================================================================  ================  ==============

The copies reach their pins through 8 or 12 cells after the root and their
sinks through 7 to 9 more inside, without a gate. The solver and the queue
pass the longest chains: four ``buf_2`` (0.43 ns) in front of their gate,
seven to eight ``buf_8`` from the gate to the local gates (1.19 to 1.95 ns),
the local gate (0.17 to 0.20 ns) and three to seven more ``buf_8`` (0.40 to
1.35 ns). The bank's SRAM clock pins pass the shortest chain, nine cells,
0.62 ns below their gate. The free branch's registers are brought late with
126 delay cells, most of them between the register tree's last level and its
leaf buffers.

Checks on bad input
-------------------

The table's generator was run on logs made wrong on purpose, and each time it
exited with 1 and left the table as it was::

   clock_trunk_table: .../clock_trunk_slow.log: regions missing: solver, local gates
   clock_trunk_table: .../clock_trunk_slow_short.log, line 81: region line does not parse: output link                 2.46    3.496    4.234    0.738     1004
   clock_trunk_table: .../clock_trunk_shift_fast.log: no result line, the session did not finish
   clock_trunk_table: no shift log at fast among ...
   clock_trunk_table: .../clock_trunk_fast.log: a second func log at fast
   clock_trunk_table: the logs come from different netlists or differ in parasitics

The first is the slow log with the ``solver, local gates`` line removed, also
seen through ``make clock-trunk-table`` on a folder holding that log. The
second is an entry cut to two decimals. The script itself wrote such a line
in its first version (Tcl's ``expr`` dropped the trailing zero of 0.970), and
the generator stopped on it. The last is a shift log without parasitics
among extracted ones. A shift session without parasitics (``PARASITICS=none``)
failed with ``result FAIL: no parasitics``. The limits still fail as before:
``LIMIT_COPY_SKEW=0.1`` gave ``u_group0 skew 0.200 ns > 0.100 ns`` for each
copy, and ``LIMIT_DOMAIN_SKEW=1.0`` stopped with ``may only tighten its limit
of 0.7 ns``.

Not checked
-----------

``make clock-trunk clock-trunk-table`` without ``-k`` stops after the trunk
plan's FAIL, so on run 38 the table is made with ``make -k`` or by a second
``make clock-trunk-table``. The sessions read the committed constraints of
commit 7ae70e8. With the functional SDC as it stood uncommitted in the work
tree, which adds a false path to ``u_group*/scan_in[*]``, the flat session
stopped at ``read_sdc`` with eight ``Warning 1551 ... is not a valid
endpoint``, because those pins are hierarchical in the flat chip. The region
split's own errors (a solver-gate sink outside the solver and the sequencer,
an empty region, a region that the table does not list) were not provoked on
a bad netlist. The tree structure above was read once from the netlist and
the slow session with throw-away scripts, not by a project script, so a later
run does not repeat it.
