Tuberose-OTR specification
==========================

Tuberose-OTR resamples 32 vibration channels from a fixed ADC rate onto equal
steps of shaft angle. Samples arrive on eight TDM serial lines, pass a tracking
half-band decimator, and are kept in per-channel history rings. For each output
instant the top solves the time at which the shaft reaches the next angle step,
and four channel groups compute a 128-tap polyphase dot product at that time for
their eight channels each. Results leave on a 16-bit source-synchronous link.

The chip is built in IHP SG13G2 at 100 MHz in two levels: the partition
``channel_group``, hardened once and placed four times (``u_group0`` to
``u_group3``, channels 0-7, 8-15, 16-23 and 24-31), and the chip top
``tuberose`` with its pad ring. What the host sees at the pins and registers is
in the interface document (``doc/interface.rst``).

.. contents::
   :local:
   :depth: 2

Data flow
---------

======================  ==========  ================================================
Unit                    Clock       Work
======================  ==========  ================================================
``adc_receiver``        ADC_DCLK    eight line deserializers, slot register, toggle
``adc_handover``        CORE_CLK    toggle synchronizer, frame timestamps and count,
                                    sample bus
``host_receiver``       HOST_CLK    byte capture, write side of the host FIFO
``packet_decoder``      CORE_CLK    packets, registers, refusals, domain resets
``tach_timestamp``      CORE_CLK    tach synchronizers, 48-bit time, edge history
``sample_timer``        CORE_CLK    frame period tracking, time to decimated row
``angle_solver``        gated       cubic fit, Newton solve, instant
``instant_sequencer``   CORE_CLK    128-entry instant queue, issue, row counts
``coefficient_bank``    gated       two 1024x64 SRAMs, interpolation, broadcast
``output_link``         gated, TX   result collection, read-back, TX framing
``clock_reset``         all         clock muxes, TX_CLK divider, reset synchronizers,
                                    seven regional gates
``channel_group`` x 4   gated       half-band chain, rings, MAC lanes
======================  ==========  ================================================

Channel numbering
~~~~~~~~~~~~~~~~~

Line ``l`` (``ADC_D[l]``) carries four slots per frame. Slot ``s`` of line ``l``
is channel ``4l + s``. Copy ``g`` therefore takes lines ``2g`` and ``2g+1``, and
its local channel ``c`` (0 to 7) is global channel ``8g + c``.

Number formats
~~~~~~~~~~~~~~

All values are two's complement unless marked unsigned. Rounding is "add half,
then shift right arithmetically" (round half up) everywhere, and saturation
clamps to the most positive or most negative code of the target width.

=====================  ========  =============================================
Quantity               Bits      Format
=====================  ========  =============================================
ADC sample             24        signed integer, the 24 MSBs of a 32-bit slot
Decimated sample       24        signed integer, same scale as the ADC sample
Stored coefficient     16        Q1.15 (value / 2^15)
Stored difference      16        value / 2^19 (range +-1/16)
Broadcast coefficient  18        Q1.17 (value / 2^17), saturated
Fraction ``f``         10        unsigned, value / 2^10
Phase ``p``            6         unsigned, 0 to 63
Ring row               9         unsigned, newest tap row modulo 512
Wide row               20        unsigned, row count since the last restart
Time                   48        unsigned core cycles (10 ns)
MAC result             24        signed, round(sum >> 17), saturated
=====================  ========  =============================================

Lanes and sizes
~~~~~~~~~~~~~~~

``LANES`` is 4. At the first synthesis the copy came to 24,657 logic cells
(buffers and ties aside) with four lanes, and a trial with two lanes gave
16,678, which is nearer the planned 17,000. We keep four lanes because two
would take 520 cycles an instant (1024/2 + 8), half the required rate of one
instant for all 32 channels every 264 cycles. The copy's planned size is
corrected to about 24,600 cells instead, within the specification's limit of
34,000. Three lanes are not offered, because one ring read gives four channels
of one group and three lanes would need 392 cycles.

