include = "signoff/puccoon_dic.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/puccoon_dic.v"
def = "build/flow/final/puccoon_dic.def"
gds = "build/flow/final/puccoon_dic.gds"

[[mode]]
name = "func"
sdc = ["constraints/puccoon_dic.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and the scan-out multiplexers are added by the layout scripts"

[power]
workload = "test=workload"

# Ports that the specification leaves to the design

# SPI inputs change on the falling edge, 10 ns after it at most
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

# Interrupt into 10 pF, settled within one core cycle
[[timing.port]]
name = "irq"
output_ns = [0.0, 0.0]
load_ff = 10000

# Forwarded clock into 10 pF
[[timing.port]]
name = "smp_clk_out"
load_ff = 10000

# Clock, reset and test inputs
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_sck"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# Scan inputs and outputs on the sample pins in shift
[[timing.port]]
name = "smp_in_*"
modes = ["shift"]
input_ns = [5.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

# SPI pins keep their functional budgets in shift
[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10000

# Every board output drives 10 pF through a 30 mA pad, above the pad's own
# Liberty limits but inside its tables' range
[[timing.macro_pin]]
name = ["u_pad_smp_out_*.u_cell/pad", "u_pad_smp_clk_out.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad"]
reason = "10 pF board load on the 30 mA output pads, whose tables reach 30 pF"

# Views that the layout reads beside the kit's: I/O cells and bond pads
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
