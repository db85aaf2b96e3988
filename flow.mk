# Physical flow through placement for both levels (make -f flow.mk TARGET)

FLOW_OUT ?= build/flow
$(if $(FLOW_HOME),,$(error FLOW_HOME must point at the ORFS flow folder))
LEVELS = channel_group tuberose
PYTHON_EXE ?= python3

# Threads and cores
# Each level runs on its own four cores, so both can run side by side within eight.
NUM_CORES ?= 4
NUM_CORES_channel_group ?= $(NUM_CORES)
NUM_CORES_tuberose ?= $(NUM_CORES)
CPUS_channel_group ?= 7-10
CPUS_tuberose ?= 11-14
# The top's detailed route, ECO and final stages run on twelve cores: by then the copy is built, and its sign-off
# runs beside them. Its route took 37 minutes there in run 66 and over 80 on four. The stages before keep four,
# so that placement repeats. A stage class's own setting (NUM_CORES_route_LEVEL) overrides the level's.
NUM_CORES_route_tuberose ?= 12
CPUS_route_tuberose ?= 0-11
STAGE_THREADS = $(or $(NUM_CORES_$(2)_$(1)),$(NUM_CORES_$(1)))
STAGE_CPUS = $(or $(CPUS_$(2)_$(1)),$(CPUS_$(1)))
# A stage is stopped after its level's time-out. The top's detailed route took 64 minutes on eight cores in its
# first pass and was stopped at one hour in the next, so the top gets four hours a stage.
STAGE_TIMEOUT ?= 3600
STAGE_TIMEOUT_channel_group ?= $(STAGE_TIMEOUT)
STAGE_TIMEOUT_tuberose ?= 14400

SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)
export SIGNOFF_SDC_HELPER FLOW_OUT FLOW_HOME

PLACE_DENSITY_channel_group = 0.60
# The top's band starts at 55.7% since the tach edge queue went in under the die area goal. At 0.60 global
# placement spilled some 300 of the output link's registers into the north strip and put its word clocks 3 ns late.
PLACE_DENSITY_tuberose = 0.65

# A level's sources are the files its design JSON lists
DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: flow-all flow-ci $(LEVELS) abstract-channel_group flow-clean FORCE
flow-all: $(LEVELS)
channel_group: final-channel_group abstract-channel_group
tuberose: final-tuberose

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
  WORK_HOME=$(abspath $(FLOW_OUT))/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES_$(1))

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
# $(1) level, $(2) stage class for the thread count (route, or none)
OPENROAD = /usr/bin/time -f 'elapsed %e s, peak %M kB' taskset -c $(call STAGE_CPUS,$(1),$(2)) timeout $(STAGE_TIMEOUT_$(1)) \
  openroad -no_init -no_splash -exit -threads $(call STAGE_THREADS,$(1),$(2))
# $(1) level, $(2) script, $(3) log name, $(4) environment, $(5) stage class
RUN_STAGE = mkdir -p $(FLOW_OUT)/$(1)/logs && $(4) LEVEL=$(1) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) $(call OPENROAD,$(1),$(5)) $(2) > $(FLOW_OUT)/$(1)/logs/$(3).log 2>&1 \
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

PLACE_EXTRA_tuberose = flow/tuberose/place_boxes.tcl flow/tuberose/place_groups.tcl flow/tuberose/place_nets.tcl flow/tuberose/reset_trees.tcl \
  flow/tuberose/pin_cells.tcl
$(FLOW_OUT)/%/place.stamp: $(FLOW_OUT)/%/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/net_walk.tcl flow/tx_clock.tcl flow/constraints.tcl $(SETUP) \
  $$(PLACE_EXTRA_$$*) \
  constraints/%_func.sdc FORCE
	$(call stamp,$(PLACE_DENSITY_$*))
$(FLOW_OUT)/%/4_place.odb: $(FLOW_OUT)/%/place.stamp
	$(call RUN_STAGE,$*,flow/place.tcl,4_place)

# Abstract of the copy
# The top's floorplan needs only the copy's physical view, whose outline, pins and blocked layers are fixed once
# the copy is placed, so the top can start while the copy is routed. The final stage writes the view again from
# the routed copy and stops if it differs.
$(FLOW_OUT)/channel_group/lef.stamp: $(FLOW_OUT)/channel_group/4_place.odb flow/abstract_lef.tcl FORCE
	$(call stamp,)
