# Settings shared by the closed chip and its ECO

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

# Starting utilization of the core less the keep-out
[[goal]]
figure = "utilisation_pct"
max = 53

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

# Interrupt into 10 pF, bounded as an asynchronous output
[[timing.port]]
name = "irq"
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

# SPI inputs in shift, in the functional window after the falling edge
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

# Clock domain crossings

# In test mode every asynchronous reset comes straight from rst_n
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes every asynchronous reset from the rst_n pin, so scan controls it"

# The SPI side has no free-running clock to synchronize a reset with
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "spi_sck runs only inside frames, so the holding register, toggle and frame registers take rst_n directly; rst_n rises with spi_cs_n high and the clock still"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and leaves reset through a two-stage synchronizer in each domain group"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_regfile.u_cs_sync.stage1"]
reason = "the chip select is synchronized into the core for the status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.u_fifo.wr_gray", "u_core.u_rx.u_fifo.rd_gray", "u_core.u_tx.u_fifo.wr_gray", "u_core.u_tx.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.drop_gray"]
reason = "Gray-coded count of dropped samples, added up by the register file"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.drop_flush"]
reason = "toggle for each sample dropped with the input FIFO at a datapath reset, added up by the register file"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.u_read_reset.request", "u_core.u_rx.u_read_reset.u_request_sync.q", "u_core.u_rx.u_write_reset.request", "u_core.u_rx.u_write_reset.u_request_sync.q", "u_core.u_tx.u_read_reset.request", "u_core.u_tx.u_read_reset.u_request_sync.q", "u_core.u_tx.u_write_reset.request", "u_core.u_tx.u_write_reset.u_request_sync.q"]
reason = "FIFO reset requests and their acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.wr_toggle"]
reason = "the SPI write toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.wr_addr", "u_core.u_spi.wr_data"]
reason = "the SPI holding register, read only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx.u_fifo.g_word[*].word"]
to = ["u_core.u_rx.rd_data"]
reason = "input FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tx.u_fifo.g_word[*].word"]
reason = "output FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["u_core.u_regfile.ctrl_enable", "u_core.u_regfile.irq_mask", "u_core.u_regfile.shadow_gain", "u_core.u_regfile.shadow_length", "u_core.u_regfile.shadow_taper", "u_core.u_regfile.shadow_threshold", "u_core.u_regfile.snap_*"]
to = ["u_core.u_spi.miso_bit"]
reason = "register read data changes only at the end of a write, after the 24th spi_sck rise, or at the snapshot within three core cycles of the fall of spi_cs_n; MISO loads it only after rises 8 to 23, and the crossing check of the bench runs (make crossing-sim) holds it from the 2nd to the 24th rise"

# The kit's extra rules run on one core and take over an hour on this die;
# they are left to release runs, as the command allows above 10,000 cells.
[decks]
extra_rules = false
