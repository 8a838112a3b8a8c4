Verification
============

The chip is verified against the bit-accurate reference model
(``model/puccoon_model.py``), which was written from the specification before
the RTL. The model generates every expected output of the file-driven runs into
``tests/cases/``. The top-level testbench (``tb/puccoon_dic_tb.sv``) was written
from the specification, apart from the RTL, and it drives only the chip's pins.

Testbench runs
--------------

The sign-off command runs each entry of ``design.json`` in Verilator. Every run
ends with ``BENCH PASS`` or fails. A file-driven run reads its case from
``tests/cases/``. The ECO's testbench also takes ``+cases=DIR``, so that the
patched copy of the sources runs against its own cases. The bench's parameter
``SWEEPS`` (8 by default) names the case that a file-driven run reads, with the
suffix ``_n6`` or ``_n7`` at 6 or 7 sweeps.

Every run also checks that the bench's own release of ``rst_n`` meets the
board's duty in the interface page (section Resets). In ``rst_traffic`` and
``resets`` a frame starts at the instant of a release, which the duty allows.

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
     - Steady echoes, noise and single-sweep hits, with eight clean sweeps after each hit (review finding 2). In the ECO's bench, after an ``rst_n`` pulse, also the scene of ``newecho``
   * - ``newecho``
     - Echoes that appear after the history is built and must return within two sweeps (case R1). Closed chip only
   * - ``commit``
     - Length decrease and increase, taper, threshold and gain sets, writes after a commit, commits in mid-sweep with flagged cells in flight (case R5)
   * - ``blank_short``
     - Blank and short sweeps, cells beyond the length, drops before the first sweep start, a short sweep into a never-written bank after reset, whose cells beyond its own count stay masked for N - 1 sweeps (finding 7, case R4)
   * - ``rst_traffic``
     - ``rst_n`` in mid-sweep, then reconfiguration and traffic (finding 1)
   * - ``soft_traffic``
     - Soft reset in mid-sweep, with configuration and counters kept and a register access right after (finding 5)
   * - ``spi``
     - Every register, reset values, read-back, clamping, flag and counter clears
   * - ``random_cfg``
     - Random taper, threshold, gain, data and hits, and hits placed on each lane's taper rounding steps. Then full-scale windows that saturate the transform, windows at the boundary of the newest-sample test, and a changed cell 0 under the running sums of cell 8
   * - ``mask``
     - The valid-sweep mask and ``CNT_MASKED`` (case R3), listed under Valid-sweep mask below. ECO only
   * - ``port``
     - SPI frames with the earliest ``spi_cs_n`` rise and at the 50 ns gap, MISO timing, aborted frames, ``irq``, counter saturation, output zeroing, the forwarded clock (finding 3), ``CNT_MASKED`` after soft resets, from the snapshot and across a core reset. Then each counter and ``STATUS`` read in the frame in which its event arrives, commits stepped around sweep starts, and a blank sweep at each position after a soft reset
   * - ``resets``
     - Each reset alone in mid-traffic with an access in the first cycle after it, a write while the core is held in reset (finding 4), ``rst_n`` with ``smp_clk`` stopped. Then ``rst_n`` during a soft reset, exact drop counts across resets, ``irq`` and the output bus with a clock stopped, and drops counted in test mode

The closed chip's bench has the twelve runs of ``design.json``, which is as
many as the sign-off command takes, so the tests added for the mutants below
extend the ``port``, ``resets`` and ``random_cfg`` runs. The ECO's bench is the
same testbench with ``eco/valid_sweep_mask_tests.patch`` applied, and its design
description is ``build/eco/design.json``. For the same limit the ECO's
``newecho`` scene is the second part of ``interference``, with its seed and
property checks unchanged, and ``mask`` takes its place. The ``blank_short`` and ``port`` entries above describe the ECO's
cases, and the closed chip's cases are the same without the mask.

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
   * - ``make io-rails``, ``make eco-io-rails``
     - IOVDD and IOVSS, solved as resistive networks of the I/O cells' rail pins, drop at most the locked ``ir_drop_pct`` of 3.3 V and every rail segment, via and pad feed within the technology LEF's DC limit, in the workload and in a worst case (below)
   * - ``make board-timing``
     - At each corner, in a timer session of its own, the signed-off netlist and parasitics meet the input window, the FPGA's setup and hold on every output into 10 pF and the MISO delay; writes the board timing page
   * - ``python3 model/test_model.py``
     - The model's arithmetic against floating point, and in the ECO's copy the valid-sweep mask on short streams for 6, 7 and 8 sweeps
   * - ``make eco-bench``
     - The sign-off command's design, bench, coverage and mutants checks on the ECO's patched sources (in CI)
   * - ``make eco-latency``, ``make eco-scan-check``, ``make eco-xprop``
     - The latency check on the patched RTL, the scan shift through the ECO's chain map on its final netlist, and the four-state check on both
   * - ``make handoff``
     - Each hand-off package holds every view, none of them empty, with the ``report.json`` of a sign-off run that passed, and the GDS, final DEF and constraints that this run read
   * - ``make crossing-sim``, ``make eco-crossing-sim``
     - Every run of the closed chip's bench, and of the ECO's, in the simulator with the static crossing and hold checks (below) (in CI)
   * - ``make sweeps-sim``
     - The ten file-driven runs at 6 and at 7 sweeps, with the static crossing and hold checks (in CI)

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

The hand-off script, run at commit ba44f5c on a scratch copy of the ECO's
views, stopped with an error that named the file on a removed and on an empty
timing model, on a missing, a truncated and a failing ``report.json``, and on a
GDS rebuilt after the sign-off run. Each time it left no package behind. It was
not tried on a file that changes while it is copied.

I/O supply ring
~~~~~~~~~~~~~~~

