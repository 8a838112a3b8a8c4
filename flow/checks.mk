# Checks on the final GDS files: antennas by the kit's deck in its stricter form, the
# kit's extra DRC rules through the sign-off command, and the kit's decks on the pad ring

KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR ?= build/antenna_gds
EXTRA_DIR ?= build/extra_rules

PAD_RING_DIR ?= build/pad_ring
KIT_IO_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: antenna-gds eco-antenna-gds extra-rules eco-extra-rules pad-ring-drc eco-pad-ring-drc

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

# Pad ring: the kit's main and maximal decks on the ring cut out of the GDS.
# The sign-off command takes the kit's I/O cells as black boxes and reads no cut
# inside them, so it cannot see two abutting I/O cells break a cut spacing rule.
# Each pad cell also stands alone in a reference layout; a marker that it shows there
# at the same place is the cell's own. Pad.fR, the kit's bond pad against its I/O
# cell, is noted and not counted, as the sign-off command does. Both decks run on
# one thread, since the maximal deck crashed in a worker thread at eight.
# $(1) GDS, $(2) folder
PAD_RING_MARGIN := 5.0
PAD_RING_BONDPAD := bondpad_70x70

define pad_ring_drc
	@mkdir -p $(2)
	rm -f $(2)/*.gds $(2)/*.lyrdb $(2)/*_markers.txt
	klayout -zz -r scripts/pad_ring_cut.py -rd gds=$(1) -rd top=$(TOP) -rd corner=sg13g2_Corner \
		-rd kit_gds=$(KIT_IO_GDS) -rd bondpad=$(PAD_RING_BONDPAD) -rd margin=$(PAD_RING_MARGIN) \
		-rd ring=$(2)/ring.gds -rd reference=$(2)/reference.gds
	for layout in ring reference; do \
		klayout -b -r $(KIT_DRC)/ihp-sg13g2.drc -rd input=$(abspath $(2))/$$layout.gds -rd topcell=pad_$$layout \
			-rd report=$(abspath $(2))/$${layout}_main.lyrdb -rd threads=1 -rd run_mode=deep \
			> $(2)/$${layout}_main_log.txt 2>&1 || exit 1; \
		klayout -b -r $(KIT_DRC_DECKS)/sg13g2_maximal.drc -rd input=$(abspath $(2))/$$layout.gds -rd topcell=pad_$$layout \
			-rd report=$(abspath $(2))/$${layout}_maximal.lyrdb -rd threads=1 -rd run_mode=deep \
			> $(2)/$${layout}_maximal_log.txt 2>&1 || exit 1; \
	done
	status=0; for deck in main maximal; do \
		klayout -zz -r scripts/pad_ring_markers.py -rd ring=$(2)/ring.gds -rd reference=$(2)/reference.gds \
			-rd ring_lyrdb=$(2)/ring_$$deck.lyrdb -rd reference_lyrdb=$(2)/reference_$$deck.lyrdb \
			-rd noted=Pad.fR \
			-rd summary=$(2)/$${deck}_markers.txt || status=1; \
	done; exit $$status
endef

pad-ring-drc: $(FINAL_GDS)
	$(call pad_ring_drc,$(FINAL_GDS),$(PAD_RING_DIR)/$(SIGNOFF_NAME))

eco-pad-ring-drc: $(ECO_FINAL_GDS)
	$(call pad_ring_drc,$(ECO_FINAL_GDS),$(PAD_RING_DIR)/$(TOP)_eco)
