Top datapath
------------

Three units at the top turn solved instants into coefficients for the copies
and results into TX words. The instant sequencer holds each solved instant until
every copy has written the rows its window needs, then starts it in all four
copies at once. The coefficient bank reads the prototype filter for that
instant's phase and fraction and broadcasts one interpolated coefficient per
cycle. The output link gathers the copies' result streams into frames and sends
them, with read-back responses in between, on the TX port.

Prototype filter
~~~~~~~~~~~~~~~~

The interpolating filter is a low-pass prototype of 8192 taps at 64 times the
row rate, read as 64 phases of 128 taps. Tap ``k`` of phase ``p`` is prototype
index ``64k + p``, so an instant whose position lies ``(p + f/1024)/64`` of a
row after a row boundary uses phase ``p`` interpolated by ``f`` towards phase
``p + 1``. The reference model designs it as a windowed sinc with its cutoff at
0.45 of the row rate and a Kaiser window (beta 8), symmetric about index
4095.5, so every phase sums to 1 within 0.03%. The host loads the quantized
words with ``COEF_LOAD``. The chip holds no default.

Each stored entry is a 16-bit coefficient ``coef(p, k)`` in Q1.15 and a 16-bit
difference ``diff(p, k)`` to the next phase at the same tap, scaled by 2^19.
The model rounds both from the unquantized prototype, so the difference keeps
four more bits than a difference of stored coefficients would.

Because the prototype is symmetric, only phases 0 to 31 are stored. Phase ``p``
at ``f`` and tap ``k`` equals phase ``62 - p`` at ``1 - f`` and tap ``127 - k``.
Phase 63 has no stored partner and interpolates towards phase 0 of the next tap,
which is ``coef(0, k + 1)``, with ``coef(0, 128) = 0``. The broadcast
coefficient, Q1.17 in 18 bits, is:

===========  ======================================================================
Phase        c(p, f, k), saturated to 18 bits
===========  ======================================================================
0 to 31      ``coef(p,k)<<2 + round(f * diff(p,k) >> 12)``
32 to 62     ``coef(62-p,127-k)<<2 + round((1024-f) * diff(62-p,127-k) >> 12)``
63           ``coef(0,127-k)<<2 + round(f * (coef(0,k+1) - coef(0,127-k)) >> 8)``
===========  ======================================================================

Rounding adds half and shifts right arithmetically. For phase 63 the bank
computes ``((1024-f) * coef(0,127-k) + f * coef(0,k+1)) * 16 + 2048 >> 12``,
which is the same value exactly and needs no subtraction in front of a
multiplier.

Bank map
~~~~~~~~

SRAM A holds taps 0 to 63 and SRAM B taps 64 to 127 of every stored phase.
Entry ``(p, k)`` is in word ``32p + (k mod 64)/2`` of its SRAM, in bits
``[63:32]`` for even ``k`` and ``[31:0]`` for odd ``k``, as
``{coef[15:0], diff[15:0]}``. For phase 63, taps ``127 - k`` and ``k + 1`` lie
in different SRAMs, except at ``k = 63`` where both are tap 64 in SRAM B, and
at ``k = 127`` where tap 128 reads as zero. Both SRAMs are therefore read in
every tap cycle, each with its own address, and the output stage picks the
entries.

Coefficient pipeline
~~~~~~~~~~~~~~~~~~~~

The sequencer gives the bank ``issue_valid`` with the phase and fraction in
cycle -1. The bank puts tap 0's addresses at the SRAM pins in cycle 0, the cycle
in which ``instant_start`` is at the copies, and then one tap per cycle for
``PASSES x 128 = 256`` cycles (taps 0 to 127 twice).

=========  ==========================================================  =========
Cycle      Bank step for tap ``j``                                     Register
=========  ==========================================================  =========
j          addresses and enables at both SRAM pins                     pin
j + 1      SRAM outputs, registered beside the pins with no logic      output
j + 2      entry select, ``f`` or ``1024 - f`` times the difference,   product
           and for phase 63 the second product