The sign-off command's drop analysis leaves out IOVDD and IOVSS, because they
feed no logic cell, and it leaves out the pads' own current. ``make io-rails``
estimates both rails of the closed chip and ``make eco-io-rails`` those of the
ECO. Run them after the sign-off run, since they read its activity
(``activity/activity.tcl``). Each writes ``io_rails.txt``, whose last line is
``RESULT PASS`` or ``RESULT FAIL``. The check exits with 1 on a miss and with 2
on an input that is missing or cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Variable
     - Default
     - Meaning
   * - ``FINAL_DIR``, ``SIGNOFF_OUT``
     - ``build/flow/final``, ``build/signoff/puccoon_dic``
     - Layout and sign-off run of ``io-rails``
   * - ``ECO_FINAL_DIR``, ``ECO_SIGNOFF_OUT``
     - ``build/eco/final``, ``build/signoff/puccoon_dic_eco``
     - Layout and sign-off run of ``eco-io-rails``
   * - ``IO_RAILS_DIR``, ``ECO_IO_RAILS_DIR``
     - the layout's folder
     - Folder of the report
   * - ``IO_RAILS_LOAD_PF``
     - 10
     - Board load of every output (integration notes, Board)
   * - ``IO_RAILS_WORST_MHZ``
     - 25
     - Toggle rate of every output in the worst case
   * - ``IO_RAILS_LIB``
     - the kit's ``sg13g2_io_typ_1p2V_3p3V_25C.lib``
     - The pads' own current and the rail voltage (3.3 V)
   * - ``IO_RAILS_CUTS``, ``IO_RAILS_CUT_LAYERS``
     - ``build/io_cells/cuts.tsv``, Via2 to TopVia2
     - Cut table of the I/O cells, which KLayout writes once from the kit's GDS

The rail pins of every I/O cell are placed as the DEF places the cell, and they
are kept layer by layer from Metal3 to TopMetal2, in two bands for IOVDD and
three for IOVSS. The I/O cells' LEF shows no vias. In the kit's GDS the pads and
the 50 um filler have cuts between the layers of each band, and the other
fillers and the corner have none, so the layers are joined only in those cells.
Each cell's cuts are lumped at the middle of the overlap they sit in, at the
technology LEF's resistance per cut. The corner's LEF shows only stubs at its two
inner edges, while its GDS carries the bands around the turn, so each pair of
stubs is joined as an L of the stub's width. The bands of one pin in a pad are
joined there without resistance, and the pad's current is drawn at that point.
A supply pad is fed from its bond pad, which must touch the net's pin in the
DEF, through its 70 um TopMetal2 port to the nearest band, at 3.3 V on IOVDD and
0 V on IOVSS.

An output pad draws C·V from IOVDD at each rising edge of its pad pin, with C =
10 pF and V = 3.3 V, so it draws C·V·D/2 for D transitions per second in the
activity of its pad pin, which equals that of its port. The pad's own current
adds (E\ :sub:`rise` + E\ :sub:`fall`)·D/2/V, from the Liberty internal power of
its ``iovdd`` pin at 10 pF and the largest over the input slews, and its leakage
over V. Input and supply pads draw only their own current. The same current
returns into IOVSS at the same pad. In the worst case every output toggles at 25
MHz (D = 5·10\ :sup:`7` per second), or at its workload rate where that is
higher, as it is for ``smp_clk_out`` alone.

The figures below come from both targets at commit e269001, on the layouts and
sign-off runs built at commit 93669f4, whose layout is that of commit 924a839.
A ratio is the current over the width (or the number of cuts) over the
technology LEF's limit.

.. list-table::
   :header-rows: 1
   :widths: 10 14 11 19 16 15 15

   * - Rail
     - Case
     - Current
     - Worst drop
     - Rail segment
     - Via
     - Pad feed
   * - IOVDD
     - workload
     - 19.28 mA
     - 1.162 mV (0.035%)
     - 0.008, TopMetal2
     - 0.010, Via4
     - 0.009
   * - IOVDD
     - worst case
     - 45.66 mA
     - 2.576 mV (0.078%)
     - 0.018, TopMetal2
     - 0.022, Via4
     - 0.019
   * - IOVSS
     - workload
     - 19.28 mA
     - 0.919 mV (0.028%)
     - 0.008, TopMetal2
     - 0.012, Via4
     - 0.009
   * - IOVSS
     - worst case
     - 45.66 mA
     - 2.025 mV (0.061%)
     - 0.018, TopMetal2
     - 0.027, Via4
     - 0.019

The worst drop lies at ``smp_clk_out`` in the workload and at ``smp_out_i[0]``
in the worst case, both at the south end of the east edge. The south supply pads
carry the most current, 9.8 mA in the workload and 21.6 to 21.7 mA in the worst
case, and the worst segment and via lie beside and in them. The ECO gives the
same figures to every digit shown, because its ring is the closed chip's and
only the activity of ``spi_miso`` differs (59,535 against 37,210 transitions per
second).

Two figures were checked once outside the check. The pads' currents agree with the
sign-off run's power of each pad (internal and switching power over 3.3 V) to
within 0.3%, 19.28 mA against 19.25 mA in all. With only the south IOVDD pad
feeding and 1 A drawn at the east one, the network gives 0.35 Ω, against 0.28 Ω
for every layer in parallel along the ring. The difference is the via stacks
at the two pads.

The figures are an estimate. The check leaves out the pads' peak switching
current and simultaneous switching noise, the inductance of bond wires, package
and board, the pads' wiring below Metal3, and the pads' VDD current, which the
core grid carries. The LEF's resistances and limits are taken as they stand, at
no particular temperature. ``make signoff`` and ``make release`` run both
targets; the release run 16 (commit aea31c8) gave the figures above again, to
every digit shown.

The check failed on each of these inputs:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - What it printed
   * - DEF without ``u_pad_iovdd_west``
     - ``FAIL IOVDD: the ring is open on the west side between u_pad_iovss_west.u_cell and u_pad_vss_west.u_cell``, and the same for IOVSS, whose bands also run through that pad (exit 1)
   * - DEF without the four IOVSS pads
     - The IOVDD ring open in four places, since the IOVss cells also carry IOVDD, and 28 lines such as ``FAIL IOVDD: u_pad_smp_clk_out.u_cell draws current but has no path to a pad of IOVDD``, then ``ERROR cannot check: ... no pad of IOVSS found`` (exit 2)
   * - I/O LEF with the IOVDD bands of ``sg13g2_Filler1000`` narrowed to 0.1 um
     - ``FAIL rail ratio 1.5881: 0.318 mA in 0.1 um of Metal5 against 2 mA/um``, 3.4907 in the worst case, with the drop at 12.6 mV (exit 1)
   * - Limits with ``ir_drop_pct = 0.05``
     - ``FAIL drop 2.576 mV, 0.0781% of 3.3 V (at most 0.05%)`` for IOVDD and 0.0614% for IOVSS in the worst case, while the workload passed (exit 1)
   * - Activity entry without its duty
     - ``ERROR cannot check: ...:189929: cannot read the activity entry`` (exit 2)
   * - Activity cut after 189,000 lines
     - ``ERROR cannot check: ... ends without the code after its entries, so it may be cut short`` (exit 2)
   * - Technology LEF without the resistance of TopMetal2
     - ``ERROR cannot check: layer TopMetal2 has no resistance in the technology LEF`` (exit 2)
   * - Liberty without ``sg13g2_IOPadOut30mA``
     - ``ERROR cannot check: u_pad_irq.u_cell (sg13g2_IOPadOut30mA, class PAD OUTPUT) has no cell in ...`` (exit 2)
   * - Cut table without ``sg13g2_IOPadIOVdd``
     - ``ERROR cannot check: the cut table has no cell sg13g2_IOPadIOVdd`` (exit 2)
   * - No activity file, no cut table
     - ``ERROR cannot check: ... does not exist`` (exit 2)
   * - Cut layer ``Via9`` asked of the cut table
     - ``io_cell_cuts: ERROR ... gives no VIA layer for Via9`` (exit 1)

