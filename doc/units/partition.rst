Channel group
-------------

A ``channel_group`` copy serves eight local channels. It takes its own
channels from the shared sample bus, decimates them in a half-band chain that
shares one multiplier, writes the decimated rows into two history SRAMs, and
for each instant computes eight 128-tap dot products in ``LANES`` multiply
accumulate lanes. The four copies are identical and run in lockstep because
every timing decision is taken from the shared buses (frame count, instant
start), never from a local start-up state.

==================  ==========================================================
Unit                Work
==================  ==========================================================
``halfband_chain``  sample assembly, two-entry sample buffer, zero to six
                    half-band stages on one lane, state in one 256x64 SRAM
``history_ring``    16-entry write queue, write row, row advance, two 1024x64
                    SRAMs with their pin and output registers
``group_control``   instant tap counter, ring read addresses, lane operand
                    control, coefficient input register, result stream
``mac_lane``        operand registers, 24 x 18 multiply in partial products,
                    49-bit accumulator with rounding, saturation (LANES + 1
                    copies, one of them in the chain)
==================  ==========================================================

Every input of the copy is registered at its pins except ``cfg_group``, which
is tied at the top, and every output comes from a register. A copy takes the
sample bus only while ``cfg_run`` is 1 and ``sample_channel[4:3]`` equals
``cfg_group``, and the local channel is ``sample_channel[2:0]``.

Ports
~~~~~

The ports are those of the specification's partition port table, with these
widths and timing.

===========================  =====  =====  =======================================
Port                         Dir    Bits   Timing
===========================  =====  =====  =======================================
``clk``                      in     1      regional gated CORE_CLK
``rst_n``                    in     1      asynchronous assert, synchronous release
``cfg_stages``               in     3      0 to 6, static while busy
``cfg_run``                  in     1      level, sampled with each transfer
``cfg_restart``              in     1      one-cycle pulse, registered at the pin
``cfg_group``                in     2      tied, used directly
``sample_valid``             in     1      registered at the pin
``sample_high``              in     1      registered at the pin
``sample_channel``           in     5      registered at the pin
``sample_data``              in     12     registered at the pin
``sample_frame``             in     6      registered at the pin
``instant_start``            in     1      registered at the pin, cycle 0
``instant_row``              in     9      valid with ``instant_start``
``coef_valid``               in     1      registered at the pin
``coef_data``                in     18     registered at the pin
``result_valid``             out    1      register
``result_data``              out    2      register
``status_row_advance``       out    1      register, one-cycle pulse
``status_overrun``           out    1      register, sticky
``status_busy``              out    1      register
``scan_en``                  in     1      unused in RTL
``scan_test_mode``           in     1      unused in RTL
``scan_in``                  in     2      unused in RTL
``scan_out``                 out    2      tied to 0 in RTL, stitched by the flow
===========================  =====  =====  =======================================

Half-band chain
~~~~~~~~~~~~~~~

Each stage is an 11-tap half-band decimator by two. Its taps are symmetric
pairs ``h1``, ``h3`` and ``h5`` at distances 1, 3 and 5 from the centre, a
centre tap of exactly 0.5 and zeros at even distances. We use a Kaiser window
(beta 3) on the ideal half-band response and quantize to Q1.17 so that the taps
add up to exactly 1, which keeps DC gain at unity.

=======  ===========  ==========
Tap      Q1.17 code   Value
=======  ===========  ==========
``h1``   39749        0.303261
``h3``   -8691        -0.066307
``h5``   1710         0.013046
centre   65536        0.5
=======  ===========  ==========

The gain is 1.0056 at 0.1 of the input rate, and the stopband above 0.4 of the
input rate is below -45 dB. Because the gain exceeds 1, a
full-scale input can overflow, so every stage output is saturated.

Stage ``j`` (1 to S) takes an input on every frame on which stage ``j - 1``
emits (stage 1 on every frame) and emits on the frames whose count modulo
``2^j`` is ``2^j - 1``, taken from ``sample_frame``. Let ``x[n]`` be the
stage's input sequence with ``n`` counted from 0 after each restart. A stage
emits at odd ``n`` and computes

``y = round(h5 (x[n] + x[n-10]) + h3 (x[n-2] + x[n-8]) + h1 (x[n-4] + x[n-6]) + x[n-5] / 2)``

with seven products of a 24-bit sample and an 18-bit tap summed in the
accumulator of a ``mac_lane`` and then rounded half up at bit 17 and saturated
to 24 bits, exactly as a lane result. The output of stage S is the decimated
sample that is written into the ring. With S = 0 each assembled sample goes
straight into the write queue.

State layout
~~~~~~~~~~~~

