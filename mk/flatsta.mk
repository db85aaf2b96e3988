# Flat timing across both levels and the CORE_CLK trunk plan, on the final views of the flow

FLATSTA_OUT ?= build/flatsta
FLATSTA_THREADS ?= 4
FLATSTA_TIMEOUT ?= 3600
export FLATSTA_OUT
FLAT_STA = timeout $(FLATSTA_TIMEOUT) sta -no_init -no_splash -exit -threads $(FLATSTA_THREADS)

.PHONY: flat-timing clock-trunk clock-trunk-table

# Each session loads one corner, because with several loaded a generated clock's latency mixes them. Every session
# runs, and the target fails at the end if any of them failed. Both scripts were seen to fail on a SPEF left out
# (missing file), on a copy netlist holding a cell that the kit lacks (link warning) and on a top SPEF without the
# TX register branch nets (loaded drivers without parasitics). Flat timing also failed on a copy SPEF without its
# clk net (drivers annotated in part) and on a top netlist with an extra load on a TX output pad net, and the trunk
# plan on LIMIT_COPY_SKEW=0.1 and on LIMIT_DOMAIN_SKEW=1.0.
flat-timing:
	@mkdir -p $(FLATSTA_OUT)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLATSTA_OUT)/flat_timing_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1 \
	      || { status=1; echo "flat timing $$mode $$corner failed, see $$log"; }; \
	    tail -1 $$log; \
	  done; \
	done; \
	exit $$status

# The func sessions hold CORE_CLK to the limits and measure the ADC, host and TX roots, and the shift sessions
# measure SCAN_CLK, which is a clock only there. A shift session has no limit and was seen to fail without
# parasitics (PARASITICS=none).
clock-trunk:
	@mkdir -p $(FLATSTA_OUT)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLATSTA_OUT)/clock_trunk_$$corner.log; \
	    [ $$mode = func ] || log=$(FLATSTA_OUT)/clock_trunk_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner $(FLAT_STA) scripts/clock_trunk.tcl > $$log 2>&1 \
	      || { status=1; echo "clock trunk $$mode $$corner failed, see $$log"; }; \
	    tail -1 $$log; \
	  done; \
	done; \
	exit $$status

# Region table for the hand-off, from the logs that clock-trunk leaves
# It has no prerequisite, so that it can also run after a trunk plan that missed a limit, as in
# make -k clock-trunk clock-trunk-table. RUN_NAME in the environment or on the command line names the run in the
# table's header. The generator was seen to fail on a slow log without its "solver, local gates" line, on a region
# line whose entry had two decimals, on a log without its result line, on a missing shift log, on a second fast
# log and on a shift log without parasitics among extracted ones.
CLOCK_TRUNK_LOGS = $(foreach name,slow fast shift_slow shift_fast,$(FLATSTA_OUT)/clock_trunk_$(name).log)
clock-trunk-table:
	$(PYTHON) scripts/clock_trunk_table.py doc/clock_trunk_table.rst $(CLOCK_TRUNK_LOGS)
