# Release checks on the final GDS files: antennas by the kit's deck in its stricter
# form, and the kit's extra DRC rules through the sign-off command

KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR ?= build/antenna_gds
EXTRA_DIR ?= build/extra_rules

.PHONY: antenna-gds eco-antenna-gds extra-rules eco-extra-rules

# Stricter antenna deck: a diode counts only where it sits on the net's own wire,
# not where a higher metal alone joins it, so that every gate is judged as
# the wafer sees it while each metal is etched
$(ANTENNA_DIR)/strict.drc: $(KIT_DRC_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $< > $@
	@grep -q '"d" => diode' $@ || { echo "antenna: the deck's diode rule was not rewritten"; rm -f $@; exit 1; }

# $(1) GDS, $(2) output folder
# The deck takes a relative report path from the GDS's folder, so both are absolute.
define strict_antenna
	@mkdir -p $(2)
	rm -f $(2)/antenna.lyrdb $(2)/markers.txt
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(TOP) \
		-rd report=$(abspath $(2))/antenna.lyrdb -rd threads=$(THREADS) > $(2)/log.txt 2>&1
	$(PYTHON) scripts/count_markers.py $(2)/antenna.lyrdb --summary $(2)/markers.txt
endef

# make signoff runs these beside other stages: it builds the GDS first and passes
# no layout prerequisite, so that no two makes check the same stage at once
ANTENNA_LAYOUT ?= $(FINAL_GDS)
ECO_ANTENNA_LAYOUT ?= $(ECO_FINAL_GDS)

antenna-gds: $(ANTENNA_LAYOUT) $(ANTENNA_DIR)/strict.drc
	$(call strict_antenna,$(FINAL_GDS),$(ANTENNA_DIR)/$(SIGNOFF_NAME))

eco-antenna-gds: $(ECO_ANTENNA_LAYOUT) $(ANTENNA_DIR)/strict.drc
	$(call strict_antenna,$(ECO_FINAL_GDS),$(ANTENNA_DIR)/$(TOP)_eco)

# Extra rules: the configuration's copy with decks.extra_rules set, drc alone.
# $(1) configuration name
define extra_rules
	@mkdir -p $(EXTRA_DIR)/$(1)
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP).common.toml > $(EXTRA_DIR)/$(1)/common.toml
	@grep -q '^extra_rules = true' $(EXTRA_DIR)/$(1)/common.toml || { echo "extra rules: not set"; exit 1; }
	sed 's|"signoff/$(TOP).common.toml"|"$(EXTRA_DIR)/$(1)/common.toml"|' signoff/$(1).toml > $(EXTRA_DIR)/$(1)/$(1).toml
	signoff run $(EXTRA_DIR)/$(1)/$(1).toml -j $(THREADS) --only drc --out $(EXTRA_DIR)/$(1)/run 2>&1 \
		| tee $(EXTRA_DIR)/$(1)/console.txt
	$(PYTHON) -c 'import json, sys; c = json.load(open(sys.argv[1]))["checks"]["drc"]; \
		print("extra rules:", c["status"]); sys.exit(c["status"] != "pass")' $(EXTRA_DIR)/$(1)/run/report.json
endef

extra-rules: $(FINAL_GDS)
	$(call extra_rules,$(SIGNOFF_NAME))

eco-extra-rules: $(ECO_FINAL_GDS) $(ECO_DESIGN)
	$(call extra_rules,$(TOP)_eco)