COPY_LEF_SOURCE ?= $(FLOW_OUT)/channel_group/lef.stamp
$(FLOW_OUT)/channel_group/channel_group.lef: $(COPY_LEF_SOURCE)
	$(call RUN_STAGE,channel_group,flow/abstract_lef.tcl,5_abstract_lef)
$(FLOW_OUT)/tuberose/floorplan.stamp: $(FLOW_OUT)/channel_group/channel_group.lef

# Timing views of the routed copy
# Each view is written in a session of its own, because with several corners loaded the fast view would get the
# slow corner's clock-to-output.
CHANNEL_GROUP_VIEWS = $(foreach corner,slow typ fast,$(FLOW_OUT)/channel_group/channel_group_$(corner).lib)
$(FLOW_OUT)/channel_group/views.stamp: $(FLOW_OUT)/channel_group/6_final.odb flow/abstract.tcl \
  constraints/channel_group_func.sdc FORCE
	$(call stamp,)
$(CHANNEL_GROUP_VIEWS) &: $(FLOW_OUT)/channel_group/views.stamp
	$(call RUN_STAGE,channel_group,flow/abstract.tcl,6_view_fast,CORNERS=fast)
	$(call RUN_STAGE,channel_group,flow/abstract.tcl,6_view_typ,CORNERS=typ)
	$(call RUN_STAGE,channel_group,flow/abstract.tcl,6_view_slow,CORNERS=slow)

# The top is placed against whatever views exist, and its clock tree against the routed copy's. PLACE_VIEWS= and
# COPY_LEF_SOURCE= on the command line place the top against the copy's views at hand while the copy is being
# routed, without a second make touching the copy's stages.
# Every stage of the top reads the copy's views, so its floorplan waits for them as well.
PLACE_VIEWS ?= $(CHANNEL_GROUP_VIEWS)
$(FLOW_OUT)/tuberose/2_floorplan.odb $(FLOW_OUT)/tuberose/4_place.odb: | $(PLACE_VIEWS)
$(FLOW_OUT)/tuberose/cts.stamp: $(CHANNEL_GROUP_VIEWS)

# Clock trees
CTS_SCRIPT_channel_group = flow/cts.tcl
CTS_SCRIPT_tuberose = flow/tuberose/cts.tcl
CTS_EXTRA_tuberose = flow/tuberose/clock_roots.tcl flow/tuberose/mux_clones.tcl flow/net_walk.tcl flow/tuberose/cts_shift.tcl flow/tuberose/flow_constraints.tcl constraints/tuberose_shift.sdc
$(FLOW_OUT)/%/cts.stamp: $(FLOW_OUT)/%/4_place.odb $$(CTS_SCRIPT_$$*) $$(CTS_EXTRA_$$*) flow/constraints.tcl $(SETUP) \
  constraints/%_func.sdc FORCE
	$(call stamp,)
$(FLOW_OUT)/%/5_cts.odb: $(FLOW_OUT)/%/cts.stamp
	$(call RUN_STAGE,$*,$(CTS_SCRIPT_$*),5_cts)

# Routing
# Global routing and its repairs are judged before the detailed router starts, which takes most of the time.
$(FLOW_OUT)/%/grt.stamp: $(FLOW_OUT)/%/5_cts.odb flow/route.tcl flow/constraints.tcl $(SETUP) \
  constraints/%_func.sdc FORCE
	$(call stamp,)
$(FLOW_OUT)/%/5_grt.odb: $(FLOW_OUT)/%/grt.stamp
	$(call RUN_STAGE,$*,flow/route.tcl,5_grt)
$(FLOW_OUT)/%/route.stamp: $(FLOW_OUT)/%/5_grt.odb flow/detail_route.tcl flow/constraints.tcl $(SETUP) FORCE
	$(call stamp,)
$(FLOW_OUT)/%/5_route.odb: $(FLOW_OUT)/%/route.stamp
	$(call RUN_STAGE,$*,flow/detail_route.tcl,5_route,,route)

