# Scan shift mode

# Clocks, each domain shifting on its own pin at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
create_generated_clock -name smp_clk_out -source [get_ports smp_clk] -divide_by 1 -invert [get_ports smp_clk_out]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls in the shift state
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Clock domain crossings
# Chains stay inside one domain, so register paths between the pad clocks are
# only the functional crossings, which keep their bound from the functional
# mode. The bound is set between registers alone: the tester drives every shift
# clock from one source, so scan pins timed against each clock stay timed.
set async_clocks {core_clk smp_clk spi_sck}
foreach from_clock $async_clocks {
    foreach to_clock $async_clocks {
        if {$from_clock eq $to_clock} {
            continue
        }
        set from_registers [all_registers -clock $from_clock]
        set to_registers [all_registers -clock $to_clock]
        # Crossing registers of two pad clocks pass a synchronizer
        set_max_delay 8.0 -ignore_clock_latency -from $from_registers -to $to_registers
        # Synchronized crossings need no hold check
        set_false_path -hold -from $from_registers -to $to_registers
    }
}

# Scan inputs and outputs on the sample pins
# A pin carries the chain of whichever domain the stitching gave it, so each pin
# is timed against every shift clock. The tester holds each scan input for 5 ns
# after the shift edge, which covers the clock tree's insertion delay.
set scan_inputs [get_ports {smp_in_i[*] smp_in_q[*] smp_in_valid smp_in_sweep}]
set scan_outputs [get_ports {smp_out_i[*] smp_out_q[*] smp_out_valid smp_out_sweep}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
set_load 10.0 $scan_outputs
set_load 10.0 [get_ports smp_clk_out]
foreach shift_clock {core_clk smp_clk spi_sck} {
    set_input_delay -clock $shift_clock -max 10.0 -add_delay $scan_inputs
    set_input_delay -clock $shift_clock -min 5.0 -add_delay $scan_inputs
    set_output_delay -clock $shift_clock -max 10.0 -add_delay $scan_outputs
    set_output_delay -clock $shift_clock -min 0.0 -add_delay $scan_outputs
}

# SPI pins on the shift clock of spi_sck
# MOSI and chip select change 0 to 10 ns after the falling edge, as in the
# functional mode.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $spi_inputs
set_input_delay -clock spi_sck -clock_fall -max 10.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
set_load 10.0 [get_ports spi_miso]
# spi_miso carries no scan data and is not strobed while the chains shift, so the
# chip select's path through two pads to it has no setup check here. The hold
# check stays, and MISO stays timed from its register.
set_false_path -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# The chip select enters the core's snapshot synchronizer as in the functional mode
set_max_delay 18.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# Interrupt
set_load 10.0 [get_ports irq]
# irq is asynchronous to the host, so it is bounded as in the functional mode
set_max_delay 12.0 -ignore_clock_latency -to [get_ports irq]

# Reset
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n core_clk smp_clk spi_sck}]
# rst_n drives every asynchronous reset straight in test mode and is bounded like
# a functional reset.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# Reset is held still while the chains shift, so no hold check applies
set_false_path -hold -from [get_ports rst_n]
