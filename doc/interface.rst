Tuberose-OTR interface
======================

The chip takes eight TDM serial ADC lines and four tachometer inputs, is
configured over a byte-wide host link, and sends results and read-back words on
a 16-bit source-synchronous output link. Every pin is a pad of the kit's I/O
library. This document gives what the board and the host see. Internal timing
is in the specification.

Pins
----

=================  =====  ======  ===========  =========================================
Pin                Dir    Edge    Clock        Budget at the pin
=================  =====  ======  ===========  =========================================
``ADC_DCLK``       in     west    (clock)      26.2144 MHz, forwarded by the ADCs
``ADC_D[7:0]``     in     west    ADC_DCLK     changes 2.0 ns to 17.0 ns after the rise,
                                               stable otherwise
``ADC_FS``         in     west    ADC_DCLK     changes 2.0 ns to 17.0 ns after the rise,
                                               stable otherwise
``HOST_CLK``       in     north   (clock)      50 MHz, forwarded by the host
``HOST_D[7:0]``    in     north   HOST_CLK     changes 2.0 ns to 9.0 ns after the rise,
                                               stable otherwise
``HOST_VLD``       in     north   HOST_CLK     changes 2.0 ns to 9.0 ns after the rise,
                                               stable otherwise
``TX_CLK``         out    east    (clock)      CORE_CLK divided by two, 50 MHz
``TX_D[15:0]``     out    east    TX_CLK       stable from 8.0 ns before to 1.0 ns after
                                               the rise, changes at the fall, 10 pF
``TX_VLD``         out    east    TX_CLK       as ``TX_D``
``CORE_CLK``       in     south   (clock)      100 MHz
``SCAN_CLK``       in     south   (clock)      25 MHz, scan only
``TACH[3:0]``      in     south   none         asynchronous
``RESET_N``        in     south   none         asynchronous, active low
``SCAN_EN``        in     south   none         static in functional mode
``TEST_MODE``      in     south   none         0 in functional mode
=================  =====  ======  ===========  =========================================

In scan shift (``TEST_MODE`` = 1, ``SCAN_EN`` = 1) every clock root takes
``SCAN_CLK``, every clock gate is open, eight chains enter on ``HOST_D[7:0]``
and leave on ``TX_D[7:0]`` with 16 ns budgets against ``SCAN_CLK``, and
``RESET_N`` drives every internal reset directly. ``TX_D[15:8]``, ``TX_VLD``
and ``TX_CLK`` keep defined levels. ``TEST_MODE`` must be 0 in functional use.
In capture (``TEST_MODE`` = 1, ``SCAN_EN`` = 0) every root still takes
``SCAN_CLK`` and every register takes its functional input, so the ADC receiver
samples ``ADC_FS`` and ``ADC_D`` at the rises of ``SCAN_CLK``.

ADC lines
---------

Each line ``ADC_D[l]`` carries a frame of 128 bits, four slots of 32 bits, one
bit per ``ADC_DCLK`` rise. A slot carries a 24-bit two's complement sample MSB
first in its first 24 bits. The last 8 bits of every slot are ignored. Slot
``s`` of line ``l`` is channel ``4l + s``, so channel 0 is the first slot of
``ADC_D[0]`` and channel 31 the last slot of ``ADC_D[7]``.

``ADC_FS`` is high for one ``ADC_DCLK`` cycle, in the same cycle as the first
bit (the sample MSB) of slot 0 on every line. All eight lines share the frame.

================================  ===================================================
Event                             Outcome
================================  ===================================================
first ``ADC_FS`` after an ADC     taken: that bit is bit 0 of slot 0
domain reset
``ADC_FS`` on the frame boundary  keeps the framing
no ``ADC_FS`` on a boundary       framing continues from the bit count
``ADC_FS`` off the boundary       ignored, unless ``ADC_FS`` is high again exactly
                                  128 cycles later, which is then taken as bit 0 of
                                  slot 0 (reframe); the slot in progress is lost
================================  ===================================================

A reframe, or an ADC reset, loses the frame state. The chip then ignores the
ADC stream until the next frame start. If this happens during a run, the chip
restarts the run's rows and instants as a start does (see Resets), so no result
mixes samples from both sides of the gap. Every reframe loses the frame state,
whichever slot of the old framing the new boundary falls in. After a reframe
the first slot 0 of the new framing is dropped, and frame 0 of the restarted
run is the frame after it. After an ADC reset, frame 0 is the first frame of
the new framing. Note that when the ADCs move their
frame, the one frame between the first moved ``ADC_FS`` and its repeat is still
taken with the old framing, so its samples are misaligned. The restart that
follows the repeat discards every row that holds them.

