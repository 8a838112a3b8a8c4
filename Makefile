# puccoon_dic build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

TOP := puccoon_dic
SWEEPS ?= 6
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

FLOW_DIR := build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
GLOBAL_PLACE_DIR := $(FLOW_DIR)/global_place
SCAN_DIR := $(FLOW_DIR)/scan
PLACE_DIR := $(FLOW_DIR)/place
EQUIV_DIR := $(FLOW_DIR)/equiv

# Sources from design.json, else every file under rtl/
RTL_FILES := $(if $(wildcard design.json),$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

SYNTH_SDC := constraints/puccoon_dic.sdc
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP).odb
GLOBAL_PLACE_DB := $(GLOBAL_PLACE_DIR)/$(TOP).odb
SCAN_DB := $(SCAN_DIR)/$(TOP).odb
PLACE_DB := $(PLACE_DIR)/$(TOP).odb
PLACE_DEF := $(PLACE_DIR)/$(TOP).def
SIGNOFF_NAME ?= $(TOP)
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)

SETTINGS_FILES := flow/settings.tcl

include tools/tools.mk

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# reruns on a change of content and never on a date alone. The temporary file
# is named by the shell's process, since two makes may check one stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(2)'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# Run a stage and note its time: $(1) name, $(2) log file, $(3) command
define timed
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); $(3) 2>&1 | tee $(2); \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/times.txt
endef

.DELETE_ON_ERROR:

.PHONY: synth area-by-unit floorplan place check-floorplan picture equiv equiv-synth signoff-early clean-flow FORCE \
	crossing-sim sweeps-sim flow-sim gate-proof first-read scan-check-final xprop-final em board-timing signoff

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,top=$(TOP) sweeps=$(SWEEPS) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(call timed,synth,$(SYNTH_DIR)/log.txt,$(call synth_run,$(SYNTH_DIR),$(SWEEPS),$(SYNTH_DIR)/files.txt,$(SYNTH_STAGES)))

# Starting area of the synthesized netlist by unit, flops counted as scan flops
area-by-unit: $(SYNTH_NETLIST)
	$(PYTHON) scripts/area_by_unit.py --netlist $(SYNTH_NETLIST) --settings flow/settings.tcl \
		--lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib | tee $(SYNTH_DIR)/area_by_unit.txt

# Floorplan: outline, pad ring, macros, keep-out, scan flops and power grid

floorplan: $(FLOORPLAN_DB)

# The SRAM's view for the layout stages. The kit gives three address pins their
# gate area on Metal3 alone; the sign-off command's antenna check counts every
# pin's gate area from Metal1 up, so the copy drops the layer and the router's
# antenna repair judges those pins the same way.
export SRAM_LEF := $(abspath $(FLOW_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

$(SRAM_LEF): $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef Makefile
	@mkdir -p $(@D)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< > $@.new
	@[ "$$(grep -c 'ANTENNAGATEAREA' $@.new)" = "$$(grep -c 'ANTENNAGATEAREA' $<)" ] && \
		! grep -q 'ANTENNAGATEAREA.*LAYER' $@.new || { echo "sram lef: gate areas not rewritten"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(SRAM_LEF) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SRAM_LEF) $(SETTINGS_FILES) flow/floorplan.tcl \
		flow/scan_replace.tcl flow/pdn.tcl,$(PLATFORM_DIR) $(PNR_VERSION))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	$(call timed,floorplan,$(FLOORPLAN_DIR)/log.txt,PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(SYNTH_NETLIST) \
		OUT_DIR=$(FLOORPLAN_DIR) $(call pnr_run,flow/floorplan.tcl))

# Global placement
$(GLOBAL_PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(FUNC_SDC) $(SYNTH_SDC) $(SETTINGS_FILES) flow/global_place.tcl,$(PNR_VERSION))

$(GLOBAL_PLACE_DB): $(GLOBAL_PLACE_DIR)/inputs.sha256
	$(call timed,global_place,$(GLOBAL_PLACE_DIR)/log.txt,PLATFORM_DIR=$(PLATFORM_DIR) FLOORPLAN_DB=$(FLOORPLAN_DB) \
		SDC="$(SYNTH_SDC) $(FUNC_SDC)" OUT_DIR=$(GLOBAL_PLACE_DIR) $(call pnr_run,flow/global_place.tcl))

# Scan chains, stitched by location after global placement
scan: $(SCAN_DB)

$(SCAN_DIR)/inputs.sha256: $(GLOBAL_PLACE_DB) FORCE
	$(call stamp,$(GLOBAL_PLACE_DB) $(SETTINGS_FILES) flow/scan_stitch.tcl,$(PNR_VERSION))

$(SCAN_DB): $(SCAN_DIR)/inputs.sha256
	$(call timed,scan,$(SCAN_DIR)/log.txt,PLATFORM_DIR=$(PLATFORM_DIR) PLACE_DB=$(GLOBAL_PLACE_DB) \
		OUT_DIR=$(SCAN_DIR) $(call pnr_run,flow/scan_stitch.tcl))

# Shift a pattern through every chain of the placed netlist
scan-check: $(PLACE_DEF)
	SCAN_SIM=$(SCAN_SIM) SCAN_WORK_DIR=$(SCAN_DIR)/sim tests/scan/run.sh $(PLACE_DIR)/$(TOP).v $(SCAN_DIR)/scan_chains.txt

# Repair and detailed placement
$(PLACE_DIR)/inputs.sha256: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(FUNC_SDC) $(SYNTH_SDC) $(SETTINGS_FILES) flow/place.tcl,$(PNR_VERSION))