Static crossing check
---------------------

The sign-off configuration lists the register read data as a static crossing
into the MISO register (``u_core.u_spi.miso_bit``). Its sources are
``ctrl_enable``, ``irq_mask``, the four shadow registers and every ``snap_*``
register of the register file, and the ECO adds ``snap_masked``. The check in
``tests/bench/static_crossing_check.sv`` holds each of them from the second to
the 24th rising edge of ``spi_sck`` in every frame while ``rst_n`` is high, and
a change in that window is an ``$error`` that fails the run. MISO loads
register bits at the falling edges after rises 8 to 23, so the window covers
every load.

The window is shorter than the frame because the design changes two kinds of
source inside a frame, neither of which reaches MISO. A frame's own write lands
two to three core cycles after its 24th rising edge, which is before
``spi_cs_n`` rises in a frame that ends at the earliest rise allowed. The
snapshot lands up to three core cycles (26.1 ns) after ``spi_cs_n`` falls, which
can be after the first rising edge at 20 MHz. In the bench's twelve runs at
commit 93669f4, 207 writes landed 17.4 to 25.0 ns after the 24th rising edge, and
13 snapshots 0.01 to 0.97 ns after the first.

The check reads registers inside the design, and the sign-off command's design
check refuses a bench that does so (``bench/inside``). It therefore runs as a
second top beside the bench in the simulator, outside the sign-off command.
A run passes on exit 0, with ``BENCH PASS`` as its last verdict and at least one
frame held.

Hold checks
-----------

The area changes let the taper, the transform and the detector read a source
register in the cycle after their valid instead of keeping a copy, because
entries are at least two cycles apart. Two more tops beside the bench check
that each such source holds in that cycle, in every bench run at 6, 7 and 8
sweeps:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Holds
   * - ``tests/bench/operand_hold_check.sv``
     - The window (``win_x``) in the cycle after ``win_valid``, and at 8 sweeps the imaginary parts of the taper's output that the FFT reads in the cycle after the taper's valid; no valid high in two cycles running
   * - ``tests/bench/bins_hold_check.sv``
     - The detector's raw window in the cycle after ``raw_valid``, and the transform's odd bins in the cycle after its valid, for the FFT and the DFT bank

A run fails on any change, an ``ERROR`` line or a summary with no entry
checked. Each was seen to fail on a scratch change that was not committed: the
window's clock gate loading a cycle early (67 changes seen), the taper's
``im_q`` loading a cycle late (4,654), the transform's odd bins loading early
(1,402 at 8 sweeps, 1,256 in the DFT bank at 7). In the window and DFT bank
cases the bench itself still printed ``BENCH PASS``.

Pins against release 1.0
------------------------

``make flow-sim`` (``tests/flow/``) drives the chip and release 1.0's RTL
(commit aea31c8, unpacked at run time with its modules prefixed) with the same
stimulus in one simulation and compares every output pin (``smp_out_*``,
``smp_clk_out``, ``spi_miso``, ``irq``) at each clock edge. It covers what the
area changes touch: the input FIFO of 8 entries, the output FIFO of 20 and the
read rule. It runs in CI and in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Traffic
   * - ``stop_50mhz``
     - Gapless sweeps at 50 MHz, ``smp_clk`` stopped for 2 us in mid-sweep with the FIFOs and the pipeline full, then restarted
   * - ``stop_twice_core``
     - The same with ``smp_clk`` at exactly twice the core period
   * - ``soft_reset``
     - Soft resets through SPI in traffic, which reset both FIFOs
   * - ``output_reset``
     - The output side forced into reset eleven times for 2 to 12 ``smp_clk`` cycles in traffic, since no pin resets it alone, then full-rate traffic
   * - ``overfill``
     - ``smp_clk`` at 11 ns, beyond the specification, stopped for 600 ns at 16 points of a sweep; beyond the specification the input FIFO's depth decides which samples are dropped, so this case compares with release 1.0 given the same 8-entry input FIFO

A case passes with no pin difference, at least one sample compared, no cell
left in flight after draining and no read held by the read rule. Every case
passes. The output FIFO peaks at 16, 17, 4, 6 and 20 of its 20 entries, as
release 1.0's did. With 8 input entries and 12 cells in the pipeline, no more
than 20 cells can be inside at a stop, so the read rule never holds a read in
any case that the pins can drive. It stays as a guard that keeps the output
FIFO from overflowing at any rate, and its mutants are equivalent at the pins.
The comparison was seen to fail with the read rule counting only accepted
writes (8 cells left in flight), with the output side's reset left out of the
rule (two reads held in ``output_reset``), with no read rule while the input
FIFO still had 16 entries (2,465 differences in ``overfill``), and with the
8-entry input FIFO against release 1.0's own 16 in ``overfill`` (10,658
differences, the dropped samples).

Six and seven sweeps
--------------------

``make sweeps-sim`` runs every file-driven entry of ``design.json`` at 6 and at 7
sweeps on the RTL, with the cases that ``make_cases.py`` writes for them. The
bench cannot pass its ``SWEEPS`` to the design, because the sign-off command's
design check also refuses a bench that sets the design's parameters
(``bench/parameters``). The runs therefore add a third top
(``tests/bench/sweeps_top.sv``) that sets the design's ``SWEEPS`` to the bench's.
The ``port`` and ``resets`` runs are left out, since their own traffic counts on
eight sweeps per window. All twenty runs pass, so there is no listed miss.

Results
-------

