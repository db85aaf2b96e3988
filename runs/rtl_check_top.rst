Chip top: sign-off's rtl check on the rebuilt top
=================================================

Sign-off's ``rtl`` check compares the top's final netlist with the RTL register
by register, with the copies as black boxes. The trial sign-off on run 60's
database (run 61) failed it::

   fail outputs: 8 of 18 outputs differ from the RTL: TX_D[0], ...
   fail registers: 778 of 7971 registers' next states differ from the RTL
   fail macros: 5 of 848 macro inputs differ: u_coefficient_bank.u_sram_a.u_macro/A_ADDR[5..9]
   note: 20 registers of the RTL have no partner
   note: 9 registers of the final netlist have no partner: u_packet_decoder.state[0..8]

Of the 778, 776 were unmatched, in a cascade from the 29 registers without a
partner through everything whose next state reads them: the packet decoder's
payload, configuration and read-back registers, the output link's response,
the host FIFO's storage and pointers, and the solver's multiplier and solved
time. The equiv check, final netlist against the synthesized one, passed its
registers.

What synthesis does to the 29
-----------------------------

Synthesis alters every one of them, as a verbose replay of the top's synthesis
script shows. The ``fsm`` pass recodes the packet decoder's four state bits to
one-hot::

   Recoding FSM `$fsm$\u_packet_decoder.state$3766' from module `\tuberose' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

``opt_merge`` folds equal flip-flops into one. A Gray pointer's top bit equals
its count's top bit, the bank's two SRAM addresses share bits 5 to 9, the
multiplier's ``high_pass`` equals ``partial_low``
(``Cell ...$driver$high_pass' is identical to cell ...$driver$partial_low'``),
and ``response_long`` equals ``response_header[11]``. The products' redundant
sign bits are merged with the bit below once ABC has mapped them.

=========================================  ==================================
RTL register                               In the synthesized netlist
=========================================  ==================================
``u_packet_decoder.state[3:0]``            ``state[8:0]``, one-hot
``host_write_pointer[4]``                  ``u_host_receiver.write_count[4]``
``host_read_pointer[4]``                   ``u_host_fifo_read.read_count[4]``
``u_coefficient_bank.address_a[9:5]``      shared with ``address_b[9:5]``
``u_output_link.response_long``            ``response_header[11]``
``u_output_link.response_header[15]``      ``response_header[14]``
``u_angle_solver.shift_back[0]``           ``u_angle_solver.shift[0]``
``u_coefficient_bank.fraction_direct[0]``  ``fraction_mirror[0]``
multiplier ``high_pass``                   ``partial_low``
product and partial sign bits              merged after ABC
=========================================  ==================================

Run 38's netlist held the same register names, the ADC receiver's lines aside,
so it had the same merges and the same one-hot decoder, and its rtl check
failed on only 25 registers. Synthesis is therefore not what
changed.

Cause
-----

The configuration of run 61 held only ``SCAN_EN`` low. The project's sign-off
configuration holds ``TEST_MODE`` low as well. With ``TEST_MODE`` free, the
top's clock muxes and reset synchronizers have a live test select, and in the
layout the top's flops are scan flops stitched behind the copies' chains. Under
those conditions the check paired none of the merged or recoded registers.
The two configurations differ otherwise only in timing entries and a reason.

The rtl check was run alone (``--only rtl``, one job on an otherwise idle
core) five times on the same sign-off version. The project's configuration was used unchanged, apart from its
netlist files and, in one run, the hold:

==========================  ==============  ===================  ====================  ======
Final netlist               Synthesis       Held low             Registers             Result
==========================  ==============  ===================  ====================  ======
Run 60's database (run 61)  as built        SCAN_EN              778 of 7971 differ    FAIL
Run 60's database           as built        SCAN_EN, TEST_MODE   7989 of 8001 proved   PASS
Synthesized, linked         as built        SCAN_EN, TEST_MODE   7988 of 8001 proved   PASS
Synthesized, linked         as built        SCAN_EN              7990 of 8001 proved   PASS
Synthesized, linked         -nofsm, kept    SCAN_EN, TEST_MODE   7997 of 8004 proved   PASS
==========================  ==============  ===================  ====================  ======