$(PLACE_DEF): $(PLACE_DIR)/inputs.sha256
	$(call timed,place,$(PLACE_DIR)/log.txt,PLATFORM_DIR=$(PLATFORM_DIR) STITCHED_DB=$(SCAN_DB) \
		SDC="$(SYNTH_SDC) $(FUNC_SDC)" OUT_DIR=$(PLACE_DIR) $(call pnr_run,flow/place.tcl))

place: check-floorplan

# Own check of the placed floorplan against the specification's rules
check_floorplan = $(PYTHON) scripts/check_floorplan.py --def $(1) --netlist $(SYNTH_NETLIST) \
	$(foreach file,$(SETTINGS_FILES),--settings $(file)) --spec doc/specification.rst \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	--lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

check-floorplan: $(PLACE_DEF)
	$(call check_floorplan,$(PLACE_DEF))

# Picture of the placed design
picture: $(PLACE_DIR)/$(TOP).png

$(PLACE_DIR)/$(TOP).png: $(PLACE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl

# Equivalence of a netlist with the RTL: $(1) job folder, its log $(1).log, $(2) RTL file list,
# $(3) netlist, $(4) synthesis stages, $(5) name in the stage times
define equiv_check
	@rm -rf $(1) && mkdir -p $(1)/in
	$(call equiv_reference,$(1)) -f $(2)
	$(call equiv_job,$(1),$(3),$(4))
	$(call timed,$(5),$(1).log,$(call equiv_run,$(1)))
endef

# Equivalence of the placed netlist with the RTL
equiv: $(PLACE_DEF)
	$(call equiv_check,$(EQUIV_DIR),$(SYNTH_DIR)/files.txt,$(PLACE_DIR)/$(TOP).v,$(SYNTH_STAGES),equiv)

# Equivalence of the synthesized netlist with the RTL; the sign-off command's equiv check
# proves the final netlist equal to this one
equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_check,$(FLOW_DIR)/equiv_synth,$(SYNTH_DIR)/files.txt,$(SYNTH_NETLIST),$(SYNTH_STAGES),equiv synth)

# Own checks of the placed design in each mode: names that match nothing,
# unconstrained endpoints, illegal macros, unconnected supply pins
check-placed: $(PLACE_DEF)
	MODE=func SDC_FILES="$(SYNTH_SDC) $(FUNC_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACE_DEF) \
		openroad -no_init -exit scripts/check_placed.tcl
	MODE=shift SDC_FILES="$(SHIFT_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACE_DEF) \
		openroad -no_init -exit scripts/check_placed.tcl

# Setup and hold paths from smp_clk to smp_clk_out on every sample output
check-output-paths: $(PLACE_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACE_DEF) SDC="$(SYNTH_SDC) $(FUNC_SDC)" \
		openroad -no_init -exit scripts/check_output_paths.tcl

