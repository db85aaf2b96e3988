# Flat timing across both levels and the CORE_CLK trunk plan, on the final views of the flow

FLATSTA_OUT ?= build/flatsta
FLATSTA_THREADS ?= 4
FLATSTA_TIMEOUT ?= 3600
export FLATSTA_OUT
FLAT_STA = timeout $(FLATSTA_TIMEOUT) sta -no_init -no_splash -exit -threads $(FLATSTA_THREADS)

.PHONY: flat-timing clock-trunk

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

clock-trunk:
	@mkdir -p $(FLATSTA_OUT)
	@status=0; \
	for corner in slow fast; do \
	  MODE=func CORNER=$$corner $(FLAT_STA) scripts/clock_trunk.tcl > $(FLATSTA_OUT)/clock_trunk_$$corner.log 2>&1 \
	    || { status=1; echo "clock trunk $$corner failed, see $(FLATSTA_OUT)/clock_trunk_$$corner.log"; }; \
	  tail -1 $(FLATSTA_OUT)/clock_trunk_$$corner.log; \
	done; \
	exit $$status
