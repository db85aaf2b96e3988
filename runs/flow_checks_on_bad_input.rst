Flow checks on bad input
========================

Each check that the flow adds was run once on an input made wrong on purpose,
to see that it fails.

Floorplan check
---------------

A copy of the placed ``channel_group`` database was edited: history SRAM A
turned from MX to R0, one scan flop moved to 345 um above the south edge, and
the pin of ``result_valid`` moved to the west edge. The check then reported
each fault and exited with 1::

   FAIL u_ring.u_ring_a.u_macro (RM_IHPSG13_1P_1024x64_c2_bm_bist) is R0, expected MX
   FAIL 8753 cells lie within 20.0 um of an SRAM
   FAIL pin result_valid is off the spine edge's middle
   check_floorplan: 3 failures on channel_group

The turned SRAM covers the rows above its old place, which is why so many cells
count as intruders. On the unedited database the same check passes.

Constraint that matches nothing
-------------------------------

On a small test netlist with the copy's ports, the output list of the copy's
functional SDC was given a port that does not exist. The place stage stopped::

   [WARNING STA-0366] port 'status_missing' not found.
   Error: place.tcl, 14 constraint matches nothing: [WARNING STA-0366] port 'status_missing' not found.

Unconnected supply
------------------

With the Metal4-to-Metal5 connection left out of the SRAM grid, the power grid
stage stopped at its connectivity check::

   [WARNING PSM-0038] Unconnected shape on net VDD at (9.480um, 3.780um) - (12.290um, 294.775um), layer: Metal4.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Unconstrained endpoint
----------------------

The first top-level SDC gave ``TACH`` only a ``set_max_delay``, with no input
delay. OpenSTA then has no arrival at the port and leaves the first
synchronizer stage untimed, and the place stage stopped::

   Warning: There are 5 unconstrained endpoints.
     TX_CLK
     g_ts[0].u_tach_sync.stage1$_DFF_PN0_/D
   Error: place.tcl, 49 timing setup is incomplete

The SDC now gives the asynchronous inputs a zero input delay, which the bound
overrides, and the check leaves out the forwarded ``TX_CLK`` port because it is
the source of the ``TX_CLK_PIN`` clock.

Timing views in corner order
----------------------------

``make check-views`` reads the copy's three Liberty views and requires every
clock-to-output table to be ordered fast < typical < slow, entry by entry. On
run 65's views it passes (16 tables on 8 pins; the closest pair,
``status_busy`` falling, lies 0.489 ns apart between fast and typical).
``make check-views-refused`` hands it the slow view in the fast view's place,
as a view written with several corners loaded would be, and it fails::

   out of order: status_row_advance from clk cell_rise entry 0: fast 2.48303, typ 1.51563, slow 2.48303 ns
   VIEWS FAIL: 16 tables not ordered fast < typical < slow
   view check refused the slow view in the fast view's place
