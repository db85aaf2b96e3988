# Top signal layer on the top's routed database, which must fail on a copy with one TopMetal2 wire added, and the
# corner order of the copy's timing views, which must fail when the slow view stands in for the fast one

CHECKS_OUT ?= build/checks
TOP_LAYER_ODB ?= $(FLOW_OUT)/tuberose/6_final.odb
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 1

VIEWS_DIR ?= $(FLOW_OUT)/channel_group
VIEWS_FILES = $(foreach corner,fast typ slow,$(VIEWS_DIR)/channel_group_$(corner).lib)

.PHONY: check-top-layer check-top-layer-refused check-views check-views-refused

check-top-layer:
	ODB=$(TOP_LAYER_ODB) $(CHECK_OPENROAD) scripts/check_top_layer.tcl

check-top-layer-refused:
	mkdir -p $(CHECKS_OUT)
	ODB=$(TOP_LAYER_ODB) OUT=$(CHECKS_OUT)/top_layer_mutant.odb $(CHECK_OPENROAD) scripts/top_layer_mutant.tcl
	ODB=$(CHECKS_OUT)/top_layer_mutant.odb $(CHECK_OPENROAD) scripts/check_top_layer.tcl; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "top layer check refused the added TopMetal2 wire"; \
	  else echo "top layer check did not refuse the added TopMetal2 wire (exit $$status)"; exit 1; fi

check-views:
	$(PYTHON) scripts/checks/view_corners.py $(VIEWS_FILES)

check-views-refused:
	$(PYTHON) scripts/checks/view_corners.py $(VIEWS_DIR)/channel_group_slow.lib \
	  $(VIEWS_DIR)/channel_group_typ.lib $(VIEWS_DIR)/channel_group_slow.lib; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "view check refused the slow view in the fast view's place"; \
	  else echo "view check did not refuse the slow view in the fast view's place (exit $$status)"; exit 1; fi
