Power by group on run 38's views
================================

``make power`` now splits the idle and full-load power into OpenSTA's groups
(clock, register, logic, SRAM and pad) besides the standard-cell ratio it
already checked, and prints the bench windows it used. It ran on a frozen
copy of run 38's final views (netlists of both levels and their typical SPEF).
These figures come from run 38's views. The release run will run ``make
power`` and ``make power-table`` again on its own views and replace them.

How it was run
--------------

The live build folder was being rebuilt, so the run read the frozen copy::

   taskset -c 11 make power FLOW_OUT=build/snap38 POWER_OUT=build/scratch/power/out POWER_THREADS=1
   make power-table POWER_OUT=build/scratch/power/out POWER_RUN=38

Since run 38 the RTL has changed in the copy and the ADC receiver. The bench's
pin recording must come from the RTL that the netlists implement, so ``make
power`` ran in a clean export of the last commit before that change, whose
RTL is the frozen RTL of run 38, with this change's power scripts copied in.
The gate-level replay of both windows matched the RTL run on every TX pin::

   NOTE 156117 TX pin changes up to the window's end, 0 differ from the RTL run
   REPLAY PASS

Everything ran on one core, with one thread in OpenSTA. From an empty output
folder ``make power`` took 28 minutes, most of them in Verilator's build of
the gate-level model. Once the models were built, it took 8 minutes.

Figures
-------

================  ==========  ==========
Typical, mW       Idle        Full load
================  ==========  ==========
Clock             6.127       34.745
Register          4.404       47.634
Logic             0.264       31.752
Standard cells    10.794      114.132
SRAM              0.009       89.139
Pad               6.227       15.364
Total             17.030      218.634
================  ==========  ==========

==========  ==========  ==========  ======
Window      Start (ns)  End (ns)    Cycles
==========  ==========  ==========  ======
Idle        453716      503717      5000
Full load   1211456     1561396     34994
==========  ==========  ==========  ======

The windows are the chip bench's ``workload`` marks: the idle window is 5,000
core cycles after configuration and before the start, and the full-load
window runs from the first of the back-to-back instants to the stop. The
corner is ``typ_1p20V_25C`` for the standard cells, SRAMs and extraction, with
the pads' ``typ_1p2V_3p3V_25C``. The check itself is unchanged and passes::

   FIGURE idle_standard_cell_mw 10.794
   FIGURE load_standard_cell_mw 114.132
   FIGURE idle_to_load_pct 9.5
   POWER PASS: idle is 9.5% of full load (limit 15%)

The standard-cell figures are those of the check's run on the same views in
run 38.

Clock is every cell whose outputs all drive clock nets: the trees' buffers
and inverters, the root muxes and the clock gates. A register's own clock pin
counts under register. At full load the SRAMs take 41% of the chip's power,
nearly all of it internal power. While idle the clock network keeps 6.127 of
the 10.794 mW of the standard cells, since the roots, the free branch's tree
and the regional gates themselves run while the regions are gated.

The SRAM row rests on the kit's typical SRAM views alone. The kit gives both
SRAMs a slow (1.08 V, 125 C), a typical and a fast (1.32 V, -55 C) view, and
the script loads only the typical one, like the standard cells and pads. The
idle ratio counts the standard cells only, so it does not depend on them. By
the views' cell leakage alone, the 14 macros would leak 0.057 mW at the slow
view against the 0.009 mW of the typical one. Their internal power at the other
corners was not computed.

Sign-off's own power check of run 38 reports 82.16 mW over the whole workload,
with each copy counted at its own run's power. It measures something else and
is not compared here.

The groups against the cell classes
-----------------------------------

The script checks OpenSTA's groups against its own per-instance sums: clock,
register and logic must add up to the standard cells, Macro to the SRAMs and
Pad to the pads. The first run on these views compared each column to 0.001%
and failed on the idle window's leakage::

   POWER FAIL: idle window: Clock+Sequential+Combinational gives 3.267367e-05 W in column 3, the standard cells 3.266865e-05 W

The two differ by 5 nW in 33 uW. OpenSTA adds instance powers in single
precision, so its sums over 175,719 cells drift by that much, while the script
sums in double precision. Each column is now compared to 0.01% of the class's
total power, which still fails a group that is missing or counted twice.

The same drift showed in the first complete ``make power``: its log gave
OpenSTA's Total row, 218.623 mW at full load, while the groups add up to
218.634 mW, and the table generator refused it::

   POWER FAIL: power table: load: the groups make 218.634 mW, the total 218.623 mW

The script now prints the sum of the five groups as the total and checks
OpenSTA's Total row against the cell classes instead. The run above is the one
after that change.

Bad inputs
----------

``make power-reports-refused`` feeds the readers and the table generator
copies of this run's files with a figure or a row removed or garbled. Each
was refused with its own message:

::

   refused: group row missing (POWER FAIL: no Clock row in .../refused/no_clock.txt)
   refused: group figure not a number (POWER FAIL: unparsed Macro figure '-nan' in .../refused/nan_figure.txt)
   refused: groups against the cell classes (POWER FAIL: load window: Clock+Sequential+Combinational gives 1.197789e-01 W in column 1, the standard cells 7.495661e-02 W)
   refused: window mark missing (POWER FAIL: no FIGURE load_end_ns in .../refused/no_mark.log)
   refused: table figure missing (POWER FAIL: power table: no FIGURE load_sram_mw in .../refused/no_figure.log)
   power reports: 4 good inputs accepted, 11 of 11 bad inputs refused

A group row short of a column, a garbled window mark, a SAIF without its
duration, a garbled table figure, table groups that do not add up and a log
without a verdict were refused in the same way.

The existing bad-input target, ``make power-refused``, holds every clock gate
open in the idle window. It ran after the run above, in the same export and
on the same views, and the check refused the window as before. Its new
simulation of the load window gave the same figures as the run above::

   FIGURE idle_clock_mw 61.376
   FIGURE idle_register_mw 67.326
   FIGURE idle_to_load_pct 113.1
   POWER FAIL: idle standard-cell power is 113.1% of full load, over 15%
   power check refused the idle window with open gates

With the gates open, the clock network and the registers take 61.376 and
67.326 mW in the idle window, against 6.127 and 4.404 mW with the gates as
the chip drives them.

What was not run
----------------

- Power at the slow and fast corners, and so with the kit's slow and fast
  SRAM views.
- Glitch power. The activity comes from a zero-delay simulation.
- ``make power`` with ``POWER_VIEWS=placed``, which this change leaves as it
  was but which now also reads the group report.
- The release views. This record and the power table will be replaced by the
  release run's.
