Channel group: first synthesis and placement
============================================

The first complete ``channel_group`` RTL was synthesized by ORFS (ABC area
script, flat) and taken through the project's floorplan, power grid and
placement stages, without scan, to check the plan's outline and the spine-side
budgets before anything else depends on them.

Synthesis gave 30,148 cells, of which 5,486 were Yosys buffers, 2 tie cells and
3 SRAMs, which leaves 24,657 logic cells and 2,002 flops against the plan's
17,000 with ``LANES`` = 4. Without the buffers the cells and SRAMs cover 52.6%
of the planned 1,640 x 1,122.66 um outline, so the plan's size holds and the
outline was kept. The cell count is above the plan's figure but under the
limits' 34,000 for the copy.

For the ``LANES`` decision the copy was also synthesized once with ``LANES`` = 2,
in a scratch copy of the sources with only the package parameter changed. It
gave 17,714 cells, 1,031 of them buffers, so 16,678 logic cells and 1,693 flops,
which is nearest the plan's 17,000. Four lanes give 24,639 logic cells on the
same day's RTL. Two lanes take 1,024 / 2 + 8 = 520 cycles an instant, which the
limits accept.

::

   [INFO IFP-0104] Effective utilization:                0.541
   [INFO RSZ-0026] Removed 6170 buffers.
   worst slack max 1.042
   tns max 0.000
   worst slack min -0.613
   Design area 958332 um^2 53% utilization.

Every path meets the slow corner with ideal clocks. The worst is an input
budget path from ``rst_n`` (recovery) and the worst register path has 1.3 ns
of slack. Hold at the fast corner is -0.61 ns before any hold repair, which the
SRAM input hold times make likely.

What was not checked: clock tree, hold repair, routing and parasitics, which
come in later stages.
