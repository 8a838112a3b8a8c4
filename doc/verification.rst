Verification
============

The chip is verified against the bit-accurate reference model
(``model/puccoon_model.py``), which was written from the specification before
the RTL. The model generates every expected output of the file-driven runs into
``tests/cases/``. The top-level testbench (``tb/puccoon_dic_tb.sv``) was written
from the specification by an engineer who did not write the RTL, and it drives
only the chip's pins.

Testbench runs
--------------

The sign-off command runs each entry of ``design.json`` in Verilator. Every run
ends with ``BENCH PASS`` or fails.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Gapless full-rate 1,024-cell sweeps at 50 MHz with cancellation and hits; the power workload
   * - ``throughput``
     - ``smp_clk`` at twice the core period, gapless across sweep starts, no sample lost; prints ``FIGURE cycles_per_cell``
   * - ``interference``
     - Steady echoes, noise and single-sweep hits, with eight clean sweeps after each hit (review finding 2)
   * - ``newecho``
     - Echoes that appear after the history is built and must return within two sweeps (case R1)
   * - ``commit``
     - Length decrease and increase, taper, threshold and gain sets, writes after a commit, commits in mid-sweep with flagged cells in flight (case R5)
   * - ``blank_short``
     - Blank and short sweeps, cells beyond the length, drops before the first sweep start, a short sweep into a never-written bank after reset (finding 7, case R4)
   * - ``rst_traffic``
     - ``rst_n`` in mid-sweep, then reconfiguration and traffic (finding 1)
   * - ``soft_traffic``
     - Soft reset in mid-sweep, with configuration and counters kept and a register access right after (finding 5)
   * - ``spi``
     - Every register, reset values, read-back, clamping, flag and counter clears
   * - ``random_cfg``
     - Random taper, threshold, gain, data and hits, and hits placed on each lane's taper rounding steps
   * - ``port``
     - SPI frames with the earliest ``spi_cs_n`` rise and at the 50 ns gap, MISO timing, aborted frames, ``irq``, counter saturation, output zeroing, the forwarded clock (finding 3)
   * - ``resets``
     - Each reset alone in mid-traffic with an access in the first cycle after it, a write while the core is held in reset (finding 4), ``rst_n`` with ``smp_clk`` stopped

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it holds
   * - ``make latency``
     - Every entry takes exactly 24 core cycles from the input FIFO read to the output FIFO write, over random gaps, bursts, blank sweeps, length changes and FIFO overflow
   * - ``make xprop``
     - Starting from unknown state, no control output (``smp_out_valid``, ``smp_out_sweep``, ``irq``, ``spi_miso``, ``smp_clk_out``) is unknown from the second ``smp_clk`` edge of reset on, and the output data is known while not valid, on the RTL and on the placed netlist
   * - ``make scan-check``
     - A pattern shifts through every chain of the placed netlist in exactly the chain's length
   * - ``make check-floorplan``
     - Utilization, keep-out, pad order and sides, macro orientation and columns, signal layers, scan flops and clock gates
   * - ``make check-placed``
     - In each mode, no constraint that matches nothing and no unconstrained endpoint; every macro fixed, turned, on the grid and inside the core; every supply pin on a supply net
   * - ``make check-output-paths``
     - Every sample output has a setup and a hold path from ``smp_clk`` to ``smp_clk_out``
   * - ``make scan-check-final``, ``make xprop-final``
     - The scan shift and the four-state check on the final netlist, after the clock trees, repair and routing
   * - ``make em``
     - Every supply segment and via of VDD and VSS carries at most the technology LEF's DC limit (``DCCURRENTDENSITY AVERAGE``, mA per um of width or per cut), with the currents of the sign-off run's static drop analysis and the widths and cut counts of the routed DEF
   * - ``make board-timing``
     - At each corner, in a timer session of its own, the signed-off netlist and parasitics meet the input window, the FPGA's setup and hold on every output into 10 pF and the MISO delay; writes the board timing page
   * - ``python3 model/test_model.py``
     - The model's arithmetic against floating point

Each was seen to fail on a deliberately broken input: a wrong expected latency,
an output register without its reset,
a skipped and a cut scan flop, swapped pads, a flop in the keep-out, a macro
turned back, an unmatched constraint name, a removed output delay, an
unconnected SRAM supply pin, and the sample clocks put in separate
asynchronous groups.

The electromigration check failed on a copy of the DEF with one TopMetal1 strap
narrowed to 0.2 um (ratio 1.076) and on currents scaled by 50, and it stopped
with an error on a truncated, garbled, empty or short current file, a node off
every shape and a LEF without a layer's limit. It matches each via row of the
current file to the nearest via array and shares the row's current evenly over
the array's cuts. The board timing check failed on a tighter target (9 ns of
output setup, 0.8 ns of input hold), a missing corner, a dropped pin, timing
files from another run and the shift constraints in place of the functional
ones. Its per-pin slacks agreed with the sign-off run's own port slacks to
0.1 ps at every corner of the run at commit 36e4b01. It does not cover
``irq``, the hold of MISO or the shift mode.

Mutants
-------

At commit 630cffc, 27 of 30 mutants drawn over all modules and 18 of 20 in
control logic were caught. The five survivors are listed here because no test
at the pins catches them. In run 09 (commit 5d5fa3c), 29 of 30 and 18 of 20
were caught, and the three survivors were the soft-reset hold, the gain copy
enable and the write bank's read enable below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reason
   * - Soft-reset hold counter cleared at once
     - The datapath and FIFOs are still cleared, and the FIFO hand-shake holds its own request. The input only reopens earlier, and the interface gives an upper bound alone.
   * - Rounding constant of bin 0's rotation in the nulling stage
     - Bin 0's twiddle is exactly 2^17, so the changed constant never reaches the shifted result. It is equivalent, but the proof did not finish in time.
   * - Reset bypass of the output side's synchronizer in test mode
     - Shows only with ``test_mode`` high, which the functional bench and the gate-level runs hold low.
   * - Gain copy enable of the nulling stage
     - The enable would stay high until the next entry, which is cell 0 or 1 and always passes through.
   * - Read enable of the bank being written
     - Write-through keeps the data right, and no lane selects the write bank's read register before cell 0 of the next sweep reloads it.

Planned for the valid-sweep mask
--------------------------------

The ECO's testbench run will hold these cases, with the model's
``CNT_MASKED``:

* A length write and commit during sweep n, a longer length loaded at the next
  sweep start: every bank bit clears at that start, sweep n does not set its
  bit afterwards, and cells beyond the old length pass through and are counted
  for the next N - 1 sweeps.
* A commit eight or more sweeps after the length write: the bits clear at the
  loading start all the same.
* A blank sweep: its bank stays not valid, and the cells of the next N - 1
  sweeps pass through and are counted.