The bench changes were run at commit ebf4cad, and ``make sweeps-sim`` again at
fbe57c5, each with three threads. The sign-off command's figures come from
``make signoff-bench`` and ``make eco-bench``. The same mutant draw on the bench
of commit 93669f4, in the same folder, left the same four survivors, so the
changes to the bench neither gained nor lost a mutant. The crossing check is
not part of the sign-off command's own runs (bench, gate-level and mutants), and
it is not run on netlists, whose register names differ.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Result
     - Time
   * - ``make signoff-bench``
     - 12 of 12 runs pass, 4.8 s of simulation; 99.3% lines, 98.8% branches; mutants 28 of 30 and 18 of 20
     - 5 min 41 s
   * - ``make eco-bench``
     - 12 of 12 runs pass, 8.2 s of simulation; 99.3% lines, 98.8% branches; mutants 28 of 30 and 18 of 20
     - 6 min 20 s
   * - ``make crossing-sim``
     - 12 of 12 runs pass, 10 to 201 frames held in each, no change inside a frame
     - 19 s
   * - ``make eco-crossing-sim``
     - 12 of 12 runs pass, 10 to 208 frames held in each, no change inside a frame
     - 26 s, after 21 s of ``make eco-src``
   * - ``make sweeps-sim``
     - 10 of 10 runs pass at 6 sweeps and 10 of 10 at 7
     - 22 s

Each new check was seen to fail on a scratch copy that was not committed:

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Change
     - Run
     - Result
   * - Line 200 of ``interference_n6.expect.hex`` with Q 79 in place of 78
     - ``make sweeps-sim``
     - ``FAIL at SWEEPS=6: test=interference``, with ``entry 199: expected ... Q 79, seen ... Q 78``
   * - ``commit_n7.stim.hex`` removed
     - ``make sweeps-sim``
     - ``FAIL at SWEEPS=7: test=commit``, with ``cannot open tests/cases/commit_n7.stim.hex``
   * - The SPI holding register loaded at the 23rd rising edge, one edge early
     - ``spi``, ``port``, ``commit`` with the crossing check
     - All three fail on ``static crossing: u_core.u_regfile.ctrl_enable changed from 0 to 1 after rising edge 23 of spi_sck`` (``shadow_length`` in ``commit``). The bench also sees wrong MISO data.
   * - The snapshot delayed by eight core cycles
     - ``spi``, ``port``, ``soft_traffic``, ``workload`` with the crossing check
     - All four fail on the check alone, for example ``snap_flags changed from 0 to 10 after rising edge 2 of spi_sck``, while the bench prints ``BENCH PASS``
   * - The ``resets`` run without its 50 ns wait before releasing ``rst_n``
     - ``resets`` in the simulator and in the sign-off command's bench
     - ``BENCH FAIL`` on ``rst_n rose 20.000 ns after an edge of spi_sck, less than 50 ns``

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them. A draw follows the text and
the path of the sources and the seed, so the ECO's patched copy, a clone in
another folder and each ``--seed`` draw other mutants. You can repeat a draw
with ``signoff run CONFIG --only mutants --seed N --out FOLDER``, and
``FOLDER/mutants/mutants.csv`` gives each mutant's place, change and verdict.
``make signoff-bench`` and ``make eco-bench`` make the default draw.

The table gives the draws with seeds 1, 2 and 3 and the default draw of both
configurations, before the tests below (commit 93669f4) and with them (commit
4fdd1a9). All ran with ``-j 4`` from the same folder. The bin-0 rounding
constant of the default draw was proved equivalent in the ECO's run at
4fdd1a9 and redrawn, which gives its 29 of 30. Run 14 (commit 924a839), made in
a clean clone, drew 29 of 30 and 18 of 20 for the closed chip and 28 of 30 and
18 of 20 for the ECO. Run 16 (commit aea31c8), the release run in a clean
clone, drew 29 of 30 and 18 of 20 for each chip, and its bench covered 100% of
the 728 lines and 246 branches of the closed chip's RTL, and of the 750 lines
and 256 branches of the ECO's.

On the RTL with the valid-sweep mask, the first draw left ``snap_masked``
without its reset, and a draw with ``--seed 3`` left the snapshot enable of
``snap_masked``. The ``port`` run catches both, since it reads ``CNT_MASKED`` in
a frame during which the core leaves reset, and in a frame that starts just
before a masked sweep. No draw leaves a survivor in the logic of the mask.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - Caught of 30, 93669f4
     - Caught of 20, 93669f4
     - Caught of 30, 4fdd1a9
     - Caught of 20, 4fdd1a9
   * - Closed chip
     - 1
     - 26
     - 18
     - 28
     - 19
   * - Closed chip
     - 2
     - 27
     - 15
     - 28
     - 16
   * - Closed chip
     - 3
     - 22
     - 14
     - 26
     - 17
   * - Closed chip
     - default
     - 28
     - 18
     - 28
     - 18
   * - ECO
     - 1
     - 26
     - 18
     - 28
     - 19
   * - ECO
     - 2
     - 27
     - 16
     - 28
     - 17
   * - ECO
     - 3
     - 23
     - 15
     - 26
     - 18
   * - ECO
     - default
     - 28
     - 18
     - 29
     - 18

Tests added for the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests drive only the pins, and their expected values come from the
specification, the interface page and the reference model. Each was seen to
fail on a copy of the RTL with the mutant it aims at, before the draws above
confirmed it. The two without a catch were seen to fail on an output-side reset
synchronizer without reset and on a sweep start nine edges early.