The top's own logic came to 53,739 cells at its first synthesis against the
planned 14,000, most of it in the angle solver (about 22,800 with its
multiplier and divider) and the instant sequencer (17,183, of which 3,532 are
the queue's flops). Clock gates on the queue entries, the output link's frame
words and the solver's registers, and fewer fit registers in the solver, bring
it to 39,465 in the latest synthesis. That is above the specification's 28,000
but within the 42,000 (1.5 times) that sign-off's size check allows.
The split by unit is kept with the run records.

Internal interfaces
-------------------

Cycle numbering
~~~~~~~~~~~~~~~

"Cycle n" is the core clock period between rising edges n - 1 and n, and "a
value in cycle n" is a register output that changes at edge n - 1. A register
"loaded at edge n" holds its new value in cycle n + 1.

Instant schedule
~~~~~~~~~~~~~~~~

An instant is ``PASSES`` x 128 taps followed by 8 cycles in which the rings are
free for writes, so 264 cycles with four lanes (``1024/LANES + 8``). Let cycle 0
be the cycle in which ``instant_start`` is high at the copies' pins. Tap ``j``
(``j = 128q + k`` for pass ``q`` and tap ``k``) then has:

=========  ========================================================
Cycle      Event
=========  ========================================================
j          bank address of tap ``k`` at the coefficient SRAM pins
j + 1      bank SRAM output, registered beside the pins at edge j + 1
j + 2      fraction x difference, registered at edge j + 2
j + 3      add and round, loaded into the broadcast register at edge j + 3
j + 3      ring address of tap ``j`` at the history SRAM pins in each copy
j + 4      ``coef_valid``, ``coef_data`` at the copies' pins; ring output
           registered at edge j + 4; coefficient input register at edge j + 4
j + 5      lane operand registers (sample and coefficient) loaded at edge j + 5
=========  ========================================================

So the coefficient reaches every lane's operand register six cycles after its
bank address is at the SRAM pins, in step with the ring reads, and every copy has
the same stages. The sequencer raises ``instant_start`` for one cycle; the
copies count taps from it and need no other timing signal. ``coef_valid`` is
high for exactly the ``PASSES x 128`` coefficient cycles of an instant.

Lane ``m`` of pass ``q`` accumulates local channel ``LANES x q + m``. With four
lanes, pass 0 reads ring word ``row`` of both SRAMs (channels 0-3) and pass 1
word ``512 + row`` (channels 4-7). The sample for tap ``k`` is ``x[r - k]``, where
``r`` is ``instant_row``, and the result is ``round(sum_k x[r-k] c(k) >> 17)``
saturated to 24 bits.

Partition ports
~~~~~~~~~~~~~~~

===========================  =====  ==================================================
Port                         Dir    Meaning
===========================  =====  ==================================================
``clk``                      in     regional gated CORE_CLK (SCAN_CLK in shift)
``rst_n``                    in     datapath reset, synchronized, active low
``cfg_stages[2:0]``          in     half-band stage count S, 0 to 6
``cfg_run``                  in     acquisition running: samples are taken
``cfg_restart``              in     one-cycle pulse: write row and row count to 0
``cfg_group[1:0]``           in     copy number, tied at the top
``sample_valid``             in     a half-sample transfer is on the bus
``sample_high``              in     1: bits 23:12 of the sample, 0: bits 11:0
``sample_channel[4:0]``      in     global channel 0 to 31
``sample_data[11:0]``        in     the half selected by ``sample_high``
``sample_frame[5:0]``        in     frame count, low six bits
``instant_start``            in     one-cycle pulse, cycle 0 of an instant
``instant_row[8:0]``         in     ring row of the newest tap, valid with the start
``coef_valid``               in     a coefficient is on the bus
``coef_data[17:0]``          in     Q1.17 coefficient
``result_valid``             out    result bits are on ``result_data``
``result_data[1:0]``         out    two result bits per cycle, MSB first
``status_row_advance``       out    one-cycle pulse: all eight channels of a row written
``status_overrun``           out    sticky: the write queue overflowed
``status_busy``              out    registered: work is pending in this copy
``scan_en``                  in     scan shift enable
``scan_test_mode``           in     test mode, forces clock gates open
``scan_in[1:0]``             in     scan chain inputs
``scan_out[1:0]``            out    scan chain outputs
===========================  =====  ==================================================

The sample bus carries each sample as two consecutive transfers, high half first,
so the spine needs 25 sample wires instead of 37. A copy takes only the channels
of its own group (``sample_channel[4:3] == cfg_group``) and only while
``cfg_run`` is 1. The result stream starts after the last pass of an instant: 96
cycles with ``result_valid`` high, local channel 0 first, each channel MSB
first, bits ``[23:22]`` in the first cycle (``result_data[1]`` is the more
significant bit). All four copies start their result streams in the same cycle.

Top internal signals
~~~~~~~~~~~~~~~~~~~~

============================  =====================  =====================================
Signal                        From, to               Meaning
============================  =====================  =====================================
``now[47:0]``                 tach_timestamp, all    core cycle count since RESET_N
``slot_*``                    adc_receiver,          held slot: 8 x 24-bit samples,
                              adc_handover           slot number, frame start, toggle
``frame_time[47:0]``,         adc_handover,          ``now`` when slot 0 of a frame was
``frame_strobe``              sample_timer           taken; strobe for one cycle
``frame_count[19:0]``         adc_handover           frames since the last restart
``adc_resync``                adc_handover           one-cycle pulse: frame state lost
                                                     (ADC reset or reframe) during a run
``edge_time[3:0][47:0]``,     tach_timestamp,        last four edges of the chosen tach,
``edge_count``,               angle_solver           newest at index 3; edges since start
``edge_strobe``                                      (saturating); strobe on a new edge
``tach_loss``                 tach_timestamp         no edge for ``TACH_TIMEOUT`` cycles
``solved_*``                  angle_solver,          valid, wide row, phase, fraction
                              instant_sequencer
``issue_*``                   instant_sequencer,     start, phase, fraction of the
                              coefficient_bank       instant issued now
``restart``                   packet_decoder /       one cycle: run start, or ADC resync
                              sequencer, all         during a run
``*_wake``, ``*_busy``        regions, clock_reset   gate demand and registered busy
============================  =====================  =====================================

Units
-----

The sections below are kept beside this document, one per area.

.. include:: units/front_end.rst
.. include:: units/solver.rst
.. include:: units/datapath.rst
.. include:: units/partition.rst
.. include:: units/clocks.rst
.. include:: units/physical.rst
.. include:: units/scan.rst