j + 3      add, round, saturate                                        broadcast
j + 4      ``coef_valid`` and ``coef_data`` at the copies' pins        (copies)
=========  ==========================================================  =========

So a coefficient leaves the broadcast register four cycles after its address
and reaches the lane operand registers in the sixth cycle, in step with the
ring reads. ``coef_valid`` is high for exactly 256 cycles, from cycle 4, and
``coef_data`` is zero while it is low. The second multiplier works only on
phase 63. We keep it because a subtraction in front of the one multiplier would
not fit the cycle after the SRAM output register at the slow corner.

Host access to the bank
~~~~~~~~~~~~~~~~~~~~~~~

The packet decoder loads or reads one 64-bit word at a time, and only while the
datapath is idle. It holds ``host_request`` with the word's SRAM, address,
write flag and data until ``host_accept`` is high for one cycle, and then drops
the request. The bank accepts a request only while no instant is being read and
``issue_valid`` is low, so an issue in the same cycle wins and the request
waits. A write is done when ``host_accept`` is seen. A read returns
``host_read_valid`` for one cycle with ``host_read_data`` three cycles after
``host_accept``. A new request is accepted no earlier than four cycles after
the previous accept.

Instant queue
~~~~~~~~~~~~~

The queue holds 128 instants of 26 bits: the stored row (10 bits), the phase
and the fraction. Each entry has its own clock gate on ``solver_clk``, the
solver's regional clock, so the storage registers load without enable muxes.
The read and write pointers, the head entry register, the row counts and all
decisions run on the free clock.

The sequencer registers the solver's outputs before it checks them, so the
wide row checks start from its own flops. The arrival flag loads
``solved_valid`` with run set and no restart on the free clock. The row, phase
and fraction load on ``solver_clk``, which has an edge at the end of the cycle
with ``solved_valid`` because the solver must register its valid low. The entry
is written at the end of the next cycle. ``solver_clk`` has that edge too,
because the solver's busy is still high in the cycle with ``solved_valid`` and
the gate's enable register follows busy one edge later.

A slot is written whenever the queue has room, and only a push advances the
write pointer, so the wide checks below stay off the gate enables. An entry's
enable is the arrival (the arrival flag and run, without restart) and not full,
ANDed with the decode of the write pointer. The arrival flag, the pointer
decode and the full compare come from registers, and run and restart pass three
gates before the latch of the clock gate.

The sequencer counts the rows that every copy has written since the last
restart. Each copy's ``row_advance`` pulse adds to a three-bit count of rows
that copy is ahead, and the common count ``rows`` steps when every copy has a
row in hand. The newest row in every ring is ``rows - 1``. The pulses of the
cycle after a restart are not counted (see Stop and restart).

An arriving instant is checked in the cycle after ``solved_valid``, against
the row count of that cycle, in this order, with ``lag = rows - 1 - solved_row``
taken as a signed 20-bit value:

=================================================  ==================  ========
Condition                                          Action              Counted
=================================================  ==================  ========
fewer than 1024 rows since restart and             discarded           no
``solved_row < 143`` (oldest tap row below 16)
``lag > 376`` (window already overwritten)         dropped             yes
``lag < -256`` (too far ahead to store)            dropped             yes
queue full                                         dropped             yes
otherwise                                          stored              no
=================================================  ==================  ========

The limit 376 is 512 - 128 - 8, which leaves eight rows for writes during the
wait at the head and during the instant.

Each drop decision is registered and added to ``dropped_count`` one cycle
later, so the wide checks and the 32-bit increment lie in different cycles.
``instant_dropped`` is high in the cycle in which the new count appears.

===================================================  =========
Event                                                Cycle
===================================================  =========
``solved_valid``                                     a
checks, entry written, write pointer advanced        a + 1
``queue_busy`` high for a stored instant             a + 2
earliest decision                                    a + 3
earliest ``instant_start``                           a + 7
``instant_dropped`` and new count, drop at arrival   a + 3
``instant_dropped`` and new count, drop at the head  h + 2
decided in cycle h
===================================================  =========

