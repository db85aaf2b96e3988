Runs
====

Each row is one run of the flow through placement. Clocks are ideal at this
stage, nothing is routed, so overflow and DRC counts do not exist yet. Setup is
at the slow corner and hold at the fast corner, both in ``func``. The record
named in the last column gives the cause and the decision. Up to run 8 the hold
column holds the worst of both corners, as the place log's summary gives it, and
that was the slow corner (the copy's -0.448 ns is -0.185 ns at the fast corner).
From run 9 on it is the fast corner's, from ``make -f flow.mk report-LEVEL``.

===  =============  =======  ========  ========  =========  ========  ===  ==========  =======================================
Run  Level          Stage    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Record
===  =============  =======  ========  ========  =========  ========  ===  ==========  =======================================
1    channel_group  place    +1.042    0         -0.613     n/a       n/a  958,332     flow_channel_group_first_placement
2    channel_group  place    +0.919    0         -0.369     n/a       n/a  988,721     flow_channel_group_scan
3    channel_group  place    +0.039    0         -0.448     n/a       n/a  987,926     flow_channel_group_scan
4    tuberose       place    -4.064    -96.154   -5.778     n/a       n/a  8,798,605   flow_tuberose_first_placement
5    tuberose       place    -5.337    -67.979   -0.456     n/a       n/a  8,905,828   flow_tuberose_scan
6    tuberose       place    -4.593    -208.392  -0.519     n/a       n/a  8,751,381   flow_tuberose_repair_chains
7    channel_group  place    +0.039    0         -0.448     n/a       n/a  987,926     flow_tuberose_repair_chains
8    tuberose       place    -4.604    -153.096  -0.519     n/a       n/a  8,750,894   flow_tuberose_repair_chains
9    channel_group  place    +0.039    0         -0.185     n/a       n/a  987,934     flow_tuberose_tx_estimate_and_rtl_fixes
10   tuberose       place    -0.701    -7.085    -0.242     n/a       n/a  8,744,290   flow_tuberose_tx_estimate_and_rtl_fixes
11   tuberose       place    -0.283    -0.568    -0.181     n/a       n/a  8,747,848   flow_tuberose_tx_port_registers
12   channel_group  cts      +0.131    0         +0.058     n/a       n/a  1,000,092   flow_channel_group_cts
13   channel_group  cts      +0.159    0         +0.053     n/a       n/a  999,076     flow_channel_group_cts
14   channel_group  route    +0.116    0         +0.000     0         n/a  n/a         flow_channel_group_routing
15   channel_group  signoff  -0.566    n/a       -0.044     0         0    1,004,477   flow_channel_group_routing
16   channel_group  signoff  +0.000    0         -0.051     0         0    n/a         flow_channel_group_routing
17   channel_group  signoff  +0.728    0         +0.068     0         0    1,003,726   flow_channel_group_routing
18   tuberose       cts      -0.046    -0.046    -0.832     n/a       n/a  n/a         flow_tuberose_clock_tree
19   tuberose       grt      -0.045    -0.090    -0.623     13,538    n/a  n/a         flow_tuberose_clock_tree
20   tuberose       grt      +0.002    0         n/a        0         n/a  n/a         flow_tuberose_clock_tree
21   tuberose       route    n/a       n/a       n/a        0         0    n/a         flow_tuberose_clock_tree
22   tuberose       signoff  -0.216    -0.632    -2.403     0         n/a  987,030     flow_tuberose_clock_tree
23   tuberose       signoff  -1.554    -16.85    -2.783     0         n/a  n/a         flow_tuberose_make_signoff
24   tuberose       cts      -0.587    -1.250    -3.455     n/a       n/a  8,890,324   flow_tuberose_make_signoff
25   channel_group  signoff  +0.364    0         +0.068     0         0    1,003,724   flow_tuberose_make_signoff
26   tuberose       cts      -1.459    -99.456   -4.145     n/a       n/a  8,879,846   flow_tuberose_make_signoff
27   tuberose       grt      -1.216    -18.793   -6.652     0         n/a  n/a         flow_tuberose_make_signoff
28   tuberose       route    n/a       n/a       n/a        0         n/a  n/a         flow_tuberose_make_signoff
29   tuberose       route    n/a       n/a       n/a        0         0    n/a         flow_tuberose_make_signoff
30   tuberose       eco      -0.181    -0.9      n/a        0         n/a  n/a         flow_tuberose_make_signoff
31   channel_group  signoff  +0.364    0         +0.068     0         0    1,003,775   flow_tuberose_shift_and_enables
32   tuberose       cts      n/a       n/a       n/a        n/a       n/a  n/a         flow_tuberose_shift_and_enables
33   tuberose       cts      -1.568    -25.729   -3.993     n/a       n/a  n/a         flow_tuberose_shift_and_enables
34   tuberose       grt      -2.573    -22.818   -8.433     0         n/a  n/a         flow_tuberose_shift_and_enables
35   tuberose       cts      -0.767    -11.315   -2.614     n/a       n/a  8,873,854   flow_tuberose_shift_and_enables
36   tuberose       grt      -0.177    -0.268    -4.983     0         n/a  n/a         flow_tuberose_shift_and_enables
37   tuberose       signoff  -0.262    -0.300    met        0         0    n/a         flow_tuberose_shift_and_enables
38   tuberose       signoff  -0.262    -0.300    -0.079     0         46   8,880,348   flow_tuberose_shift_and_enables
39   channel_group  signoff  +0.894    0         +0.075     0         0    999,123     flow_tuberose_closure
40   tuberose       place    -0.737    -47.193   n/a        n/a       n/a  n/a         flow_tuberose_closure
41   tuberose       cts      -0.924    -2.083    -4.588     n/a       n/a  8,946,149   flow_tuberose_closure
42   tuberose       cts      -0.823    -1.155    -4.820     n/a       n/a  8,944,774   flow_tuberose_closure
43   tuberose       cts      -0.788    -1.346    -3.665     n/a       n/a  8,949,486   flow_tuberose_closure
44   tuberose       cts      -0.171    -0.353    -4.312     n/a       n/a  8,944,591   flow_tuberose_closure
45   tuberose       cts      -0.300    -1.544    -4.029     n/a       n/a  8,945,104   flow_tuberose_closure
46   tuberose       place    -2.211    -205.334  n/a        n/a       n/a  n/a         flow_tuberose_closure
47   tuberose       cts      -0.228    -0.237    -4.092     n/a       n/a  8,922,763   flow_tuberose_closure
48   tuberose       cts      -0.311    -0.477    -4.027     n/a       n/a  n/a         flow_tuberose_closure
49   tuberose       place    -1.039    -52.624   n/a        n/a       n/a  n/a         flow_tuberose_closure
50   tuberose       cts      -1.027    -4.657    -4.396     n/a       n/a  8,921,844   flow_tuberose_closure
51   tuberose       place    +0.046    0         n/a        n/a       n/a  n/a         flow_tuberose_closure
52   tuberose       cts      +0.087    0         -4.297     n/a       n/a  8,820,836   flow_tuberose_closure
53   tuberose       grt      +0.010    0         -6.235     0         n/a  n/a         flow_tuberose_closure
54   tuberose       place    -0.002    -0.003    n/a        n/a       n/a  n/a         flow_tuberose_closure
55   tuberose       cts      +0.041    0         -3.400     n/a       n/a  8,818,462   flow_tuberose_closure
56   tuberose       grt      +0.020    0         -5.712     0         n/a  n/a         flow_tuberose_closure
57   tuberose       route    n/a       n/a       n/a        0         0    n/a         flow_tuberose_closure
58   channel_group  signoff  +0.894    0         +0.075     0         0    999,123     flow_tuberose_closure
59   tuberose       eco      +0.096    0         -2.838     0         n/a  n/a         flow_tuberose_closure
60   tuberose       eco      +0.024    0         +0.050     0         n/a  n/a         flow_tuberose_closure
61   tuberose       signoff  +0.043    0         +0.045     0         0    n/a         flow_tuberose_closure
62   tuberose       signoff  +0.043    0         +0.045     0         0    n/a         flow_tuberose_closure
63   tuberose       signoff  +0.034    0         +0.043     0         0    n/a         flow_tuberose_closure
64   tuberose       eco      +0.088    0         +0.008     0         0    n/a         flow_tuberose_closure
65   channel_group  signoff  +0.735    0         +0.023     0         0    999,725     flow_tuberose_closure
65   tuberose       signoff  +0.063    0         +0.042     0         0    8,837,135   flow_tuberose_closure
66   tuberose       place    -1.472    -5.508    -0.535     n/a       n/a  8,738,475   flow_tuberose_closure
66   tuberose       cts      +0.077    0         -4.084     n/a       n/a  n/a         flow_tuberose_closure
66   tuberose       grt      +0.039    0         -4.095     0         n/a  n/a         flow_tuberose_closure
66   tuberose       eco      +0.406    0         +0.009     0         0    n/a         flow_tuberose_closure
66   tuberose       signoff  +0.405    0         +0.048     0         0    n/a         flow_tuberose_closure
67   tuberose       place    -1.383    -5.396    -0.533     n/a       n/a  8,737,795   flow_tuberose_closure
67   tuberose       cts      +0.008    0         -4.000     n/a       n/a  n/a         flow_tuberose_closure
67   tuberose       grt      +0.016    0         -3.716     0         n/a  n/a         flow_tuberose_closure
67   tuberose       eco      +0.143    0         +0.050     0         0    n/a         flow_tuberose_closure
67   channel_group  signoff  +0.734    0         +0.023     0         0    999,769     flow_tuberose_closure
67   tuberose       signoff  +0.161    0         +0.048     0         0    8,832,851   flow_tuberose_closure
68   tuberose       place    -1.383    -5.396    -0.533     n/a       n/a  8,738,608   spine_signals
68   tuberose       grt      +0.012    0         -4.040     0         n/a  n/a         flow_tuberose_closure
68   tuberose       eco      +0.271    0         +0.026     0         0    n/a         flow_tuberose_closure
68   tuberose       signoff  +0.251    0         +0.049     0         0    8,832,615   flow_tuberose_closure
69   tuberose       place    -1.383    -5.396    -0.533     n/a       n/a  8,738,608   flow_tuberose_closure
69   tuberose       grt      +0.012    0         -4.040     0         n/a  n/a         flow_tuberose_closure
69   tuberose       eco      +0.272    0         +0.026     0         0    n/a         flow_tuberose_closure
69   channel_group  signoff  +0.734    0         +0.023     0         0    999,769     flow_tuberose_closure
69   tuberose       signoff  +0.270    0         +0.049     0         0    8,832,621   flow_tuberose_closure
70   tuberose       place    -1.445    -6.030    -0.451     n/a       n/a  8,738,366   flow_tuberose_closure
70   tuberose       grt      -0.079    -0.079    -3.813     0         n/a  n/a         flow_tuberose_closure
70   tuberose       eco      +0.207    0         +0.034     0         0    n/a         flow_tuberose_closure
70   channel_group  signoff  +0.916    0         +0.081     0         0    998,288     flow_tuberose_closure
71   tuberose       place    -2.589    -7.899    -0.442     n/a       n/a  8,846,199   flow_tuberose_closure
71   tuberose       cts      +0.024    0         -4.572     n/a       n/a  n/a         flow_tuberose_closure
71   tuberose       grt      -0.103    -0.103    -5.265     0         n/a  n/a         flow_tuberose_closure
71   tuberose       route    n/a       n/a       n/a        0         0    n/a         flow_tuberose_closure
72   channel_group  signoff  +0.916    0         +0.081     0         0    998,288     flow_tuberose_closure
72   tuberose       place    -2.589    -7.899    -0.442     n/a       n/a  8,846,199   flow_tuberose_closure
72   tuberose       cts      +0.031    0         -4.517     n/a       n/a  n/a         flow_tuberose_closure
72   tuberose       grt      -0.027    -0.065    -5.172     0         n/a  n/a         flow_tuberose_closure
72   tuberose       route    n/a       n/a       n/a        0         0    n/a         flow_tuberose_closure
72   tuberose       eco      +0.047    0         +0.028     0         0    n/a         flow_tuberose_closure
72   tuberose       skew     +0.045    0         +0.022     0         0    8,953,873   flow_tuberose_closure
73   tuberose       place    -1.459    -6.329    -0.458     n/a       n/a  8,776,826   flow_tuberose_closure
73   tuberose       cts      +0.017    0         +0.045     n/a       n/a  n/a         flow_tuberose_closure
73   tuberose       grt      -0.088    -0.166    -0.220     0         n/a  n/a         flow_tuberose_closure
73   tuberose       route    n/a       n/a       n/a        0         0    n/a         flow_tuberose_closure
73   tuberose       eco      -0.121    n/a       +0.050     0         0    n/a         flow_tuberose_closure
73   tuberose       skew     +0.023    0         +0.040     0         0    8,879,425   flow_tuberose_closure
74   tuberose       cts      -0.711    -1.370    -6.194     n/a       n/a  n/a         flow_tuberose_closure
74   tuberose       grt      -0.829    -1.946    -5.721     0         n/a  n/a         flow_tuberose_closure
74   tuberose       route    n/a       n/a       n/a        0         0    n/a         flow_tuberose_closure
74   tuberose       eco      -0.183    n/a       +0.016     0         0    n/a         flow_tuberose_closure
74   tuberose       skew     +0.066    0         +0.049     0         0    8,882,796   flow_tuberose_closure
74   tuberose       signoff  +0.066    0         +0.060     0         0    n/a         flow_tuberose_closure
===  =============  =======  ========  ========  =========  ========  ===  ==========  =======================================

Runs 7 and 8 were repeated once more with the scripts as they stand, from one
``make -f flow.mk flow-all`` (both levels, 786 s on four cores each), with the
same figures. The flow for CI, ``make -f flow.mk flow-ci`` (the copy through
placement and its floorplan check), took 301 s including synthesis.

Area is the placed cell and macro area of the level, as ``report_design_area``
gives it. Up to run 8 the top's worst setup path is a TX output, which missed
with ideal clocks because the TX_CLK pad delay was on the data side only, so
each record gives the CORE_CLK figure beside it. From run 10 on the place stage
gives the forwarded clock an estimate of its pad delay, and the TX outputs show
their real margin. In run 10 the worst path is still a TX output (-0.701 ns),
and CORE_CLK's worst is -0.297 ns.

Run 9 is the copy's place stage run again for the new script. It wrote a
database identical to the one that the copy's abstract was made from, and its
log gives 987,934 um2 where runs 3 and 7 give 987,926 um2. Run 10 was placed
with ``NUM_CORES=8`` on eight cores (640 s for the place stage), and the stage
then ran again on the same inputs after its TX clock estimate moved into a file
of its own, with the same figures. Run 11 places the TX port registers at their pads and
meets all 17 TX outputs (+0.199 ns at worst), so its worst path is CORE_CLK's.
The copy's place stage ran again for the changed script and wrote the same
database. The checks of the flow were also run once each on bad input, as
``flow_checks_on_bad_input`` describes.

Runs 12 and 13 are the copy's clock tree stage, ``make -f flow.mk
cts-channel_group``, on the copy's placed database of run 9, with propagated
clocks and the timing repaired after the tree. They differ only in the
distance between tree buffers, 150 um and 200 um, and the stage keeps 200 um.
Each took about 46 s on four cores.

From run 14 on the table also takes routed runs. Run 14 is the copy's global
route (figures at global route, where hold is repaired with a 0.12 ns margin
and reads 0.000 at an SRAM pin); its detailed route stopped in the antenna
round. Runs 15 and 16 are full ``signoff`` runs of the routed copy: WNS there
is the worst of setup and recovery at the slow corner in ``func``, hold the
worst at the fast corner, DRC the kit's deck, and area the placed cells and
SRAMs. Run 16 places the copy again with port buffers and routes it with the
fixes of run 15; its setup and recovery pass, and its open misses are slew at
ten state-SRAM data pins and hold at 14 SRAM pins (-0.051 ns).

Runs 18 to 20 are the top's clock tree stage by hand on eight cores, and the
global route after it: run 18 with the tool's tree alone, run 19 with a buffer
at every gate's output and delay at early branches (figures after the tree;
the overflow is from a global-route probe of five iterations), and run 20 on a
new placement with soft blockages over the spine and the channel and the ADC,
host and TX roots at their pads (setup after repair on global routes; hold was
-0.189 ns at slow and met at fast after the tree). Run 17 is the copy after
the ECO stage, the first run recorded in ``runs/signoff.csv``; it fails only
``gatesim`` and ``rtl``.