.. list-table::
   :header-rows: 1
   :widths: 20 12 48 20

   * - Test
     - Run
     - What it shows
     - Catches (draw)
   * - Drops across resets
     - ``resets``
     - ``CNT_DROP`` reads exactly 37 drops after ``rst_n``, 56 after 19 more across a soft reset, 23 after ``CNT_CLEAR``, 5 after ``rst_n`` with ``core_clk`` stopped, 0 after ``rst_n`` with ``smp_clk`` stopped, and then 21. Counts above 8 and 16 reach every bit of the Gray count, and a count that survives ``rst_n`` on the input side shows up while ``smp_clk`` is stopped
     - Gray count of drops (seed 3)
   * - ``irq`` with ``core_clk`` stopped
     - ``resets``
     - ``irq`` falls as soon as ``rst_n`` falls, with ``core_clk`` stopped, because the reset asserts asynchronously everywhere
     - Core reset synchronizer without reset (seed 1)
   * - Output bus with ``smp_clk`` stopped
     - ``resets``
     - With ``smp_clk`` stopped just after a valid output, the output bus falls to zero when ``rst_n`` falls
     -
   * - ``rst_n`` during a soft reset
     - ``resets``
     - ``rst_n`` about 60 ns after the soft reset's write ends, then a frame at once and a sweep start at the interface's bound, both served
     -
   * - Test mode
     - ``resets``
     - With ``test_mode`` high the input side leaves reset with ``rst_n``, so 21 samples from the first ``smp_clk`` edge after it are all counted. The SPI frame reset also comes from ``rst_n``, so the count is read in the one frame that is left, and test mode is left under ``rst_n``
     - Input side's test-mode reset bypass (seeds 1 and 3)
   * - Snapshots
     - ``port``
     - ``STATUS`` (``COMMIT_PENDING``, ``LONG``, ``FLAGGED``, ``SHORT``), ``CNT_SWEEP``, ``CNT_LONG``, ``CNT_FLAGGED``, ``CNT_SHORT``, ``CNT_BLANK`` and ``CNT_DROP``, each read in the frame in which its event arrives, return the value from before the frame, and the next read shows the event
     - Snapshot enables of ``CNT_FLAGGED`` (seed 1) and ``COMMIT_PENDING`` (seed 2)
   * - Commits around sweep starts
     - ``port``
     - 18 commits whose 24th rising edge steps by 5 ns from 10 ns before to 75 ns after the capture of a sweep start. They switch between two sets (``TAPER7`` 0xFFFF with ``GAIN`` 0x1000, and 0x8000 with 5898) that rebuild the raised cell of a level sweep to the same value, so a sweep that takes the taper of one set and the gain of the other fails. A threshold committed 90 ns after the capture must wait for the next sweep
     - Loads of the active taper and threshold (seed 3)
   * - Blank sweep at each position
     - ``port``
     - After a soft reset, a blank sweep at position 1 to 8, with a spike in every sweep. A spike is cancelled only in a sweep whose seven older sweeps since the reset were full
     - A bank taken as valid, or as not valid, in the pass decision (seed 3, closed chip)
   * - Full-scale windows
     - ``random_cfg``
     - Full-scale samples in lanes 1, 3, 5 and 7 saturate the stage 1 rotation of pairs 1 and 3 and the stage 2 difference of that group, in re for one window and im for the other. Bins 3 and 7 stand still over the eight cells below, so they enter the rebuild of the cancelled test cell
     - Saturation constant of the transform (seed 3)
   * - Newest-sample boundary
     - ``random_cfg``
     - Windows that fail the newest-sample test by nothing or pass it by one step, with the low bits of every lane's magnitude all clear or all set, in the I or the Q part
     - Magnitude bit of a raw sample (seed 2)
   * - Changed cell 0
     - ``random_cfg``
     - Cell 0 changes in two sweeps nine apart, and a spike in cell 8 of each is cancelled only while one lane of cell 0's window holds the changed sample
     - Write enable of a bank at a sweep start (seed 3)

The commit test relies on the row of the interface's table "Where requests
meet" for a commit 90 ns or more after a sweep start's capture. The tests made
the ``port`` run about 1.5 times longer, and the twelve runs now take 7.8 s of
simulation for the closed chip and 7.3 s for the ECO (``make signoff-bench``
and ``make eco-bench`` at 4fdd1a9), against 40 s allowed. Lines and branches
are covered in full in both, 728 and 246 points for the closed chip and 750 and
256 for the ECO.

Survivors
~~~~~~~~~

These survivors of the draws at 4fdd1a9 have no test at the pins. Each is either
equivalent, sits in logic that no sequence at the pins reaches, or changes only
what the interface leaves open.