# Early sign-off of the placed design's constraints
signoff-early: $(PLACE_DEF)
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(THREADS) --early $(PLACE_DEF) --out build/signoff/early

# Sign-off checks of the sources: lock, design description and testbench
signoff-bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/bench

# Control outputs known after reset, from unknown state, on the RTL and the placed netlist
xprop: $(PLACE_DEF)
	tests/xprop/run.sh
	XPROP_WORK_DIR=$(PLACE_DIR)/xprop tests/xprop/run.sh $(PLACE_DIR)/$(TOP).v

# The bench's runs in the simulator with the static crossing check, which reaches inside the design
# and so stays out of the sign-off bench
crossing-sim:
	THREADS=$(THREADS) SIM_RUN=$(SIM_RUN) tests/bench/run.sh --sweeps 6

# The bench's file-driven runs at 7 and 8 sweeps, on the RTL alone
sweeps-sim:
	status=0; for sweeps in 7 8; do \
		THREADS=$(THREADS) SIM_RUN=$(SIM_RUN) tests/bench/run.sh --sweeps $$sweeps --file-driven || status=1; \
	done; exit $$status

# Fixed latency of every entry at the core
latency:
	tests/latency/run.sh

# Detector sums of a sweep that starts with an entry of its own
sweep-start:
	SIM_RUN=$(SIM_RUN) tests/bench/sweep_start.sh --work build/bench/sweep_start

# Mask count after rst_n, and a soft reset at each phase around a sweep start
reset-phase:
	SIM_RUN=$(SIM_RUN) tests/bench/reset_phase.sh --work build/bench/reset_phase

# A commit inside the shortest sweep with a processed cell, at each phase
short-sweep:
	SIM_RUN=$(SIM_RUN) tests/bench/short_sweep.sh --work build/bench/short_sweep

# WINDOW and GAIN in the first frame after each reset
first-read:
	SIM_RUN=$(SIM_RUN) tests/bench/first_read.sh --work build/bench/first_read

# The last cell of a sweep with the next start and a new set right behind it
back-to-back:
	SIM_RUN=$(SIM_RUN) tests/bench/back_to_back.sh --work build/bench/back_to_back

# Pins of the chip against release 1.0, cycle by cycle, through stops of smp_clk and resets
flow-sim:
	THREADS=$(THREADS) SIM_RUN=$(SIM_RUN) tests/flow/run.sh

# Proof that the test enable mutant of the DFT filter bank's stage 3 clock gate equals the RTL
gate-proof:
	tests/formal/run.sh --work build/formal

# Regenerate the test cases from the reference model
cases:
	$(PYTHON) model/make_cases.py

# Everything that CI runs
ci: signoff-bench eco-bench crossing-sim eco-crossing-sim sweep-start eco-sweep-start reset-phase eco-reset-phase \
	short-sweep eco-short-sweep back-to-back eco-back-to-back first-read eco-first-read sweeps-sim latency eco-latency flow-sim place check-placed \
	check-output-paths scan-check xprop eco-rtl-xprop equiv equiv-synth eco-equiv-synth signoff-early

# Clock trees, routing, fill and the GDS
include flow/backend.mk

# Hand-off views: abstract, netlists, constraints, timing models and parasitics
include flow/views.mk

# The valid-sweep mask, as an ECO on the closed layout
include flow/eco.mk

# Checks of both GDS files: stricter antennas, the extra DRC rules and the pad ring
include flow/checks.mk

# Hand-off packages of both chips, from their views and sign-off runs
include flow/handoff.mk

# Static drop and electromigration of the I/O supply ring
include flow/io_rails.mk

# The floorplan check on the routed layout, whose wires must stay out of the keep-out
check-floorplan-final: $(FINAL_DEF)
	$(call check_floorplan,$(FINAL_DEF)) --routed

# Own checks of the final netlist: scan shift and known control outputs after reset
scan-check-final: $(FINAL_DEF)
	SCAN_SIM=$(SCAN_SIM) SCAN_WORK_DIR=$(FINAL_DIR)/scan_sim tests/scan/run.sh $(FINAL_DIR)/$(TOP).v $(SCAN_DIR)/scan_chains.txt