Run 21 is the top's detailed route (router markers in the DRC column), and run
22 a subset of sign-off on its final database without the ECO stage: hold is
the worst over both modes (``shift``, crossings timed on one clock), the area
is the top's own placed cells, and DRC was not run.

Runs 23 to 28 are in ``flow_tuberose_make_signoff``. Run 23 is a subset of
sign-off on run 21's final views with the constraints that time the TX
registers again (WNS is the TX outputs' setup, TNS theirs, hold the worst at
the slow corner, into the TX registers). Run 24 is the top's clock stage on a
copy of the build, with the TX clock changes (hold at the fast corner, on the
TX registers' scan enable pins, which sign-off does not time). Runs 25 to 28
are the first ``make signoff`` from a clean checkout: the copy's full sign-off
(area is its placed cells and SRAMs), and the top's clock stage, global route
(figures after repair on global routes) and detailed route, which the
one-hour stage time-out stopped in its fourth pass with 8,608 markers left.
Run 29 is that route again with four hours on 14 cores (81 minutes, no
router marker after the antenna rounds), and run 30 the ECO stage on it
(setup after its repair on extracted parasitics, as the flow times it).

Runs 31 to 36 are in ``flow_tuberose_shift_and_enables``, a build from an
empty build folder. Run 31 is the copy's full sign-off (area as in run 25).
Run 32 is the top's clock stage with the first shift repair, stopped after it
had put 8,017 hold buffers on scan paths. Runs 33 and 35 are the clock stage
with the scan clock trunks, before and after the regional enable registers
were moved to the root (hold at the fast corner, on the TX port registers'
D pins, where the timer mixes the corners), and runs 34 and 36 the global
routes on them (figures after repair on global routes; hold from paths that
start at ``SCAN_EN`` or end at the TX port registers). The detailed route on
run 34 was stopped at its start. Run 37 is the top's route and the first sign-off run on
its final views, stopped once its netlist reader had failed (router markers in
the DRC column; slack as sign-off read it before the stop). Run 38 is
the sign-off of both levels and the project's scripts on the renamed final
views (hold the worst over both modes, area the top's placed cells as the
final stage reports them; DRC the 45 density windows and one spacing marker
that sign-off counts).

Runs 39 to 50 are in ``flow_tuberose_closure``. Run 39 is the copy's full
sign-off on the copy rebuilt from synthesis with its shared registers held once
(area as the final stage reports it). Runs 40 and 46 are placements of the top
with the receiver groups moved, the spine chains and the reset trees, run 40 on
run 38's copy views and run 46 on the rebuilt copy's; their setup includes the
``SCAN_EN`` paths, which the flow times only at placement. Runs 41 to 45 are
trials of the rebuilt clock stage on run 40's placement, and run 47 the last of
them on run 46's. Run 48 is the build's clock stage on run 46's placement; the
global route after it was stopped after 19 rounds of overflow removal, with the
ADC corner packed to a cell density near 100%. Run 49 is the placement again
with the receiver boxes behind blockages during global placement, and run 50
its clock stage. Run 51 sets the receivers' registers out in their boxes before
global placement, run 52 is its clock stage and run 53 the global route on it
(figures after repair on global routes, hold the worst of both corners, on the
TX port registers). Run 54 holds the host FIFO reader's core registers in the
band as well, and run 55 is its clock stage with the target capped at the
copies' registers; both gave the same figures on a trial with four threads.
Run 56 is the global route on run 55 (figures as in run 53), and run 57 its
detailed route, with no router marker before its antenna rounds, which had not
ended when this row was written.
Hold in runs 41 to 55 is the fast corner's at the clock stage, on the TX port
registers, where the timer mixes the corners.
Run 58 is the copy's sign-off on its GDS with its own fill. Runs 59 and 60 are
the top's ECO stage: 59 gives the figures that it read on the routed database
before its repair (the hold figure is the TX port registers' check with every
corner loaded), and 60 those of its last extraction round. Run 61 is a trial
sign-off of run 60's database, and run 62 the sign-off of the ECO of commit
96415af on the same route.
Run 63 is the sign-off of the top rebuilt from its floorplan on commit
11c4a51. Run 64 is the top from synthesis on commit 33eb813; its row gives the ECO's
last functional round, and its sign-off had not ended when the row was written.
Run 65 is ``make signoff`` on commit df4d281 from an empty build folder, both
levels from synthesis; each row is that level's sign-off (area as the final
stage reports it, hold the worst over both modes).
Run 66 is the top rebuilt from placement on commit f0c762d, with the copy,
the top's synthesis and floorplan of run 65, to take out the spine's detours
(``spine_signals``); its figures are in ``flow_tuberose_closure``. Its rows
give the placement with ideal clocks, the clock stage's estimate (hold at the
fast corner, 35 endpoints failing as in run 65), the global route after its
repair, the ECO's last functional round (router markers in the DRC column),
and the top's sign-off (hold the worst over both modes).
Run 67 is ``make signoff`` on commit 19e1916 from an empty build folder, both
levels from synthesis, with the ECO's diodes beside gates near an antenna limit
and the top's detailed route, ECO and final stage on twelve threads (the rest
on four). Its rows give the top's placement with ideal clocks, the clock
stage's estimate (hold at the fast corner, 35 endpoints failing as in runs 65
and 66), the global route after its repair, the ECO's last functional round,
and each level's sign-off (area as the final stage reports it, hold the worst
over both modes).
Run 68 is the top rebuilt from placement on commit 4dd2032, with the copy and
the top's synthesis, floorplan and grid of run 67, to take the spine under the
plan's limit (``spine_signals``). Its rows give the placement with ideal clocks
(the placement log gives the same slack as run 67's), the global
route after its repair, the ECO's last functional round and the top's sign-off
(hold the worst over both modes).
Run 70 is ``make signoff`` on commit bd8c700, the first build of the RTL with
the six mends of the third RTL change, from an empty build folder. Its rows
give the top's placement with ideal clocks, the global route after its repair,
the ECO's last functional round and the copy's sign-off. The top's sign-off of
run 70 has no row, since neither of its full runs reached a verdict.
Run 73 is the top built again from synthesis with the speed ABC script and
the queues' storage out of scan (commit 4ebea2e), with the copy of run 72.
Its eco row is the ECO's last functional round, and its skew row the skew
stage's last functional measurement on extracted wires (flow of commit
92f6bac), with the final stage's area. Its sign-off has no row: the full run
was stopped once ``crossings`` and ``constrained`` had failed on the TX port
registers that a cloned clock mux left without a clock.
Run 74 is the top built again from run 73's placement with the clock muxes
fixed while the trees are built (commit a930ca9). Its clock stage and global
route rows read the TX port registers' hold with both corners loaded, as in
runs 71 and 72. Its eco row is the ECO's fourth functional
reading (commit 7b6c4d9), and its skew row the skew stage's fourth functional
measurement for setup, the fast session's last reading for hold, and the
final stage's area. Its signoff row is the top's full sign-off, SIGNOFF OPEN
with 29 checks passed and ``routing`` open on its ``tool:`` row alone.