Each channel and stage keeps its last ten inputs in five words of the 256x64
state SRAM, as a ring of ten slots with a write pointer ``p`` (0 to 9) shared
by the eight channels of a stage. Slot ``s`` is word
``32 c + 5 (j - 1) + s / 2`` for local channel ``c`` and stage ``j``. An even
slot is in bits [63:32], an odd slot in bits [31:0], each a 24-bit sample
sign-extended to 32 bits and written alone by bit mask. This uses 240 of the
256 words. The input ``x[n]`` goes into slot ``p``, and ``p`` then advances
after local channel 7 has been written, so ``p`` equals ``n`` modulo 10.

At an emitting input ``n`` is odd, so slot ``(p - a) mod 10`` holds
``x[n - a]`` and every odd slot holds an even distance. We therefore read the
five words for their odd halves and read the word of ``x[n-5]`` a second time
for its even half:

=============  ==========================  ===================
Read           Half                        Tap
=============  ==========================  ===================
word 0 to 4    odd slot, distance ``a``    ``h5`` for a = 0 (that is, 10),
                                           ``h3`` for 2 and 8, ``h1`` for 4 and 6
word of n-5    even slot                   centre
new sample     from the write register     ``h5``
=============  ==========================  ===================

One multiplier schedule
~~~~~~~~~~~~~~~~~~~~~~~

The chain processes one channel at a time, stage by stage, in steps of seven
cycles. An emitting step puts six reads and then the write of ``x[n]`` on the
SRAM pins in seven consecutive cycles. The lane gets one operand per cycle,
three cycles after the access that feeds it, and the step's output is ready as
a saturated 24-bit value 13 cycles after the step began. The next stage's step
starts seven cycles after this one, and its write of that value, six cycles
into the step, is the first use, so the value arrives just in time. A step that
does not emit only writes. At stage 1 it takes one cycle, and at a higher
stage it still lasts seven cycles because its input comes from the step
before. A channel stops at the first stage that does not emit.

The worst case is a frame whose count modulo 64 is 63 with S = 6, when every
stage of every channel emits: 42 cycles a channel. The handover delivers the
two channels of one slot about 122 core cycles after the previous slot (32
ADC_DCLK periods), and two channels take 84 cycles, so the chain is idle again
before the next slot and the two-entry sample buffer never overflows at the
specified ADC rate. At S = 6 the chain is busy for 336 cycles of a 488-cycle
frame at worst and for about 86 on average.

History ring
~~~~~~~~~~~~

Each copy has two 1024x64 ring SRAMs, A and B. Word ``512 g + row`` of SRAM A
holds local channels ``4g`` (bits [63:32]) and ``4g + 1`` (bits [31:0]), and
the same word of SRAM B holds ``4g + 2`` and ``4g + 3``. A sample is stored
sign-extended to 32 bits and written alone by bit mask, so a write never
disturbs its neighbour. One read of both SRAMs gives four channels at one row.
The row is the decimated row count modulo 512.

Outputs of the chain enter a 16-entry write queue (local channel and 24-bit
sample). The write row
starts at 0 after a reset or restart and advances after local channel 7 of a
row is written. ``status_row_advance`` is high for one cycle, the cycle after
that write reaches the SRAM, so the pulse follows the write of every channel of
the row.

The head of the queue is written to its SRAM in any cycle in which no tap read
is requested for that SRAM. With four lanes both SRAMs are read in every tap
cycle, so writes go in the eight free cycles of an instant and between
instants, and at S = 0 about 4.3 samples arrive in an instant of 264 cycles. With
two lanes a pass reads only one SRAM and the other one takes writes. This is
needed because at S = 0 about 8.5 samples arrive in an instant of 520 cycles,
more than its eight free cycles. The unit testbench feeds samples at 1.6 times
the ADC rate during back-to-back instants without an overflow at either lane
count.

A chain output that finds the queue full, or an assembled sample that finds the
sample buffer full, is dropped and sets ``status_overrun``. The flag is cleared
by ``rst_n`` and by ``cfg_restart``. After an overrun the copy's row count may
lag the other copies until the next restart, and the flag is how the top sees
it.

Instant timing in the copy
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which ``instant_start`` is at the pins. The copy
registers the start and ``instant_row`` at edge 0, loads its tap counter at
edge 1, and from then on follows the specification's instant schedule: for tap
``j = 128 q + k`` the ring address of row ``instant_row - k`` is at the ring
SRAM pins in cycle ``j + 3``, ring data and coefficient are registered at edge
``j + 4``, and the lane operands at edge ``j + 5``. Lane ``m`` of pass ``q``
works on local channel ``LANES q + m``. With four lanes a pass reads both SRAMs
at word ``512 q + row - k``. With two lanes pass ``q`` reads SRAM A or B as
``q`` is even or odd, at word ``512 (q / 2) + row - k``, and the other SRAM is
not enabled. The coefficient input register loads only while ``coef_valid`` is
1.

