Clocks and resets
-----------------

``clock_reset`` holds every clock root, the TX_CLK divider, the seven regional
gates with their enable registers, and one reset synchronizer for each reset
domain. Everything clocked on the core clock outside the seven regions is on
the free branch: ``adc_handover``, ``host_fifo_read``, ``packet_decoder``,
``tach_timestamp``, ``sample_timer``, the sequencer's control and pointers, the
enable registers and the divider.

Clock roots
~~~~~~~~~~~

Each pad clock passes a ``clock_mux`` whose select is ``TEST_MODE``, so in test
mode (scan shift and capture) every root runs on ``SCAN_CLK``. The TX_CLK root
is muxed too, after the divider. The divider is one register on the free core
clock that inverts at every rise and is cleared by ``core_rst_n``. TX_CLK first
rises at the third CORE_CLK rise after RESET_N rises, and then at every second
rise. The muxed divider net drives the output link's TX registers and the
TX_CLK pad.

============  ====================  ================================================
Root          Functional source     Loads
============  ====================  ================================================
``clk``       ``CORE_CLK``          free branch and the seven gates
``adc_clk``   ``ADC_DCLK``          ``adc_receiver``, ADC reset synchronizer
``host_clk``  ``HOST_CLK``          ``host_receiver``, host reset synchronizer
``tx_clk``    divider on ``clk``    TX port registers, ``TX_CLK`` pad
============  ====================  ================================================

Regional gates
~~~~~~~~~~~~~~

The seven gates are ``clock_gate`` wrappers on ``clk`` with ``SCAN_EN`` as the
test enable, so every gate is open in shift. Each is driven by one bit of the
enable register ``region_enable``, which loads ``wake | busy`` of its region at
every rise and is set by ``core_rst_n``. Every region is therefore clocked
during a chip reset, and its registers take their reset values even when their
reset never falls, as in a simulation that starts with RESET_N already low. A
wake that is first high in cycle n is loaded at rise n, the latch opens for
cycle n + 1, and the first gated rise is rise n + 1, two rises after the wake
appeared. A wake that is high for one cycle gives exactly one gated rise. The
enable register is placed beside its gate but clocked as a balanced sink, so
the register-to-gate path has about 5 ns and needs no exception, and the long
wire is on the register's input.

==============  =======  =====================================================
Region          Bit      Wake and busy at the top
==============  =======  =====================================================
``group_clk``   0 to 3   wake: ``sample_wake``, the sequencer's ``group_wake``,
                         the decoder's ``start_wake`` and ``cfg_run``; busy:
                         the copy's ``status_busy``
``solver_clk``  4        wake: ``start_wake`` and ``cfg_run``; busy:
                         ``solver_busy``
``bank_clk``    5        wake: the sequencer's ``bank_wake`` and the decoder's
                         ``coef_wake``; busy: ``bank_busy``
``link_clk``    6        wake: the sequencer's ``link_wake`` and the decoder's
                         ``readback_wake``; busy: ``link_busy``
==============  =======  =====================================================

Every ``restart`` must find the copies' and the solver's gates open at the edge
that captures it and at the two edges after it. A restart in cycle c therefore
needs their wake in cycles c - 1 to c + 1. For a start the decoder's
``start_wake`` covers cycles c - 2 and c - 1 and ``cfg_run`` covers c on. For an
``adc_resync`` in a run, ``cfg_run`` has been 1 since before the lost slot was
taken, unless a stop executes in the same cycles (see the packet decoder in the
front end section). A datapath reset needs no edge, because it clears the copies, the solver
and their busy flags asynchronously and also clears run, so their gates are
closed when ``datapath_rst_n`` is released, and their next edge comes with the
next start's ``start_wake``.

The clock network's power, idle and at full load, with the gates closing as
their regions go idle, is listed apart in "Power by group, run 69".

Clock trees
~~~~~~~~~~~