Samples from the ADCs reach the processing only while run is set, from the
first complete frame after a start. Frames are counted (``FRAMES``) from that
frame. The ADC stream may run at any time, including while stopped and during
configuration.

Tach inputs
-----------

``TACH[3:0]`` are asynchronous and are sampled by two-stage synchronizers at
``CORE_CLK``. Each high and low phase must last at least 30 ns. Register
``TACH_SELECT`` chooses the input that drives the solver. The edge that is
timestamped, the timestamp resolution and latency, the tach-loss timeout, the
supported shaft speed, the pulses per revolution and the stage counts, and the
behaviour outside them are given in the solver section of the specification.

Host link
---------

The host sends bytes on ``HOST_D[7:0]`` with ``HOST_VLD`` high, one byte per
``HOST_CLK`` rise. Bytes may be sent back to back. They enter a FIFO of 16
bytes and are decoded in ``CORE_CLK`` cycles, one byte per cycle, which is
faster than the link. The chip gives no back-pressure.

Packets
~~~~~~~

The first byte of a packet holds the opcode in bits [7:4], with bits [3:0]
zero. Multi-byte fields are sent most significant byte first.

=============  ======  =====================================================  =====
Packet         Byte 0  Following bytes                                        Bytes
=============  ======  =====================================================  =====
WRITE          0x10    address, data[31:24], data[23:16], data[15:8],         6
                       data[7:0]
