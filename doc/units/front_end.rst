Front end
---------

The front end brings the ADC stream and the host link into the core clock
domain. ``adc_receiver`` deserializes the eight lines on ADC_DCLK and holds one
slot at a time for the core, ``adc_handover`` takes each held slot across and
sends it on the sample bus, ``host_receiver`` and ``host_fifo_read`` carry host
bytes across a 16-byte FIFO, and ``packet_decoder`` executes packets and keeps
the registers. The pin-level formats are in the interface document. Cycle
numbering follows the convention of the internal interfaces section.

ADC receiver
~~~~~~~~~~~~

``ADC_D`` and ``ADC_FS`` are registered at every ADC_DCLK rise (the pin
registers), and the framing logic works on the registered bits one rise later.
A 7-bit counter gives each registered bit its position in the 128-bit frame.
Bits 0 to 23 of each slot are shifted into one 24-bit register per line, MSB
first. At the rise that processes bit 31 of a slot, the eight shift registers
and the slot number are copied into the slot register and ``slot_toggle`` is
inverted. The slot register is then stable for 32 ADC_DCLK cycles.

The receiver is unframed after its reset and takes the first ``ADC_FS`` as
bit 0 of slot 0. After that, ``ADC_FS`` at position 0 changes nothing and a
missing one is not noticed. An ``ADC_FS`` at position p other than 0 becomes a
candidate. If ``ADC_FS`` is high again when the counter next reads p, that bit
becomes bit 0 of slot 0 and the counter restarts there, which loses the slot in
progress. If it is low then, or another off-boundary ``ADC_FS`` comes first, the
candidate is replaced or dropped. The frame-start bit of the plan is slot
number 0, so the slot register carries the number and one more bit,
``slot_reframe``. This bit is 1 in the first slot loaded after a reframe and 0
in every other slot. We need it because the slot numbers alone cannot show
every reframe. When the new boundary falls in slot 0 of the old framing, the
slot lost is slot 0, and the new slot 0 follows the old slot 3 as if nothing
had happened.

========================  ===  ==================================================
Port                      Dir  Meaning
========================  ===  ==================================================
``clk``                   in   ``adc_clk`` from ``clock_reset``
``rst_n``                 in   ``adc_rst_n``
``adc_d[7:0]``            in   ``ADC_D`` pads
``adc_fs``                in   ``ADC_FS`` pad
``slot_samples[191:0]``   out  line l's sample in ``[24l+23:24l]``, signed
``slot_number[1:0]``      out  slot of the held samples
``slot_reframe``          out  held slot is the first after a reframe
``slot_toggle``           out  inverted at every slot register load
========================  ===  ==================================================

ADC handover
~~~~~~~~~~~~

``slot_toggle`` passes a ``sync_2ff``. The cycle in which the synchronized
toggle differs from its previous value is the take cycle T. Let ADC_DCLK rise A
be the one at which the pin registers sample bit 31 of a slot. The slot
register loads at rise A + 1, and cycle T begins at the second CORE_CLK rise
after rise A + 1. This holds exactly in simulation when no CORE_CLK rise
coincides with an ADC_DCLK rise. In silicon the synchronizer may add one cycle.

The slot and the samples are read straight from the held slot register during
the burst, which ends 21 cycles after the toggle changed, well inside the 32
ADC_DCLK cycles (122 core cycles) for which the register is stable.

A taken slot is accepted when the handover is framed, the slot number is the
expected one and ``slot_reframe`` is 0, or when the handover is unframed and the
slot number is 0 (the anchor, whatever ``slot_reframe`` says). An unframed
handover ignores other slots. A framed handover that takes a slot out of
sequence, or any slot with ``slot_reframe`` set, drops it, becomes unframed,
and raises ``adc_resync`` in cycle T + 1 if run is set. So every reframe
during a run gives exactly one ``adc_resync``, in cycle T + 1 of the new
framing's first slot 0, and frame 0 of the restarted run is the next slot 0,
one frame later. A restart makes the handover
unframed, and a slot taken in the restart cycle is dropped. The reset value of
the handover is unframed, and in its first cycle after reset it raises
``adc_resync`` if run is set, because that reset can only be an ADC reset
during a run.