Issue rule
~~~~~~~~~~

The head entry is copied into a register every cycle, and the decision is
taken from that register one cycle later. With
``distance = (rows - 1 - stored_row) mod 1024``:

* ``distance <= 376``, and 264 cycles have passed since the previous decision:
  the instant is issued.
* ``376 < distance < 768``: the window was overwritten while the instant waited
  in the queue, so it is dropped and counted.
* ``distance >= 768``: the rows are not yet written, so the instant waits.

Ten stored row bits are needed because an instant can be stored up to 256 rows
ahead and can age by up to 70 rows behind a full queue of ready instants
(127 x 264 cycles at S = 0), beyond the 376 rows it may lag when it arrives.
That span is more than 512 rows, so a nine-bit row could mistake an overwritten
window for a future one.

An issue takes four cycles from the decision. The wakes rise in cycle -3,
``issue_valid`` with the phase and fraction is high in cycle -1,
``instant_start`` with ``instant_row`` and ``instant_number`` in cycle 0, and
the wakes stay high to cycle 2. ``instant_number`` is the count of instants
issued since the restart, modulo 4096. It is loaded from ``issued_count`` in
the ``issue_valid`` cycle, and the count steps at the end of that same cycle.

Rate bound
~~~~~~~~~~

An instant waits in the queue from the time it is solved until its newest tap
row is written. That row is 64 rows after the instant's time, and the
half-band chain delays rows by 5 x (2^S - 1) frames, so the wait is
64 x 2^S + 5 x (2^S - 1) frames of 204.8 kHz. The queue holds a sustained rate
of 128 entries over that wait, and the issue rule allows one instant every 264
cycles (378,788 per second).

=====  ==============  =======================
S      Wait (frames)   Highest rate (per s)
=====  ==============  =======================
0      64              378,788 (issue limit)
1      133             197,101
2      271             96,732
3      547             47,924
4      1,099           23,853
5      2,203           11,899
6      4,411           5,943
=====  ==============  =======================

At S = 0 and one instant every 264 cycles the queue holds 31,250 / 264 = 119
entries. An instant beyond the bound finds the queue full and is dropped and
counted.

Stop and restart
~~~~~~~~~~~~~~~~

While run is 0 the queue is emptied every cycle and arrivals are ignored, so a
stop discards every queued instant at once without counting it. An instant
whose ``solved_valid`` or check cycle sees a stop or a restart is discarded in
the same way. An instant
whose decision has been taken is in flight and completes with its results. A
restart empties the queue, zeroes ``rows``, the ahead counts, the issued and
dropped counts, and cancels an issue whose ``issue_valid`` has not yet been
sent. A drop decided in the cycle before a restart is not counted, but its
``instant_dropped`` pulse still comes, one cycle after the restart. An issue
whose ``issue_valid`` is already out completes. It keeps the old run's number
and is counted in the old run, also when the restart comes in the
``issue_valid`` cycle, so the new run's instants number from 0.

The copies register ``cfg_restart`` at their pins and so see a restart one
cycle after the sequencer. A row that a copy finishes just before that is
reported by ``row_advance`` in the cycle after the restart, which is why the
sequencer ignores every ``row_advance`` pulse in that cycle. Counting it would
put the row count one row ahead of the copies for the whole run, and every
instant that waits for its newest row would be issued before that row is
written. The copies' other outputs need no such rule, because the top counts
none of them across a restart. ``queue_busy`` is
high while the queue holds an entry, an issue is being launched, or fewer than
264 cycles have passed since the last decision. The output link's
``results_pending`` covers the instant from ``instant_start`` until its frame is
sent.

Output link
~~~~~~~~~~~

The copies send their 96-cycle result streams in the same cycle. For each copy
the link shifts two bits per cycle into a 16-bit collector and writes each full
word into a 48-word frame buffer at ``12g + w`` (copy ``g``, word ``w``), which
is the order of the TX frame. A frame is ready when all four copies have
written their twelfth word.