A lane registers two partial products one cycle after its operands (the high
and the low 12 bits of the sample, each times the coefficient) and adds both
into the 49-bit accumulator in the next cycle. The first tap of a pass adds
them to the rounding constant 2^16 instead of the old sum, so the sum is
rounded half up without an adder of its own. The following stage shifts right
by 17 and saturates to 24 bits, so a pass result is ready four cycles after its
last operands, in cycle ``128 q + 136``.

==========================  ======================================
Event                       Cycle (LANES = 4, in brackets LANES = 2)
==========================  ======================================
start registered            1
tap counter running         2 to ``128 PASSES + 1``
ring reads at the pins      3 to ``128 PASSES + 2`` (258, 514)
pass ``q`` result ready     ``128 q + 136``
first ``result_valid``      ``128 PASSES + 9`` (265, 521)
last ``result_valid``       ``128 PASSES + 104`` (360, 616)
==========================  ======================================

The next instant may start in cycle ``INSTANT_CYCLES`` (264 with four lanes)
and not before. Its first pass result is ready in cycle 400 (656), after the
stream has ended, so one result register serves both. An instant counts as
pending from its registered start to its last result bit, and since the next
start may come before that bit, up to two instants can be pending.

Result stream
~~~~~~~~~~~~~

The eight pass results are collected in a 192-bit register, local channel 0 in
the top 24 bits. From the cycle given above, ``result_valid`` is high for 96
cycles and ``result_data`` carries the two top bits of the register, which
shifts left by two each cycle. Local channel 0 comes first, MSB first, with
bits [23:22] in the first cycle and ``result_data[1]`` the more significant
bit. Every copy starts its stream in the same cycle because the timing is fixed
from ``instant_start``.

Busy and the regional clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``status_busy`` is a register loaded every cycle with the OR of the copy's
pending work: a registered sample transfer, a half sample waiting for its low
half, the sample buffer, a chain step or an outstanding chain result, the write
queue, an access held at any SRAM pin, a registered start, a pending instant
(from its registered start to its last result bit) and ``status_row_advance``.
A gate that closes on ``!status_busy`` therefore stops the clock only after
every valid output has been registered low and every SRAM pin register is
idle. The registered start is needed because the tap schedule must not lose a
clock edge once it has begun.

A transfer or start at the pins in cycle ``c`` is registered at edge ``c`` and
raises ``status_busy`` in cycle ``c + 2``. The top's wake for the copy must
therefore keep the clock running for edges ``c``, ``c + 1`` and ``c + 2``, so
wake is high in cycles ``c - 1`` to ``c + 1``. The same applies to
``cfg_restart``. ``cfg_stages`` must not change while the copy is busy or its
clock is stopped. ``cfg_run`` may change at any time, since it only decides
whether a transfer at the pins is taken.

Resets
~~~~~~

``rst_n`` clears every control register of the copy: the valid pin registers,
the sample buffer, the chain sequencer and its stage pointers, the write queue,
the write row, the tap counter, the result register and stream, and the status
flags. Data registers (sample halves, operands, partial products, accumulators
and SRAM output registers) are not reset, and neither are the SRAMs.
``cfg_restart`` clears the sample buffer and a waiting high half, abandons a
chain step in progress, empties the write queue, sets the write row and the
stage pointers to 0, and clears ``status_overrun``. It does not stop an instant
in flight, whose results still stream, so a result frame at the top is never
cut short. The ring SRAMs' read enables load the tap read requests in the cycle
of the registered restart as in any other cycle, and only the pending writes
are dropped, so every tap of that instant reads its own row.

The chain state in the state SRAM is kept, so the first decimated rows after a
restart still depend on samples from before it. In the reference model, with
random old state, this reaches row 4 at S = 1, row 6 at S = 2, row 7 at S = 3
and row 8 at S = 4 to 6, under the 16 rows below which the instant sequencer
discards every instant. The model keeps the chain state across a restart in the
same way and assumes that the restart comes while the chain is idle, as it does
after a start from idle or an ADC resynchronization.

Size and timing estimate
~~~~~~~~~~~~~~~~~~~~~~~~

A first synthesis reads the package and the partition's files with Yosys
(``read_slang``), keeps the three SRAMs as black boxes, maps multipliers with
Booth encoding and adders with Kogge-Stone carry trees as the flow does, and
maps to the kit's slow-corner library with ABC at a 10 ns target. Without
scan, clock tree, hold repair or buffering these are estimates.