Run 16 (commit aea31c8) left three survivors in each chip, all of them rows
below: the soft-reset hold cleared at once (``puccoon_dic_core.sv`` line 50), the
gain copy enable of the nulling stage stuck at 1 (``nuller.sv`` line 207), and
the read enable of bank 0 stuck at 1 (``bank_ctrl.sv``).

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Survivor
     - Draw
     - Reason
   * - Output overflow flag never set, its write term stuck at 0, and the output FIFO's word enable without its write term
     - Seeds 1 and 3, the word enable in the ECO's seed 3
     - The output FIFO never fills. In release 1.0 it held 32 entries, and at most the 16 of the input FIFO and the 12 in the pipeline could be in it when ``smp_clk`` stopped; a trial run that filled the input FIFO at ``smp_clk`` periods of 6 to 19.5 ns and stopped ``smp_clk`` at 40 points saw at most 28 entries. Since the area changes it holds 20, and the core reads the input FIFO only while the output FIFO has room for every cell in flight (specification, Sizes and margins), so ``OUT_OVERFLOW`` can no longer be set at all, and the word at the write pointer is never one that the output side has still to read.
   * - Release of the output FIFO's core side without waiting for the acknowledge or the grant, and of its ``smp_clk`` side without the grant
     - Seeds 1 and 3
     - The core side is reset only with the datapath, and its first write comes 24 cycles after the core reads an entry, which needs the input FIFO's own hand-shake on the same clocks. By then the other side has cleared its pointer, because it sees the request within the 16-cycle hold. The ``smp_clk`` side has nothing to read before the core side writes.
   * - Input side's ready without the acknowledge
     - Seed 3
     - At a soft reset it decides only whether the sample that arrives in the cycle in which the input side sees the reset is counted in ``CNT_DROP``. The sample is lost either way, and the interface allows up to 3 uncounted.
   * - Bank valid bit with ``!count_zero`` stuck at 1, and set with the sweep start stuck at 1
     - Seed 3 and seed 2, closed chip
     - Both are equivalent. A sweep with no cell always sees its count below the length, which is at least 16. A bit set as soon as the count reaches the length belongs to the write bank, which its own sweep does not read, and the next sweep start would set it anyway, because the count only grows and the length changes only at a sweep start.
   * - Soft-reset hold counter with a bit stuck at 1, or cleared at once
     - Seed 2, default
     - The hold is shorter. The datapath and both FIFOs are still reset at once and the hand-shakes still complete, and the interface bounds only the latest time at which the input reopens.
   * - Soft-reset hold never reset
     - Seed 3, closed chip
     - After ``rst_n`` during a soft reset the datapath stays in reset for up to 16 more core cycles. The first sweep start is still accepted inside the interface's bound of 11 ``smp_clk`` plus 9 ``core_clk`` cycles. A trial that stepped the start's edge at ``smp_clk`` periods of 20 and 17.39 ns found it accepted no later than the bound allows.
   * - Window stage's sample bit, the detector's ``valid_16`` and the input FIFO grant's synchronizer, never reset
     - Seeds 2 and 3
     - Each is loaded in every ``core_clk`` cycle from a register that the reset clears, and the registers that read it stay in reset for at least two more edges (the core's reset synchronizer or the 16-cycle hold). With ``core_clk`` stopped in test mode a stale ``valid_16`` would carry an entry with neither sample nor sweep bit, which leaves no output cycle.
   * - Read enable of a bank stuck at 1, and a bank's read register loaded in every cycle
     - Seeds 2 and 3, default
     - Write-through keeps the data right, and a bank's read register changes only while the bank is written, when no lane selects it. Cell 0 of the next sweep reloads it before it is read.
   * - Rounding constant of bin 0's rotation in the nulling stage
     - Default
     - Bin 0's twiddle is exactly 2^17, so the changed constant never reaches the shifted result. The proof finished in one of the runs and not in the others.
   * - Gain copy enable of the nulling stage
     - Default
     - The enable would stay high until the next entry, which is cell 0 or 1 and always passes through.

Valid-sweep mask
----------------

The ``mask`` run holds the rule of the specification's section Valid-sweep mask
at the pins, for the chip's eight sweeps. Its case uses sweeps of 64 cells
unless the table says otherwise. In each part, the last sweep that masks a
cell range carries hits of about 12,000 in that range, which must leave
unchanged, and the next sweep carries hits of about 24,000 in the same cells,
which must be cancelled. A mask that ends one sweep early or late therefore
changes the output as well as the count. The generator checks the set of masked
cells of every sweep in the table, and the testbench compares every output entry
and every ``CNT_MASKED`` read with the model.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - Part
     - Cells that pass and are counted
     - ``CNT_MASKED`` read
   * - First sweeps after the opening commit, 40 cells, with four cells beyond the length in the second sweep
     - 8 to 39 of sweeps 1 to 7
     - 224
   * - Length increase from 40 to 64, loaded at the start that ends a sweep of 64 cells, of which only 40 are stored (case R3)
     - 40 to 63 for 7 sweeps. Cell 39 is cancelled in the first of them.
     - 392
   * - Length decrease from 64 to 48, with 64 written to ``LENGTH`` right after its commit
     - None for 9 sweeps. Hits in cells 30 and 47 of the first are cancelled.
     -
   * - Commit of the length 64 nine sweeps after its write
     - 48 to 63 for 7 sweeps
     -
   * - Blank sweep
     - 8 to 63 for 7 sweeps
     -
   * - Blank sweep with ``CTRL.ENABLE`` at 0 for the first three sweeps after it
     - None while ``ENABLE`` is 0, then 8 to 63 for the remaining 4 sweeps
     - 1,120
   * - Short sweep of 20 cells
     - 20 to 63 for 7 sweeps. Cell 19 is cancelled in the first of them.
     - 1,428
   * - ``CMD.CNT_CLEAR``, then a soft reset
     - 8 to 63 for 7 sweeps
     - 0 after the clear, then 392
   * - 65 sweeps of 1,024 cells, each after a blank sweep (66,040 cells)
     - 8 to 1,023 of each
     - 0xFFFF

The rule also changes the expected data of other runs, since every case reads
``CNT_MASKED`` at its end with the other counters:

* In ``commit``, cells 32 to 63 pass for seven sweeps after the increase from 32
  to 64. Before the ECO these cells read unknown bank contents, and their
  outputs and ``CNT_FLAGGED`` were not compared.
* In ``blank_short``, the short sweep of 20 cells after the reset keeps cells 20
  to 31 masked in sweeps 8 to 10, while cells 8 to 19 are processed from sweep 8.
* In ``port``, ``CNT_MASKED`` reads 0 while ``ENABLE`` is 0, then 1,232 (cells
  8 to 95 of seven sweeps after each of two soft resets). It stays at 1,232
  over twelve more sweeps with a full history. After a third soft reset, a read
  whose frame starts just before a masked sweep must return 1,232 from the
  snapshot, and 1,320 after the sweep. After an ``rst_n`` pulse with
  ``core_clk`` stopped, a read whose frame starts before the clock returns must
  give 0, because the core never saw that frame's ``spi_cs_n`` fall.

With the mask, a cell that is processed reads only bank cells that were stored
after the last reset, so no case has a don't-care output any more and
``CNT_FLAGGED`` is compared everywhere. ``make_cases.py`` also writes every case
for 6 and 7 sweeps (``_n6``, ``_n7``) and checks their masked cells with the
model. ``make sweeps-sim`` runs the closed chip's cases at 6 and 7 sweeps. The
ECO's ten file-driven runs, ``mask`` among them, passed at 6 and at 7 sweeps once
at commit fbe57c5 (``tests/bench/run.sh --design build/eco/design.json --source
build/eco/src --sweeps N --file-driven``), and CI does not repeat them.

Six-sweep derivative
--------------------

``puccoon_dic_s6`` is the ECO's RTL at ``SWEEPS`` = 6. ``make s6-src`` copies
the ECO's patched sources to ``build/s6/src``, applies the patches in ``s6/``
and writes the design description ``build/s6/design.json``. Its testbench is
the ECO's copy of the locked bench with two changes:

* ``six_sweeps.patch`` sets the default of ``SWEEPS`` to 6 in the top, the core
  and the bench, so every file-driven run reads its ``_n6`` case through
  ``+cases=build/s6/src/tests/cases/``, and the latency and four-state benches of
  the copy run at six sweeps too.
* ``port_sweeps.patch`` lets three parts of the ``port`` run follow ``SWEEPS``.
  They made their own traffic for eight sweeps, and at six the chip did what the
  specification gives while the bench expected the eight-sweep outcome (below).
  At eight sweeps the patched run is the locked one, and it passes at 6, 7 and 8.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it runs
   * - ``make s6-bench``
     - The sign-off command's design, bench, coverage and mutants checks on the six-sweep sources, with the sweep start bench as an extra bench
   * - ``make s6-crossing-sim``
     - The twelve runs in the simulator with the static crossing and hold checks
   * - ``make s6-sweep-start``, ``make s6-reset-phase``
     - The sweep start and reset-phase benches (below) on the six-sweep RTL
   * - ``make s6-latency``
     - The latency check on the six-sweep core, for three seeds
   * - ``make s6-rtl-xprop``, ``make s6-xprop``
     - The four-state check on the six-sweep RTL, and on the final netlist too

Results
~~~~~~~

These figures come from commit bcc153e in the working tree, each target run
alone.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``make s6-bench``
     - 12 of 12 runs and the extra bench pass; 100% of 830 lines and 99.6% of 262 branches; 29 of 30 and 17 of 20 mutants caught
   * - ``make s6-crossing-sim``
     - 12 of 12 runs, with 10 to 315 frames held in each and no change inside a frame; 1,752 raw and 1,738 bin entries held at the detector with no violation
   * - ``make s6-latency``
     - 24 core cycles for every entry, 5,552 to 5,734 entries for each seed, 0 errors
   * - ``make s6-rtl-xprop``
     - 474 checks and 0 errors
   * - ``throughput`` run
     - ``FIGURE cycles_per_cell 2.0000``, 1,536 samples over 3,070 core cycles

The one branch never taken is the read of the last FIFO word past ``DEPTH``
(``async_fifo.sv`` line 175), which no address reaches. The ``mask`` run passes
at six sweeps, and its ``CNT_MASKED`` reads scale with the five read banks:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part of ``mask``
     - Eight sweeps
     - Six sweeps
   * - First sweeps after the opening commit
     - 224
     - 160
   * - Length increase from 40 to 64
     - 392
     - 280
   * - Blank sweep with ``ENABLE`` at 0 for three sweeps
     - 1,120
     - 752
   * - Short sweep of 20 cells
     - 1,428
     - 972
   * - ``CMD.CNT_CLEAR``, then a soft reset
     - 0, then 392
     - 0, then 280
   * - 65 sweeps of 1,024 cells after blank sweeps
     - 0xFFFF
     - 0xFFFF

The ``port`` run at six sweeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without ``port_sweeps.patch`` the ``port`` run fails at six sweeps (run 25:
``entry 1461: expected ... I 8192 Q -4096, seen ... I 0 Q 0``), and with it the
bench, coverage, mutants and gate-level checks of the sign-off command. Three
parts of the run expect the eight-sweep outcome:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - The locked bench expects
     - The chip at six sweeps
   * - Findings 1 and 2
     - Hits in the first eight sweeps after a soft reset, only the eighth cancelled, ``CNT_FLAGGED`` 1
     - The sixth sweep is the first with five valid read banks, so the hits of sweeps 6, 7 and 8 are cancelled and ``CNT_FLAGGED`` reads 3
   * - Commits around sweep starts
     - Set A and set B differ in ``TAPER7`` and ``GAIN`` and rebuild the raised cell to the same value
     - ``TAPER7`` is stored but not used at six sweeps, so set B differs in ``GAIN`` alone and rebuilds 0x0B40 against 0x07D0
   * - Blank sweep at each position
     - Positions 1 to 8, a spike cancelled only after seven full older sweeps
     - Not reached, since the run stops at its tenth error

The patch uses the hits of the first ``SWEEPS`` sweeps, the taper of the newest
sweep with a gain for set B of 6241 at six sweeps and 6055 at seven (5898 at
eight, since the rebuild scales by N/8), and blank positions 1 to ``SWEEPS``.
The locked bench is unchanged.

Mutant draws
~~~~~~~~~~~~

The draws with seeds 1 to 3 ran on ``signoff/puccoon_dic_s6.toml`` at commit
bcc153e with ``signoff run ... --only mutants --seed N``, each with ``-j 4``.
The draws before the sweep start bench, and without ``port``, ran on scratch
configurations that read the same RTL at the same path and so draw the same
mutants.

.. list-table::
   :header-rows: 1

   * - Bench
     - Default
     - Seed 1
     - Seed 2
     - Seed 3
   * - 12 runs and the sweep start bench (the configuration)
     - 29 and 17
     - 27 and 18
     - 27 and 18
     - **25** and 19
   * - 12 runs alone
     - 29 and 17
     - 27 and 18
     - 27 and 18
     - 24 and 19
   * - 11 runs, no ``port``
     - 28 and 17
     - 27 and 17
     - 27 and 17
     - 24 and 16

Each cell gives the mutants caught of 30 and of 20, against bars of 26 and 14.
**The seed 3 draw misses the bar of 26 of 30 by one.** Its survivors are the
output FIFO's overflow flag and word enable, the release and ready of the FIFO
reset hand-shakes, an acknowledge synchronizer never reset, and the test enable
of the DFT bank's stage 2 clock gate inverted, which holds that gate open in
every functional cycle. The first five are rows of the Survivors table above,
whose reasons do not depend on the window, and the clock gate is the first row
below. No test at the pins was found for any of them, so the miss stays
listed. Without ``port``, the snapshot enables of
``snap_flagged``, ``snap_commit_pending`` and ``snap_masked``, ``snap_masked``
without its reset and the loads of the active taper and threshold survive as
well, so ``port`` stays in the derivative's runs.

Survivors at six sweeps
~~~~~~~~~~~~~~~~~~~~~~~

Most survivors of these draws are rows of the Survivors table above, whose
reasons do not depend on the window: the soft-reset hold, the output FIFO's
overflow flag, word enable and release, the input side's ready, the window's
sample bit and the input FIFO grant's synchronizer never reset, the read enable
of a bank and the gain copy enable. Two more sit in the read rule's room
decision, which never holds a read that the pins can drive (Pins against
release 1.0). The others are new:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Survivor
     - Draw
     - Reason
   * - Running sums of lane 0 started from the magnitude of a sweep start without a cell
     - Seed 3
     - Caught by the sweep start bench
   * - Stage 2 clock gate of the DFT bank open in every cycle
     - Seed 3
     - Equivalent by reasoning. Every stage 2 register reads stage 1 registers, which change only after an entry, and entries are at least two cycles apart, so the extra loads take the value already held. The sign-off command's proof did not show it
   * - Valid length of bank 1 never reset
     - Seed 1
     - Equivalent by reasoning and the scratch runs below. After every reset, bank 0 holds a valid length of 0 and is the last bank written (by sweep N), so it alone masks cells 8 and up of the first N - 1 sweeps, and the other banks are rewritten by then. Only the clear of bank 0 shows at the pins, at any window length
   * - SPI frame clear without ``rst_n``
     - Seed 1
     - It changes only the MISO data of a frame that runs while ``rst_n`` is low after an earlier frame, or after ``spi_sck`` moved with ``spi_cs_n`` high. A write in reset is ignored either way, the interface does not define a read while ``rst_n`` is low, and the rise of ``rst_n``, which the board makes with ``spi_cs_n`` high, clears the frame in both

The valid-length claim was checked on scratch copies of ``bank_ctrl.sv`` with
one bank's length left out of the reset and started at 1,024. Bank 0 failed
``mask``, ``blank_short``, ``port`` and ``interference``, while banks 1 and 5
passed all five runs. The five runs also failed on a mask that ignores bank 5
(``mask`` and ``port``), on a stored count that is always the length (``mask``,
``blank_short`` and ``port``), and on a bank that counts as holding the cell at
its own valid length (``mask`` and ``blank_short``).

Sweep start bench
~~~~~~~~~~~~~~~~~

``tests/bench/sweep_start_tb.sv`` is a bench of its own that drives only the
pins. Every sweep of 48 cells starts on a line of its own after a last cell of
I = 20,000, so the detector sees that cell's bins again at the sweep start. The
other cells are 0, apart from a spike (I 0x2000, Q 0xF000) in cells 10, 20 and
30 of the 9th, 11th and 13th sweeps. Each spike meets only zeros in its window
and in the eight cells below, so every bin rises, the spike must leave as 0 and
``CNT_FLAGGED`` must read 3. A running sum that started from the sweep start's
magnitude keeps bin 0 from rising, and the spike then leaves rebuilt from bin 0
as (1024, -512).

Run it with ``tests/bench/sweep_start.sh --design FILE``. It passes on the RTL
at six and eight sweeps (``build/s6/design.json``, ``design.json`` and
``build/eco/design.json``) and on the six-sweep synthesized and final netlists
in ``build/s6/flow``. It failed on copies of ``detector.sv`` with the survivor
applied, at six and at eight sweeps, and the sign-off command's seed 3 draw with
it as an extra bench counted the survivor as caught.

Reset-phase bench
~~~~~~~~~~~~~~~~~

``tests/bench/reset_phase_tb.sv`` drives only the pins, with sweeps of 48 cells
whose cell 0 carries the sweep's number. Its runner takes N from the default of
``SWEEPS`` in the design's top and turns the mask's counts on where the RTL has
the mask.

* After ``rst_n``, ``ENABLE`` stays 0 for two sweeps and 20 cells, the input
  stops, ``CNT_MASKED`` must read 0, and ``ENABLE`` is written. The count must
  then be (48 - 20) + (N - 4) x 40: 108 at six sweeps and 188 at eight.
* A soft reset's 24th ``spi_sck`` edge is stepped from 40 ns before the capture
  of a sweep start to 80 ns after it, every 5 ns. At each of the 25 phases the
  output must resume at a sweep start, the spikes of sweeps 0 and N - 2 after
  the reset must leave unchanged, those of sweeps N - 1 and N + 1 must be
  cancelled, and ``CNT_MASKED`` must rise by (N - 1) x 40 and ``CNT_FLAGGED``
  by 2.

.. list-table::
   :header-rows: 1

   * - Design
     - After ``rst_n``
     - Each soft reset
     - Verdict
   * - Derivative (``make s6-reset-phase``)
     - 108
     - +200 masked, +2 flagged
     - pass
   * - ECO (``make eco-reset-phase``)
     - 188
     - +280 masked, +2 flagged
     - pass
   * - Closed chip (``make reset-phase``)
     - 0 (no mask)
     - +0 masked, +2 flagged
     - pass

At every phase the cut sweep's start is lost, the next sweep start opens the
sweeps after the reset, and no sweep from before the reset is taken as valid.
About 16 entries that were in the FIFOs and the pipeline when the reset acted
leave neither as output nor in ``CNT_DROP``. The bench failed on a copy whose
soft reset leaves bank 0's valid length (75 errors, a pre-reset sweep valid at
every phase), and on a copy that counts masked cells with ``ENABLE`` at 0.

