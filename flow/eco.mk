# ECO: the valid-sweep mask on the closed layout
# The closed chip's sources and scripts stay as they are. make applies the patches in
# eco/ to a copy of the sources, and the ECO stages start from the closed database.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CELLS_DIR := $(ECO_DIR)/cells
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_TIMING_DIR := $(ECO_DIR)/timing
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_CELLS := $(ECO_CELLS_DIR)/mask_logic.v
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(TOP).gds
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP)_eco
ECO_SOURCES := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

.PHONY: eco-src eco-bench eco-crossing-sim eco-sweep-start eco-reset-phase eco-short-sweep eco-back-to-back eco-first-read eco-equiv-synth eco-synth eco-cells eco-route eco-timing eco-final eco-gds eco-picture eco-cells-picture \
	eco-latency eco-scan-check eco-rtl-xprop eco-xprop eco-signoff-run

# Patched copy of the sources, with the cases that its model generates
eco-src: $(ECO_DESIGN)

$(ECO_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES) design.json scripts/eco_design.py,eco sources)

$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --output $@

# Sign-off checks of the patched sources, which CI runs
eco-bench: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) --only design,bench,coverage,mutants --out build/signoff/eco_bench

# The bench's runs on the patched sources with the static crossing check, snap_masked included
eco-crossing-sim: $(ECO_DESIGN)
	THREADS=$(THREADS) SIM_RUN=$(SIM_RUN) tests/bench/run.sh --design $(ECO_DESIGN) --source $(ECO_SRC) \
		--work $(ECO_DIR)/bench

# Detector sums of a sweep that starts with an entry of its own, on the patched sources
eco-sweep-start: $(ECO_DESIGN)
	SIM_RUN=$(SIM_RUN) tests/bench/sweep_start.sh --design $(ECO_DESIGN) --source $(ECO_SRC) --work $(ECO_DIR)/sweep_start

# Mask count after rst_n, and a soft reset at each phase around a sweep start, on the patched sources
eco-reset-phase: $(ECO_DESIGN)
	SIM_RUN=$(SIM_RUN) tests/bench/reset_phase.sh --design $(ECO_DESIGN) --source $(ECO_SRC) --work $(ECO_DIR)/reset_phase

# A commit inside the shortest sweep with a processed cell, on the patched sources
eco-short-sweep: $(ECO_DESIGN)
	SIM_RUN=$(SIM_RUN) tests/bench/short_sweep.sh --design $(ECO_DESIGN) --source $(ECO_SRC) --work $(ECO_DIR)/short_sweep

# The last cell of a sweep with the next start and a new set right behind it, on the patched sources
eco-back-to-back: $(ECO_DESIGN)
	SIM_RUN=$(SIM_RUN) tests/bench/back_to_back.sh --design $(ECO_DESIGN) --source $(ECO_SRC) --work $(ECO_DIR)/back_to_back

# WINDOW and GAIN in the first frame after each reset, on the patched sources
eco-first-read: $(ECO_DESIGN)
	SIM_RUN=$(SIM_RUN) tests/bench/first_read.sh --design $(ECO_DESIGN) --source $(ECO_SRC) --work $(ECO_DIR)/first_read

# The patched chip synthesized whole, which the equivalence checks compare with
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
		RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))"

# Equivalence of the patched chip's synthesized netlist with the patched RTL; the ECO's
# sign-off run proves its final netlist equal to this one
eco-equiv-synth: eco-synth
	$(call equiv_check,$(ECO_DIR)/equiv_synth,$(ECO_SYNTH_DIR)/files.txt,$(ECO_SYNTH_DIR)/$(TOP).v,$(ECO_SYNTH_DIR)/stages,eco equiv synth)

# The cells of the change, synthesized alone for the built window
$(ECO_CELLS_DIR)/synth.sha256: FORCE
	$(call stamp,eco/mask_logic.sv tools/synth_eco.tcl,sweeps=$(SWEEPS) $(SYNTH_VERSION))

$(ECO_CELLS): $(ECO_CELLS_DIR)/synth.sha256
	$(call timed,eco cell synthesis,$(ECO_CELLS_DIR)/synth_log.txt,$(call synth_eco_run,$(ECO_CELLS_DIR),eco/mask_logic.sv,mask_logic,$(SWEEPS)))

# The cells joined to the closed database, placed, and globally routed
eco-cells: $(ECO_CELLS_DIR)/$(TOP).odb

$(ECO_CELLS_DIR)/inputs.sha256: $(FINAL_DEF) $(ECO_CELLS) FORCE
	$(call stamp,$(FINAL_DB) $(ECO_CELLS) $(SCAN_DIR)/scan_chains.txt $(SCAN_DIR)/scan_order.txt $(SYNTH_DIR)/registers.tsv \
		$(layout_scripts) flow/eco_cells.tcl,$(PNR_VERSION) sweeps=$(SWEEPS))

$(ECO_CELLS_DIR)/$(TOP).odb: $(ECO_CELLS_DIR)/inputs.sha256
	$(call timed,eco cells,$(ECO_CELLS_DIR)/log.txt,$(layout_env) INPUT_DB=$(FINAL_DB) ECO_CELLS=$(ECO_CELLS) \
		SCAN_MAP=$(SCAN_DIR)/scan_chains.txt SCAN_ORDER=$(SCAN_DIR)/scan_order.txt REGISTERS=$(SYNTH_DIR)/registers.tsv \
		SWEEPS=$(SWEEPS) OUT_DIR=$(ECO_CELLS_DIR) \
		$(call pnr_run,flow/eco_cells.tcl))