=====  =======  ===========  ===============  =================
LANES  Cells    Flip-flops   Cell area (um2)  Generic cells
=====  =======  ===========  ===============  =================
4      18,591   2,002        275,798          19,727
2      13,107   1,693        202,963          13,032
=====  =======  ===========  ===============  =================

The last column is Yosys' own gate count from ``synth`` without the kit. Each
lane costs about 2,740 cells, so four lanes come to about 9% above the
planned 17,000 cells and two lanes to about 23% below it. Four lanes are the
nearer choice and are what the package sets. The hold repair that the SRAM
inputs need (about 420 delay cells a copy) comes on top.

OpenSTA on the four-lane netlist at the slow corner, after OpenROAD's buffering
and sizing without placement or wire load, meets the 10 ns period with 0.3 ns
uncertainty and at least 1.2 ns of slack on every path. The longest paths are
the partial-product multiplies in the lanes, which start at the operand
registers and fan out through the Booth encoders, so they are the first to
watch after placement.

Reference model
~~~~~~~~~~~~~~~

The Python reference model of the partition is bit-accurate for the chain, the
rings and the lanes.

=====================================  =============================================
Call                                   Result
=====================================  =============================================
``ChannelGroupModel(stages)``          one copy at S stages, chain state and ring
                                       contents at zero
``frame(index, count, samples)``       takes a frame (caller's index, frame count
                                       since restart, eight local 24-bit samples)
                                       and returns the row it completes or None
``restart()``                          row count and stage pointers to 0, chain
                                       state and ring contents kept
``rows``, ``row_frames``               values of every row since the restart
                                       (by row, then local channel), and the frame
                                       index on which each was written
``row_position(row)``                  the input frame count that the row
                                       represents, ``(row - 4) 2^S + 4``
``window(row, channel)``               the 128 ring samples an instant at ``row``
                                       reads, newest first
``instant(row, coefficients)``         the eight lane results of an instant
``mac(samples, coefficients)``         one lane result from 128 samples (newest
                                       first) and 128 Q1.17 coefficients
=====================================  =============================================

Unit testbench
~~~~~~~~~~~~~~

The unit testbench drives one copy with stimulus and expected values that the
reference model writes, and checks the rings through the instant results,
since the rings have no read port of their own. Each run feeds frames with the
handover's slot timing (a 16-transfer burst every 122 cycles), issues each
instant as soon as its row is in the ring but no sooner than one instant
length after the previous one, and drives the coefficients of the model's case
in the schedule's cycles. Coefficients are windowed-sinc sets, random sets and
sets of extreme codes, and some sample segments are full-scale, so both the
lanes and the chain saturate. The copy is clocked through a model of its
regional gate, whose enable register loads wake or ``status_busy`` at every
edge, and the bench raises wake only around its own transfers, starts and
restarts. The gate is closed for most of every run.

The bench checks each result stream bit by bit, its first cycle and its length
of 96 cycles, the number of rows written, ``status_overrun``, that
``result_valid`` and ``status_row_advance`` are never high while
``status_busy`` is low or the gate is closed, and that ``scan_out`` is low. Every register and SRAM
word starts random. The case generator follows which ring rows still depend on
the SRAMs' power-up contents, through the chain state or because the ring word
was never written, and gives those taps a zero coefficient, so each case passes
from any initial state and checks every tap it can.

=========================  ==========================================================
Run                        Content
=========================  ==========================================================
``s0``                     S = 0, 600 rows across the ring's wrap, three frames
                           sent with ``cfg_run`` low, other groups' channels on
                           the bus
``s2``                     S = 2, 175 rows
``s6``                     S = 6, 40 rows with an instant on every row from row 2,
                           then a flood of slots every 20 cycles that must set
                           ``status_overrun``, and a restart that must clear it
``pressure``               S = 0, samples at 1.6 times the ADC rate during 324
                           back-to-back instants, no overrun allowed
``restart``                S = 2, a restart mid-run, then instants on the first
                           rows, whose windows reach into the old run's rows
``flight``                 S = 0, 551 instants each with a restart at the pins
                           1 to 551 cycles after its ``instant_start``, which
                           must leave every result as without the restart
=========================  ==========================================================

The runner builds the testbench with Verilator and runs every case from a
random start. It then checks in Icarus, with four-state values and unknown
data inputs, that no output of the copy is unknown during or after reset. It
exits non-zero on any mismatch. ``LANES=2`` builds both against a copy of the
package with two lanes.

.. code-block:: sh

   tests/unit/partition/run.sh
   LANES=2 tests/unit/partition/run.sh