=================  ============  ==========================================================
Signal             Cycle         Value
=================  ============  ==========================================================
``frame_time``     T + 1 on      ``now`` in cycle T, for every accepted slot 0
``frame_strobe``   T + 1         one cycle, for every accepted slot 0
``frame_count``    T + 1 on      0 at the anchor, else the previous count plus one
``adc_resync``     T + 1         one cycle
``sample_wake``    T + 1 to      high for a burst (run set at the accept)
                   T + 18
``sample_valid``   T + 3 + j     transfer j = 0 to 15, while run is set
=================  ============  ==========================================================

Transfer j carries line ``j / 2`` of the slot, the high half (bits 23:12) for
even j and the low half for odd j, on channel ``4 x (j / 2) + slot``.
``sample_frame`` is ``frame_count[5:0]`` of the slot's frame. A restart ends a
burst at once, and a stop gates ``sample_valid`` cycle by cycle. So
``sample_wake`` is high two cycles before the first transfer and through the
last, and the region's first gated edge is the one that captures transfer 0.
``adc_framed`` is the framed state, for STATUS bit 12. ``frame_count`` gives
``FRAMES`` and feeds ``sample_timer``.

=========================  ===  =========================================
Port                       Dir  Meaning
=========================  ===  =========================================
``clk``                    in   free core clock
``rst_n``                  in   ``adc_core_rst_n``
``slot_samples[191:0]``    in   held slot register (ADC_DCLK domain)
``slot_number[1:0]``       in   held slot number (ADC_DCLK domain)
``slot_reframe``           in   held reframe mark (ADC_DCLK domain)
``slot_toggle``            in   slot toggle (ADC_DCLK domain)
``now[47:0]``              in   core time from ``tach_timestamp``
``run``                    in   ``cfg_run``
``restart``                in   restart pulse from ``packet_decoder``
``sample_wake``            out  copies' wake, ORed into every group wake
``sample_valid``           out  sample bus
``sample_high``            out  sample bus
``sample_channel[4:0]``    out  sample bus
``sample_data[11:0]``      out  sample bus
``sample_frame[5:0]``      out  sample bus
``frame_strobe``           out  to ``sample_timer``
``frame_time[47:0]``       out  to ``sample_timer``
``frame_count[31:0]``      out  to ``sample_timer`` and ``FRAMES``
``adc_framed``             out  STATUS bit 12
``adc_resync``             out  to ``packet_decoder``
=========================  ===  =========================================

Host FIFO
~~~~~~~~~

``host_receiver`` registers ``HOST_D`` and ``HOST_VLD`` at each HOST_CLK rise.
A registered byte is written at the next rise into one of 16 byte registers,
unless the write side is not ready or the FIFO is full. Ready is the core
side's ``read_ready`` flag through a ``sync_2ff``. ``read_ready`` is a core
register that is 0 in reset and 1 from the first core rise after it, so a byte
is taken only when both sides are out of reset. A byte at a full FIFO is
dropped and inverts ``overflow_toggle``. Full compares the 5-bit Gray write
pointer with the synchronized Gray read pointer.

``host_fifo_read`` synchronizes the Gray write pointer and the overflow toggle.
A byte is available while the read pointer differs from the synchronized write
pointer. It is read through the mux in ``host_receiver``, addressed by the
read pointer, so the spine carries 8 data bits, the two 5-bit pointers, ready
and the overflow toggle. The storage bits read are written at least two HOST_CLK
rises before the synchronized pointer shows them. ``overflow_pulse`` is one
cycle for each dropped byte, three core cycles after the drop.

=======================  ===  ================================================
``host_receiver``        Dir  Meaning
=======================  ===  ================================================
``clk``                  in   ``host_clk`` from ``clock_reset``
``rst_n``                in   ``host_rst_n``
``host_d[7:0]``          in   ``HOST_D`` pads
``host_vld``             in   ``HOST_VLD`` pad
``read_pointer[4:0]``    in   Gray read pointer (core domain)
``read_ready``           in   core side out of reset (core domain)
``write_pointer[4:0]``   out  Gray write pointer
``read_data[7:0]``       out  byte at the read pointer
``overflow_toggle``      out  inverted for each dropped byte
=======================  ===  ================================================

=======================  ===  ================================================
``host_fifo_read``       Dir  Meaning
=======================  ===  ================================================
``clk``                  in   free core clock
``rst_n``                in   ``core_rst_n``
``write_pointer[4:0]``   in   from ``host_receiver``
``read_data[7:0]``       in   from ``host_receiver``
``overflow_toggle``      in   from ``host_receiver``
``pop``                  in   from ``packet_decoder``, ignored when empty
``read_pointer[4:0]``    out  Gray read pointer
``read_ready``           out  1 from the first cycle after reset
``byte_valid``           out  a byte is available
``byte_data[7:0]``       out  the byte
``overflow_pulse``       out  one cycle per dropped byte
=======================  ===  ================================================

