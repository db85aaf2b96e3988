Channel group: clock tree
=========================

The copy's clock tree stage builds the tree on the placed database, reads the
SDC again so that the port budgets count from the built tree, repairs setup and
then hold at the slow and the fast corner, and legalizes. It ran with

::

   make -f flow.mk cts-channel_group CPUS_channel_group=0-3 NUM_CORES=4

on four pinned cores, in 46 s (peak 475 MB), of which the tree itself takes
about 10 s. Every tree buffer is ``sg13g2_buf_8``, with leaf clusters of eight
sinks at most within 60 um. The first attempt stopped at the stage's own check
on the tree figures, which found no clock arrival at a pin, because the timer
had not yet been updated on the repaired database. The figures are now taken
after the slack report, which updates it.

Tree
----

The tool puts the three SRAM clock pins on a tree of their own and the 2,002
flops on another, and balances the two with delay buffers. The stage ran
with a buffer every 150 um (run 12) and every 200 um (run 13). The shorter
distance gave two more buffers in each clock path and a mean insertion delay
near the top of the 1.5 to 2.0 ns aimed at, with its latest flop over it, so
the stage keeps 200 um.

::

   [INFO CTS-0011]  Clock net "clk" for macros has 3 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2002 sinks.
   [INFO CTS-0018]     Created 367 clock buffers.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 7.
   [INFO CTS-0016]     Fanout distribution for the current clock = 2:6, 3:9, 4:46, 5:38, 6:17, 7:15, 8:207..
   [INFO CTS-0207]  Dummy loads inserted 107
   [INFO CTS-0036]  inserted 7 delay buffers
   insertion slow min 1.565  max 1.875  mean 1.804  skew 0.310 ns over 2005 clock pins
   insertion fast min 0.728  max 0.970  mean 0.919  skew 0.242 ns over 2005 clock pins

Insertion delay is the late arrival of the rising edge at each flop and SRAM
clock pin, from the copy's ``clk`` pin, with the 5% derate. Skew here is the
spread of those arrivals at one corner.

=========================================  ===============  ===============
Figure                                     Run 12 (150 um)  Run 13 (200 um)
=========================================  ===============  ===============
Insertion delay, slow: min, max, mean      1.732, 2.013,    1.565, 1.875,
(ns)                                       1.949            1.804
Insertion delay, fast: min, max, mean      0.804, 1.027,    0.728, 0.970,
(ns)                                       0.983            0.919
Skew, slow / fast (ns)                     0.281 / 0.224    0.310 / 0.242
SRAM clock pins, slow (ns)                 1.732 to 1.775   1.565 to 1.600
Buffers in the clock path                  8 to 9           6 to 7
Tree buffers (all ``sg13g2_buf_8``)        392              378
Setup WNS, slow (ns)                       +0.131           +0.159
Setup TNS, slow (ns)                       0                0
Hold WNS, slow (ns)                        +0.045           +0.047
Hold WNS, fast (ns)                        +0.058           +0.053
Hold buffers inserted                      80               38
Cell and macro area (um2)                  1,000,092        999,076
=========================================  ===============  ===============

Every clock net drives eight inputs at most, dummy loads included, as read from
the database. The SRAMs are clocked about 0.2 ns ahead of the mean flop.

Repair
------

Before repair the worst setup endpoints were the reset's recovery checks from
``rst_n`` (23 endpoints, -0.146 ns), which two resized drivers cleared. The
hold misses were all at SRAM inputs (71 endpoints, -0.421 ns, TNS -10.384 ns),
and 38 hold buffers with a margin of 0.05 ns cleared them at both corners. The
worst setup path after repair is still ``rst_n`` into the recovery check of
``u_control.results[183]``, with 0.159 ns to spare.

::

   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 71 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   setup slow WNS 0.159  TNS 0.000  failing 0 of 4779
   hold  slow WNS 0.047  TNS 0.000  failing 0 of 4779
   hold  fast WNS 0.053  TNS 0.000  failing 0 of 4779
   Design area 999076 um^2 55% utilization.

The stage ran once more after comments changed in its script, with the same
figures.

Open points
-----------

- The 1.5 to 2.0 ns of insertion delay holds at the slow corner only. At the
  fast corner the mean is 0.919 ns, so the top's trunk has to balance the
  copies corner by corner.
- OpenSTA's ``report_clock_skew`` gives 0.737 ns of setup skew at the slow
  corner, a late flop at 1.853 ns against an early SRAM pin at 1.416 ns plus
  the 0.3 ns uncertainty, with no common path credit because the SRAMs' tree
  leaves at the root. ``report_clock_latency`` gives 0.459 ns (slow) and 0.311
  ns (fast) from the earliest early arrival to the latest late one. Only the
  spread at one derate, 0.310 ns, is within 0.5 ns.
- The SRAMs' clock pins see the slowest clock edges, 0.272 ns at ``A_CLK`` of
  ``u_ring.u_ring_a`` and 0.271 ns at ``u_chain.u_state``, both at the slow
  corner. Their tree has two buffers and about 1.9 mm of wire from the root to
  each pin. Sign-off allows 150 ps at the typical corner, which this stage does
  not time.
- The tool's 108 dummy loads are 46 ``sg13g2_buf_8`` and 62 inverters
  (``sg13g2_inv_1``, ``_2`` and ``_4``). They drive nothing.
- ``scan_en`` drives all 2,002 SCE pins with no buffer, with an edge of 18 to
  27 ns at the slow corner. It comes so from the place stage, where
  ``repair_design`` leaves the net alone because case analysis holds it at 0 in
  ``func``. It must be buffered before ``shift`` can be timed.
- Timing is on placement estimates of the wires, in ``func`` only. The copy's
  abstract and timing views still come from the placed database and the tree
  that the abstract session builds for itself, not from this stage.