Short sweep bench
~~~~~~~~~~~~~~~~~

``tests/bench/short_sweep_tb.sv`` drives only the pins and holds the first row
of the interface's table "Where requests meet" for a short sweep: the running
sweep keeps its set and the next sweep start loads the committed one. Its runner
takes N from the default of ``SWEEPS`` in the design's top. Sweeps are level
(I = 1,000) with start on cell 0, and each raised cell (I = 11,000) meets a
clean history, so it is cancelled and rebuilt from bin 0 to r at ``GAIN``
0x4000 and to 2r at 0x8000; r is read once from a reference sweep.

The short sweep has 9 cells at 50 Msps, the shortest with a processed cell
(cells 0 to 7 pass), so the next sweep start is captured 180 ns after its own.
A commit of the other gain is timed so that its 24th rising edge comes 90 to
140 ns after the capture of the short sweep's start, in steps of 10 ns, and each
phase runs twice, with cell 8 raised in the short sweep and then in the next
sweep, after N clean sweeps. Cell 20 of the full sweep before the short one, and
cell 8 of the short sweep, must read the old gain; cell 8 of the next sweep the
new one. ``CNT_SHORT`` must read 12 and ``CNT_FLAGGED`` 25.

.. list-table::
   :header-rows: 1

   * - Design
     - Command
     - Raised cells at their sweep's gain
     - Verdict
   * - Closed chip, 8 sweeps
     - ``make short-sweep``
     - 25 of 25 (r = 9,000)
     - pass
   * - ECO, 8 sweeps
     - ``make eco-short-sweep``
     - 25 of 25 (r = 9,000)
     - pass
   * - Derivative, 6 sweeps
     - ``make s6-short-sweep``
     - 25 of 25 (r = 8,000)
     - pass

The three runs passed again as own checks of run 28 (``make signoff`` of
193d3dd), and the bench passed on the derivative's synthesized and final
netlists of that build too, without cell delays, with ``+sweeps=6`` given to it
directly and an empty model for the bond pad cell.

The bench failed on a copy of ``nuller.sv`` that copies the gain in every cycle,
and on a copy of ``regfile.sv`` that loads the active gain at the commit: in
both, cell 8 of the short sweep read 2r at each of the six phases (6 errors).
It covers the gain, the last part of the set that a unit copies (cycle 18); the
taper and threshold copy earlier and were not varied. Input faster than 50
Msps, with sweep starts closer in time, was not run.

Not run
~~~~~~~

The seven-sweep runs were not repeated on the derivative's sources.
``random_cfg``'s saturation cases were not compared against a separate
calculation for the DFT bank; they match the model bit for bit. The gate-level
runs, equivalence, scan and four-state checks of the netlists are in the
derivative's sign-off run and ``make signoff`` (runs 25 and later).
