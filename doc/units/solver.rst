Angle solver
------------

Three units turn the tach pulses into output instants. ``tach_timestamp`` keeps
the chip's time base ``now`` and stamps the edges of the chosen tach input.
``sample_timer`` follows the ADC frames and gives the anchor of the map from
time to decimated rows. ``angle_solver`` fits a cubic angle(t) through the last
four edges, solves the time of each angle step by Newton iteration, and sends
the step to the instant sequencer as a wide row, a phase and a fraction. The
first two units run on the free core clock, so they see every edge and frame
while acquisition is stopped. The solver runs on ``solver_clk``.

The samples of a time t reach the chip an ADC latency L after t, while the tach
edges arrive at once. ``tach_timestamp`` therefore holds every edge in a queue
and passes it to the solver L + 1 cycles after its stamp, together with a time
base ``solver_now`` of ``now`` - L - 1. The solver works on one step at a time.
Whenever the fit changes or the previous step has gone out, it solves the next
step with the current fit. It then waits until ``solver_now`` has passed the
solved time, and only then maps the time to a row and emits the instant. A new
edge in the meantime refits and solves the step again, so every instant is
computed from the newest fit of the edges up to its time, as with no latency.
The instant then waits in the sequencer's queue until its rows are written, 64
decimated periods whatever the latency, and the cubic is never used more than
about one interval away from its newest edge.

Time base and tach edges
~~~~~~~~~~~~~~~~~~~~~~~~

``now`` counts core cycles from 0 after ``core_rst_n`` is released. In what
follows, "cycle c" is the cycle in which ``now`` equals c.

Each tach pin passes a ``sync_2ff`` and a previous-level register. A rising edge
of the chosen pin (``cfg_tach_select``) is detected in the cycle in which the
synchronized level is first seen high, and its timestamp T is ``now`` in that
cycle. A pin first sampled high by the clock edge that ends cycle T - 2 is
stamped T, so the stamp is two to three cycles after the pin edge. The other
pins are synchronized but ignored.

The stamp enters the edge queue at the end of cycle T. ``solver_now`` is
``now`` - ``cfg_adc_latency`` registered, so it equals T in cycle T + L + 1. In
that cycle the stamp leaves the queue and shifts the history, so in cycle
T + L + 2 ``edge_time[3]`` is T (older edges at indices 2 to 0), ``edge_count``
has counted it and ``edge_strobe`` is high for that one cycle. ``edge_count``
saturates at 7. The queue holds 64 stamps, which covers the longest latency at
the shortest interval of 1,024 cycles. An edge that finds 64 stamps still
waiting at the end of its cycle is discarded. It keeps only the low 17 bits of
a stamp, because a stamp leaves exactly when ``solver_now`` reaches it and the
history takes ``solver_now`` as the whole stamp. In the first L + 1 cycles
after ``core_rst_n`` ``solver_now`` wraps below zero, which no edge can reach.

``tach_loss`` rises in cycle E + ``cfg_timeout`` + 2, where E is the cycle of
the last chosen edge or the last restart, and falls in the cycle after the next
edge. It follows the edges as they arrive, not the queue. A timeout of 0
disables it. The flag is a status only and does not change what the solver
does.

A restart in cycle R empties the queue and clears the history, the count, the
strobe and the quiet counter at the end of cycle R. An edge stamped R or
earlier is discarded.

Frame tracking and the time-to-row map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sample_timer`` anchors at the first frame strobe with ``frame_count`` 0 after
a reset or restart and counts frames itself from there in a 26-bit index, so
the wrap of the handover's count never moves the origin. At frame index n it
measures the period P, a Q10.10 number of core cycles:

* for n = 1, 2, 4 ... 1024, P = (frame_time(n) - frame_time(0)) x 2^(10 - log2 n),
* for every later multiple of 1024, P = frame_time(n) - frame_time(n - 1024).

P saturates at 2^20 - 1, so frame periods above 1024 cycles are out of range.
Every frame becomes the map anchor: ``map_time`` is the frame's ``frame_time``
minus ``cfg_adc_latency``, the time at which its samples were taken, and
``map_frame`` is its index. ``map_valid`` rises with the first period, at frame
1. ``map_early`` is 1 until the index reaches 65,536. All map outputs change
together at the end of the strobe cycle.