xprop-final: $(FINAL_DEF)
	XPROP_WORK_DIR=$(FINAL_DIR)/xprop tests/xprop/run.sh $(FINAL_DIR)/$(TOP).v

# DC electromigration of the supply grid, from the static currents of the sign-off run
EM_DIR ?= $(FINAL_DIR)

em: $(EM_DIR)/$(TOP).def
	$(PYTHON) scripts/check_em.py --current-dir $(SIGNOFF_OUT)/ir --def $(EM_DIR)/$(TOP).def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
		--cell-lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
		--cell-lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		--report $(EM_DIR)/em.txt

# Pinout and timing at the pins for the board, one timer session for each corner
BOARD_DIR ?= build/board_timing/$(notdir $(SIGNOFF_OUT))
BOARD_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
COMMIT ?= $(shell git rev-parse --short HEAD)
BOARD_SHEET ?= doc/board_timing.rst

board-timing: $(foreach corner,$(BOARD_CORNERS),$(BOARD_DIR)/$(corner).csv)
	$(PYTHON) scripts/board_sheet.py --timing $(BOARD_DIR) --signoff $(SIGNOFF_OUT) --commit $(COMMIT) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --output $(BOARD_SHEET)

$(BOARD_DIR)/%.csv: $(SIGNOFF_OUT)/layout/final.v $(SIGNOFF_OUT)/parasitics/%.spef \
		scripts/board_timing.tcl $(SETTINGS_FILES) $(SYNTH_SDC) $(FUNC_SDC)
	@mkdir -p $(@D)
	CORNER=$* SIGNOFF_OUT=$(SIGNOFF_OUT) OUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SDC="$(SYNTH_SDC) $(FUNC_SDC)" \
		openroad -no_init -exit scripts/board_timing.tcl 2>&1 | tee $(@D)/$*.log

# Whole sign-off from the sources: the closed chip to GDS, the sign-off command and the
# own checks, then the same for the ECO on top of it. Each verdict is read from that
# run's own console, so a run that prints none counts as no verdict. Every step runs
# even after a failure, so that one run lists every miss; the time and both results
# are added to the runs table. The board sheet comes from the ECO, which is the chip
# that ships. The stricter antenna deck runs beside each sign-off
# run, on cores of its own, because it takes about 45 minutes a GDS.
# make signoff records its figures in runs/signoff.csv. make release applies the
# release bars instead and compares with the recorded figures.
OWN_CHECKS := equiv-synth latency crossing-sim sweep-start reset-phase short-sweep back-to-back first-read sweeps-sim flow-sim check-floorplan check-floorplan-final check-placed check-output-paths scan-check-final xprop xprop-final em io-rails pad-ring-drc
ECO_OWN_CHECKS := eco-equiv-synth eco-latency eco-crossing-sim eco-sweep-start eco-reset-phase eco-short-sweep eco-back-to-back eco-first-read eco-scan-check eco-xprop eco-io-rails eco-pad-ring-drc
ANTENNA_THREADS ?= 4
SIGNOFF_FORM ?= working
SIGNOFF_FLAGS_working := --record
SIGNOFF_FLAGS_release := --release

# A working run adds its row to runs/ and writes the board page into doc/. A
# release run keeps both in the build folder, so that its clone stays as checked
# out and its packages name the commit alone; make release-record copies them in.
RELEASE_DIR := build/release
SIGNOFF_RUNS_working := runs/make_signoff.csv
SIGNOFF_RUNS_release := $(RELEASE_DIR)/make_signoff.csv
BOARD_SHEET_working := doc/board_timing.rst
BOARD_SHEET_release := $(RELEASE_DIR)/board_timing.rst

.PHONY: release release-record

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FORM=release

# Copy the release run's row and board page into the tracked files
release-record:
	@for file in $(SIGNOFF_RUNS_release) $(BOARD_SHEET_release); do \
		[ -s $$file ] || { echo "release-record: $$file is missing; run make release first" >&2; exit 1; }; done
	tail -n +2 $(SIGNOFF_RUNS_release) >> $(SIGNOFF_RUNS_working)
	cp $(BOARD_SHEET_release) $(BOARD_SHEET_working)