READ           0x20    address                                                2
COEF_LOAD      0x30    ``{5'b0, sram, address[9:8]}``, address[7:0],          11
                       eight data bytes, data[63:56] first
COEF_READ      0x40    ``{5'b0, sram, address[9:8]}``, address[7:0]           3
=============  ======  =====================================================  =====

A first byte that is not one of the four codes is dropped and sets STATUS bit 6,
and the next byte is taken as a first byte. In COEF_LOAD and COEF_READ,
``sram`` 0 selects the SRAM holding taps 0 to 63 and 1 the SRAM holding taps 64
to 127. The word layout is in the coefficient bank section of the
specification. Bits [7:3] of the second byte are ignored.

Packets are executed in arrival order, each when its last byte is decoded. A
packet waits while the one before it is still being served (a READ or
COEF_READ waiting for the output link, or a COEF_LOAD waiting for the bank),
and bytes collect in the FIFO meanwhile.

Host pacing
~~~~~~~~~~~

The host must keep the FIFO from overflowing. Three cases hold the decoder:

=====================================  ============================================
Case                                   Host rule
=====================================  ============================================
READ or COEF_READ                      after it, send at most 16 bytes until its
                                       response has appeared on TX (it can wait up
                                       to about 1.3 us behind a result frame)
WRITE to CONTROL with bit 2 set        send at most 16 bytes in the next 0.5 us
(datapath reset)
COEF_LOAD                              none, it is served within 10 cycles
=====================================  ============================================

When a byte arrives at a full FIFO it is dropped and STATUS bit 4 is set. The
decoder then abandons the packet in progress, discards every byte until the
FIFO runs empty, and takes the next byte as a first byte. Every packet sent
between the last confirmed response and the overflow must be taken as lost.
The host recovers by pausing for 1 us, reading STATUS, clearing bit 4 once busy
has fallen (a STATUS write is refused while busy) and sending those packets
again.

After ``RESET_N`` rises the link accepts bytes once both sides of the FIFO are
out of reset, at most 4 ``HOST_CLK`` cycles plus 4 ``CORE_CLK`` cycles later.
Bytes sent before that are ignored and do not set a flag. The host waits 1 us
after ``RESET_N`` rises before the first packet.

Registers
~~~~~~~~~

Registers are 32 bits wide. Unused bits read 0 and are ignored on write.

=======  ================  ======  =============  ==================================
Address  Name              Access  Reset value    Content
=======  ================  ======  =============  ==================================
0x00     ``CONTROL``       RW      0              bit 0 run, bit 1 ADC reset, bit 2
                                                  datapath reset (bits 1 and 2 are
                                                  pulses and read 0)
0x01     ``STAGES``        RW      0              [2:0] half-band stage count S,
                                                  0 to 6
0x02     ``SPACING``       RW      64             [15:0] instants per revolution
0x03     ``TACH_SELECT``   RW      0              [1:0] tach input
0x04     ``PULSES``        RW      1              [15:0] tach pulses per revolution
0x05     ``ADC_LATENCY``   RW      0              [15:0] ADC latency, core cycles
0x06     ``TACH_TIMEOUT``  RW      100,000,000    [31:0] tach-loss timeout, core
                                                  cycles (1 s)
0x07     ``SLOPE_FLOOR``   RW      0              [31:0] solver slope floor, in the
                                                  solver section's format
0x10     ``STATUS``        R/W1C   0              see below
0x11     ``DROPPED``       R       0              instants dropped
0x12     ``FRAMES``        R       0              number of the latest frame since the
                                                  last restart, 0 for the first. An ADC
                                                  reset clears it at once; otherwise the
                                                  old value stays until that frame
0x13     ``INSTANTS``      R       0              instants issued
0x1F     ``ID``            R       0x7B0E0001     chip identity
=======  ================  ======  =============  ==================================

====  ==============  ======  ==============================================
Bit   Name            Kind    Set when
====  ==============  ======  ==============================================
0     busy            level   run is set, an instant is queued or in flight,
                              or results are not yet sent
1     run             level   acquisition runs
2     tach_loss       level   no edge of the chosen tach for ``TACH_TIMEOUT``
3     refused         sticky  a write, load or read was refused
4     fifo_overflow   sticky  a host byte was dropped at a full FIFO
5     dropped         sticky  an instant was dropped
6     unknown_opcode  sticky  a first byte was not an opcode
7     held            level   the solver is holding an instant
11:8  overrun         sticky  copy 0 to 3 reported a write queue overrun
12    adc_framed      level   the ADC stream is framed since the last
                              restart or ADC reset
====  ==============  ======  ==============================================

Writing STATUS clears every sticky bit written as 1. An overrun bit is set when
its copy's own flag rises. The copy's flag clears at a datapath reset and at
every restart, so a second overrun of that copy before then is not reported
again.

Refusals
~~~~~~~~

A refused packet changes nothing except STATUS bit 3, and sends nothing on TX.

=============================================================  ==========================
Request                                                        Outcome
=============================================================  ==========================
WRITE to any register but CONTROL while busy                   refused
WRITE with run = 1 while run is 0 and busy (start)             refused, run stays 0
COEF_LOAD or COEF_READ while busy                              refused
WRITE to STAGES with a value above 6 (all 32 bits compared)    refused
WRITE to SPACING or PULSES with bits [15:0] zero               refused
WRITE to a read-only or unused address                         refused
WRITE to CONTROL with run = 0 (stop)                           always accepted
WRITE to CONTROL with bit 2 set                                always accepted
WRITE to CONTROL with bit 1 set                                accepted, unless it is
                                                               also a refused start
READ of any address                                            always served, an unused
                                                               address reads 0
=============================================================  ==========================

A WRITE to CONTROL with run = 1 while run is already 1 keeps the run going and
is not a start. A WRITE to CONTROL with bit 2 set clears run, whatever its bit 0
says. With bit 1 set the ADC reset is made, and bit 0 is handled as usual.

Run, stop and the host's wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start (run from 0 to 1) clears the run state of every unit, which is the tach
edge history, the frame count, the instant queue and row counts, the rows of
every copy, and the instant sequence number. It takes effect two core cycles
later than other writes, because the decoder first wakes the copies and the
solver for two cycles. The cycle timing is in the packet decoder part of the
front end section of the specification. Samples are taken from the next ADC
frame start. No instant is issued until four new tach edges and 128 settled
rows exist.

A stop is always accepted. Unissued instants are discarded at once, and only
the instant in flight is finished and sent. Busy falls when its result frame has
left on TX. The host must wait for busy to fall before it sends a start,
configuration write, COEF_LOAD or COEF_READ. It can poll STATUS bit 0, or wait
at least 6 us after the last byte of the stop packet. The bound is the sum of
the following, in core cycles, rounded up:

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
last byte through the FIFO crossing and decoder            8
issue decision to ``instant_start``                        4
taps of the instant in flight (two passes)                 256
MAC pipeline to the first result bit                       10
result streams, collection and TX frame with idle cycles   208
busy registers                                             6
total                                                      492
=========================================================  ======

Output link
-----------

Words leave on ``TX_D[15:0]`` with ``TX_VLD`` high, one word per ``TX_CLK``
cycle. ``TX_D`` and ``TX_VLD`` change at the falling edge of ``TX_CLK``, so
the receiver samples them at the rising edge with half a period of margin on
each side. ``TX_VLD`` is low between frames and responses. ``TX_CLK`` runs
whenever ``RESET_N`` is high.

Result frame
~~~~~~~~~~~~

Each issued instant gives one frame of 49 words:

=====  ================================================================
Word   Content
=====  ================================================================
0      ``{4'hA, sequence[11:0]}``, the instant's number since the last
       restart, from 0, modulo 4096
1-48   the 32 results (channel 0 first) as one 768-bit string, channel
       0's bit 23 first, the most significant bit of each word first
=====  ================================================================

Results are 24-bit two's complement values in the ADC sample's scale.

Read-back responses
~~~~~~~~~~~~~~~~~~~

==============  ==================================  ============================
Request         Word 0                              Following words
==============  ==================================  ============================
READ            ``{4'hC, 4'h0, address[7:0]}``      data[31:16], data[15:0]
COEF_READ       ``{4'hC, 1'b1, sram,                data[63:48], [47:32],
                address[9:0]}``                     [31:16], [15:0]
==============  ==================================  ============================

A READ returns the register's value after every earlier packet has taken
effect. A COEF_READ returns the SRAM word. The response is sent only between
result frames.

Resets
------

All resets are active low and asserted at once, except that a datapath reset
reaches the TX pins at a TX_CLK edge (see below). Each clock domain leaves reset
through its own synchronizer, two of its clock edges after the source rises.
An ADC reset or a datapath reset is held for 32 core cycles.

========================  =======================================  ==============================
Reset                     Clears                                   Keeps
========================  =======================================  ==============================
``RESET_N`` pin           everything: registers to reset values,   coefficient SRAM contents
                          host FIFO, sticky flags, ADC framing,    (undefined after power-up)
                          run, queue, copies, output link
ADC reset (CONTROL        ADC framing and slot register, the core  configuration, run, host
bit 1)                    side's frame state and FRAMES, the       link, sticky flags
                          frame period tracking
datapath reset            run, copies (rows, chain state, rings'   configuration, coefficient
(CONTROL bit 2)           pointers), solver, instant queue,        SRAM contents, ADC framing,
                          DROPPED, INSTANTS, sequence number,      FRAMES, host link, sticky
                          output link (a frame in progress is      flags
                          cut, ``TX_VLD`` falls at the next
                          falling edge of ``TX_CLK``)
========================  =======================================  ==============================

An ADC reset during a run restarts the run's rows and instants as a start does,
and the rows begin again at the first frame after the ADC side is framed
again. Run stays 1 and the configuration is kept. A restart, by a start or by
this resynchronization, also clears ``DROPPED``, ``INSTANTS``, the sequence
number and the tach edge history, and ``FRAMES`` counts from 0 again at the
first frame after it.

``RESET_N`` may be low for any time. ``ADC_DCLK`` and ``HOST_CLK`` need not run
during reset, but a domain whose clock is stopped stays in reset until two of
its clock edges have passed.

No port accepts a transfer while the logic behind it is in reset. The host link
ignores ``HOST_VLD`` until both FIFO sides are out of reset. During a datapath
reset and for 4 core cycles after it, the decoder holds the next packet in the
FIFO and serves it once the reset has ended. ``TX_VLD`` and ``TX_D`` go low at
once when ``RESET_N`` falls. A datapath reset clears them at the next falling
edge of ``TX_CLK``, like any other change of the TX pins, and they stay low
while it lasts. A frame cut by a datapath reset appears as a burst shorter than
49 words, which the receiver discards. A read-back response that the output
link has taken over is kept through a datapath reset. If the host has taken
the response's last word at a ``TX_CLK`` rise, the response is complete and is
not sent again. If ``TX_VLD`` fell before its last word, the response is sent
again, whole, once the reset has ended. The ADC lines are ignored during an ADC
reset and until the next ``ADC_FS``.

Requests that meet
------------------

=============================================  ==================================================
Requests                                       Outcome
=============================================  ==================================================
result frame and read-back response on TX      Never interleaved. A response waits while a frame
                                               is complete or on TX. A response requested while
                                               results are still being collected goes out first,
                                               and the frame follows it. At least one idle
                                               TX_CLK cycle separates any two.
ring writes and MAC reads in a copy            Not visible at the pins. Samples are written in
                                               the free cycles of each instant, and an instant
                                               is issued only when every row it reads is written
                                               in every copy.
COEF_LOAD or COEF_READ and an instant          Cannot meet. Both are refused while busy, and busy
                                               covers every queued or running instant.
two writes to one register                     Executed in arrival order. The later value stays.
WRITE and READ of one register                 Executed in arrival order.
write while busy                               Refused and flagged (see Refusals).
start and ADC reframe in one cycle             One restart.
stop and an instant issue in one cycle         The issued instant is finished and sent.
restart and an instant issue in one cycle      The instant is either cancelled, or finished and
                                               sent with its number of the old run. The new
                                               run's frames number from 0, and ``INSTANTS``
                                               counts only the new run's instants.
READ or COEF_READ, then a datapath reset       Executed in arrival order. The response comes
                                               once the reset has ended (see Resets).
=============================================  ==================================================
