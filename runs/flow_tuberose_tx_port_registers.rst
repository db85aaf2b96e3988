Chip top: TX port registers at their pads
=========================================

In run 10, six of the 17 TX outputs missed setup by up to 0.701 ns at the slow
corner. The data leave their port registers on the falling edge of
``TX_CLK``, 10 ns before the capturing edge at the pin, and the 8 ns budget
and the uncertainty leave 1.7 ns beside the pad. The pad itself takes 4.5 ns
with a sharp edge at its input and 4.9 ns with a slow one, late against the
clock pad's 4.085 ns early, and the 5% derates account for 0.45 ns of that.

Cause
-----

The TX paths were read on run 10's placed database. Global placement had kept the
port registers and their test muxes with the output link at the east end of the
band (y 670 to 1,090 um), apart from TX_D[12] to TX_D[14] in the horizontal
channel and TX_D[15] and TX_VLD in the north strip. The pads spread from 632 to
3,082 um up the east side, so the wires to them ran up to 1.4 mm. A long wire
costs twice, once in its own delay and again in the slow edge that it gives the
pad. On TX_D[11] the buffer drove 1,320 um, the edge at the pad was 0.95 ns
and the pad took 4.91 ns. The registers also drove long wires besides their
test mux, the scan input of their successor on the chain and, for TX_VLD, the
output link's own logic. On TX_D[9] that load gave the register an edge of
0.64 ns and 0.75 ns from clock to output, against 0.33 ns for an unloaded one.

The TX_CLK root mux sits in the band at (3,653, 559) um and drives the TX_CLK
pad at y 1,808 um and the inverter that clocks the port registers. Placement
estimates no parasitics on clock nets, so the wire from the mux to the pad is
not in the forwarded clock's estimated latency, and moving that pad would not
change the figures at this stage.

Only the band (y 359 to 1,107 um), the channel (2,226 to 2,287 um) and the
north strip (3,406 to 3,462 um) can hold cells at the east edge, since the
copies face the rest of it. With the present pad order, evenly spread with the
TX_CLK pad and supply pads between the groups, every TX data pad is within
420 um of one of them. A compact group of the 28 TX and I/O supply pads at
80 um pitch from the south corner would reach 2,560 um and put data pads up to
560 um from any row, so the order stayed.

Fix
---

The place stage now moves each TX port register and its test mux, before
global placement, to the east end of the free core row nearest its pad, with a
new ``sg13g2_buf_8`` between the mux and the pad. The three cells are held in
place through global placement and released for repair and legalization. They
are found by query, from the port to its pad, to the driver of the pad's input,
to the flop on one of that mux's inputs. After the scan chains are stitched, a
``sg13g2_buf_2`` beside each register takes every load other than the test mux.
Rows 672.84 to 967.68 um in the band take TX_D[3:0], the band's top four rows
TX_D[7:4], the channel TX_D[14:8] and the north strip TX_D[15] and TX_VLD.

The top was placed once with ``make -f flow.mk place-tuberose NUM_CORES=8
CPUS_tuberose=7-14`` (429 s for the place stage) and timed with
``make -f flow.mk report-tuberose``. An earlier attempt stopped at the start of
the stage, because the query took a copy's scan output, also a sequential
master, for the port register of TX_D[7]. The query now takes standard cells
only. The copy's place stage ran again for the changed script and wrote the
same database, so its abstract did not change.

=====================================  ===============  ===============
Figure                                 Run 10           This run
=====================================  ===============  ===============
TX_CLK_PIN setup WNS, slow (ns)        -0.701           +0.199
TX_CLK_PIN setup TNS, slow (ns)        -2.759           0
TX_CLK_PIN failing outputs             6 of 17          0 of 17
CORE_CLK setup WNS, slow (ns)          -0.297           -0.283
CORE_CLK setup TNS, slow (ns)          -4.326           -0.568
CORE_CLK failing endpoints             21               5
TX_CLK setup WNS, slow (ns)            +3.956           +4.665
HOST_CLK setup WNS, slow (ns)          +6.317           +7.438
ADC_DCLK setup WNS, slow (ns)          +17.386          +17.666
Max delay bounds, worst (ns)           +2.946           +2.838
CORE_CLK hold WNS, fast (ns)           -0.242           -0.181
CORE_CLK hold TNS, fast (ns)           -7.548           -3.743
Hold WNS, slow (ns)                    -0.586           -0.469
TX_CLK_PIN latency estimate (ns)       4.085, 1.963     4.087, 1.988
Placed area (um2)                      8,744,290        8,747,848
=====================================  ===============  ===============

The latency estimate is the early value at the slow corner and the late one at
the fast corner. The TX outputs now have between +0.199 ns (TX_D[14]) and
+0.605 ns (TX_D[0]). Every register starts its edge in 0.31 to 0.32 ns, and the
edge at the pad is 0.08 to 0.28 ns. The core clock's five misses are new
placement results, ``u_angle_solver.interval_overflow`` at -0.283 ns and four
bits of ``u_packet_decoder.remaining`` at up to -0.086 ns. The sample timer's
paths of run 10 now meet. ``make -f flow.mk check-floorplan-tuberose`` passed
(53.7% of the band, segments of 996 and 997 flops).

Open points
-----------

The port registers now lie in three places up to 2.7 mm apart and are still
clocked by one inverter in the band. After the tree is built, the launching
branch adds its latency to every TX output, and the tree must keep the 17
registers close in latency. The estimate leaves out both that branch and the
1.25 mm clock wire from the TX_CLK root mux to its pad. Each of TX_D[15:8] and
TX_VLD has a ``sg13g2_nor2b_1`` as its test gate, which gives its pad driver a
1 ns edge and costs about 0.2 ns against a larger gate, and nothing sizes it,
since the path meets. Hold is still not repaired.