# Timing ECO on the routed database
# Hold, setup and the SRAM pins' slew are repaired once more on extracted parasitics, and the changed nets routed
# again.
# The top's ECO script wraps the shared one; make lists a prerequisite once, so the copy's stamp is as before.
ECO_SCRIPT_channel_group = flow/eco.tcl
ECO_SCRIPT_tuberose = flow/tuberose/eco.tcl
$(FLOW_OUT)/%/eco.stamp: $(FLOW_OUT)/%/5_route.odb flow/eco.tcl $$(ECO_SCRIPT_$$*) flow/extract.tcl flow/constraints.tcl \
  $(SETUP) $$(wildcard flow/$$*/flow_constraints.tcl) FORCE
	$(call stamp,)
$(FLOW_OUT)/%/5_eco.odb: $(FLOW_OUT)/%/eco.stamp
	$(call RUN_STAGE,$*,$(ECO_SCRIPT_$*),5_eco,,route)

# Domain skew of the top on extracted wires
# The clock stage balances the top's domain on placement estimates. The routed database is measured again, and its
# early branches are padded towards the latest sinks.
$(FLOW_OUT)/tuberose/skew.stamp: $(FLOW_OUT)/tuberose/5_eco.odb flow/tuberose/skew.tcl flow/extract.tcl flow/constraints.tcl \
  flow/tuberose/flow_constraints.tcl $(SETUP) $(CHANNEL_GROUP_VIEWS) FORCE
	$(call stamp,)
$(FLOW_OUT)/tuberose/5_skew.odb: $(FLOW_OUT)/tuberose/skew.stamp
	$(call RUN_STAGE,tuberose,flow/tuberose/skew.tcl,5_skew,,route)

# Final database, netlist and parasitics
FINAL_INPUT_channel_group = 5_eco.odb
FINAL_INPUT_tuberose = 5_skew.odb
$(FLOW_OUT)/%/final.stamp: $(FLOW_OUT)/%/$$(FINAL_INPUT_$$*) flow/final.tcl flow/constraints.tcl $(SETUP) FORCE
	$(call stamp,)
$(FLOW_OUT)/%/6_final.odb: $(FLOW_OUT)/%/final.stamp
	$(call RUN_STAGE,$*,flow/final.tcl,6_final,,route)

# GDS
# KLayout reads the DEF with the LEFs that a technology file names, and with every LEF beside the DEF, so the DEF
# is copied into a folder of its own. Each level gets its own technology file with absolute LEF paths, and the
# cells' layouts are merged in. The SRAMs' bit-cell kit has cells that are empty in the kit's layout, which the
# platform allows as well.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LEFS_channel_group = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
LEFS_tuberose = $(LEFS_channel_group) $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(FLOW_OUT)/channel_group/channel_group.lef
GDS_channel_group = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(m).gds)
GDS_tuberose = $(GDS_channel_group) $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(FLOW_OUT)/channel_group/6_final.gds

# Fill and seal ring
# Each level is filled for the kit's density rules in its own GDS, from a stream without fill: the copy in a cell
# of its own under its top cell, and the top around the copies. The copy's abstract leaves TopMetal2 to the top's
# supply straps, so the copy gets no TopMetal2 fill. The top gets the kit's seal ring, drawn once on its own for
# the fill to keep inside and then into the filled GDS.
FILL_channel_group = scripts/fill_gds.py
FILL_tuberose = scripts/fill_gds.py
FILL_ARGS_channel_group = -rd fill_cell=channel_group_fill -rd layers=Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
FILL_ARGS_tuberose = -rd seal_ring=$(abspath $(FLOW_OUT)/tuberose/gds/seal_ring.gds)
GDS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_SEAL_RING_tuberose = $(GDS_KIT)/tech/scripts/sealring.py

# Seal ring on the die outline of the DEF: $(1) level, $(2) GDS to draw it into or none for the ring alone,
# $(3) output. The generator's PCell takes its width as the Y size, so the die's height goes in as width.
GDS_SEAL_RING = size=$$(awk '$$1 == "DIEAREA" && $$3 == 0 && $$4 == 0 { printf "%.3f %.3f", $$7 / 1000, $$8 / 1000; found = 1 } \
  END { if (!found) { print "no DIEAREA from 0 0 in " FILENAME; exit 1 } }' $(FLOW_OUT)/$(1)/6_final.def) && set -- $$size && \
  PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KIT) taskset -c $(CPUS_$(1)) timeout $(STAGE_TIMEOUT) klayout -n sg13g2 -zz \
  -r $(GDS_SEAL_RING_$(1)) -rd width=$$2 -rd height=$$1 $(if $(2),-rd input=$(abspath $(2))) -rd output=$(abspath $(3)) \
  >> $(FLOW_OUT)/$(1)/logs/6_seal_ring.log 2>&1 \
  || { echo "$$size"; tail -20 $(FLOW_OUT)/$(1)/logs/6_seal_ring.log 2>/dev/null; exit 1; }

