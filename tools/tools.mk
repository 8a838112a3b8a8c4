# Tool commands of the flow

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
THREADS ?= 8
SCAN_SIM ?= tools/scan_sim.sh
SIM_RUN ?= tools/sim_run.sh

# Versions, which the stage stamps hold
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null | head -1)

# Synthesis: $(1) output folder, $(2) SWEEPS, $(3) file list, $(4) stages folder
synth_run = $(SYNTH) tools/synth.tcl top=$(TOP) sweeps=$(2) files=$(3) sdc=$(SYNTH_SDC) \
	out=$(1) platform=$(PLATFORM_DIR) threads=$(THREADS) stages=$(4)

# Layout: $(1) the stage's Tcl script, run in the router with the stage's environment
pnr_run = $(PNR) -threads $(THREADS) -exit $(1)

# Equivalence of a netlist with the RTL: $(1) job folder, $(2) netlist, $(3) stages folder
equiv_reference = $(SYNTH) ref --top $(TOP) -G SWEEPS=$(SWEEPS) --threads $(THREADS) \
	$(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(1)/in/reference.v --findings $(1)/in/findings.txt
equiv_job = $(PYTHON) tools/equiv_job.py --folder $(1) --top $(TOP) --stages $(3) \
	--netlist $(2) $(foreach lib,$(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)),--lib $(lib)) \
	--clock core_clk --clock smp_clk --clock spi_sck --constant scan_en=0 --constant test_mode=0
equiv_run = (cd $$(realpath $(1)) && $(EQUIV) --config job.yaml)

# Synthesis of the ECO cells alone: $(1) output folder, $(2) RTL file, $(3) top, $(4) SWEEPS
synth_eco_run = $(SYNTH) tools/synth_eco.tcl top=$(3) file=$(2) out=$(1) platform=$(PLATFORM_DIR) threads=$(THREADS) \
	sweeps=$(4)