# Detailed route of the changed nets, with the closed flow's route stage
eco-route: $(ECO_ROUTE_DIR)/$(TOP).odb

$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_CELLS_DIR)/$(TOP).odb FORCE
	$(call stamp,$(ECO_CELLS_DIR)/$(TOP).odb $(layout_scripts) flow/route.tcl,$(PNR_VERSION))

$(ECO_ROUTE_DIR)/$(TOP).odb: $(ECO_ROUTE_DIR)/inputs.sha256
	$(call timed,eco route,$(ECO_ROUTE_DIR)/log.txt,$(layout_env) INPUT_DB=$(ECO_CELLS_DIR)/$(TOP).odb \
		OUT_DIR=$(ECO_ROUTE_DIR) $(call pnr_run,flow/route.tcl))

# Hold repair on the extracted routes
eco-timing: $(ECO_TIMING_DIR)/$(TOP).odb

$(ECO_TIMING_DIR)/inputs.sha256: $(ECO_ROUTE_DIR)/$(TOP).odb FORCE
	$(call stamp,$(ECO_ROUTE_DIR)/$(TOP).odb $(layout_scripts) flow/eco_timing.tcl,$(PNR_VERSION))

$(ECO_TIMING_DIR)/$(TOP).odb: $(ECO_TIMING_DIR)/inputs.sha256
	$(call timed,eco timing,$(ECO_TIMING_DIR)/log.txt,$(layout_env) INPUT_DB=$(ECO_ROUTE_DIR)/$(TOP).odb \
		INPUT_SPEF=$(ECO_ROUTE_DIR)/$(TOP).spef ECO_CHANGES=$(ECO_CELLS_DIR)/changes.txt OUT_DIR=$(ECO_TIMING_DIR) \
		$(call pnr_run,flow/eco_timing.tcl))

# Fill cells, then the GDS and picture as for the closed chip
eco-final: $(ECO_FINAL_DEF)

$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_TIMING_DIR)/$(TOP).odb FORCE
	$(call stamp,$(ECO_TIMING_DIR)/$(TOP).odb $(layout_scripts) flow/finish.tcl,$(PNR_VERSION))

$(ECO_FINAL_DEF): $(ECO_FINAL_DIR)/inputs.sha256
	$(call timed,eco finish,$(ECO_FINAL_DIR)/log.txt,$(layout_env) INPUT_DB=$(ECO_TIMING_DIR)/$(TOP).odb \
		OUT_DIR=$(ECO_FINAL_DIR) $(call pnr_run,flow/finish.tcl))

eco-gds: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/merge_gds.py flow/fill_active.py flow/fill_metal.py
	$(call gds_steps,$(ECO_FINAL_DIR),$(ECO_FINAL_DEF),$@)

eco-picture: $(ECO_FINAL_DIR)/$(TOP).png

$(ECO_FINAL_DIR)/$(TOP).png: $(ECO_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl

# Small copy of the shipping chip's routed picture for the README
readme-picture: $(ECO_FINAL_DIR)/$(TOP).png
	convert $< -resize 480x480 -colors 64 doc/routed.png

# The new cells highlighted where they lie, and a small copy for the documents
$(ECO_FINAL_DIR)/$(TOP)_cells.png: $(ECO_FINAL_DEF) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$@ \
		openroad -no_init -gui -exit flow/eco_picture.tcl

eco-cells-picture: $(ECO_FINAL_DIR)/$(TOP)_cells.png
	convert $< -resize 600x600 -colors 64 doc/eco_cells.png

# Hand-off views of the ECO, as for the closed chip
$(eval $(call views_rules,eco-views,$(ECO_DIR)/views,$(ECO_FINAL_DIR)/$(TOP).odb,$(ECO_FINAL_DEF),$(ECO_SIGNOFF_OUT)))

# Own checks of the ECO: fixed latency on the patched RTL, scan shift through the changed
# chains and known outputs after reset on its netlist
eco-scan-check: $(ECO_FINAL_DEF)
	SCAN_SIM=$(SCAN_SIM) SCAN_WORK_DIR=$(ECO_FINAL_DIR)/scan_sim tests/scan/run.sh $(ECO_FINAL_DIR)/$(TOP).v \
		$(ECO_CELLS_DIR)/scan_chains.txt

eco-latency: $(ECO_DESIGN)
	SIM_RUN=$(CURDIR)/tools/sim_run.sh $(ECO_SRC)/tests/latency/run.sh

eco-rtl-xprop: $(ECO_DESIGN)
	SIM_RUN=$(CURDIR)/tools/sim_run.sh $(ECO_SRC)/tests/xprop/run.sh

eco-xprop: eco-rtl-xprop $(ECO_FINAL_DEF)
	XPROP_WORK_DIR=$(ECO_FINAL_DIR)/xprop tests/xprop/run.sh $(ECO_FINAL_DIR)/$(TOP).v

# Sign-off of the ECO, the layout and both netlists first
eco-signoff-run: eco-synth eco-gds eco-picture
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) --record --out $(ECO_SIGNOFF_OUT)
