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

VIEWS_LAYOUT := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v \
	$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
VIEWS_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)

# The timing models read the functional constraints without set_driving_cell,
# since a port's driving cell would count into every arc of the model.
MODEL_SDC := $(patsubst constraints/%,$(VIEWS_DIR)/model/%,$(SYNTH_SDC) $(FUNC_SDC))

.PHONY: views

views: $(VIEWS_LAYOUT) $(VIEWS_TIMING)

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DB) flow/settings.tcl flow/views.tcl $(SYNTH_SDC) $(FUNC_SDC) $(SHIFT_SDC),$(PLATFORM_DIR) $(PDK_ROOT) $(PNR_VERSION))

# Abstract, netlists and the constraints of both modes
$(VIEWS_LAYOUT) &: $(VIEWS_DIR)/inputs.sha256
	$(call timed,views,$(VIEWS_DIR)/log.txt,PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(FINAL_DB) \
		LIBERTY="$(corner_libs_slow_1p08V_125C)" FUNC_SDC="$(SYNTH_SDC) $(FUNC_SDC)" SHIFT_SDC="$(SHIFT_SDC)" \
		OUT_DIR=$(VIEWS_DIR) $(call pnr_run,flow/views.tcl))

# Constraints of the timing models
$(VIEWS_DIR)/model/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# Timing model and parasitics, one session a corner
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/inputs.sha256 $(MODEL_SDC)
	$(call timed,views $*,$(VIEWS_DIR)/$*_log.txt,PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(FINAL_DB) \
		LIBERTY="$(corner_libs_$*)" SDC="$(MODEL_SDC)" CORNER=$* OUT_DIR=$(VIEWS_DIR) \
		$(call pnr_run,flow/views.tcl))
