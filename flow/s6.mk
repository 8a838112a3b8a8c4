# Six-sweep derivative: the shipping function at SWEEPS = 6 in the pad-limited die
# It is synthesized whole from the ECO's patched copy of the sources, with the
# window length's default set to 6 in that copy (s6/six_sweeps.patch), and laid
# out by the closed chip's flow in a folder of its own with flow/settings_s6.tcl.

S6_DIR := build/s6
S6_SRC := $(S6_DIR)/src
S6_DESIGN := $(S6_DIR)/design.json
S6_PATCHES := $(sort $(wildcard s6/*.patch))
S6_SIGNOFF_OUT ?= build/signoff/$(TOP)_s6
S6_FLOW_DIR := $(S6_DIR)/flow
S6_FINAL_DIR := $(S6_FLOW_DIR)/final

# The closed flow's targets at six sweeps: make s6-place, s6-gds, s6-check-floorplan ...
S6_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(S6_FLOW_DIR) SWEEPS=6 LAYOUT_VARIANT=s6 OUTLINE=pad \
	SIGNOFF_NAME=$(TOP)_s6 SIGNOFF_OUT=$(S6_SIGNOFF_OUT) RTL_FILES="$(addprefix $(S6_SRC)/,$(RTL_FILES))" \
	EQUIV_DIR=$(S6_FLOW_DIR)/equiv ANTENNA_DIR=build/antenna_gds EXTRA_DIR=build/extra_rules

.PHONY: s6-src s6-bench s6-crossing-sim s6-sweep-start s6-reset-phase s6-short-sweep s6-latency s6-rtl-xprop s6-xprop s6-readme-picture s6-signoff-run

# Patched copy of the ECO's sources with SWEEPS = 6 as the default of the top, core and bench
s6-src: $(S6_DESIGN)

$(S6_DIR)/src.sha256: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_DIR)/src.sha256 $(S6_PATCHES) scripts/eco_design.py,s6 sources)

$(S6_DESIGN): $(S6_DIR)/src.sha256
	rm -rf $(S6_SRC)
	mkdir -p $(S6_DIR)
	cp -r $(ECO_SRC) $(S6_SRC)
	for patch in $(S6_PATCHES); do echo "s6: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(S6_SRC) < $$patch; done
	$(PYTHON) scripts/eco_design.py --source $(S6_SRC) --output $@

# Sign-off checks of the six-sweep sources, which CI runs
s6-bench: $(S6_DESIGN)
	signoff run signoff/$(TOP)_s6.toml -j $(THREADS) --only design,bench,coverage,mutants --out build/signoff/s6_bench

# Every bench run at six sweeps in the simulator, with the static crossing check
s6-crossing-sim: $(S6_DESIGN)
	THREADS=$(THREADS) SIM_RUN=$(SIM_RUN) tests/bench/run.sh --design $(S6_DESIGN) --source $(S6_SRC) \
		--sweeps 6 --work $(S6_DIR)/bench

# Detector sums of a sweep that starts with an entry of its own, at six sweeps
s6-sweep-start: $(S6_DESIGN)
	SIM_RUN=$(SIM_RUN) tests/bench/sweep_start.sh --design $(S6_DESIGN) --source $(S6_SRC) --work $(S6_DIR)/sweep_start

# Mask count after rst_n, and a soft reset at each phase around a sweep start, at six sweeps
s6-reset-phase: $(S6_DESIGN)
	SIM_RUN=$(SIM_RUN) tests/bench/reset_phase.sh --design $(S6_DESIGN) --source $(S6_SRC) --work $(S6_DIR)/reset_phase

# A commit inside the shortest sweep with a processed cell, at six sweeps
s6-short-sweep: $(S6_DESIGN)
	SIM_RUN=$(SIM_RUN) tests/bench/short_sweep.sh --design $(S6_DESIGN) --source $(S6_SRC) --work $(S6_DIR)/short_sweep

# Fixed latency of 24 core cycles at six sweeps
s6-latency: $(S6_DESIGN)
	SIM_RUN=$(CURDIR)/tools/sim_run.sh $(S6_SRC)/tests/latency/run.sh

# Known control outputs after reset, on the six-sweep RTL and its final netlist
s6-rtl-xprop: $(S6_DESIGN)
	SIM_RUN=$(CURDIR)/tools/sim_run.sh $(S6_SRC)/tests/xprop/run.sh

s6-xprop: s6-rtl-xprop
	$(S6_MAKE) xprop-final

# Small copy of the derivative's routed picture for the README
s6-readme-picture: $(S6_DESIGN)
	$(S6_MAKE) final-picture
	convert $(S6_FINAL_DIR)/$(TOP).png -resize 480x480 -colors 64 doc/routed_s6.png

# Any other target of the flow, at six sweeps in its own folders
s6-%: $(S6_DESIGN) FORCE
	$(S6_MAKE) $*

# Sign-off of the derivative alone, with its layout
s6-signoff-run: $(S6_DESIGN)
	$(S6_MAKE) gds final-picture
	signoff run signoff/$(TOP)_s6.toml -j $(THREADS) --record --out $(S6_SIGNOFF_OUT)

# Own checks of the derivative in make signoff
S6_OWN_CHECKS := s6-latency s6-crossing-sim s6-sweep-start s6-reset-phase s6-short-sweep s6-check-floorplan s6-check-floorplan-final s6-check-placed s6-check-output-paths \
	s6-scan-check-final s6-xprop s6-em s6-io-rails

# Hand-off package of the derivative
.PHONY: handoff-s6
handoff: handoff-s6

S6_HANDOFF_BOARD_SHEET = $(firstword $(wildcard $(S6_BOARD_SHEET_release)) $(S6_BOARD_SHEET_working))

handoff-s6:
	$(call handoff_ready,$(S6_SIGNOFF_OUT)/report.json $(S6_HANDOFF_BOARD_SHEET))
	$(S6_MAKE) views gds
	$(call handoff_package,$(TOP)_s6,$(S6_FLOW_DIR)/views,$(S6_FINAL_DIR)/$(TOP).gds,$(S6_FINAL_DIR)/$(TOP).def,$(S6_SIGNOFF_OUT),$(S6_HANDOFF_BOARD_SHEET),six-sweep derivative in the pad-limited die)