$(FLOW_OUT)/%/6_final.gds: $(FLOW_OUT)/%/6_final.odb $$(filter $(FLOW_OUT)/%,$$(GDS_$$*)) $$(FILL_$$*) $$(GDS_SEAL_RING_$$*)
	rm -rf $(FLOW_OUT)/$*/gds && mkdir -p $(FLOW_OUT)/$*/gds && cp $(FLOW_OUT)/$*/6_final.def $(FLOW_OUT)/$*/gds/
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_OUT)/$*/gds/klayout.lyt --lef-files $(abspath $(LEFS_$*)) \
	  --reference-dir $(abspath $(FLOW_OUT)/$*/gds) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  > $(FLOW_OUT)/$*/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' taskset -c $(CPUS_$*) timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=$* -rd in_def=$(abspath $(FLOW_OUT)/$*/gds/6_final.def) \
	  -rd in_files="$(abspath $(GDS_$*))" -rd seal_file="" -rd out_file=$(abspath $(@:.gds=.new.gds)) \
	  -rd tech_file=$(abspath $(FLOW_OUT)/$*/gds/klayout.lyt) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_OUT)/$*/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_OUT)/$*/logs/6_gds.log; exit 1; }
	$(if $(FILL_$*),mv $(@:.gds=.new.gds) $(@:.gds=_unfilled.gds))
	$(if $(GDS_SEAL_RING_$*),rm -f $(FLOW_OUT)/$*/logs/6_seal_ring.log && $(call GDS_SEAL_RING,$*,,$(FLOW_OUT)/$*/gds/seal_ring.gds))
	$(if $(FILL_$*),taskset -c $(CPUS_$*) timeout $(STAGE_TIMEOUT) klayout -zz -r $(FILL_$*) \
	  -rd in_gds=$(abspath $(@:.gds=_unfilled.gds)) -rd out_gds=$(abspath $(@:.gds=.new.gds)) -rd top=$* \
	  -rd threads=$(NUM_CORES_$*) $(FILL_ARGS_$*) \
	  > $(FLOW_OUT)/$*/logs/6_fill.log 2>&1 || { tail -20 $(FLOW_OUT)/$*/logs/6_fill.log; exit 1; })
	$(if $(GDS_SEAL_RING_$*),mv $(@:.gds=.new.gds) $(FLOW_OUT)/$*/gds/filled.gds && \
	  $(call GDS_SEAL_RING,$*,$(FLOW_OUT)/$*/gds/filled.gds,$(@:.gds=.new.gds)) && rm $(FLOW_OUT)/$*/gds/filled.gds)
	mv $(@:.gds=.new.gds) $@

synth-%: $(FLOW_OUT)/%/1_synth.v ; @grep -E "Chip area|cells$$" $(FLOW_OUT)/$*/synth_stat.txt | head -3
floorplan-%: $(FLOW_OUT)/%/2_floorplan.odb ; @true
pdn-%: $(FLOW_OUT)/%/3_pdn.odb ; @true
place-%: $(FLOW_OUT)/%/4_place.odb ; @grep -E "^worst slack|^tns" $(FLOW_OUT)/$*/logs/4_place.log
abstract-channel_group: $(FLOW_OUT)/channel_group/channel_group.lef $(CHANNEL_GROUP_VIEWS) ; @true
cts-%: $(FLOW_OUT)/%/5_cts.odb
	@grep -E "^(insertion|setup|hold) " $(FLOW_OUT)/$*/logs/5_cts.log
grt-%: $(FLOW_OUT)/%/5_grt.odb ; @true
skew-tuberose: $(FLOW_OUT)/tuberose/5_skew.odb ; @true
route-%: $(FLOW_OUT)/%/5_route.odb ; @true
final-%: $(FLOW_OUT)/%/6_final.gds ; @true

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
