Chip top: scan segments and the copy's clocked view
===================================================

The second top placement followed the first one's findings: the copy's timing
view now comes from a session with a clock tree, and the top's 8,387 flops are
scan flops, stitched into eight segments ahead of the copies' chains. The band
was sized again with scan twins in the area, which made it 824.04 um high
(die 4,053.12 x 3,895.08 um).

::

   max_delay/setup group CORE_CLK
   u_angle_solver.sum332[30]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.332    9.319    0.014 (MET)
   max_delay/setup group TX_CLK
   u_output_link.tx_data[5]$_DFF_NN0_/SCD (sg13g2_sdfrbpq_1) 1029.103 1031.932   -2.828 (VIOLATED)
   max_delay/setup group TX_CLK_PIN
   TX_VLD (output)                        11.700   17.037   -5.337 (VIOLATED)
   min_delay/hold group CORE_CLK
   u_coefficient_bank.u_sram_b.u_macro/A_DIN[61] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    0.410    0.225   -0.185 (VIOLATED)

============================================  ==========  ==========
Figure                                        First run   This run
============================================  ==========  ==========
CORE_CLK setup WNS, slow (ns)                 -2.539      +0.014
Copy ``status_busy`` hold, fast (ns)          -5.778      met
Worst hold, fast (ns)                         -5.778      -0.456
HOST_D into the scan path (ns)                -2.830      met
Placed area (um2)                             8,798,605   8,905,828
Place stage run time (s)                      816         661
============================================  ==========  ==========

With the clocked view the copy's ``clk`` pin loads its gate with 0.20 pF
instead of 6.4 pF, and the copy's output arcs are positive again. The reset
paths to the copies now meet after the setup repair pass.

One new miss came from the segments themselves. The serpentine put an ADC
receiver flop right ahead of the TX port registers, and that pair of clocks has
no bound in the SDC, so OpenSTA timed it on the clocks' common multiple. The
segments are now grouped by clock root (host receiver, core, ADC last, the TX
registers amid the last segment's core flops), so that every boundary between
roots is a crossing that the SDC bounds or a path between CORE_CLK and TX_CLK.

The TX outputs still miss by 5.3 ns because the clocks are ideal at this stage:
the 4.6 ns of the TX_CLK pad is on the data side only. They are judged after the
clock tree, when TX_CLK_PIN carries its pad delay.

``scripts/check_floorplan.tcl`` passes on this database (53.7% of the band,
eight segments of 1,047 to 1,049 flops), and the sign-off tool's early run on it
passes lock, sdc, constrained and exceptions in 65 s.
