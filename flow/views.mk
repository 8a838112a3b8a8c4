# Hand-off views of the final layout

VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Liberty of each corner
# The kit's only fast view of the SRAM is characterized at -55 C, not -40 C.
corner_libs_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
corner_libs_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
corner_libs_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# The timing models read the functional constraints without set_driving_cell,
# since a port's driving cell would count into every arc of the model.
MODEL_SDC_DIR := $(VIEWS_DIR)/model
MODEL_SDC := $(patsubst constraints/%,$(MODEL_SDC_DIR)/%,$(SYNTH_SDC) $(FUNC_SDC))

$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# Views of one layout: $(1) target, $(2) folder, $(3) database, $(4) its DEF,
# $(5) the sign-off run whose parasitics the timing models and SPEF files take
define views_rules
.PHONY: $(1)

$(1): $(2)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(2)/$(TOP)_$(corner).lib)

$(2)/inputs.sha256: $(4) FORCE
	$$(call stamp,$(3) $(SETTINGS_FILES) flow/views.tcl $(SYNTH_SDC) $(FUNC_SDC) $(SHIFT_SDC),$(PLATFORM_DIR) $(PDK_ROOT) $(PNR_VERSION))

# Abstract, netlists and the constraints of both modes
$(2)/$(TOP).lef $(2)/$(TOP).v $(2)/$(TOP)_power.v $(2)/$(TOP)_func.sdc $(2)/$(TOP)_shift.sdc &: $(2)/inputs.sha256
	$$(call timed,views,$(2)/log.txt,PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(3) \
		LIBERTY="$(corner_libs_slow_1p08V_125C)" FUNC_SDC="$(SYNTH_SDC) $(FUNC_SDC)" SHIFT_SDC="$(SHIFT_SDC)" \
		OUT_DIR=$(2) $$(call pnr_run,flow/views.tcl))

# Timing model and parasitics, one session a corner
$(2)/$(TOP)_%.lib $(2)/$(TOP)_%.spef: $(2)/inputs.sha256 $(MODEL_SDC) $(5)/parasitics/%.spef
	cp $(5)/parasitics/$$*.spef $(2)/$(TOP)_$$*.spef
	$$(call timed,views $$*,$(2)/$$*_log.txt,PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(3) \
		LIBERTY="$$(corner_libs_$$*)" SDC="$(MODEL_SDC)" CORNER=$$* SPEF=$(2)/$(TOP)_$$*.spef OUT_DIR=$(2) \
		$$(call pnr_run,flow/views.tcl))
endef

$(eval $(call views_rules,views,$(VIEWS_DIR),$(FINAL_DB),$(FINAL_DEF),$(SIGNOFF_OUT)))
