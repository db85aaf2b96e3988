# Spine cross-section against the plan's 120 signals, the top's longest nets and wires over the copies

SPINE_ODB ?= $(FLOW_OUT)/tuberose/6_final.odb
SPINE_OPENROAD = openroad -no_init -no_splash -exit -threads 1

.PHONY: spine-report

# SPINE_LIMIT, SPINE_STEP and SPINE_LIST, when set, pass through to the script.
spine-report:
	ODB=$(SPINE_ODB) $(SPINE_OPENROAD) scripts/spine_report.tcl