Each buffer word, each collector and the read-back holding register sits behind
its own clock gate on ``link_clk``, so none of them needs an enable mux. A
word's enable is the decode of its copy's symbol and word counts, which are
registers, ANDed with that copy's ``result_valid``. A collector's enable is its
copy's ``result_valid`` or the datapath reset, so its symbol count is cleared
in every reset, not only at a falling edge of the reset. The holding register's
enable is ``readback_request`` while the register is free and no accept is out,
one gate after the port.

Each TX word is held for two core cycles in the link's word register. The TX
port registers load ``tx_data`` and ``tx_valid`` from it on the falling edge of
``tx_clk``, so TX_D changes midway between TX_CLK rising edges. Every word
spans exactly one falling edge of ``tx_clk`` whatever the divider's phase, so
the link needs no knowledge of that phase. When a falling edge coincides with
the core edge that replaces the word, the TX register must take the old word,
which is a same-edge hold check for the flow to repair.

The TX port registers are reset asynchronously by ``core_rst_n`` only, so
``TX_VLD`` is low while ``RESET_N`` is low. The datapath reset clears them
synchronously. While ``rst_n`` is low they load zero at each falling edge of
``tx_clk``, so after the datapath reset asserts, ``TX_VLD`` and ``TX_D`` fall
at the next falling edge, at most two core cycles later, and never between
edges. A frame cut this way ends with a short burst that the receiver must
discard.

