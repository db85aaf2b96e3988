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

.PHONY: antenna-strict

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
