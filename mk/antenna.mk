# Antennas at the copies' edges, by a strict form of the kit's antenna deck on the top's GDS
#
# The copy's abstract carries no antenna areas, so the top's router cannot see the gates that a wire into a copy
# charges, and the flow puts a diode beside each copy input and each gate that a copy drives. Sign-off's antenna
# check runs check_antennas, which sees of the copy only what its abstract states, and the kit's deck counts any
# diode on a net, even one that only a higher metal joins. The strict deck is generated from the kit's deck at run time (nothing of it is committed): a diode
# protects a gate only on the layers where it is already joined.

ANTENNA_OUT ?= build/checks
ANTENNA_GDS ?= $(FLOW_OUT)/tuberose/6_final.gds
ANTENNA_TOP ?= tuberose
ANTENNA_THREADS ?= 4
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-strict-refused

# The three edits: the diode flag is never set, each layer's ratio net also sees the diodes, and a ratio is zero
# where a diode is already joined. The grep stops the target if the kit's deck no longer has the edited lines.
$(ANTENNA_OUT)/strict_antenna.drc: $(ANTENNA_DECKS)/antenna.drc mk/antenna.mk
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 4
	grep -q "put('has_diode', 0)" $@.tmp
	mv $@.tmp $@

antenna-strict: $(ANTENNA_OUT)/strict_antenna.drc
	rm -f $(ANTENNA_OUT)/antenna_strict_$(ANTENNA_TOP).lyrdb
	klayout -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna_strict_$(ANTENNA_TOP).lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_OUT)/antenna_strict_$(ANTENNA_TOP).log 2>&1
	$(PYTHON) scripts/checks/antenna_report.py $(ANTENNA_OUT)/antenna_strict_$(ANTENNA_TOP).lyrdb

# Bad input: an inverter whose 1,000 um Metal2 input has no diode, and one whose diode only Metal3 joins
# (scripts/checks/antenna_probe.py, at y = 0 and 100 um). The strict deck must mark the second; the kit's deck,
# run beside it for comparison, passes it.
antenna-strict-refused: $(ANTENNA_OUT)/strict_antenna.drc
	mkdir -p $(ANTENNA_OUT)/probe
	$(PYTHON_EXE) scripts/checks/antenna_probe.py $(ANTENNA_OUT)/probe/antenna_probe.gds
	for deck in strict kit; do \
	  if [ $$deck = strict ]; then file=$<; else file=$(ANTENNA_DECKS)/antenna.drc; fi; \
	  klayout -b -r $$file -rd input=$(abspath $(ANTENNA_OUT))/probe/antenna_probe.gds -rd topcell=antenna_probe \
	    -rd report=$(abspath $(ANTENNA_OUT))/probe/$$deck.lyrdb -rd threads=2 > $(ANTENNA_OUT)/probe/$$deck.log 2>&1 \
	    || exit 1; \
	done
	$(PYTHON) scripts/checks/antenna_report.py $(ANTENNA_OUT)/probe/kit.lyrdb; \
	  echo "kit's deck on both cases: exit $$?"
	$(PYTHON) scripts/checks/antenna_report.py --min-y 50 $(ANTENNA_OUT)/probe/kit.lyrdb; \
	  echo "kit's deck on the late diode: exit $$?"
	$(PYTHON) scripts/checks/antenna_report.py --min-y 50 $(ANTENNA_OUT)/probe/strict.lyrdb; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "strict deck marked the diode that only Metal3 joins"; \
	  else echo "strict deck did not mark the diode that only Metal3 joins (exit $$status)"; exit 1; fi
