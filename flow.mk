# Physical flow through placement for both levels (make -f flow.mk TARGET)

FLOW_OUT ?= build/flow
$(if $(FLOW_HOME),,$(error FLOW_HOME must point at the ORFS flow folder))
LEVELS = channel_group tuberose
PYTHON_EXE ?= python3

# Threads and cores
# Each level runs on its own four cores, so both can run side by side within eight.
NUM_CORES ?= 4
CPUS_channel_group ?= 7-10
CPUS_tuberose ?= 11-14
STAGE_TIMEOUT ?= 3600

SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)
export SIGNOFF_SDC_HELPER FLOW_OUT FLOW_HOME

PLACE_DENSITY_channel_group = 0.60
PLACE_DENSITY_tuberose = 0.60

# A level's sources are the files its design JSON lists
DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: flow-all flow-ci $(LEVELS) abstract-channel_group cts-channel_group flow-clean FORCE
flow-all: $(LEVELS)
channel_group: place-channel_group abstract-channel_group
tuberose: place-tuberose

# CI: the copy through placement, then its floorplan targets
flow-ci: place-channel_group check-floorplan-channel_group

# Content stamps
# A stage reruns when the hash of its inputs changes, not when a file is merely touched. The stamp is rewritten
# only on a new hash, so make sees it as newer only then. Each make writes its own temporary file, because two
# makes that shared one rewrote a stamp with a blank line and reran synthesis.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |'; echo "$(1)"; } > $$new; \
	  if cmp -s $@ $$new; then rm $$new; else mv $$new $@; fi
endef

# Synthesis
# ORFS synthesizes the level from its design JSON's files. Its own results live under orfs/.
ORFS_MAKE = taskset -c $(CPUS_$(1)) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(abspath $(FLOW_OUT))/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

.SECONDEXPANSION:
$(FLOW_OUT)/%/synth.stamp: $$(call DESIGN_FILES,$$*) $$(wildcard flow/$$*/canonicalize.tcl) flow/%/config.mk FORCE
	$(call stamp,)

$(FLOW_OUT)/%/1_synth.v: $(FLOW_OUT)/%/synth.stamp
	@mkdir -p $(@D)/logs
	$(call ORFS_MAKE,$*) clean_synth > $(@D)/logs/1_synth.log 2>&1
	/usr/bin/time -f 'elapsed %e s, peak %M kB' timeout $(STAGE_TIMEOUT) $(call ORFS_MAKE,$*) $(abspath $(FLOW_OUT))/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v >> $(@D)/logs/1_synth.log 2>&1
	cp $(FLOW_OUT)/orfs/reports/ihp-sg13g2/$*/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(FLOW_OUT)/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v $@

# OpenROAD stages
OPENROAD = /usr/bin/time -f 'elapsed %e s, peak %M kB' taskset -c $(CPUS_$(1)) timeout $(STAGE_TIMEOUT) openroad -no_init -no_splash -exit -threads $(NUM_CORES)
RUN_STAGE = mkdir -p $(FLOW_OUT)/$(1)/logs && $(4) LEVEL=$(1) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) $(call OPENROAD,$(1)) $(2) > $(FLOW_OUT)/$(1)/logs/$(3).log 2>&1 \
  || { tail -20 $(FLOW_OUT)/$(1)/logs/$(3).log; exit 1; }

SETUP = flow/setup.tcl

$(FLOW_OUT)/%/floorplan.stamp: $(FLOW_OUT)/%/1_synth.v flow/%/floorplan.tcl $(SETUP) constraints/%_func.sdc FORCE
	$(call stamp,)
$(FLOW_OUT)/%/2_floorplan.odb: $(FLOW_OUT)/%/floorplan.stamp
	$(call RUN_STAGE,$*,flow/$*/floorplan.tcl,2_floorplan)

$(FLOW_OUT)/%/pdn.stamp: $(FLOW_OUT)/%/2_floorplan.odb flow/%/pdn.tcl $(SETUP) FORCE
	$(call stamp,)
$(FLOW_OUT)/%/3_pdn.odb: $(FLOW_OUT)/%/pdn.stamp
	$(call RUN_STAGE,$*,flow/$*/pdn.tcl,3_pdn)

$(FLOW_OUT)/%/place.stamp: $(FLOW_OUT)/%/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/tx_clock.tcl $(SETUP) \
  constraints/%_func.sdc FORCE
	$(call stamp,$(PLACE_DENSITY_$*))
$(FLOW_OUT)/%/4_place.odb: $(FLOW_OUT)/%/place.stamp
	$(call RUN_STAGE,$*,flow/place.tcl,4_place)

# The top needs the placed copy's abstract and timing views
$(FLOW_OUT)/tuberose/floorplan.stamp: $(FLOW_OUT)/channel_group/channel_group.lef

# Abstract views of the copy
# Each timing view is written in a session of its own, because with both corners loaded the fast view would get
# the slow corner's clock-to-output.
$(FLOW_OUT)/channel_group/abstract.stamp: $(FLOW_OUT)/channel_group/4_place.odb flow/abstract.tcl \
  constraints/channel_group_func.sdc FORCE
	$(call stamp,)
$(FLOW_OUT)/channel_group/channel_group.lef: $(FLOW_OUT)/channel_group/abstract.stamp
	$(call RUN_STAGE,channel_group,flow/abstract.tcl,5_abstract_fast,CORNERS=fast)
	$(call RUN_STAGE,channel_group,flow/abstract.tcl,5_abstract_typ,CORNERS=typ)
	$(call RUN_STAGE,channel_group,flow/abstract.tcl,5_abstract_slow,CORNERS=slow)

# Clock tree of the copy
$(FLOW_OUT)/channel_group/cts.stamp: $(FLOW_OUT)/channel_group/4_place.odb flow/cts.tcl $(SETUP) \
  constraints/channel_group_func.sdc FORCE
	$(call stamp,)
$(FLOW_OUT)/channel_group/5_cts.odb: $(FLOW_OUT)/channel_group/cts.stamp
	$(call RUN_STAGE,channel_group,flow/cts.tcl,5_cts)

synth-%: $(FLOW_OUT)/%/1_synth.v ; @grep -E "Chip area|cells$$" $(FLOW_OUT)/$*/synth_stat.txt | head -3
floorplan-%: $(FLOW_OUT)/%/2_floorplan.odb ; @true
pdn-%: $(FLOW_OUT)/%/3_pdn.odb ; @true
place-%: $(FLOW_OUT)/%/4_place.odb ; @grep -E "^worst slack|^tns" $(FLOW_OUT)/$*/logs/4_place.log
abstract-channel_group: $(FLOW_OUT)/channel_group/channel_group.lef ; @true
cts-channel_group: $(FLOW_OUT)/channel_group/5_cts.odb
	@grep -E "^(insertion|setup|hold) " $(FLOW_OUT)/channel_group/logs/5_cts.log

# Placed timing by clock and by unit
report-%: $(FLOW_OUT)/%/4_place.odb
	$(call RUN_STAGE,$*,flow/report_timing.tcl,4_report)
	@grep -E "^(setup|hold|unit) " $(FLOW_OUT)/$*/logs/4_report.log

# Floorplan targets on the placed database
check-floorplan-%: $(FLOW_OUT)/%/4_place.odb
	LEVEL=$* $(call OPENROAD,$*) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_OUT)

.SECONDARY:
