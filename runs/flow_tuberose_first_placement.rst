Chip top: first placement
=========================

The top was synthesized with the four copies as black boxes and placed around
the placed copy's abstract, without scan at the top. It decided the top's size,
two changes to the flow and several items for the RTL.

Size
----

Flat synthesis gave 115,260 cells: 61,434 Yosys buffers, 2 ties, 85 pads and
macros, and 53,739 logic cells with 8,250 flops, against the plan's 14,000 and
the limits' 28,000. A separate hierarchical synthesis gives the split by unit
(logic cells without buffers, where hierarchical synthesis keeps a few more
cells than flat):

===================  ======  =====
Unit                 Cells   Flops
===================  ======  =====
angle_solver         17,197  1,607
solver_multiplier     4,493     90
solver_divider        1,108    160
instant_sequencer    17,183  3,532
output_link           5,189  1,021
coefficient_bank      4,214    436
sample_timer          1,932    174
packet_decoder        1,706    327
adc_receiver          1,466    412
tach_timestamp        1,212    281
adc_handover            725    120
host_receiver           719    147
host_fifo_read           73     12
clock_reset and top      75      8
===================  ======  =====

The band under the copies is sized from this area (1,336,650 um2 with the two
coefficient SRAMs, at 53%), so it grew from the plan's 460 um to 756 um. The core
is 3,340.80 x 3,114.72 um and the die 4,053.12 x 3,827.04 um (1.06 : 1).

Timing at placement
-------------------

::

   worst slack max -4.064
   tns max -96.154
   worst slack min -5.778
   Design area 8798605 um^2 85% utilization.

====================================================  ==========  ============================================
Path                                                  Slack (ns)  Cause and action
====================================================  ==========  ============================================
``tx_data`` registers to ``TX_D`` (TX_CLK_PIN)        -4.06       clocks are ideal here, so the 4.6 ns of
                                                                  the TX_CLK pad is missing on the capture
                                                                  side. They are judged after the clock tree.
HOST_D to a copy's ``scan_in`` (max delay)            -2.83       the host crossing's 10 ns bound counts the
                                                                  9 ns input delay. Scan segments now start
                                                                  with host receiver flops.
datapath reset synchronizer to each ``rst_n``         -2.54       one buffer chain from ``repair_design``
                                                                  feeds all copies. A setup repair pass was
                                                                  added to the place stage.
``u_angle_solver.state`` to ``delta[47]``             -0.29       RTL
copy ``status_busy`` to ``region_enable`` (hold)      -5.78       the copy's timing view came from an
                                                                  unbuffered clock (6.4 pF on ``clk``). The
                                                                  abstract stage now builds a tree first.
====================================================  ==========  ============================================

The worst register path inside the top's own logic misses by 0.29 ns. The
stage ran 816 s on four cores and 1.6 GB.

The run stopped at its last command: the place script was edited while the
stage was running, and OpenSTA's ``source`` reads a script line by line, so the
stage read the new file's tail. A flow script must not change under a running
stage.
