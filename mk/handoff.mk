# Hand-off views for chip integration from both levels' final databases (make handoff)

HANDOFF_OUT ?= build/handoff
HANDOFF_CPUS ?= 12-13
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 1800
export HANDOFF_OUT
$(if $(strip $(HANDOFF_OUT)),,$(error HANDOFF_OUT must name a folder))

HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit \
  -threads $(HANDOFF_THREADS)
HANDOFF_STA = taskset -c $(HANDOFF_CPUS) timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -exit \
  -threads $(HANDOFF_THREADS)
HANDOFF_KLAYOUT = taskset -c $(HANDOFF_CPUS) timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE)
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_READBACK = $(HANDOFF_OUT)/readback

.PHONY: handoff handoff-views handoff-readback

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-readback

# Views
# The views are taken from FLOW_OUT as they stand and no flow stage is run, because the stages' content stamps would
# rebuild a level whose sources have changed since. Build and sign off both levels first. The chip's netlists,
# abstract and timing views are written from its final database and the rest copied, and any missing source stops
# the target. Each netlist must equal the one that the final stage wrote beside its SPEF. The timing views are
# written one corner a session, as the copy's are, and the chip's take their TX arcs in the same session.
handoff-views:
	rm -rf $(addprefix $(HANDOFF_OUT)/,gds lef lib verilog spef sdc logs readback manifest.json)
	mkdir -p $(HANDOFF_LOGS)
	for level in tuberose channel_group; do \
	  LEVEL=$$level $(HANDOFF_OPENROAD) scripts/handoff/physical_views.tcl > $(HANDOFF_LOGS)/physical_$$level.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/physical_$$level.log; exit 1; }; \
	  cmp $(HANDOFF_OUT)/verilog/$$level.v $(FLOW_OUT)/$$level/6_final.v \
	    || { echo "handoff: the $$level netlist differs from the one the final stage wrote with its SPEF"; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  LEVEL=tuberose CORNERS=$$corner VIEW=$(HANDOFF_OUT)/lib/tuberose_$$corner.lib $(HANDOFF_OPENROAD) \
	    scripts/handoff/chip_timing_model.tcl > $(HANDOFF_LOGS)/timing_model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/timing_model_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/handoff/collect.py --flow-out $(FLOW_OUT) --out $(HANDOFF_OUT)

# Read-back
# Each view is read once by the tool that consumes it: netlist, Liberty, SPEF and SDC in OpenSTA for each level,
# mode and corner, the abstracts and timing views in OpenROAD, the chip's TX arcs in OpenSTA against a fresh timing
# at each corner, the netlists with supply pins linked in OpenROAD, and the GDS in KLayout. A session passes when it
# exits cleanly and prints its expected summary lines, which start with "readback ". Every session runs, and the
# target fails at the end if any of them failed.
handoff-readback:
	@rm -rf $(HANDOFF_READBACK) && mkdir -p $(HANDOFF_READBACK)
	@status=0; \
	check() { \
	  name=$$1; pattern=$$2; expected=$$3; shift 3; log=$(HANDOFF_READBACK)/$$name.log; \
	  "$$@" > $$log 2>&1; code=$$?; \
	  found=$$(grep -c -E "^readback ($$pattern)" $$log); \
	  grep -E "^readback " $$log >> $(HANDOFF_READBACK)/summary.txt; \
	  if [ $$code -eq 0 ] && [ $$found -eq $$expected ]; then \
	    echo "readback $$name: pass"; \
	  else \
	    echo "readback $$name: FAIL (exit status $$code, $$found of $$expected summary lines), see $$log"; \
	    grep -E "^(readback FAIL|Error)" $$log | head -5; status=1; \
	  fi; \
	}; \
	for level in tuberose channel_group; do \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      check timing_$${level}_$${mode}_$$corner "timing $$level $$mode $$corner:" 1 \
	        env LEVEL=$$level MODE=$$mode CORNER=$$corner $(HANDOFF_STA) scripts/handoff/readback_timing.tcl; \
	    done; \
	  done; \
	done; \
	check abstract "lef|lib" 8 $(HANDOFF_OPENROAD) scripts/handoff/readback_abstract.tcl; \
	for corner in slow typ fast; do \
	  check tx_arcs_$$corner "tx tuberose $$corner:" 1 \
	    env CORNER=$$corner $(HANDOFF_STA) scripts/handoff/readback_tx_arcs.tcl; \
	done; \
	for level in tuberose channel_group; do \
	  check verilog_$${level}_pwr "verilog $${level}_pwr:" 1 \
	    env LEVEL=$$level $(HANDOFF_OPENROAD) scripts/handoff/readback_power_netlist.tcl; \
	done; \
	check gds "gds" 3 $(HANDOFF_KLAYOUT) scripts/handoff/readback_gds.py $(HANDOFF_OUT); \
	echo "summary in $(HANDOFF_READBACK)/summary.txt"; \
	exit $$status
