# I/O supply ring

IO_RAILS_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
IO_RAILS_CUTS ?= build/io_cells/cuts.tsv
IO_RAILS_CUT_LAYERS ?= Via2 Via3 Via4 TopVia1 TopVia2
IO_RAILS_LOAD_PF ?= 10
IO_RAILS_WORST_MHZ ?= 25
IO_RAILS_DIR ?= $(FINAL_DIR)
ECO_IO_RAILS_DIR ?= $(ECO_FINAL_DIR)

.PHONY: io-rails eco-io-rails

# Cuts of the I/O cells, which their LEF does not show
$(IO_RAILS_CUTS): scripts/io_cell_cuts.py $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/lef/sg13g2_io.lef
	@mkdir -p $(@D)
	klayout -zz -r scripts/io_cell_cuts.py -rd gds=$(PLATFORM_DIR)/gds/sg13g2_io.gds \
		-rd lef=$(PLATFORM_DIR)/lef/sg13g2_io.lef -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd layers="$(IO_RAILS_CUT_LAYERS)" -rd output=$@.new
	mv $@.new $@

# Drop and DC electromigration of IOVDD and IOVSS: $(1) layout folder, $(2) sign-off run, $(3) report folder
io_rails_check = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON) scripts/check_io_rails.py \
	--def $(1)/$(TOP).def --activity $(2)/activity/activity.tcl --report $(3)/io_rails.txt \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	--liberty $(IO_RAILS_LIB) --cuts $(IO_RAILS_CUTS) --limits signoff/$(SIGNOFF_NAME).limits.toml \
	--load-pf $(IO_RAILS_LOAD_PF) --worst-mhz $(IO_RAILS_WORST_MHZ)

io-rails: $(IO_RAILS_CUTS)
	$(call io_rails_check,$(FINAL_DIR),$(SIGNOFF_OUT),$(IO_RAILS_DIR))

eco-io-rails: $(IO_RAILS_CUTS)
	$(call io_rails_check,$(ECO_FINAL_DIR),$(ECO_SIGNOFF_OUT),$(ECO_IO_RAILS_DIR))