Every passing run took under four minutes, against 4,870 s for run 61. The
registers not proved, 7 to 13 in each run, are bits of the multiplier's sum and
partials and of the bank's products, which rest on the check's 64 random runs of 20,000 cycles
with no difference found. Outputs and all 848 macro inputs were proved in
every passing run.

Run 62
------

The full sign-off of run 62, with ``TEST_MODE`` held low and five jobs on a
loaded machine, still failed the check on 479 of 7,920 registers and the same
five SRAM address inputs, after 3,703 s, with the same 9 and 18 registers
without a partner. The single runs above, on run 60's database, passed in
under four minutes. Run 62's database differs from run 60's only in buffers,
sizes and wires, so the two verdicts disagree on equivalent logic. Whether the
check's result follows the load or the job count was not established, and
the ``rtl`` rows stay in ``signoff/pending`` on run 62's figures.

Fix
---

None is needed in synthesis. Run 60's own database passes the rtl check with
the project's configuration, which has held ``TEST_MODE`` low since the ECO
change. The trial configuration should take the same hold, or the trial
should be run from the project's configuration.

Keeping the RTL's registers was tried as well in synthesis (``SYNTH_ARGS =
-nofsm``, and a ``keep`` attribute on every flip-flop in the top's
canonicalize hook). Every one of the 20 RTL registers then appears under its
own name, for 4,133 um2 more area and seven more flip-flops. The check passes
either way, so the top's synthesis settings are left as they are.

Not checked
-----------

The linked netlists in the table have no placement, scan or ECO. Only run 60's
database has them. Run 61's configuration was not repeated on run 60's
database, and why run 38, also checked with ``SCAN_EN`` held alone, failed on
25 registers and not on hundreds was not traced.

Run 70
------

Run 70's top (commit bd8c700, the mended RTL) failed ``rtl`` in its full
sign-off, and failed it again in a second full sign-off of the same database
with ``patience`` raised from 4 to 8 and only the hand-off and the strict
antenna deck beside it. Both times the check read the RTL a second way 52
minutes in (its folder gains ``read_slang-optimised``, a read through
``synth -run coarse:fine``), and then paired neither the decoder's one-hot
state nor the merged registers::

   FAIL  rtl          4 of 6 items passed, 3834 s
         fail registers: 784 of 7914 registers' next states differ from the RTL:
         u_packet_decoder.datapath_reset_request, u_angle_solver.solved_time[0] ...
         fail macros: 5 of 848 macro inputs differ from the RTL:
         u_coefficient_bank.u_sram_a.u_macro/A_ADDR[5] ... A_ADDR[9]
         note: 9 registers of the final netlist have no partner: u_packet_decoder.state[0] ...

With ``--only`` the same command, configuration and database read the RTL
once, as written, and pass every time:

==========================================  =====================================  ======  ======
Run on run 70's database                    Registers                              Time    Result
==========================================  =====================================  ======  ======
full sign-off, patience 4, flow's scripts   784 of 7914 differ                     3886 s  FAIL
full sign-off, patience 8                   784 of 7914 differ                     3834 s  FAIL
``--only rtl``, idle machine                7982 of 8002 proved, 0 differences in  635 s   PASS
                                            64 random runs of 20,000 cycles
``--only rtl -j 10``, beside drc and lvs    the same                               480 s   PASS
``--only rtl,mutants -j 8``                 the same, mutants passing              512 s   PASS
``--only`` every check but drc, ``-j 10``   the same, 26 checks passing            2674 s  PASS
==========================================  =====================================  ======  ======

Patience has no effect on when the second read starts, and neither the load,
the mutants check nor every other check but ``drc`` brings it on in an
``--only`` run. In the second full run it began within two minutes of the
``drc`` check (``checked.gds`` written at 02:24:57, ``read_slang-optimised``
at 02:26:36). What brings it on was not established, and the check's own code
was not read. Since the command gives two
verdicts on one netlist, the ``rtl`` items of the top are on ``tool:`` rows in
``signoff/pending``, and ``make test-gates`` stands in: the chip bench's
restart and read-back runs, which fail on the RTL before the mends, pass on
the final netlists.
