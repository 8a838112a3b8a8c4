# puccoon_dic functional constraints

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name smp_clk -period 20.0 [get_ports smp_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# Forwarded sample clock, the inverse of smp_clk at its output pad
create_generated_clock -name smp_clk_out -source [get_ports smp_clk] -divide_by 1 -invert [get_ports smp_clk_out]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock domain crossings
# The three pad clocks are asynchronous. Every crossing goes through a two-stage
# synchronizer (Gray pointers, toggles, the chip select) or carries data held
# static while a synchronized qualifier settles, so each path is bounded to less
# than one period of the faster clock instead of being cut.
set async_clocks {core_clk smp_clk spi_sck}
foreach from_clock $async_clocks {
    foreach to_clock $async_clocks {
        if {$from_clock eq $to_clock} {
            continue
        }
        set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from_clock] -to [get_clocks $to_clock]
        set_false_path -hold -from [get_clocks $from_clock] -to [get_clocks $to_clock]
    }
}

# Sample input bus, valid 2.5 ns before to 1.5 ns after smp_clk at the pins
set sample_inputs [get_ports {smp_in_i[*] smp_in_q[*] smp_in_valid smp_in_sweep}]
set_input_delay -clock smp_clk -max 17.5 $sample_inputs
set_input_delay -clock smp_clk -min 1.5 $sample_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $sample_inputs

# Sample output bus, 3.0 ns setup and 1.0 ns hold at the FPGA into 10 pF
set sample_outputs [get_ports {smp_out_i[*] smp_out_q[*] smp_out_valid smp_out_sweep}]
set_output_delay -clock smp_clk_out -max 3.0 $sample_outputs
set_output_delay -clock smp_clk_out -min -1.0 $sample_outputs
set_load 10.0 $sample_outputs
set_load 10.0 [get_ports smp_clk_out]

# SPI, mode 0: the host changes MOSI and chip select on the falling edge
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -max 10.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $spi_inputs
# The chip select also enters the core through a synchronizer for the status
# snapshot. Its bound counts from the pin and so must cover the input delay too.
set_max_delay 18.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# MISO valid 20 ns after the falling edge, captured on the next rising edge
set_output_delay -clock spi_sck -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
set_load 10.0 [get_ports spi_miso]

# Interrupt, a level that the host samples on a clock of its own
set_load 10.0 [get_ports irq]
# irq is asynchronous to every clock of the host, so it is bounded from its
# register to the pin rather than timed to core_clk: the 30 mA pad alone takes
# about 4.5 ns into 10 pF, and the tree's 4 ns would count against one period.
set_max_delay 12.0 -ignore_clock_latency -to [get_ports irq]

# Clock inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk smp_clk spi_sck}]

# Reset
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports rst_n]
# rst_n asserts asynchronously and leaves reset through a synchronizer in each
# domain group, so it is bounded rather than timed to one clock. In test mode it
# reaches every flop through the reset bypass, which this bound also covers.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_n]
# Reset release is synchronized in each domain, so no hold check applies
set_false_path -hold -from [get_ports rst_n]

# Test controls, held by each mode's case analysis
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {test_mode scan_en}]