Packet decoder
~~~~~~~~~~~~~~

The decoder pops at most one byte per cycle. The first byte of a packet is
held in a header register, and the opcode and the number of bytes that follow
are decoded from that register rather than from ``byte_data``, which arrives
late in the cycle from the FIFO storage at the north edge. The following bytes
are shifted into an 80-bit payload register. In the cycle after the last byte
(EXECUTE) the packet takes effect. A register write lands at the end of that
cycle. The refusal rules are those of the interface document. ``busy`` is
``cfg_run | queue_busy | results_pending``, a combination of registers. An
unknown first byte is dropped in the cycle after its pop, in which STATUS bit 6
is set and no byte is popped, so the next byte is popped two cycles after it at
the earliest.

A start is slower than other writes, because the copies and the solver sit
behind gates that open two edges after their wake rises, and ``restart`` and
the first cycles of run must reach them. An accepted start therefore raises
``start_wake`` for two cycles, and only then sets ``cfg_run`` and pulses
``restart`` together. The top ORs ``start_wake`` into the wakes of the four
copies and of the solver. Let cycle L be the cycle in which the decoder pops
the packet's last byte.

=====================  ==========  ===============================================
Signal                 Cycle       Value
=====================  ==========  ===============================================
EXECUTE                L + 1       the start is accepted or refused
written register       L + 2 on    new value, for every write but a start
``start_wake``         L + 2,      1, for an accepted start only
                       L + 3
``cfg_run``            L + 4 on    1 after an accepted start
``restart``            L + 4       one cycle, for an accepted start
=====================  ==========  ===============================================

So a start's ``cfg_run`` and ``restart`` come two cycles after the cycle in
which any other write's value appears, and a stop's ``cfg_run`` falls in
L + 2 like any other write. No other packet can execute between a start's
EXECUTE and its ``restart``, since the shortest packet needs two more pops and
an EXECUTE. An ``adc_resync`` gives ``restart`` one cycle later, in cycle
T + 2 of the handover's table. It needs no wake of its own, because the
handover raises it only while ``cfg_run`` is 1, which keeps the copies' and the
solver's gates open. A stop executed in the same cycle can close them before
the restart arrives, and the copies may then miss it, which is harmless since
every start restarts them again. A start and a resync together give one pulse.

Coefficient accesses and read-backs use the regions' gated clocks, so the
decoder raises ``coef_wake`` or ``readback_wake`` for two cycles before it
raises the request, and holds both until the accept. A COEF_READ keeps
``coef_wake`` until ``coef_read_valid``, then sends the word as a read-back. A
READ snapshots the register in EXECUTE, so it returns the value after every
earlier packet. No byte is popped while a packet is served.

A CONTROL write with bit 1 or bit 2 raises ``adc_reset_request`` or
``datapath_reset_request`` for exactly 32 cycles from the cycle after EXECUTE.
During a datapath reset and for 4 cycles after the request falls, by which time
``datapath_rst_n`` has been released, no byte is popped. An
``overflow_pulse`` abandons the packet being collected (or, if a packet is
being served, lets it finish) and then pops and drops bytes until the FIFO is
empty. STATUS bits 11:8 are set on a rising edge of ``copy_overrun``.

The registers and their reset values are in the interface document. They are
reset by ``core_rst_n`` only, so the ADC and datapath resets keep the
configuration.