The handover registers a frame's stamp and its strobe together, so the strobe
of a frame stamped f is high in cycle f + 1 and its map is in use from cycle
f + 2. A map decision taken in cycle f or earlier therefore still reads the
frame before. Because the stamps are whole cycles, the two anchors can place
the same time up to about one core cycle apart, so this cycle is part of the
rule that the model follows.

Input frame position x corresponds to a time t by x = n + (t - map_time) / P.
Row r of the copies represents input frame position (r - 4) x 2^S + 4, which
takes the chain's group delay of 5 x (2^S - 1) input frames into account. The
fractional row of t is therefore (x - 4) / 2^S + 4.

The filter of an instant is centred half a prototype index after its tap grid.
Tap k of phase p is prototype index 64k + p and the prototype is symmetric
about 4095.5, so an instant sent with row q = ``solved_row`` - 64 + (phase +
fraction / 1024) / 64 filters the input at row q + 1/128. The solver therefore
sends the instant for t at row' = row - 1/128 (512 in the 16 fraction bits of
the position):

=====================  =====================================================
Field                  Value
=====================  =====================================================
``solved_row``         floor(row') + 64, modulo 2^20
``solved_phase``       floor(64 x frac(row'))
``solved_fraction``    the next 10 bits of frac(row')
=====================  =====================================================

Angle units and the cubic fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We count angle in tach intervals. The four fitted edges are at angles 0, 1, 2
and 3, and angle step j lies at 3 + w edges, where w is held as an exact
rational (a Q15.24 number and a residue modulo ``cfg_spacing``). Each step adds
``cfg_pulses / cfg_spacing`` to w, and each new edge subtracts 1. After a
restart the steps are anchored at the newest edge of the first fit (the fourth
edge), which is step 0 with w = 0.

Time is taken relative to the newest edge t3 in units of 2^k cycles, where k
is the bit length of the last interval h3, so that h3 / 2^k lies in [0.5, 1).
Intervals are normalized to Q.24 by a shift (right shifts drop bits when k >
24). The cubic through the four edges is built from divided differences:

==============  ======================================================
Value           Definition (Q7.24, 32 bits, wrapping)
==============  ======================================================
c1, b, e        2^48 / h3n, 2^48 / h2n, 2^48 / h1n
c2              (c1 - b) x 2^24 / (h3n + h2n)
d2              (b - e) x 2^24 / (h2n + h1n)
c3              (c2 - d2) x 2^24 / (h3n + h2n + h1n)
a1              c1 + c2 h3n + c3 ((h3n + h2n) h3n)
a2              c2 + c3 (2 h3n + h2n)
a3              c3
==============  ======================================================

Every quotient of the fit is floor(n x 2^24 / d) for a numerator n of 0 or
more. A negative numerator is handled in one's complement, which saves an
incrementer on each side: the quotient is -1 - floor((-1 - n) x 2^24 / d).
Every product above and below is the solver's multiply-add, floor(a x b /
2^24) + c wrapped to 32 bits, taken in the order written. The fit is u(z) =
3 + a1 z + a2 z^2 + a3 z^3. A fit is valid only when all three intervals are
below 2^31 cycles, h3 is at least 1,024 cycles, each of h1 and h2 lies
between h3 / 2 and 2 h3, both bounds included and compared exactly (h3 <= 2
h and h <= 2 h3), and ``cfg_pulses`` and ``cfg_spacing`` are not zero. Steps
are held while the fit is not valid.

Solving a step
~~~~~~~~~~~~~~

A step with w of 2 or more is held without solving, and a step with w below -3
(before the oldest fitted edge) is skipped. Otherwise we start at z = w x h3n
and take three Newton iterations. Each evaluates the residual e = u(z) - 3 - w
and the slope u'(z) by Horner's rule, then moves z by e / u'(z) (truncated, 24
fraction bits), clamped to half a time unit. For a negative e, z moves up by
floor((-1 - e) x 2^24 / u'(z)), and the one's complement rule of the fit's
quotients does not apply to this step. A non-positive slope also gives the
clamped step, against the sign of e, and e = 0 leaves z alone. After the
iterations the residual and slope are evaluated once more, and the step is held
when any of these is true:

* z is beyond h3n + h3n / 2, that is more than 1.5 last intervals past the newest edge,
* the slope is not positive, or slope x 2^16 is below ``cfg_slope_floor`` x 2^k,
* the residual exceeds 64 (2^-18 of an interval, with -1 - e for a negative e).

``cfg_slope_floor`` is therefore in units of 2^-40 edges per core cycle. A held
step waits for the next fit. ``held`` rises in the cycle after the first cycle in
which a step is held and ``solver_now`` has reached t3 + h3 + floor(h3 / 2), so
it shows a hold that actually stops an instant that would otherwise be due. Its last high cycle is two cycles after the decision to
refit.

The solved time is t = t3 + z x 2^k with 8 fraction bits (z shifted by k - 16),
and the step becomes due in the first cycle with ``solver_now`` at least
ceil(t), which is ``now`` at least ceil(t) + L + 1. The time resolution is
2^(k - 24) cycles, which is below 1/16 cycle for intervals shorter than 2^20 cycles (10.5 ms).

A new edge normally refits at once, and the step is solved again with the new
fit. When the solver has fallen behind its steps, the refit could place the
step in hand before the oldest fitted edge and skip it. The step is then pushed
out instead of the refit, that is when the fit is valid and w minus the pending
strobe count (``pending``, which saturates at 15) is below -3. A pushed-out step
that is not yet solved is solved with the current fit, and a ready one is
emitted at once if ``map_valid`` is 1, due or not. The refit waits until the step in hand is
no longer pushed out, so every step that the new edge moves before the oldest
fitted edge goes out first, in step order. A held step, or a ready step without
``map_valid``, is never pushed out, and the refit may then skip it as before.
The rule counts the strobes seen up to the decision, and the refit also
consumes a strobe in its capture cycle, one cycle later. A second edge whose
strobe falls in exactly that cycle can therefore still make the refit skip a
step. Inside the supported range no step is skipped this way. With a steady tach
a step goes out (``solved_valid``) at most 466 cycles after it is due, the time
of a refit, a second solve and the emission, or up to 888 cycles when four or
five steps of 189 cycles and the 418 cycles of refit and second solve exceed
the interval. With four steps in an interval of 1,056 to 1,125 cycles (about
1,150 with a few tens of cycles of jitter on the edges) the solver can fall
about three intervals behind and push its steps out, up to about 3.5 intervals
(3,983 cycles) after they are due.

Emitting an instant
~~~~~~~~~~~~~~~~~~~

When a ready step is due or pushed out and ``map_valid`` is 1, the solver
latches the map and computes d = t - ``map_time`` in cycles with 8 fraction
bits. The frame offset
has 22 fraction bits and is floor(d x 2^24 / P), or -1 - floor((-1 - d) x 2^24
/ P) for a negative d, and the row follows the map above. The instant is
dropped without a count when d lies outside -2^24 to 2^24 cycles, or when
``map_early`` is 1 and row' is below 79 (its oldest tap row would be below
16). Either way the step advances. ``solved_valid`` is high for
one cycle with the row, phase and fraction, which hold their values until the
next instant.

A step is mapped once ``solver_now`` has passed its time, so d is never more
than the time since the newest frame arrived, as with no ADC latency.

Decision order and cycle counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver takes one decision in each cycle in which it is idle, in this order:

#. fit, when a strobe has been seen since the last fit, ``edge_count`` is at
   least 4 and the step in hand is not pushed out,
#. solve, when a fit exists and the current step is not yet solved,
#. map and emit, when the step is ready, ``map_valid`` is 1 and it is due or
   pushed out.

A strobe in cycle s is seen from cycle s + 1. The fit reads the history one
cycle after its decision and counts as consumed every strobe up to and
including that cycle. The map is also read one cycle after its decision. From a
decision in cycle c the solver is next idle in:

======================================  ==========================================
Work                                    Next idle cycle
======================================  ==========================================
fit                                     c + 276
solve with Newton iterations            c + 142
solve held or skipped without Newton    c + 2
map and emit                            c + 47, with ``solved_valid`` high in c + 47
======================================  ==========================================

So a step takes 189 cycles from the decision to solve until it is sent. The
reference model reproduces every emitted instant, its cycle, every drop and
every cycle of ``held`` from the edge stamps, the frame strobes and these rules.

Supported range
~~~~~~~~~~~~~~~

========================================  ==========================================
Quantity                                  Supported
========================================  ==========================================
last tach interval                        1,024 to 2^31 - 1 cycles (10.24 us to 21.5 s)
earlier two intervals                     between half and twice the last
shaft speed                               6 x 10^9 / (pulses x interval) rpm within
                                          the interval range
instant rate                              at most one per 264 cycles (datapath)
pulses per revolution                     1 to 65,535
instants per revolution                   1 to 65,535
``cfg_pulses`` / ``cfg_spacing``          below 32,766 pulses per instant
stage count                               0 to 6
ADC latency                               0 to 65,535 cycles
frame period                              below 1,024 cycles
========================================  ==========================================

Outside this range the chip keeps running and stays deterministic. An interval
pattern outside the fit rule holds the steps, with ``held`` set once they are
due, until a valid fit arrives. A tach that stops leaves the step held and sets
``tach_loss`` after the timeout. More than 64 edges within the ADC latency fill
the edge queue, and an edge that finds it full is discarded. Steps that come
faster than one per 189 cycles are sent late, one per 189 cycles. While a new edge waits, the steps that
the refit would skip are pushed out and sent first, and the sequencer drops
and counts the late instants whose window is overwritten. A step is skipped,
two cycles per step, only when it lies more than three intervals before the
newest edge of the fit in hand, which follows a held step, an invalid fit or
a missing map. Intervals above 2^24 cycles lose time resolution as given
above. With interval ratios near the limits of the fit rule, a Newton iterate
far from the edges can wrap the Q7.24 range. The result stays deterministic,
and the hold checks on the final residual, slope and position decide whether
it is sent.

Resets and restart
~~~~~~~~~~~~~~~~~~

=====================  ==============================  ===================================
Event                  Clears                          Keeps
=====================  ==============================  ===================================
``core_rst_n``         ``now``, ``solver_now``, edge
                       queue, history, count,
                       strobe, tach loss
``adc_core_rst_n``     anchor, index, period, map
``datapath_rst_n``     all solver state and outputs
restart                edge queue, history, count,     ``now``, the period register and
                       quiet counter, anchor, map      map values (hidden by
                       valid, solver state and         ``map_valid``), fit registers
                       outputs
``run`` low            solver state and outputs        tach and frame tracking
=====================  ==============================  ===================================

The solver clears on ``restart`` or on ``run`` low. Its clock runs while run is
set, and ``solver_busy`` stays high while it holds a fit, pending edges, work in
progress or a valid output, so the solver always receives the edge in which it
sees run low and clears. It is then idle and clean before the next start, whose
restart pulse may come before its first gated edge.

Ports
~~~~~

``tach_timestamp`` (free ``clk``, ``core_rst_n``):

=========================  =====  =====  ==============================================
Port                       Dir    Bits   Meaning
=========================  =====  =====  ==============================================
``clk``, ``rst_n``         in     1      core clock, ``core_rst_n``
``scan_en``                in     1      test enable of the clock gates
``tach``                   in     4      raw tach pins
``cfg_tach_select``        in     2      chosen tach input
``cfg_timeout``            in     32     tach-loss timeout in cycles, 0 disables
``cfg_adc_latency``        in     16     delay of the edges, core cycles
``restart``                in     1      one-cycle pulse
``now``                    out    48     core cycle count
``solver_now``             out    48     ``now`` - ``cfg_adc_latency`` - 1
``edge_time``              out    4x48   packed [3:0][47:0], newest at index 3
``edge_count``             out    3      edges since restart, saturating at 7
``edge_strobe``            out    1      one cycle after each edge leaves the queue
``tach_loss``              out    1      level
=========================  =====  =====  ==============================================

``sample_timer`` (free ``clk``, ``adc_core_rst_n``):

=========================  =====  =====  ==============================================
Port                       Dir    Bits   Meaning
=========================  =====  =====  ==============================================
``clk``, ``rst_n``         in     1      core clock, ``adc_core_rst_n``
``scan_en``                in     1      test enable of the clock gates
``frame_strobe``           in     1      one cycle per frame
``frame_time``             in     48     ``now`` of the cycle before the strobe
``frame_count``            in     32     valid with the strobe, 0 at the anchor
``restart``                in     1      one-cycle pulse
``cfg_stages``             in     3      S, passed on as ``map_stages``
``cfg_adc_latency``        in     16     subtracted from ``map_time``
``map_valid``              out    1      a period is known
``map_early``              out    1      anchor index below 65,536
``map_time``               out    48     anchor frame time minus the ADC latency
``map_frame``              out    26     anchor frame index
``map_period``             out    20     Q10.10 core cycles per frame
``map_stages``             out    3      registered ``cfg_stages``
=========================  =====  =====  ==============================================

``angle_solver`` (``solver_clk``, ``datapath_rst_n``):

=========================  =====  =====  ==============================================
Port                       Dir    Bits   Meaning
=========================  =====  =====  ==============================================
``clk``, ``rst_n``         in     1      ``solver_clk``, ``datapath_rst_n``
``scan_en``                in     1      test enable of the clock gates
``run``, ``restart``       in     1      run register, one-cycle restart pulse
``now``                    in     48     ``solver_now`` from ``tach_timestamp``
``edge_time``              in     4x48   from ``tach_timestamp``
``edge_count``             in     3      from ``tach_timestamp``
``edge_strobe``            in     1      from ``tach_timestamp``
``cfg_spacing``            in     16     instants per revolution
``cfg_pulses``             in     16     tach pulses per revolution
``cfg_slope_floor``        in     32     2^-40 edges per cycle
``map_*``                  in            the six map outputs of ``sample_timer``
``solved_valid``           out    1      one cycle per instant
``solved_row``             out    20     newest tap row since restart, modulo 2^20
``solved_phase``           out    6      phase 0 to 63
``solved_fraction``        out    10     fraction
``held``                   out    1      a due step is held (status bit 7)
``solver_busy``            out    1      register, gate busy for ``solver_clk``
=========================  =====  =====  ==============================================

The configuration inputs must be static while run is set, which the packet
decoder's refusal of writes while busy provides.

Implementation
~~~~~~~~~~~~~~

The solver has one multiply-add (``solver_multiplier``) and one restoring
divider (``solver_divider``), shared by the fit, the Newton iterations and the
map. The multiply-add is signed 32 x 32. Its start register and operand
registers are loaded in the issue cycle, and the low half of b goes straight
into the multiplier's half register then. In the next cycle four 16 x 9 arrays
take the low half of b, one for each half of a and each part of the half of b,
and in the cycle after that the high half. A second stage adds the four
products to the addend or to the low pass in one carry-save tree and keeps the
upper 40 bits of the sum, so the result is valid for exactly one cycle, four
cycles after the issue. Issues are therefore at least two cycles apart. The
divider produces one quotient bit a cycle from a 33-bit remainder, a 32-bit
divisor and 16 further dividend bits followed by zeros, which lets each caller
scale its dividend without a shifter.

The additions of times share one 57-bit adder. Its low 28 bits are added as its
operands are loaded, and that sum and its carry are registered with the upper
operand bits, so the cycle that reads the adder only adds the upper 29 bits.
The map reads its time offset straight from this adder, whose registers stay
unchanged until the divider starts. The interval sums, the numerators and the
Newton update share one 33-bit adder, and the sums that feed only one division
or one product are formed by it in the cycle in which they are used. One right
shifter by k scales the three intervals in place, one per cycle, and serves the
slope floor check. It also shifts z arithmetically by 40 - k for the solved
time, in the last Newton decision, and the solved-time register holds the
result until the time adder loads it. A single comparator checks ``solver_now``
against either the due time or the hold limit. The residue carry of the step
advance is registered every cycle, so the 40-bit step add sees only a carry-in.

The fit's capture reads the edge history straight from ``tach_timestamp``'s
registers, some distance away, so the capture cycle holds no carry chain longer
than 16 bits. It subtracts each pair of edges in 16-bit halves and registers
the borrow out of the lower half, and the next cycle (the borrow state) takes
that borrow from the upper half. For the 2^31 limit the capture also registers
three compares for each interval: bits 31:16 of the later edge below those of
the earlier one, and bits 47:32 of the two edges equal or one apart. An
interval is too long when bit 31 of its settled difference is set, or when
bits 47:32 of the two edges differ by other than the borrow out of bits 31:16.
While bit 31 is clear that borrow is the whole borrow into bit 32, because a
borrow that ripples up from bits 15:0 through equal bits 31:16 leaves bit 31
set. The borrow state is why a fit takes 276 cycles.

Four coefficient registers hold the fit as it proceeds:

========  ===================================================
Register  Contents in turn
========  ===================================================
0         c1, then a1
1         c2, then a2
2         2^48 / h2n, then d2, then 3 c3
3         2^48 / h1n, then c3
========  ===================================================

The kit's flip-flops have no enable. Every group of registers that loads
together therefore sits behind its own clock gate (``clock_gate``), with the
same load condition a hold multiplexer would have used, so no register changes
on a cycle in which it did not change before. The gate enables are decoded
from the state and counters and are sampled at the rising edge. The solver has
22 such gates, the multiply-add three, the divider two, ``sample_timer`` three
and ``tach_timestamp`` 65, one for each entry of the edge queue and one for the
history. Each unit has a ``scan_en`` input that the top
wires to ``SCAN_EN`` and that opens all its gates in test.

A synthesis of each unit alone, mapped to the slow corner library (the unit's
synthesis check), gives these cell counts. They include the flip-flops and
clock gates and are estimates before placement.

======================  ===========  ============
Module                  Cells        Flip-flops
======================  ===========  ============
``angle_solver``        12,651       1,423
``solver_multiplier``   4,072        157
``solver_divider``      521          128
``sample_timer``        952          174
``tach_timestamp``      3,197        1,444
======================  ===========  ============

The multiply-add and the divider are part of the ``angle_solver`` figure.

Verification
~~~~~~~~~~~~

The unit bench drives all three units with model vectors of steady,
accelerating, braking, slow and stopping shafts, a cubic that peaks, a dense
wheel at S = 6, steps faster than the solver, a run with a mid-run restart,
a stop and a new start, a steady wheel whose steps fall due in the cycles
in which frames are taken, a steady wheel with whole-cycle frames, a steady
wheel with and without an ADC latency of 6.5 intervals, the largest latency
with 34 steps an interval and every fifth interval 0.68 of the others, and a
burst of 600-cycle intervals at the largest latency, whose edges the queue
partly discards. The case file lists the discarded stamps.
It gates the solver's clock the way the clock unit does and
compares every instant and its cycle, every ``tach_loss`` rise and every cycle
of ``held`` with the model. The generator also checks that no instant is sent
before its time plus the ADC latency and one cycle (except in the burst, which
lies outside the supported range), that none lies beyond the
hold limit, and that each instant is within 0.01 row of the exact cubic root
mapped through a straight-line fit of the frame times. In the latency cases no
step may be missing. The bench writes the instants of the steady wheel with and
without latency, whose frames arrive 65,535 cycles apart, and a script checks
that every instant is the same and exactly 65,535 cycles later. For the steady
wheel with whole-cycle frames, the bench writes every instant it sees, and a script filters a sine of
0.15 to 0.21 of the row rate and 0.2 to 0.9 of full scale on each of 32
channels at those instants, with the prototype of the datapath's "Prototype
filter" in the lanes' arithmetic. Every result must lie within 3,000 LSB of
the sine at the step's exact time, where an instant 1/128 row off is about
75,000 LSB out.
