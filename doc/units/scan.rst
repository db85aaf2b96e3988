Scan shift simulation
---------------------

We check the eight scan chains on the gate-level netlists of both levels, linked
as the chip: the top's netlist with its four copies of the partition's netlist.
A trace follows every chain through the netlists and counts its flops, and a
simulation shifts a pseudo-random pattern through all eight chains at once. The
check passes only when each chain's pattern comes out of its ``TX_D`` pin
exactly, bit for bit, after exactly the number of ``SCAN_CLK`` cycles that the
trace predicts. ``make scan`` runs it on the final netlists (``6_final.v`` of
each level) and then on a copy with one chain cut, where it must fail.

Trace
~~~~~

The trace starts at the input pad of ``HOST_D[k]`` and follows the net forward
to the one element that takes it as scan data: a flop's ``SCD`` pin, a latch's
``D`` pin, or the ``TX_D`` pad. It passes buffers, delay cells and inverters,
and a mux whose select is fixed in shift, such as the TX test mux. From a flop
or latch it continues at ``Q``, and it crosses into a copy at ``scan_in`` and
out at ``scan_out``. The chain fails when a net reaches no element or more than
one, when it loops, when it leaves on another pin than ``TX_D[k]``, or when it
inverts the data. With ``TEST_MODE``, ``SCAN_EN`` and ``RESET_N`` at 1, each
element must have its ``SCE`` pin held at 1 by ``SCAN_EN``, and its clock must
come from the ``SCAN_CLK`` pad through buffers, root muxes and clock gates that
are forced open. Chain k must pass ``scan_in[k mod 2]`` and
``scan_out[k mod 2]`` of copy k / 2 and no flop of another copy, and every scan
flop of the chip must lie on exactly one chain.

The trace notes whether each element's clock arrives inverted, and from the
order of rising-edge flops, falling-edge flops and latches it derives the
chain's shift length with ideal elements and the bench's timing. A falling-edge
flop that follows a rising-edge flop takes its bit in the same cycle, and so
does a latch that is open while the clock is low.

Simulation
~~~~~~~~~~

The bench holds ``TEST_MODE``, ``SCAN_EN`` and ``RESET_N`` at 1 and the
functional clocks and inputs at 0. In test mode every reset synchronizer passes
the ``RESET_N`` pin, so no flop is cleared during the shift. The TX port
registers are clocked on the falling edge of ``tx_clk``, which is ``SCAN_CLK``
in test mode, so they shift on the falling edge of ``SCAN_CLK``.

``SCAN_CLK`` runs at 25 MHz. Each chain gets its own 32-bit LFSR sequence on
``HOST_D[k]``, a new bit 5 ns after each falling edge, and ``TX_D[k]`` is read
5 ns before each rising edge. Every register starts at a random value. The
bench shifts for the longest chain's length plus 512 cycles. For each chain it
then looks for the smallest delay under which every output bit equals the input
bit that many cycles earlier, comparing at least 256 bits at any delay it
tries, and prints that delay as the measured length. ``TX_D[15:8]`` and
``TX_VLD`` must be low at the end.

The simulation runs in Verilator with zero-delay cell models. Yosys writes the
standard cells' models from the typical Liberty view, read as logic rather than
as a library, so the cells have the functions that synthesis and timing use.
The clock gates and latches are state tables or latch groups there and have
models of their own, and the pads, the clock mux and ``sg13g2_slgcp_1`` use the
models of the chip testbench. The SRAM macros are behavioural stand-ins with
the kit's ports, since no flop takes an SRAM output while ``SCE`` is 1.
Verilator builds the linked chip in about two minutes and shifts 2,500 cycles
in about a second, so ``make scan`` takes about four minutes.

The simulation reads copies of the netlists. OpenROAD writes an instance that
carries the name of a net (the TX port registers' branch buffers are an
example), which Verilog does not allow. Such instances get the suffix ``_cell``
in the copies, and the trace prints how many it renamed.

=======================  =================================================
Exit status              Meaning
=======================  =================================================
0                        every chain shifts in exactly its traced length
1                        the check fails; with ``--broken``, it fails on
                         the cut chain and on no other
2                        the check cannot run (a netlist, tool or verdict
                         is missing) or, with ``--broken``, any other result
=======================  =================================================

The netlists are taken from the flow's final results and can be replaced with
``SCAN_TOP_NETLIST`` and ``SCAN_GROUP_NETLIST``.

Chains
~~~~~~

The figures below come from netlists written from the placed databases of both
levels, the copy after global routing with 2,002 flops and the top after
placement with 7,984. They will be replaced by those of the final netlists.

=====  =========  ==========  =====  ==================  =======  ============
Chain  Top flops  Copy flops  Flops  Falling-edge flops  Latches  Shift cycles
=====  =========  ==========  =====  ==================  =======  ============
0-6    998        1,001       1,999  0                   2        1,999
7      998        1,001       1,999  17                  2        1,998
=====  =========  ==========  =====  ==================  =======  ============

Each top segment holds two lock-up latches, one after its host flops and one
after its ADC flops. They are open while their clock is low, so they add no
cycle. Every chain measured its traced length in the simulation, with no wrong
bit among the 512 or more compared.

Failing case
~~~~~~~~~~~~

``tests/scan/run.sh --broken`` cuts chain 3 in a copy of the top's netlist. The
flop in the middle of the chain's top segment takes its scan input from the flop
two places ahead, so the flop between them drops out and the chain is one flop
short. The trace of the cut copy reports chain 3 as forked at that flop's
predecessor, and the simulation measures 1,998 cycles against the 1,999
expected, with 265 of 512 bits wrong at the expected length. The other seven
chains pass.

Limits
~~~~~~

- The simulation has no delays, so it checks the chains' connections and
  order, not hold on the shift paths. Hold in ``shift`` is left to static
  timing.
- Only shift is simulated. Capture is not.
- The trace does not follow ``RESET_B`` pins. A flop cleared during the shift
  would show in the simulation as wrong bits.
- One random seed is used for the starting state.