=============================  ===  ===================================================
Port                           Dir  Meaning
=============================  ===  ===================================================
``clk``, ``rst_n``             in   free core clock, ``core_rst_n``
``byte_valid``,                in   from ``host_fifo_read``
``byte_data[7:0]``,
``overflow_pulse``
``pop``                        out  to ``host_fifo_read``
``queue_busy``                 in   ``instant_sequencer``
``results_pending``            in   ``output_link``
``tach_loss``                  in   ``tach_timestamp``
``instant_dropped``            in   ``instant_sequencer``, sets STATUS bit 5
``held``                       in   ``angle_solver``
``copy_overrun[3:0]``          in   each copy's ``status_overrun``
``adc_framed``                 in   ``adc_handover``
``adc_resync``                 in   ``adc_handover``
``dropped_count[31:0]``        in   ``instant_sequencer`` (DROPPED)
``frame_count[31:0]``          in   ``adc_handover`` (FRAMES)
``instant_count[31:0]``        in   ``instant_sequencer`` ``issued_count`` (INSTANTS)
``cfg_run``                    out  run
``cfg_stages[2:0]``            out  STAGES
``cfg_spacing[15:0]``          out  SPACING
``cfg_tach_select[1:0]``       out  TACH_SELECT
``cfg_pulses[15:0]``           out  PULSES
``cfg_adc_latency[15:0]``      out  ADC_LATENCY
``cfg_tach_timeout[31:0]``     out  TACH_TIMEOUT
``cfg_slope_floor[31:0]``      out  SLOPE_FLOOR
``busy``                       out  STATUS bit 0
``start_wake``                 out  two cycles from an accepted start's EXECUTE,
                                    ORed into the copies' and the solver's wakes
``restart``                    out  one cycle: accepted start (after the two
                                    ``start_wake`` cycles) or ``adc_resync``
``adc_reset_request``          out  to ``clock_reset``, 32 cycles
``datapath_reset_request``     out  to ``clock_reset``, 32 cycles
``coef_wake``                  out  ORed into the bank wake
``coef_request``               out  bank ``host_request``, held until accepted
``coef_write``                 out  bank ``host_write``
``coef_address[10:0]``         out  ``{host_sram, host_address[9:0]}``
``coef_write_data[63:0]``      out  bank ``host_write_data``
``coef_accept``                in   bank ``host_accept``
``coef_read_valid``            in   bank ``host_read_valid``
``coef_read_data[63:0]``       in   bank ``host_read_data``
``readback_wake``              out  ORed into the link wake
``readback_request``           out  link ``readback_request``, held until accepted
``readback_kind``              out  0 register, 1 coefficient
``readback_address[10:0]``     out  ``{3'b0, address}`` or ``{sram, address[9:0]}``
``readback_data[63:0]``        out  register value in ``[31:0]``, or the SRAM word
``readback_accept``            in   link ``readback_accept``
=============================  ===  ===================================================

Verification
~~~~~~~~~~~~

``tests/unit/front_end/run.sh`` builds the bench with Verilator, using small
behavioural models of the two kit cells that ``clock_reset`` instantiates, and
runs each case below. Stand-ins answer for the sequencer, bank and link. It
exits non-zero on any mismatch.

==============  =====================================================================
Run             Checks
==============  =====================================================================
``adc``         every transfer against the ADC stream, ``frame_time`` against the
                latency above, ``sample_wake`` two cycles ahead, FRAMES, stop
``stray``       a single stray ``ADC_FS`` changes nothing; a moved frame is taken on
                its repeat with one restart, and transfers are exact after it
``reframe``     the ADC moves its frame with the slot lost being slot 0, 3 and 2
                in turn, one restart each and exact transfers from frame 0 after
                it; a reframe while stopped gives no restart and the next start
                works
``start_wake``  a start, and a start after a stop with every gate closed:
                ``start_wake`` in L + 2 and L + 3, ``cfg_run`` and ``restart`` in
                L + 4
``adc_reset``   ADC reset during a run with ``slot_toggle`` at 1 (R6): both sides
                reset, one restart, frame 0 re-anchored; ``ADC_FS`` in the first
                ADC_DCLK cycle after an ADC reset is taken
``host``        reset values, writes and reads, two writes to one register, range
                and read-only refusals, unknown opcode, COEF_LOAD and COEF_READ,
                refusals while busy, start and stop rules, W1C, sticky sources,
                datapath reset clearing run with a packet held until it ends
``overflow``    FIFO overrun while the decoder waits on the link, flag, recovery
``resets``      RESET_N in mid-traffic, bytes before the link is ready ignored, a
                packet whose first byte is in the first ready HOST_CLK cycle
``clocks``      TX_CLK divider, one wake cycle giving one gated edge, busy holding
                a gate, scan enable, test mode clock and reset bypass
``vectors``     784 transfers against ``model/links.py`` (serializer, receiver and
                handover models) for a stream with a stray ``ADC_FS`` and two moved
                frames, the second losing slot 0
==============  =====================================================================

In every run the bench wires the copies' and the solver's wakes as the top
does and checks that both gated clocks rise at the edge that captures each
``restart`` and at the two edges after it.
