Chip top: buffer chains from setup repair
=========================================

The third top placement ran on newer RTL (38,570 logic cells, 7,939 flops,
band 740.88 um) with the scan segments grouped by clock root and with the
setup repair pass that had helped the copy. Every crossing now met its bound and
the TX_CLK group met, but the core clock missed by 3.1 ns on a solver path:

::

   max_delay/setup group CORE_CLK :: u_angle_solver.u_divider.remainder[4]$_DFF_PN0_/D    9.315   12.431   -3.116 (VIOLATED)

      0.402    0.402 ^ u_angle_solver.time_left[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
      ...
      0.162    4.937 ^ rebuffer28759/X (sg13g2_buf_1)
      0.137    5.074 ^ rebuffer28758/X (sg13g2_buf_1)
      ...
      0.118    7.498 ^ rebuffer28738/X (sg13g2_buf_1)

   [INFO RSZ-0040] Inserted 231 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.

The repair pass spent its effort on the TX outputs, which cannot be repaired
with ideal clocks, and on the way strung more than twenty ``sg13g2_buf_1`` in
series on a side branch of the solver's divider. The pass may now only remove
buffers, size up and swap pins (``-sequence "unbuffer,sizeup,swap"``), which is
all the copy needed.

The next run, on the same RTL, used the restricted pass. The copy came out as
before (+0.039 ns), and at the top the pass resized 347 cells, removed 12
buffers and inserted none. The divider improved from -3.12 to -1.62 ns. The
worst core path is now in the instant sequencer, where a solved instant's window
check and the 32-bit drop counter's increment share one cycle after
``solved_row``. The core clock's misses, all in RTL that placement cannot
recover:

::

   u_instant_sequencer.dropped_count[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.34   11.60   -2.26 (VIOLATED)
   u_angle_solver.u_divider.bits[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.31   10.93   -1.62 (VIOLATED)
   u_angle_solver.in_range$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.35   10.88   -1.53 (VIOLATED)
   u_angle_solver.u_multiplier.partial_upper[38]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.36   10.55   -1.19 (VIOLATED)
   u_angle_solver.time_left[54]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.32   10.33   -1.02 (VIOLATED)

==================================  ============  ============
Figure                              Buffering     Sizing only
==================================  ============  ============
Setup WNS, slow (ns)                -4.593 (TX)   -4.604 (TX)
CORE_CLK setup WNS, slow (ns)       -3.116        -2.262
TNS (ns)                            -208.392      -153.096
Hold WNS, fast (ns)                 -0.519        -0.519
Placed area (um2)                   8,751,381     8,750,894
Place stage run time (s)            773           511
==================================  ============  ============

These paths are for the sequencer and the solver to pipeline. The first of the
two runs came after an edit of comments in the top's functional SDC, which the
floorplan stage hashes, so the whole top was placed again for it.
``scripts/check_floorplan.tcl`` passed on this database (54.3% of the band,
segments of 992 and 993 flops).
