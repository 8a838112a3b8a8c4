# Layout from the placed design to the GDS

CTS_DIR := $(FLOW_DIR)/cts
ROUTE_DIR := $(FLOW_DIR)/route
FINAL_DIR := $(FLOW_DIR)/final

# The layout reads the functional constraints with their case analysis, as placement does.
# With test_mode free, the scan multiplexers joined the sample pins to every chain and
# turned scan paths into crossings that can never meet.
LAYOUT_SDC ?= $(SYNTH_SDC) $(FUNC_SDC)

CTS_DB := $(CTS_DIR)/$(TOP).odb
GLOBAL_DB := $(ROUTE_DIR)/global.odb
ROUTE_DB := $(ROUTE_DIR)/$(TOP).odb
FINAL_DB := $(FINAL_DIR)/$(TOP).odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_PICTURE := $(FINAL_DIR)/$(TOP).png

KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIDE = $(shell sed -n 's/^die_side //p' $(FLOORPLAN_DIR)/floorplan.txt)
KIT_KLAYOUT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) SDC="$(LAYOUT_SDC)"
layout_scripts = $(SETTINGS_FILES) flow/load.tcl $(LAYOUT_SDC)

.PHONY: cts global-route route finish gds final-picture signoff-slack

# Clock trees, then setup and hold repair
cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: $(PLACE_DEF) FORCE
	$(call stamp,$(PLACE_DB) $(layout_scripts) flow/cts.tcl,$(PNR_VERSION))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	$(call timed,cts,$(CTS_DIR)/log.txt,$(layout_env) INPUT_DB=$(PLACE_DB) OUT_DIR=$(CTS_DIR) \
		$(call pnr_run,flow/cts.tcl))

# Global route, repair on the routes, antenna diodes
global-route: $(GLOBAL_DB)

$(ROUTE_DIR)/global.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(layout_scripts) flow/global_route.tcl,$(PNR_VERSION))

$(GLOBAL_DB): $(ROUTE_DIR)/global.sha256
	$(call timed,global route,$(ROUTE_DIR)/global_log.txt,$(layout_env) INPUT_DB=$(CTS_DB) OUT_DIR=$(ROUTE_DIR) \
		$(call pnr_run,flow/global_route.tcl))

# Detailed route and extraction
route: $(ROUTE_DB)

$(ROUTE_DIR)/route.sha256: $(GLOBAL_DB) FORCE
	$(call stamp,$(GLOBAL_DB) $(layout_scripts) flow/route.tcl,$(PNR_VERSION))

$(ROUTE_DB): $(ROUTE_DIR)/route.sha256
	$(call timed,route,$(ROUTE_DIR)/log.txt,$(layout_env) INPUT_DB=$(GLOBAL_DB) OUT_DIR=$(ROUTE_DIR) \
		$(call pnr_run,flow/route.tcl))

# Fill cells and the final database
finish: $(FINAL_DEF)

$(FINAL_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(layout_scripts) flow/finish.tcl,$(PNR_VERSION))

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha256
	$(call timed,finish,$(FINAL_DIR)/log.txt,$(layout_env) INPUT_DB=$(ROUTE_DB) OUT_DIR=$(FINAL_DIR) \
		$(call pnr_run,flow/finish.tcl))

# GDS: cells merged into the routed design, then the seal ring and fill in its top cell
# Activ and GatPoly fill first, then metal fill in tiles; both keep off the cell outlines
# that the final DEF gives. $(1) folder, $(2) final DEF, $(3) GDS
define gds_steps
	$(call timed,gds merge,$(1)/gds_log.txt,klayout -zz -r flow/merge_gds.py -rd def_file=$(2) \
		-rd gds_file=$(1)/merged.gds -rd platform_dir=$(PLATFORM_DIR))
	$(call timed,seal ring,$(1)/seal_log.txt,$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
		-rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd input=$(1)/merged.gds -rd output=$(1)/sealed.gds)
	$(call timed,active fill,$(1)/active_fill_log.txt,klayout -zz -r flow/fill_active.py \
		-rd input=$(1)/sealed.gds -rd output=$(1)/active_fill.gds)
	$(call timed,metal fill,$(1)/metal_fill_log.txt,klayout -zz -r flow/fill_metal.py \
		-rd input=$(1)/active_fill.gds -rd output=$(3) -rd def_file=$(2) -rd threads=$(THREADS))
	rm -f $(1)/merged.gds $(1)/sealed.gds $(1)/active_fill.gds
endef

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py flow/fill_active.py flow/fill_metal.py
	$(call gds_steps,$(FINAL_DIR),$(FINAL_DEF),$@)

# Picture of the routed chip
final-picture: $(FINAL_PICTURE)

$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl

# Slack and electrical checks of the final layout, without the decks
signoff-slack: $(FINAL_DEF)
	signoff run signoff/$(TOP).toml --only slack,electrical --out build/signoff_slack
