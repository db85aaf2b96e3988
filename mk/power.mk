# Idle and full-load power by group from the chip bench's workload (make power)

POWER_OUT ?= build/power
POWER_THREADS ?= 2
POWER_STA = timeout 3600 sta -no_init -no_splash -exit -threads $(POWER_THREADS)
export POWER_OUT

# Views
# By default the final databases' netlists and typical SPEF, and each step fails when one is missing. With
# POWER_VIEWS=placed, each level's netlist is written from its placed database, or from the copy's clock tree
# database when there is one, with parasitics estimated from placement.
POWER_VIEWS ?= final
POWER_PLACED = $(POWER_OUT)/placed
ifeq ($(POWER_VIEWS),placed)
export POWER_TOP_NETLIST = $(POWER_PLACED)/tuberose.v
export POWER_TOP_SPEF = $(POWER_PLACED)/tuberose.spef
export POWER_GROUP_NETLIST = $(POWER_PLACED)/channel_group.v
export POWER_GROUP_SPEF = $(POWER_PLACED)/channel_group.spef
endif

.PHONY: power power-refused power-views power-table power-reports-refused

power: power-views
	bash tests/power/activity.sh idle load
	$(POWER_STA) scripts/power_ratio.tcl > $(POWER_OUT)/power.log 2>&1; status=$$?; \
	  grep -v -E "^Warning" $(POWER_OUT)/power.log; exit $$status

# The check must refuse an idle window in which every clock gate is held open. This passes only when the power
# script fails on the ratio. The load window is simulated again, so that both windows come from one netlist.
power-refused: power-views
	bash tests/power/activity.sh load idle_open
	POWER_IDLE_SAIF=$(POWER_OUT)/idle_open.saif $(POWER_STA) scripts/power_ratio.tcl \
	  > $(POWER_OUT)/power_refused.log 2>&1; status=$$?; grep -v -E "^Warning" $(POWER_OUT)/power_refused.log; \
	  if [ $$status -ne 0 ] && grep -q "^POWER FAIL: .*idle standard-cell power is" $(POWER_OUT)/power_refused.log; \
	  then echo "power check refused the idle window with open gates"; \
	  else echo "power check did not refuse the idle window with open gates"; exit 1; fi

# Table for the documents, from the log of the last make power. POWER_RUN names the run whose views it read.
power-table:
	@test -n "$(POWER_RUN)" || { echo "POWER FAIL: POWER_RUN must name the run whose views make power read"; exit 1; }
	python3 scripts/power_table.py $(POWER_OUT)/power.log doc/power_table.rst $(POWER_RUN)

# The readers of the bench marks, the SAIF header and the group report, and the table's generator, must refuse
# inputs with a figure or a group missing or garbled. This needs the files of a finished make power.
power-reports-refused:
	bash tests/power/reports_refused.sh

POWER_GROUP_DATABASE = $(firstword $(wildcard $(FLOW_OUT)/channel_group/5_cts.odb) $(FLOW_OUT)/channel_group/4_place.odb)
POWER_TOP_DATABASE = $(firstword $(wildcard $(FLOW_OUT)/tuberose/5_cts.odb) $(FLOW_OUT)/tuberose/4_place.odb)
POWER_WRITE_VIEWS = timeout 1800 openroad -no_init -no_splash -exit -threads 2 scripts/placed_views.tcl
power-views:
ifeq ($(POWER_VIEWS),placed)
	mkdir -p $(POWER_PLACED)
	DATABASE=$(POWER_GROUP_DATABASE) VIEWS_OUT=$(POWER_PLACED)/channel_group $(POWER_WRITE_VIEWS) \
	  > $(POWER_PLACED)/channel_group.log 2>&1 || { tail -5 $(POWER_PLACED)/channel_group.log; exit 1; }
	DATABASE=$(POWER_TOP_DATABASE) VIEWS_OUT=$(POWER_PLACED)/tuberose \
	  EXTRA_LIBERTY="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	  $(FLOW_OUT)/channel_group/channel_group_typ.lib" $(POWER_WRITE_VIEWS) \
	  > $(POWER_PLACED)/tuberose.log 2>&1 || { tail -5 $(POWER_PLACED)/tuberose.log; exit 1; }
else ifneq ($(POWER_VIEWS),final)
	@echo "POWER FAIL: POWER_VIEWS is $(POWER_VIEWS), final or placed expected"; exit 1
endif