======================  ==================================================
Packet                  Words
======================  ==================================================
result frame            ``{4'hA, instant_number[11:0]}``, then 48 words of the
                        768-bit string of channels 0 to 31, channel 0's
                        bit 23 first
register read           ``{4'hC, 4'h0, address[7:0]}``, data[31:16], data[15:0]
coefficient read        ``{4'hC, 1'b1, address[10:0]}``, data[63:48] to [15:0]
======================  ==================================================

The sequence number of each frame comes from ``instant_number``, which the link
stores in a two-entry list at ``instant_start`` and takes at the first result
bit. Two entries suffice because instant n + 2 starts at least 528 cycles after
instant n, by which time instant n's results have begun.

Read-back
~~~~~~~~~

The packet decoder holds ``readback_request`` with the kind (0 register, 1
coefficient), the address and the data until ``readback_accept`` is high for one
cycle. The link accepts whenever its response register is free, which is one
core cycle after the TX port registers have taken the previous response's last
word. A response is sent only
while no frame is complete or being sent, and a complete frame goes first when
both are waiting. A read that meets a frame therefore waits until the frame
ends. A read during result collection goes out at once, ahead of the frame. Two
idle cycles follow every frame and response, so TX_VLD is low for at least one
TX_CLK period between packets.

The holding register, ``readback_accept`` and ``link_busy`` are reset by
``core_rst_n`` only. The decoder serves the next packet as soon as it has seen
the accept, so a datapath reset that follows at once (READ of ID, then WRITE
CONTROL = 4) must not lose the held response. The reset returns the sender to
idle and cuts a frame or response on TX. The register is freed by
``response_sent``, which the TX port registers load beside ``tx_data`` from the
sender's flag for a response's last word, so a response counts as sent exactly
when its last word is taken at the pins, whichever cycle of the word's slot the
falling edge of ``tx_clk`` falls in. A reset after that edge leaves the response
sent. A reset before it cuts the response, which is then sent again whole once
the reset has ended. ``link_busy`` stays high while the response is held, so
the link's clock runs through the reset.

Frame timing
~~~~~~~~~~~~

The buffer holds one frame. Results of one instant arrive in 96 cycles. The
frame starts when the last word is in, at most 12 cycles later if a response
is on the line, and takes 49 words x 2 cycles plus 2 idle cycles. It is
therefore sent by 96 + 12 + 100 = 208 cycles after the first result bit. The
next instant's results begin at least 264 cycles after this one's and write
their first word 8 cycles later, at cycle 272, so the buffer is free again
with 64 cycles to spare. Results cannot arrive faster than TX sends them. If
they did, the new words would overwrite the unsent ones.

Region signals
~~~~~~~~~~~~~~

The sequencer drives every wake of these regions from free-clock registers.
Each wake is high from cycle -3 to cycle 2 of an issue. ``bank_wake`` is also
high one cycle after ``coef_request``, and ``link_wake`` one cycle after
``readback_request``, so the packet decoder's requests open the gates they
need. Each busy flag is a register inside its region and stays high until that
region's valid outputs have been registered low.

=================  ================================================================
Busy               High while
=================  ================================================================
``bank_busy``      an issue or tap read is pending, a coefficient is in the
                   pipeline or valid, or a host access is in progress
``link_busy``      a sequence number is stored, results are being collected, a
                   frame or response is held or being sent, or a word is valid
``queue_busy``     see the stop and restart section (free clock, not a gate flag)
=================  ================================================================

Ports
~~~~~

``instant_sequencer``:

========================  =====  ===============================================
Port                      Dir    Meaning
========================  =====  ===============================================
``clk``                   in     free core clock
``queue_clk``             in     ``solver_clk``, clocks the queue storage
``rst_n``                 in     ``datapath_rst_n``
``scan_en``               in     SCAN_EN, forces the entry clock gates open
``run``, ``restart``      in     run level and one-cycle restart pulse
``solved_valid``          in     one cycle per solved instant, registered here
``solved_row[19:0]``      in     wide row of the newest tap
``solved_phase[5:0]``,    in     phase and fraction
``solved_fraction[9:0]``
``row_advance[3:0]``      in     each copy's ``status_row_advance``
``coef_request``          in     packet decoder's bank request, for ``bank_wake``
``readback_request``      in     packet decoder's read-back request, for ``link_wake``
``issue_valid``           out    cycle -1, to the bank
``issue_phase[5:0]``,     out    valid with ``issue_valid``
``issue_fraction[9:0]``
``instant_start``         out    cycle 0, to every copy and the link
``instant_row[8:0]``      out    ring row of the newest tap, with ``instant_start``
``instant_number[11:0]``  out    issued count modulo 4096, with ``instant_start``
``group_wake``            out    copies' wake (the top ORs in run)
``bank_wake``             out    bank region wake
``link_wake``             out    link region wake
``queue_busy``            out    queue not empty or an instant in flight
``dropped_count[31:0]``   out    dropped instants since restart (DROPPED)
``issued_count[31:0]``    out    issued instants since restart (INSTANTS)
``instant_dropped``       out    one-cycle pulse per cycle with a drop
========================  =====  ===============================================

``coefficient_bank``:

===========================  =====  ============================================
Port                         Dir    Meaning
===========================  =====  ============================================
``clk``                      in     ``bank_clk``
``rst_n``                    in     ``datapath_rst_n``
``issue_valid``,             in     from the sequencer
``issue_phase[5:0]``,
``issue_fraction[9:0]``
``host_request``             in     held until ``host_accept``
``host_write``               in     1 load, 0 read
``host_sram``                in     0 SRAM A, 1 SRAM B
``host_address[9:0]``        in     word address
``host_write_data[63:0]``    in     word to load
``host_accept``              out    one cycle, request taken
``host_read_valid``          out    one cycle, three cycles after ``host_accept``
``host_read_data[63:0]``     out    word read, held until the next read
``coef_valid``               out    256 cycles per instant, from cycle 4
``coef_data[17:0]``          out    Q1.17 coefficient, zero while not valid
``bank_busy``                out    region busy register
===========================  =====  ============================================

``output_link``:

=============================  =====  ==========================================
Port                           Dir    Meaning
=============================  =====  ==========================================
``clk``                        in     ``link_clk``
``tx_clk``                     in     free CORE_CLK / 2 from the divider
``core_rst_n``                 in     chip reset, clears the TX port registers
                                      at once, the read-back holding register
                                      and ``link_busy``
``rst_n``                      in     ``datapath_rst_n``, clears the TX port
                                      registers at their falling ``tx_clk``
                                      edge, and the rest of the link
``scan_en``                    in     SCAN_EN, forces the link's clock gates open
``instant_start``,             in     from the sequencer
``instant_number[11:0]``
``result_valid[3:0]``          in     each copy's ``result_valid``
``result_data[7:0]``           in     copy ``g`` on bits ``[2g+1:2g]``
``readback_request``           in     held until ``readback_accept``
``readback_kind``              in     0 register read, 1 coefficient read
``readback_address[10:0]``     in     ``{sram, address[9:0]}`` or ``{3'b0, address[7:0]}``
``readback_data[63:0]``        in     register data in ``[31:0]``
``readback_accept``            out    one cycle, request taken
``tx_data[15:0]``,             out    TX port registers, falling edge of
``tx_valid``                          ``tx_clk``
``link_busy``                  out    region busy register
``results_pending``            out    results of an issued instant not yet sent
=============================  =====  ==========================================

Verification
~~~~~~~~~~~~

``tests/unit/datapath/run.sh`` builds three Verilator benches and fails on any
mismatch. Their inputs and expected outputs are written by the reference model
into the datapath cases, and the script also fails when a committed case
differs from what the model writes now. Each bench clocks its unit through a
model of the regional gate (enable register on wake or busy, latch, AND) and
flags any valid output that is high while the gate is closed.

* The bank bench loads the prototype and a random image with extreme entries
  through the host port, reads words back, and checks all 256 coefficients of
  434 instants: every phase at fractions 0, 1023 and one random value, phases
  0, 31, 32, 62 and 63 at fractions 0, 1, 511, 512, 1022 and 1023, and phase
  63 at ten more random fractions, so taps 0 and 127 and the saturation are
  covered. It also checks that ``coef_valid`` starts in cycle 4 and lasts 256
  cycles.
* The sequencer bench replays 74,000 cycles of the model's stimulus and
  compares every ``issue_valid``, ``instant_start``, drop pulse and change of
  ``queue_busy`` cycle by cycle. It covers unsettled rows, the arrival limits
  at lags 376, 377, 500, -256 and -257, a full queue, a stop with 122 instants
  queued, instants that age past the limit at the head, the wrap of the stored
  row, copies that write rows up to three cycles apart, a restart during a
  launch, a restart in the cycle before every copy reports its last row of the
  old run, and a restart in the ``issue_valid`` cycle followed by two instants
  of the new run, numbered 0 and 1. The queue clock has an edge only at the end of a cycle with
  ``solved_valid`` and of the next cycle, the least the solver's busy
  guarantees. The arrival limits are set against the row count in the check
  cycle.
* The link bench sends twelve frames and eleven read-backs, with reads during
  collection (sent first), reads that meet a complete frame (sent after it), a
  coefficient read queued behind a register read, and the receiver's check of
  every word and every TX_VLD gap on the TX_CLK rising edge. It runs once for
  each phase of the divider. It then applies a datapath reset in the middle of
  a frame, 3 ns after a core edge, and checks that ``TX_D`` and ``TX_VLD``
  change only at falling edges of ``tx_clk``, that ``TX_VLD`` is low two core
  cycles into the reset and through it, and that a read-back is sent correctly
  after it. A register read and a coefficient read are then each accepted
  while a frame is on TX and met by a datapath reset, and each response must
  be sent whole after the reset. A register read and a coefficient read on an
  idle link are then met by a datapath reset at each of the 14 core edges that
  follow the accept, in both phases of ``tx_clk``, and each must arrive exactly
  once, whole. ``TX_VLD`` must also be low during
  the chip reset.

The sequencer and link benches use the kit's clock gate model for the queue and
link gates, with ``scan_en`` held low, so the forced-open path of those gates is
not exercised here. ``tests/unit/datapath/synth_check.sh`` synthesizes each unit
alone to the slow-corner cells and prints its cell count.
