# Tuberose-OTR: unit benches, sign-off subsets and the physical flow (flow.mk)

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
MUTANT_CORES ?= 8

.PHONY: coverage xcheck pictures all test test-units test-long cases bench mutants early ci clean signoff \
  signoff-levels check-final
all: test

# Unit benches, each against its area's model
test-units:
	bash tests/unit/front_end/run.sh
	bash tests/unit/solver/run.sh
	bash tests/unit/partition/run.sh
	bash tests/unit/datapath/run.sh

# Four-state check of the control outputs after reset (Icarus)
xcheck:
	bash tests/xcheck/run.sh

# Chip bench runs that do not fit the sign-off bench's time
test-long:
	bash tests/long/run.sh

# Chip bench cases, written by the chip model
cases:
	$(PYTHON) model/chip.py
	$(PYTHON) tests/bench/cases.py

# Sign-off subsets, each in a folder of its own
bench:
	$(SIGNOFF) run signoff/tuberose.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tuberose.bench
	$(SIGNOFF) run signoff/channel_group.toml --only lock,design,bench --out $(SIGNOFF_OUT)/channel_group.bench

coverage:
	$(SIGNOFF) run signoff/tuberose.toml --only coverage --out $(SIGNOFF_OUT)/tuberose.coverage

mutants:
	$(SIGNOFF) run signoff/tuberose.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/tuberose.mutants

early: place-channel_group synth-tuberose
	$(SIGNOFF) run signoff/channel_group.toml --early build/flow/channel_group/4_place.odb --out $(SIGNOFF_OUT)/channel_group.early
	$(SIGNOFF) run signoff/tuberose.toml --early build/flow/tuberose/1_synth.v --out $(SIGNOFF_OUT)/tuberose.early

test: test-units bench

# Layout pictures for runs/
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  RM_IHPSG13_1P_1024x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) build/flow/channel_group/channel_group.lef
runs/%_place.png: build/flow/%/4_place.odb scripts/layout_picture.py
	DATABASE=$< DEF=build/flow/$*/4_place.def openroad -no_init -no_splash -exit scripts/write_def.tcl > /dev/null
	$(PYTHON) scripts/layout_picture.py $@ build/flow/$*/4_place.def $(PICTURE_LEFS)
runs/%_route.png: build/flow/%/6_final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $@ $< $(PICTURE_LEFS)
pictures: runs/tuberose_place.png runs/channel_group_place.png
route-pictures: runs/tuberose_route.png runs/channel_group_route.png

# Continuous integration: benches, the four-state check, coverage, mutants, the copy through placement with the floorplan check, early sign-off
ci: test-units xcheck bench coverage mutants flow-ci early

include flow.mk

# Floorplan and scan targets on the final databases
check-final: final-channel_group final-tuberose
	LEVEL=channel_group ODB=build/flow/channel_group/6_final.odb $(call OPENROAD,channel_group) scripts/check_floorplan.tcl
	LEVEL=tuberose ODB=build/flow/tuberose/6_final.odb $(call OPENROAD,tuberose) scripts/check_floorplan.tcl

# Full sign-off
# Both levels are built to GDS and judged by the command, and the project's own scripts then run on the final
# databases. The copy's sign-off needs only the copy, so with make -j3 it runs beside the top's flow; the top's
# needs the copy's, whose drc and lvs it reads for the copies. Every step runs and leaves its exit status in
# build/signoff-status, and the target fails at the end if any of them failed.
# The top's runs on ten: its drc took 93 minutes there in run 66.
SIGNOFF_CORES ?= 6
SIGNOFF_CORES_channel_group ?= $(SIGNOFF_CORES)
SIGNOFF_CORES_tuberose ?= 10
SIGNOFF_STATUS = build/signoff-status
# Each level's run writes its figures to runs/signoff.csv (SIGNOFF_RECORD= leaves them out).
SIGNOFF_RECORD ?= --record
SIGNOFF_SCRIPTS = check-final check-top-layer check-views antenna-strict scan flat-timing clock-trunk power xcheck \
  test-gates
.PHONY: $(addprefix signoff-run-,channel_group tuberose) $(addprefix signoff-script-,$(SIGNOFF_SCRIPTS))
signoff-levels: final-channel_group abstract-channel_group final-tuberose

signoff-run-channel_group: final-channel_group abstract-channel_group
signoff-run-tuberose: final-tuberose signoff-run-channel_group
# The command exits 0 on SIGNOFF OPEN as well, so a level's status is its exit status, or "open" when the verdict
# line is anything but SIGNOFF PASS: only that is signed off.
$(addprefix signoff-run-,channel_group tuberose): signoff-run-%:
	@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/$* $(SIGNOFF_STATUS)/$*.log
	{ $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES_$*) $(SIGNOFF_RECORD); echo $$? > $(SIGNOFF_STATUS)/$*.code; } 2>&1 \
	  | tee $(SIGNOFF_STATUS)/$*.log; \
	  code=$$(cat $(SIGNOFF_STATUS)/$*.code); rm -f $(SIGNOFF_STATUS)/$*.code; \
	  if [ "$$code" = 0 ] && ! grep -q "^SIGNOFF PASS $*:" $(SIGNOFF_STATUS)/$*.log; then code=open; fi; \
	  echo $$code > $(SIGNOFF_STATUS)/$*

$(addprefix signoff-script-,$(SIGNOFF_SCRIPTS)): signoff-script-%: signoff-levels
	@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/$*
	$(MAKE) --no-print-directory $*; echo $$? > $(SIGNOFF_STATUS)/$*

signoff: $(addprefix signoff-run-,channel_group tuberose) $(addprefix signoff-script-,$(SIGNOFF_SCRIPTS))
	@status=0; \
	for step in channel_group tuberose $(SIGNOFF_SCRIPTS); do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$step 2> /dev/null || echo missing); \
	  echo "signoff: $$step exit status $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
-include $(wildcard mk/*.mk)