The copy builds its own tree of ``sg13g2_buf_8`` from its ``clk`` pin, with
leaf clusters of eight sinks at most, since the kit's fanout limit of 8 holds
on clock nets too. Routed and timed in the chip in run 65, each copy's 1,998
sinks (its flops and three SRAM clock pins) lie within 0.225 ns of each other
at the slow corner and 0.084 ns at the fast corner, and its latest sink takes
the clock 1.367 to 1.374 ns after its ``clk`` pin at slow.

At the top every ``CORE_CLK`` sink must lie within 0.7 ns of every other, the
copies' registers included, at the slow and the fast corner, and each copy's
``clk`` pin may be at most 3.0 ns from the pad. Both are the specification's
limits. The copies therefore fix the window. A copy whose pin came at the limit
would have its latest register near 3.0 + 1.37 = 4.37 ns at slow, and the top's
tree is built to meet the copies' registers region by region. The last column
below gives run 69's routed figures from "Clock regions of run 69".

.. list-table::
   :header-rows: 1
   :widths: 16 38 24 22

   * - Region
     - Built as
     - Budget at slow
     - Run 69, routed, slow
   * - Pad to root
     - pad cell, then three ``sg13g2_buf_8`` at most 350 um apart over the
       1,073 um to the root mux at the spine's mouth
     - about 1.15 ns
     - root mux output at 1.309 ns
   * - Copies
     - regional gate on the mux, its buffer, a trunk of ``sg13g2_buf_8`` up the spine, one every 350 um, balanced to 60 ps
     - pin at most 2.72 ns at the clock stage (3.0 ns routed), registers 1.4 ns later
     - pins 2.841 to 2.879 ns, sinks 3.947 to 4.208 ns
   * - Solver, bank, link
     - regional gate behind the late root buffer, its buffer, own tree with a buffer every 300 um, local gates each with a buffer
     - built shallow, then padded up to the target
     - gate outputs 1.729 to 2.832 ns, sinks 3.792 to 4.388 ns (the coefficient bank's registers latest)
   * - Free branch
     - late root buffer, tree
     - padded up to the target
     - sinks 3.987 to 4.396 ns
   * - Enable registers
     - beside their gates at the root
     - padded up to the target
     - 4.125 to 4.204 ns
   * - SRAM clock pins
     - bank's tree, a ``sg13g2_buf_4`` beside each pin
     - padded in front of each pin's buffer
     - 4.155 and 4.167 ns

The root mux's output came 0.16 ns later than its budget, and the copies' pins
still meet the 3.0 ns limit with 0.121 ns to spare. The domain's sinks span
3.792 to 4.396 ns at slow, a skew of 0.604 ns, which leaves 0.096 ns of the
0.7 ns limit. At fast they span 1.544 to 1.778 ns, a skew of 0.234 ns, and the
copies' pins are 1.124 to 1.183 ns from the pad. Run 69 built both levels
from synthesis on the scripts of run 68, whose placement of the top it repeats;
its clock stage estimated a skew of 0.471 ns slow and 0.481 ns fast, as run
68's did. Run 68's routed figures were a skew of 0.603 and 0.234 ns and pins at
2.842 to 2.880 ns, run 67's a skew of
0.628 and 0.221 ns and pins at 2.790 to 2.846 ns, run 66's 0.594 and 0.212 ns
and 2.780 to 2.902 ns, run 65's 0.596 and 0.236 ns and 2.761 to 2.875 ns.

The trees are built without level balancing, so each gate's tree is only as
deep as its registers' spread needs, and then balanced by delay. Level
balancing, tried in run 38, had put the solver's gated registers 20 to 24 cells
from the root at 5.82 ns. The target is 0.35 ns below the top's latest sink
(the 99.5th percentile, so one stray register does not set it), or the copies'
registers if they are later, but at most 0.3 ns above the copies' registers,
because sinks far from the root had once raised it 0.6 ns above them (run 52).
In run 65 the top's sinks reached 4.457 ns at slow at the 99.5th percentile
before the balance, 0.35 ns below that is 4.107 ns, and so the copies'
registers at 4.153 ns set the target. The latest sinks are those behind the solver's and the sequencer
queue's own gates, which pass two gate levels.

A gate whose sinks are all registers is padded at its clock input. Registers
directly under a gate that has gates below it and the free branch's registers
are padded in front of their own pins, so that the gates beside them keep their
timing. Each SRAM clock pin first gets a ``sg13g2_buf_4`` in the row beside it
and is padded in front of that buffer, since a delay cell driving the pin over
the 20 um to the rows gave it too slow an edge, and the buffer that the ECO then
added made it the domain's latest sink (run 63). The padding takes delay cells
of two sizes and then buffers, in four passes a gate level with the buffers
twice, and the cells are legalized after each pass, since a chain of small cells
legalized apart in a crowded corner took twice its estimate.

The copies' gates take the root mux directly, and each drives a trunk up the
spine to its copy's ``clk`` pin. The solver's, bank's and link's gates hang on
the late root buffer beside the mux, with the free branch's first buffers, so
that the mux drives only the copies' gates and that buffer. The kit's one clock
gate cell, ``sg13g2_slgcp_1``, is too weak for the wire to its branch, so every
gate drives a ``sg13g2_buf_8`` beside it. Groups of sinks far from their branch
driver get a buffer every 350 um on the way. The ADC and host muxes sit at the
core's edge in front of their clock pads, and the TX mux and the TX divider in
the band's east end by the output link, since under the north pads the divider
had taken the clock 1.7 ns after the rest of the domain.

Each regional gate's enable register goes to the root together with the
inverter that synthesis puts between it and the gate. With the inverter alone
moved, the upper copies' enable registers stayed under the north pads and drew
the register tree's centre into the channel between the copies (run 34).

``SCAN_CLK`` is no clock in the functional SDC, so the stage draws its nets to
the four root muxes itself, as a chain of ``sg13g2_buf_8`` from the pad to each
mux, one every 350 um, held from later repair (26 buffers in runs 65 to 69). The stage
ends with a session that reads the shift SDC and repairs hold and setup in that
mode, since the scan inputs on ``HOST_D`` arrive at the pins from 0 ns after
``SCAN_CLK``. The ``SCAN_CLK`` regions are listed in "Clock regions of run 69"
with the others.

The routed figures above come from the trunk plan (``make clock-trunk``), which
times both levels' final netlists together with their extracted parasitics.
The clock stage itself estimates the tree with placement parasitics and takes
the copies' registers from their timing view. Its estimate for run 65 is below;
run 66's clock stage gave the same domain figures, run 67's 0.475 ns slow
and 0.486 ns fast, and runs 68 and 69 0.471 and 0.481 ns. After routing the domain's earliest and latest sinks came
earlier at both corners, and the skew at slow grew by 0.14 ns while the skew at
fast fell by 0.26 ns (run 65; in run 66 by 0.14 and 0.28 ns, in run 67 by 0.15
and 0.27 ns, in runs 68 and 69 by 0.13 and 0.25 ns).

==========================================  ==============  ==============
Figure (ns), clock stage of run 65          Slow corner     Fast corner
==========================================  ==============  ==============
Pad to each copy's ``clk`` pin, mean        2.759           1.236
Domain's sinks, copies included             4.015 to 4.469  1.713 to 2.207
Domain skew                                 0.454           0.494
==========================================  ==============  ==============

Resets
~~~~~~

Each reset is asserted asynchronously by its source and released through a
``reset_sync``, two ``sync_2ff`` stages in the domain with the first stage's
input tied high. The ADC and datapath sources are ``RESET_N`` ANDed with the
inverse of the decoder's request, a register output, so the source cannot
glitch. In test mode every synchronizer is bypassed and its output follows the
``RESET_N`` pin, so the scan controller owns reset. What each reset clears is
given in the interface document.

The output link's TX port registers are the one exception to asynchronous
assertion. They are cleared at once only by ``core_rst_n``, so ``TX_VLD`` is
defined while ``RESET_N`` is low. While ``datapath_rst_n`` is low they clear at
their own falling ``tx_clk`` edge, so a datapath reset never moves ``TX_D`` or
``TX_VLD`` close to a TX_CLK rise. ``datapath_rst_n`` reaches them as data, an
ordinary timed path from the core clock to the falling edge of ``tx_clk``.

===================  ===============================  ============  =====================================
Reset                Source                           Clock         Users
===================  ===============================  ============  =====================================
``core_rst_n``       ``RESET_N``                      ``clk``       packet decoder, host FIFO read side,
                                                                    ``tach_timestamp``, enable registers,
                                                                    divider, output link's TX port
                                                                    registers
``host_rst_n``       ``RESET_N``                      ``host_clk``  ``host_receiver``
``adc_rst_n``        ``RESET_N``, ADC reset request   ``adc_clk``   ``adc_receiver``
``adc_core_rst_n``   ``RESET_N``, ADC reset request   ``clk``       ``adc_handover``, ``sample_timer``
``datapath_rst_n``   ``RESET_N``, datapath reset      ``clk``       copies, ``angle_solver``,
                     request                                        ``instant_sequencer``,
                                                                    ``coefficient_bank``, ``output_link``
                                                                    (its TX port registers
                                                                    synchronously)
===================  ===============================  ============  =====================================

An ADC reset clears both sides of the slot crossing at once. The receiver's
toggle falls while the handover's synchronizer and toggle history are held at
0, and both leave reset with the toggle at 0, so no false slot is taken
whatever the toggle was (R6). The two sides may leave reset a few cycles apart
in either order. The receiver produces no slot until it sees ``ADC_FS``, and
the handover takes none until a slot 0 arrives.

Crossings
~~~~~~~~~

=====================================  ==============================================
Crossing                               Method
=====================================  ==============================================
``slot_toggle`` to the core            ``sync_2ff``
slot register to the sample bus        qualified by the synchronized toggle, data
                                       stable for 32 ADC_DCLK cycles
host write and read pointers           5-bit Gray code, one ``sync_2ff`` per bit
host storage to ``byte_data``          qualified by the synchronized write pointer
``read_ready``, ``overflow_toggle``    ``sync_2ff``
reset sources                          asynchronous assertion, ``reset_sync`` release
``TACH[3:0]``                          ``sync_2ff`` in ``tach_timestamp``
=====================================  ==============================================

Every data crossing is bounded by a maximum delay of at most 10 ns without
clock latency in the constraints, with hold not checked, because its
destination samples it at least two destination cycles after it last changed.

=============================  ===  =================================================
``clock_reset`` port           Dir  Meaning
=============================  ===  =================================================
``core_clk_in``                in   ``CORE_CLK`` pad
``adc_clk_in``                 in   ``ADC_DCLK`` pad
``host_clk_in``                in   ``HOST_CLK`` pad
``scan_clk``                   in   ``SCAN_CLK`` pad
``test_mode``                  in   ``TEST_MODE`` pad
``scan_en``                    in   ``SCAN_EN`` pad
``reset_n``                    in   ``RESET_N`` pad
``adc_reset_request``          in   from ``packet_decoder``
``datapath_reset_request``     in   from ``packet_decoder``
``group_wake[3:0]``            in   copies' wakes, ORed at the top
``group_busy[3:0]``            in   each copy's ``status_busy``
``solver_wake``                in   ``start_wake | cfg_run``
``solver_busy``                in   ``angle_solver``
``bank_wake``                  in   ORed bank wakes
``bank_busy``                  in   ``coefficient_bank``
``link_wake``                  in   ORed link wakes
``link_busy``                  in   ``output_link``
``clk``                        out  free core clock root
``adc_clk``                    out  ADC_DCLK root
``host_clk``                   out  HOST_CLK root
``tx_clk``                     out  TX_CLK root, also to the ``TX_CLK`` pad
``group_clk[3:0]``             out  copies' gated clocks
``solver_clk``                 out  solver region
``bank_clk``                   out  coefficient bank region
``link_clk``                   out  output link region
``core_rst_n``                 out  see the table above
``adc_rst_n``                  out  see the table above
``adc_core_rst_n``             out  see the table above
``datapath_rst_n``             out  see the table above
``host_rst_n``                 out  see the table above
=============================  ===  =================================================
