Design review
=============

The plan's review, before design work, read only the requirements and the
plan, and looked for one kind of fault at a time: ordinary operation, limits
and mode changes, and budgets. A second reading of the plan
added cases C1 to C6, and design work found F1 to F9. Every finding below changed the plan or the
specification, and each names the test or run that covers it. Run names are
the chip bench's ``+test=`` runs (``tb/tuberose_tb.sv``) and the project's own
unit benches under ``tests/unit``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An instant solved only when its samples were in used the cubic 1.5 to
       2.5 edge intervals outside its four edges (60-tooth wheel, 300 rpm,
       S = 6).
     - high
     - Solve when real time passes each angle step, with the current fit, and
       queue (row, phase, fraction) for up to 128 entries.
     - chip bench ``queue_full`` (drops counted); long run ``dense_s6``; solver unit case ``solver_dense``
   * - R2
     - The time-to-row map left out the chain's group delay (315 input samples
       at S = 6) and each stage's decimation phase depended on its start.
     - high
     - Stage j emits when the frame count modulo 2^j is 2^j - 1; the sample
       timer subtracts 5 x (2^S - 1) input frames and the ADC latency.
     - every sign-off run at S = 0, ``config_busy`` at S = 1, ``settle_s2`` at S = 2 (no instant dropped or issued before the rows fill); long runs ``tone_s3`` and ``dense_s6``
   * - R3
     - Configuration writes while running corrupted held state (tach switch
       mid-run, stage change).
     - high
     - Every write but run/stop and the resets is refused and flagged while
       busy; a start clears the edge history and re-anchors the rows.
     - chip bench ``config_busy``; long run ``restage``
   * - R4
     - Gate enables from the sequencer alone deadlocked a slow shaft and could
       repeat a held valid.
     - high
     - Each enable is the region's wake OR its registered busy, and a gate
       closes only after the region's valid outputs are low.
     - chip bench ``slow_brake``; the valid-while-gate-closed assertion runs in the partition, datapath and solver unit benches only
   * - R5
     - A braking or stopping tach gave a cubic with no root or a slope near
       zero, and about 1,700 instants for a shaft at rest.
     - high
     - Hold beyond the newest edge plus 1.5 intervals or under a slope floor,
       clamp each Newton step, flag tach loss after a timeout.
     - chip bench ``slow_brake``; solver unit cases ``solver_braking``, ``solver_stopping``, ``solver_peak``
   * - R6
     - An ADC reset with the toggle at 1, or a stray ADC_FS, put the handover
       one slot ahead for good.
     - medium
     - The held slot carries its number and a frame-start bit; slots are
       ignored until a frame start; an off-boundary ADC_FS is taken only when
       it repeats.
     - chip bench ``reset_adc`` and ``resets``; front end unit runs ``adc_reset`` and ``stray``
   * - R7
     - A coefficient load just after stop collided with the instant still in
       flight; the host link had no back-pressure.
     - medium
     - Busy covers queued and in-flight instants and unsent results; loads and
       reads are refused while busy; the host's wait and the FIFO depth are
       specified; a sticky flag reports overflow.
     - chip bench ``config_busy``; front end unit run ``overflow``
   * - R8
     - Three lanes cannot meet 1024/LANES + 8 cycles.
     - medium
     - LANES is 2 or 4.
     - chip bench ``workload`` (``cycles_per_instant`` 264, ``lanes`` 4) and the throughput goal of the top
   * - R9
     - The spine carried 145 to 185 signals against its cap of 120.
     - high
     - One row-advance pulse per copy, results as valid and two serial bits,
       samples in two 12-bit halves, a listed count of spine nets.
     - each copy output with loads in the band has a held chain of spine buffers to the spine's mouth, so no repair chain crosses a copy, and sign-off's ``electrical`` passes at every corner and mode on runs 65 to 69; ``make spine-report`` on run 69's routed top (``make signoff`` from an empty build on commit bfe998d) counts at most 119 signals through the spine's south half (119 at the band's edge and between the lower copies, 101 at the channel's level), under the plan's 120. Runs 66 and 68 took out the flow's detours: tie cells and scan-input gates away from their pins, the lower copies' chains through the north strip, buffers left on moved nets, cells in the spine's first rows, the upper copies' busy gates beside the copies and the host segments' exits down the spine (run 68: 119 signals, run 67: 125, run 65: 133; ``runs/spine_signals.rst``)
   * - R10
     - TX data launched with TX_CLK missed the 1.0 ns output hold at the fast
       corner.
     - medium
     - The TX port registers load on the falling edge of TX_CLK, so data
       changes midway between rising edges.
     - every chip bench run checks that TX_D and TX_VLD change midway between TX_CLK rises; output_link unit bench; on run 65 the project's flat timing meets the TX outputs' budgets (setup +2.339 ns slow, +1.812 ns fast; hold +6.025 ns slow, +7.561 ns fast) and sign-off's ``slack`` passes every item
   * - R11
     - Domain skew rested on about 3.5 ns of padding that drifts between
       corners.
     - medium
     - Copies aim at 1.5 to 2.0 ns inside; the top pads with the copies' kind
       of clock buffer; skew is measured at both corners.
     - ``make clock-trunk`` on run 74's routed views: domain skew 0.641 ns slow and 0.264 ns fast against 0.7 ns, pad to each copy's ``clk`` 2.790 to 2.914 ns slow against 3.0 ns; the regions are in "Clock regions of run 74". On run 69's routed views (``make signoff`` from an empty build on commit bfe998d): 0.604 ns slow and 0.234 ns fast (run 68: 0.603 and 0.234 ns; run 67: 0.628 and 0.221 ns; run 66: 0.594 and 0.212 ns; run 65: 0.596 and 0.236 ns; run 38: 2.721 and 1.111 ns), pad to each copy's ``clk`` 2.841 to 2.879 ns slow against 3.0 ns
   * - R12
     - The top cannot show 53% utilization as signoff measures it.
     - medium
     - 53% applies to each level's logic region (copy core, south band).
     - ``scripts/check_floorplan.tcl`` measures the band (53.7% in the last top placement)
   * - R13
     - Enable registers clocked at the root would sit 3.8 ns ahead of every
       other sink.
     - medium
     - Each enable register is placed beside its gate and clocked as a
       balanced sink.
     - the enable registers sit beside the gates at the spine's mouth and are padded to the same target as the top's other sinks (``flow/tuberose/cts.tcl``); on run 69's routed views they are clocked 4.125 to 4.204 ns from the pad at slow, inside the domain's 3.792 to 4.396 ns (``make clock-trunk``; run 68: 4.126 to 4.205 ns, run 67: 4.062 to 4.150 ns)
   * - R14
     - SRAM input hold exceeds a flip-flop's clock-to-output at the slow
       corner.
     - medium
     - Budget delay cells and repair hold at both corners.
     - the ECO stage repairs hold on extracted parasitics in every routing round, at the top also in shift; on run 69 (``make signoff`` from an empty build on commit bfe998d) both levels' sign-off passes hold at every corner and mode (copy +0.023 ns, top +0.049 ns), as on runs 65 to 67, and the top's on run 68 (+0.049 ns); the project's flat timing passes hold in both modes at both corners (+0.049 ns at worst, fast, run 74; +0.008 ns, runs 67 to 69; runs 65 and 66 +0.007 ns)
   * - R15
     - Phase 63 of the half-symmetric store had no single entry.
     - medium
     - SRAM A holds taps 0 to 63 and SRAM B taps 64 to 127, so phase 63 reads
       one entry from each.
     - chip bench ``phase63``; datapath unit bench sweeps every phase, phase 63 over 16 fractions
   * - C1
     - An ADC reset or reframe during a run let queued instants join samples
       from both sides of the gap and leave as valid results.
     - high
     - A loss of frame during a run is a restart: unissued instants are
       discarded, the top and all copies restart their row counts, and new
       instants wait for settled rows.
     - chip bench ``reset_adc`` (reframe and ADC reset in a run); long run ``reframe``
   * - C2
     - A nine-bit row made an overwritten window look complete (an instant
       614 rows old).
     - high
     - The solver passes a 20-bit row and the sequencer drops an overwritten
       window before cutting it to nine bits.
     - long run ``overwritten``; sequencer unit bench at lags 376, 377 and 500
   * - C3
     - Stop left queued instants waiting for rows that never came, so the
       datapath stayed busy and refused every later write.
     - high
     - Stop discards unissued instants and finishes only the one in flight; a
       start is accepted only when the datapath is idle.
     - chip bench ``config_busy`` (stop, then a refused load and start), ``queue_full``, ``workload``
   * - C4
     - With an ADC latency of 10 periods at S = 0 the queue needed 137
       entries.
     - medium
     - The tach edges wait in a queue for the ADC latency, and a step is
       solved and sent once the delayed time base has passed it, so the wait
       stays about 64 rows at every latency.
     - chip bench ``workload`` with an ADC latency of about ten frame periods and no drop;
       ``latency_35000``, ``latency_65535`` and ``latency_rate`` (long runs); solver unit
       bench ``latency``, ``latency_uneven`` and the check against ``latency_zero``
   * - C5
     - The partition ports and spine count left out the frame count and busy
       flags (127 signals against 120).
     - medium
     - Six frame bits and a busy output were added, and samples cross in two
       12-bit halves.
     - the partition ports; chip bench ``config_busy`` at S = 1, long runs ``tone_s3``, ``dense_s6``; the spine count is under 120 from run 68 on (R9)
   * - C6
     - The 3,200 queue registers on the free branch used up the idle power
       budget.
     - medium
     - The queue's storage is clocked from the solver's gate; only pointers and
       control stay on the free branch.
     - the queue storage is on the solver clock behind a gate per entry; ``make power`` on the placed views gives idle 10.0 mW against 114.0 mW at load (8.8%)
   * - F1
     - A start after a stop reached the copies while their gates were still
       closed, so their write rows ran on from the previous run.
     - high
     - An accepted start raises a wake two cycles before run and restart.
     - front end unit run ``start_wake``; chip bench ``config_busy``
   * - F2
     - A reframe whose new boundary fell in slot 0 of the old framing gave no
       restart.
     - medium
     - The first slot after a reframe is marked and taken as a loss of frame.
     - front end unit run ``reframe``; chip bench ``reset_adc``
   * - F3
     - A datapath reset cleared the TX registers between TX_CLK edges.
     - medium
     - The TX registers reset asynchronously on RESET_N only and clear on
       their own edge during a datapath reset.
     - output_link unit bench
   * - F4
     - With two lanes, ring writes only in the eight free cycles could not
       keep up at S = 0 (8.5 samples per 520-cycle instant).
     - medium
     - With two lanes a write may use the ring SRAM that is not being read.
     - partition unit bench with ``LANES=2``
   * - F5
     - Registers behind closed clock gates kept their power-up values in
       simulations that start with RESET_N low, because their asynchronous
       reset never falls; sign-off's gate-level runs from random starts
       failed every test of the copy.
     - high
     - Every region gate and the output link's collector gates open during
       reset, and the bench's RESET_N falls after power-up.
     - sign-off gate-level runs of the copy, 14 of 14 in the clean make signoff (run 25); all-RTL chip bench from random starts in the investigation
   * - F6
     - The placer spread the band's logic into the spine and the channel, and
       the top's first global route overflowed beside the spine.
     - high
     - Soft placement blockages over the spine and the channel.
     - global route of run 20 without overflow
   * - F7
     - A repair chain on copy 3's result nets ran east along the channel,
       and its last buffer drove 1.8 mm over the lower right copy (4.146 ns of
       slew, 617.5 fF at sign-off, run 38).
     - high
     - Copy outputs with loads in the band get held buffer chains down the
       spine to its mouth.
     - sign-off's ``electrical`` passes on the top of runs 65 to 69 at
       every corner and mode; ``make spine-report`` lists the ten longest top nets,
       none of them a repair chain across a copy (runs 68 and 69)
   * - F8
     - The host receiver sat in the band's east end, 3 mm from its pads, and
       the host clock pad drove a trunk of 12 buffers to its mux (run 38).
     - medium
     - The host receiver, its clock mux and reset synchronizer move into the
       north strip at ``HOST_CLK``; the floorplan check fails on a host cell
       outside it.
     - floorplan check on the final databases of runs 65 to 69 (``make
       check-final`` passes) and its failure on run 38's placement (291 host
       cells outside the strip)
   * - F9
     - Synthesis merged the lanes' equal pipe registers, the half-band chain's
       write tags and mistook the ADC receiver's line registers, so ``rtl``
       failed on 543 of the copy's and 25 of the top's registers, and the
       stitch's rewiring of the copies' ``scan_in`` pins failed ``equiv`` and
       ``rtl`` at the top (run 38).
     - medium
     - Each shared register held once in the RTL, the line registers named in
       their generate blocks, and the chains stitched behind the copies so that
       every copy pin keeps its RTL driver.
     - both levels' sign-off passes ``rtl`` and ``equiv`` on runs 65, 67 and
       69, and the top's on runs 66 and 68, with the chains stitched behind the
       copies
