# Hand-off packages of the shipping chip and of the closed chip

HANDOFF_DIR := build/handoff
CLOSED_BOARD_SHEET := build/board_timing/closed.rst

# A release run leaves its row and the shipping chip's board page in the build folder
HANDOFF_BOARD_SHEET = $(firstword $(wildcard $(BOARD_SHEET_release)) $(BOARD_SHEET))
HANDOFF_RUNS = $(SIGNOFF_RUNS_working) $(wildcard $(SIGNOFF_RUNS_release))

.PHONY: handoff handoff-eco handoff-closed

handoff: handoff-eco handoff-closed

# Views of one layout: $(1) views folder, $(2) GDS
handoff_views = gds/$(TOP).gds=$(2) lef/$(TOP).lef=$(1)/$(TOP).lef \
	netlist/$(TOP).v=$(1)/$(TOP).v netlist/$(TOP)_power.v=$(1)/$(TOP)_power.v \
	$(foreach mode,func shift,sdc/$(TOP)_$(mode).sdc=$(1)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),lib/$(TOP)_$(corner).lib=$(1)/$(TOP)_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),spef/$(TOP)_$(corner).spef=$(1)/$(TOP)_$(corner).spef)

# Gather one package: $(1) name, $(2) views folder, $(3) GDS, $(4) final DEF,
# $(5) sign-off run folder, $(6) board timing page, $(7) which chip
handoff_package = $(PYTHON) scripts/handoff_manifest.py --package $(HANDOFF_DIR)/$(1) --chip "$(7)" \
	--report $(5)/report.json $(foreach file,$(HANDOFF_RUNS),--make-runs $(file)) \
	$(foreach file,$(4) $(3) $(SYNTH_SDC) $(FUNC_SDC) $(SHIFT_SDC),--judged $(file)) \
	$(foreach file,$(call handoff_views,$(2),$(3)),--file $(file)) \
	--file signoff/report.json=$(5)/report.json --file board_timing.rst=$(6)

# Each package checks for its sign-off run before make builds the views, so
# that a missing run never starts a layout stage, even under -k or -j. A
# package never starts a sign-off run of its own.
handoff_ready = @for file in $(1); do \
	[ -s $$file ] || { echo "handoff: $$file is missing; run make signoff first" >&2; exit 1; }; done

# The shipping chip first, then the closed chip
handoff-eco:
	$(call handoff_ready,$(ECO_SIGNOFF_OUT)/report.json $(HANDOFF_BOARD_SHEET))
	$(MAKE) --no-print-directory eco-views $(ECO_FINAL_GDS)
	$(call handoff_package,$(TOP)_eco,$(ECO_DIR)/views,$(ECO_FINAL_GDS),$(ECO_FINAL_DEF),$(ECO_SIGNOFF_OUT),$(HANDOFF_BOARD_SHEET),shipping chip: the closed layout with the valid-sweep mask ECO)

handoff-closed:
	$(call handoff_ready,$(SIGNOFF_OUT)/report.json $(CLOSED_BOARD_SHEET))
	$(MAKE) --no-print-directory views $(FINAL_GDS)
	$(call handoff_package,$(TOP),$(VIEWS_DIR),$(FINAL_GDS),$(FINAL_DEF),$(SIGNOFF_OUT),$(CLOSED_BOARD_SHEET),closed chip: the layout without the ECO)