signoff:
	@mkdir -p build; log=build/make_signoff.log; : > $$log; start=$$(date +%s); failed=""; \
	commit=$$(git rev-parse --short HEAD); \
	[ -z "$$(git status --porcelain --untracked-files=no)" ] || commit="$$commit+changes"; \
	echo "signoff: $(SIGNOFF_FORM) run of commit $$commit, log in $$log"; \
	$(MAKE) --no-print-directory gds final-picture 2>&1 | tee -a $$log || failed="$$failed layout"; \
	$(MAKE) --no-print-directory antenna-gds THREADS=$(ANTENNA_THREADS) ANTENNA_LAYOUT= > build/make_signoff_antenna.txt 2>&1 & antenna=$$!; \
	console=build/make_signoff_closed.txt; : > $$console; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS_$(SIGNOFF_FORM)) --out $(SIGNOFF_OUT) 2>&1 | tee -a $$log $$console || :; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $$console | tail -1 || :); \
	$(MAKE) --no-print-directory views SIGNOFF_OUT=$(SIGNOFF_OUT) 2>&1 | tee -a $$log || failed="$$failed views"; \
	for check in $(OWN_CHECKS); do \
		echo "signoff: own check $$check"; \
		$(MAKE) --no-print-directory $$check SIGNOFF_OUT=$(SIGNOFF_OUT) >> $$log 2>&1 || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory board-timing SIGNOFF_OUT=$(SIGNOFF_OUT) \
		BOARD_SHEET=$(CLOSED_BOARD_SHEET) >> $$log 2>&1 || failed="$$failed board-timing"; \
	$(MAKE) --no-print-directory eco-src eco-synth eco-gds eco-picture 2>&1 | tee -a $$log || failed="$$failed eco-layout"; \
	$(MAKE) --no-print-directory eco-antenna-gds THREADS=$(ANTENNA_THREADS) ECO_ANTENNA_LAYOUT= > build/make_signoff_eco_antenna.txt 2>&1 & eco_antenna=$$!; \
	console=build/make_signoff_eco.txt; : > $$console; \
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS_$(SIGNOFF_FORM)) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee -a $$log $$console || :; \
	eco_verdict=$$(grep -o '^SIGNOFF [A-Z]*' $$console | tail -1 || :); \
	$(MAKE) --no-print-directory eco-views 2>&1 | tee -a $$log || failed="$$failed eco-views"; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "signoff: own check $$check"; \
		$(MAKE) --no-print-directory $$check >> $$log 2>&1 || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory em SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) EM_DIR=$(ECO_FINAL_DIR) >> $$log 2>&1 || failed="$$failed eco-em"; \
	$(MAKE) --no-print-directory board-timing SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
		BOARD_SHEET=$(BOARD_SHEET_$(SIGNOFF_FORM)) >> $$log 2>&1 || failed="$$failed eco-board-timing"; \
	echo "signoff: waiting for the antenna runs"; \
	wait $$antenna || failed="$$failed antenna-gds"; \
	wait $$eco_antenna || failed="$$failed eco-antenna-gds"; \
	cat build/make_signoff_antenna.txt build/make_signoff_eco_antenna.txt >> $$log; \
	minutes=$$(( ($$(date +%s) - start + 59) / 60 )); \
	runs_csv=$(SIGNOFF_RUNS_$(SIGNOFF_FORM)); mkdir -p $$(dirname $$runs_csv); \
	[ -f $$runs_csv ] || echo "date,commit,minutes,threads,verdict,failed,form" > $$runs_csv; \
	echo "$$(date -u +%Y-%m-%dT%H:%MZ),$$commit,$$minutes,$(THREADS),$${verdict:-SIGNOFF none} / ECO $${eco_verdict:-SIGNOFF none},$${failed:- none},$(SIGNOFF_FORM)" >> $$runs_csv; \
	echo "signoff: $(SIGNOFF_FORM) run, $${verdict:-no verdict}, ECO $${eco_verdict:-no verdict}, in $$minutes min, own checks failed:$${failed:- none}"; \
	[ -z "$$failed" ] && [ "$$verdict" = "SIGNOFF PASS" ] && [ "$$eco_verdict" = "SIGNOFF PASS" ]

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOORPLAN_DIR) $(GLOBAL_PLACE_DIR) $(SCAN_DIR) $(PLACE_DIR) $(EQUIV_DIR)

FORCE:
