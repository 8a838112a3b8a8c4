# Layout settings

set design_top puccoon_dic
set platform_dir $::env(PLATFORM_DIR)

# Views of the kit, slow corner; make writes the SRAM's view for the layout
if {![info exists ::env(SRAM_LEF)] || ![file exists $::env(SRAM_LEF)]} {
    error "settings: SRAM_LEF is not set or missing; make writes it"
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $::env(SRAM_LEF)]
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Floorplan: outline
set site_name CoreSite
set site_width 0.48
set row_height 3.78
# Smallest side that is whole sites and whole rows at once
set core_step 30.24
set max_utilization 0.53
set keepout_fraction 0.2
# Band above the macro columns for the input side and the register file
set input_band 150.0
set pad_sites_per_edge 24
set pad_width 80.0
# Pads with a 1 um I/O filler on each side
# The kit's VDD and IOVDD cells have contacts and TopVia2 cuts so close to their
# side edges that an abutting pad breaks Cnt.b or TV2.b.
set spaced_pads {VDD IOVDD}
set pad_gap 1.0
set io_cell_height 180.0
set bondpad_size 70.0
# Seal-ring space, 2 um short of 70 um to hold the 4 um of fillers on each edge
# in the 2,560 um die; the bond pads stay 31.6 um from the seal ring's metal.
set sealring_space 68.0
set core_margin 17.5

# Floorplan: macros
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo 10.0
# Widen the west channel
# It carries the input FIFO beside the west banks' read words and input trunks;
# at 100 um its upper half used 47% of the Metal2 tracks, against the 50% that
# global routing may fill.
set macro_channel 140.0
# Gap between the two SRAMs of a column, so that their edges keep the kit's spacing
set macro_stack_gap 22.68
set macro_east_limit 0.8
# Column slots that hold a pair: 0 and 1 face each other across the west channel,
# and 3 stands west of 0.8 S with its pin edge facing west into the datapath
set macro_column_slots {0 1 3}
# Cell density limit in percent over the upper half of the west channel's top SRAMs
set channel_max_density 100

# Floorplan: pad order, each edge in its own direction
# West runs south to north, north west to east, east north to south, south west to east.
set pad_order(west) {
    smp_in_i[15] smp_in_i[14] smp_in_i[13] smp_in_i[12] smp_in_i[11] smp_in_i[10] smp_in_i[9] smp_in_i[8]
    VDD VSS IOVDD IOVSS
    smp_in_i[7] smp_in_i[6] smp_in_i[5] smp_in_i[4] smp_in_i[3] smp_in_i[2] smp_in_i[1] smp_in_i[0]
    smp_in_valid smp_in_sweep smp_in_q[15] smp_clk
}
set pad_order(north) {
    smp_in_q[14] smp_in_q[13] smp_in_q[12] smp_in_q[11] smp_in_q[10] smp_in_q[9] smp_in_q[8]
    smp_in_q[7] smp_in_q[6] smp_in_q[5] smp_in_q[4] smp_in_q[3] smp_in_q[2] smp_in_q[1] smp_in_q[0]
    spi_sck spi_cs_n spi_mosi spi_miso irq
    VDD VSS IOVDD IOVSS
}
set pad_order(east) {
    VDD VSS IOVDD IOVSS
    smp_out_i[15] smp_out_i[14] smp_out_i[13] smp_out_i[12] smp_out_i[11] smp_out_i[10] smp_out_i[9] smp_out_i[8]
    smp_out_i[7] smp_out_i[6] smp_out_i[5] smp_out_i[4] smp_out_i[3] smp_out_i[2] smp_out_i[1] smp_out_i[0]
    smp_out_valid smp_out_sweep smp_out_q[15] smp_clk_out
}
set pad_order(south) {
    core_clk rst_n test_mode scan_en FILLER
    smp_out_q[0] smp_out_q[1] smp_out_q[2] smp_out_q[3] smp_out_q[4] smp_out_q[5] smp_out_q[6]
    VDD VSS IOVDD IOVSS
    smp_out_q[7] smp_out_q[8] smp_out_q[9] smp_out_q[10] smp_out_q[11] smp_out_q[12] smp_out_q[13] smp_out_q[14]
}
set supply_pad_masters {
    VDD sg13g2_IOPadVdd
    VSS sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}
set io_corner_master sg13g2_Corner
set io_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bondpad_master bondpad_70x70

# Routing layers
set signal_layers {Metal2 Metal5}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_core_offset 4.5
set rail_width 0.44
set topmetal1_strap_width 3.6
set topmetal1_strap_pitch 50.4
set topmetal2_strap_width 5.0
set topmetal2_strap_pitch 100.8

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_tie_master sg13g2_tielo
set scan_tie_fanout 8
set clock_gate_master sg13g2_slgcp_1

# Placement
set place_density 0.62

# Global routing: share of each layer's tracks kept free for detailed routing
# Metal2 keeps a little less free, because the via stacks under each TopMetal1
# strap take about half of a gcell's Metal2 tracks, and one such gcell in the
# west channel kept a track of overflow at 0.5.
set route_layer_adjustments {Metal2 0.45 Metal3 0.4 Metal4-Metal5 0.15}
