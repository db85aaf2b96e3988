Channel group: scan flops and chains
====================================

The second placement of the copy put scan in, as sign-off needs it: every flop
becomes ``sg13g2_sdfrbpq_1`` at the end of the floorplan (``scan_replace``
fails on this kit once the power grid exists), and after global placement the
2,002 flops are stitched in a serpentine over 40 um bands into two chains of
1,001 from ``scan_in[k]`` to ``scan_out[k]``. The floorplan now sizes the
outline from the cell area with scan twins and without Yosys buffers, at 53%,
and still gave 297 rows.

::

   logic area 960966 um2, outline 1640.16 x 1122.66 um
   scan chains: 2002 flops in two chains of 1001 and 1001
   worst slack max 0.919
   tns max 0.000
   worst slack min -0.369
   Design area 988721 um^2 54% utilization.

==========================  ============  ===========
Figure                      Without scan  With scan
==========================  ============  ===========
Logic cells at synthesis    24,657        24,742
Setup WNS, slow (ns)        +1.042        +0.919
Setup TNS (ns)              0             0
Hold WNS, fast (ns)         -0.613        -0.369
Placed area (um2)           958,332       988,721
Utilization of the core     53%           54%
==========================  ============  ===========

The RTL changed a little between the two runs, so the difference is not scan
alone. The worst register path now runs from a lane's shared coefficient
operand register, which flat synthesis merged across the four lanes, into a
partial-product register of another lane. It has 0.92 ns to spare.

A later run on newer RTL missed by 0.45 ns on the reset: ``rst_n`` has a 6.0 ns
input budget, and ``repair_design`` fans it out to the 2,002 flops through a
chain of seven ``sg13g2_buf_1`` (3.7 ns). A setup repair pass after
``repair_design`` resized two drivers in 2 s and brought the copy to +0.039 ns
(TNS 0, hold -0.448 ns at the fast corner, 987,926 um2). The pass stays in the
place stage.

::

   worst slack max -0.450    (asynchronous group, rst_n to u_control.results[72] recovery)
   worst slack max 0.039     (after repair_timing -setup)

``scripts/check_floorplan.tcl`` passes on this database (54.4% of the core,
both chains traced, every port on the spine edge). The sign-off tool's early
run passes every item it runs (lock, sdc, constrained, exceptions) in 21 s,
with the port budgets of the specification's floorplan section.

What was not checked: the chains are traced structurally only, and no shift
simulation has run on them.
