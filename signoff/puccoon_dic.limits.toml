# puccoon_dic sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling of twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

[decks]
density = true

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk_out"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# input bus: valid from 2.5 ns before to 1.5 ns after smp_clk at the pins
[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [1.5, 17.5]
driver = "sg13g2_buf_4"
against = "pin"

# output bus: 3.0 ns setup and 1.0 ns hold to smp_clk_out at the FPGA, 10 pF
[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [-1.0, 3.0]
load_ff = 10000
against = "pin"

# MISO valid within 20 ns of the falling edge, captured on the next rising edge
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10000
against = "pin"

# throughput: one range cell every two core cycles
[[goal]]
figure = "bench_cycles_per_cell"
max = 2.0

# outline: square and pad-limited, 24 pad sites of 80 um per edge between the corner cells,
# with the I/O cells, bond pads and seal-ring space: 24 x 80 + 2 x (180 + 70 + 70) = 2,560 um
[[goal]]
figure = "die_width_um"
max = 2560

[[goal]]
figure = "die_height_um"
max = 2560

[[goal]]
figure = "die_area_um2"
max = 6553600
