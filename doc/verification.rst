Verification
============

puccoon_dic is verified at its six sweeps against the bit-accurate reference
model (``model/puccoon_model.py``), which was written from the specification
before the RTL. The model generates the expected output of the file-driven runs
into ``tests/cases/``. The top-level testbench (``tb/puccoon_dic_tb.sv``) was
written from the specification, apart from the RTL, and it drives only the
chip's pins. The closed chip (``puccoon_dic``) runs on ``rtl/``, and the ECO
(``puccoon_dic_eco``) on the copy of the sources that ``make eco-src`` patches
with the valid-sweep mask.

The figures on this page come from working runs of commit 0040f9e, the
testbench at six sweeps, in the working tree with the RTL frozen at
``rtl-freeze-4``. Each table names the target or command that made its figures.
``make signoff`` repeats them, and the README names that run and gives its
figures. The verification of releases 1.0 to 3.0, with the eight-sweep chips
and the six-sweep derivative, is this page as it stands in each release's
commit (release history page).

Testbench runs
--------------

The sign-off command runs each entry of ``design.json`` in Verilator. Every run
ends with ``BENCH PASS`` or fails. A file-driven run reads its case from
``tests/cases/``, and the ECO's testbench also takes ``+cases=DIR``, so that
the patched copy of the sources runs against its own cases. The bench's
parameter ``SWEEPS`` (6 by default) selects the case, which carries the suffix
``_n7`` or ``_n8`` at 7 or 8 sweeps.

The bench keeps a model of the registers and compares each read with it. After
each reset the model holds the reset ``GAIN`` of the built window and
``WINDOW`` equal to ``SWEEPS`` (specification, "RTL changes"). Each run also
checks that the bench's release of ``rst_n`` meets the board's duty in the
interface page (section Resets). In ``rst_traffic`` and ``resets`` a frame
starts at the instant of a release, which the duty allows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Gapless full-rate 1,024-cell sweeps at 50 MHz with cancellation and hits, the power workload
   * - ``throughput``
     - ``smp_clk`` at twice the core period, gapless across sweep starts, no sample lost; prints ``FIGURE cycles_per_cell``
   * - ``interference``
     - Steady echoes, noise and single-sweep hits, with N clean sweeps after each hit (review finding 2). In the ECO's bench, after an ``rst_n`` pulse, also the scene of ``newecho``
   * - ``newecho``
     - Echoes that appear after the history is built and must return within two sweeps (case R1). Closed chip only
   * - ``commit``
     - Length decrease and increase, taper, threshold and gain sets, writes after a commit, commits in mid-sweep with flagged cells in flight (case R5)
   * - ``blank_short``
     - Blank and short sweeps, cells beyond the length, drops before the first sweep start, a short sweep into a never-written bank after reset, whose cells beyond its own count stay masked for N - 1 sweeps (finding 7, case R4)
   * - ``rst_traffic``
     - ``rst_n`` in mid-sweep, then ``WINDOW`` and ``GAIN``, reconfiguration and traffic (finding 1)
   * - ``soft_traffic``
     - Soft reset in mid-sweep, with configuration and counters kept, a register access right after it and then ``WINDOW`` and ``GAIN`` (finding 5)
   * - ``spi``
     - Each register, reset values, read-back, clamping, flag and counter clears
   * - ``random_cfg``
     - Random taper, threshold, gain, data and hits, and hits placed on each lane's taper rounding steps. Then full-scale windows that saturate the transform, windows at the boundary of the newest-sample test, and a changed cell 0 under the running sums of cell 8
   * - ``mask``
     - The valid-sweep mask and ``CNT_MASKED`` (case R3), listed under Valid-sweep mask below. ECO only
   * - ``port``
     - SPI frames with the earliest ``spi_cs_n`` rise and at the 50 ns gap, MISO timing, aborted frames, ``irq``, counter saturation, output zeroing, the forwarded clock (finding 3), ``WINDOW`` and the reset ``GAIN`` after ``rst_n``, writes of 0xFFFF and 0x0008 that ``WINDOW`` ignores, ``CNT_MASKED`` after soft resets, from the snapshot and across a core reset. Then each counter and ``STATUS`` read in the frame in which its event arrives, commits stepped around sweep starts, and a blank sweep at each of the N positions after a soft reset
   * - ``resets``
     - Each reset alone in mid-traffic with an access in the first cycle after it, a write while the core is held in reset (finding 4), ``rst_n`` with ``smp_clk`` stopped. Then ``rst_n`` during a soft reset, exact drop counts across resets, ``irq`` and the output bus with a clock stopped, every entry either leaving or counted after ``rst_n`` and after a soft reset, a soft reset that acts just before a sample edge (both below), and drops counted in test mode. ``WINDOW`` and ``GAIN`` are read after ``rst_n``, the soft reset, the core's release, ``rst_n`` during a soft reset and test mode

The ``port`` run takes from ``SWEEPS`` what depends on the window. After a soft
reset it sends hits in the first N sweeps, of which only the N-th is cancelled,
so ``CNT_FLAGGED`` must read 1. Its 18 commits step their 24th rising edge by 5
ns from 10 ns before to 75 ns after the capture of a sweep start, and they
switch between two sets that differ in ``TAPER(N-1)`` and ``GAIN``, so a sweep
that takes the taper of one set and the gain of the other fails. A threshold
committed 90 ns after the capture must wait for the next sweep, as the row of
the interface's table "Where requests meet" gives it. The blank sweep takes
positions 1 to N, and a spike is cancelled only in a sweep whose N - 1 older
sweeps since the reset were full.

The ``resets`` run first sends a sweep start with a sample at every
``smp_clk`` edge from the third after ``rst_n`` rises, and again from the first
edge after a soft reset's latest effect, in both cases past the bound at which
the input must have reopened. The sweep starts that leave at the output and
``CNT_DROP`` must add up to those sent (28 and 27 at seed 4, of which 23 and 18
leave). The input side's release stuck at 1, which opens the write port one
edge before its pointer leaves reset and loses a sweep start uncounted, fails
both counts.

The ``resets`` run also places a soft reset's 24th rising edge in gapless 64-cell
sweeps at 50 MHz so that the latest effect that the interface allows, 6
``core_clk`` cycles after it, comes 0.5 ns before an ``smp_clk`` capture edge.
``CNT_DROP`` must then equal the samples captured from that edge to the next
sweep start. The expected count assumes that the soft reset acts at the fourth
``core_clk`` edge after the 24th rising edge, as the RTL does, and the run
picks a cell at which no ``smp_clk`` edge lies between that edge and the 6
cycles. A soft reset that acted within 3 cycles would fail it by one. On the
RTL of commit 0220e96 the run read 53 against 54 at seed 4, since the sample
captured at that edge was written into the input FIFO after the core had
entered reset and then discarded, and it reads 54 from commit 70b5ab8 on. It
also failed by one at seeds 1 to 3 and 5 to 7 and at 7 and 8 sweeps on that
RTL, and passed on the new one.

The closed chip's bench has the twelve runs of ``design.json``, which is as
many as the sign-off command takes. The ECO's bench is the same testbench with
``eco/valid_sweep_mask_tests.patch`` applied, and its design description is
``build/eco/design.json``. For the same limit the ECO's ``newecho`` scene is
the second part of ``interference``, with its seed and property checks
unchanged, and ``mask`` takes its place. The ``blank_short`` and ``port``
entries above describe the ECO's cases, and the closed chip's cases are the
same without the mask. Both sign-off configurations add the sweep start bench
(below) as an extra bench, which the mutant draws include.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it holds
   * - ``make latency``
     - Each entry takes exactly 24 core cycles from the input FIFO read to the output FIFO write, over random gaps, bursts, blank sweeps, length changes and input FIFO overflow
   * - ``make xprop``
     - Starting from unknown state, no control output (``smp_out_valid``, ``smp_out_sweep``, ``irq``, ``spi_miso``, ``smp_clk_out``) is unknown from the second ``smp_clk`` edge of reset on, and the output data is known while not valid, on the RTL and on the placed netlist
   * - ``make scan-check``
     - A pattern shifts through each chain of the placed netlist in the chain's length
   * - ``make equiv-synth``, ``make eco-equiv-synth``
     - The synthesized netlist proved equal to the RTL, and the patched chip's to the patched RTL, with ``scan_en`` and ``test_mode`` at 0 (below) (in CI)
   * - ``make check-floorplan``
     - Utilization, keep-out, pad order and sides, macro orientation and columns, signal layers, scan flops and clock gates
   * - ``make check-placed``
     - In each mode, no constraint that matches nothing and no unconstrained endpoint. Each macro fixed, turned, on the grid and inside the core, and each supply pin on a supply net
   * - ``make check-output-paths``
     - Each sample output has a setup and a hold path from ``smp_clk`` to ``smp_clk_out``
   * - ``make scan-check-final``, ``make xprop-final``
     - The scan shift and the four-state check on the final netlist, after the clock trees, repair and routing
   * - ``make em``
     - Each supply segment and via of VDD and VSS carries at most the technology LEF's DC limit (``DCCURRENTDENSITY AVERAGE``, mA per um of width or per cut), with the currents of the sign-off run's static drop analysis and the widths and cut counts of the routed DEF
   * - ``make io-rails``, ``make eco-io-rails``
     - IOVDD and IOVSS, solved as resistive networks of the I/O cells' rail pins, drop at most the locked ``ir_drop_pct`` of the rail voltage, and each rail segment, via and pad feed stays within the technology LEF's DC limit, in the workload and in a worst case (below)
   * - ``make pad-ring-drc``, ``make eco-pad-ring-drc``
     - The kit's main and maximal DRC decks find no marker at a pad cell of the pad ring cut out of the final GDS, beyond those that the cell shows alone (below)
   * - ``make board-timing``
     - At each corner, in a timer session of its own, the signed-off netlist and parasitics meet the input window, the FPGA's setup and hold on each output into the board load and the MISO delay. Writes the board timing page
   * - ``python3 model/test_model.py``
     - The model's arithmetic against floating point, the reset ``GAIN`` and ``WINDOW`` at 6, 7 and 8 sweeps, and in the ECO's copy the valid-sweep mask on short streams for 6, 7 and 8 sweeps
   * - ``make eco-bench``
     - The sign-off command's design, bench, coverage and mutants checks on the ECO's patched sources (in CI)
   * - ``make eco-latency``, ``make eco-scan-check``, ``make eco-rtl-xprop``, ``make eco-xprop``
     - The latency check on the patched RTL, the scan shift through the ECO's chain map on its final netlist, and the four-state check on the patched RTL and on the final netlist
   * - ``make handoff``
     - Each hand-off package holds each view, none of them empty, with the ``report.json`` of a sign-off run that passed, and the GDS, final DEF and constraints that this run read
   * - ``make crossing-sim``, ``make eco-crossing-sim``
     - The runs of the closed chip's bench, and of the ECO's, at six sweeps in the simulator with the static crossing and hold checks (below) (in CI)
   * - ``make sweeps-sim``
     - The closed chip's ten file-driven runs at 7 and at 8 sweeps, with the static crossing and hold checks (in CI)
   * - ``make flow-sim``
     - The chip's pins against release 1.0, cycle by cycle (below, in CI)
   * - ``make sweep-start``, ``make reset-phase``, ``make short-sweep``, ``make back-to-back``, and each with ``eco-``
     - The pin-level benches below, on each chip's RTL

Each was seen to fail on a deliberately broken input: a wrong expected latency,
an output register without its reset, a skipped and a cut scan flop, swapped
pads, a flop in the keep-out, a macro turned back, an unmatched constraint
name, a removed output delay, an unconnected SRAM supply pin, and the sample
clocks put in separate asynchronous groups.

The electromigration check failed on a copy of the DEF with one TopMetal1 strap
narrowed to 0.2 um and on currents scaled by 50, and it stopped with an error
on a truncated, garbled, empty or short current file, a node off every shape
and a LEF without a layer's limit. It matches each via row of the current file
to the nearest via array and shares the row's current evenly over the array's
cuts. The board timing check failed on a tighter target (9 ns of output setup,
0.8 ns of input hold), a missing corner, a dropped pin, timing files from
another run and the shift constraints in place of the functional ones. It does
not cover ``irq``, the hold of MISO or the shift mode.

The hand-off script, run on a scratch copy of the ECO's views, stopped with an
error that named the file on a removed and on an empty timing model, on a
missing, a truncated and a failing ``report.json``, and on a GDS rebuilt after
the sign-off run. Each time it left no package behind. It was not tried on a
file that changes while it is copied.

The layout checks above were seen to fail on the layouts of earlier releases.
Their figures on the six-sweep layout come from the sign-off run.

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
     - Board load C of each output (integration notes, Board)
   * - ``IO_RAILS_WORST_MHZ``
     - 25
     - Toggle rate of each output in the worst case
   * - ``IO_RAILS_LIB``
     - the kit's ``sg13g2_io_typ_1p2V_3p3V_25C.lib``
     - The pads' own current and the rail voltage V (3.3 V)
   * - ``IO_RAILS_CUTS``, ``IO_RAILS_CUT_LAYERS``
     - ``build/io_cells/cuts.tsv``, Via2 to TopVia2
     - Cut table of the I/O cells, which KLayout writes once from the kit's GDS

The rail pins of each I/O cell are placed as the DEF places the cell, and they
are kept layer by layer from Metal3 to TopMetal2, in two bands for IOVDD and
three for IOVSS. The I/O cells' LEF shows no vias. In the kit's GDS the pads and
the 50 um filler have cuts between the layers of each band, and the other
fillers and the corner have none, so the layers are joined only in those cells.
Each cell's cuts are lumped at the middle of the overlap they sit in, at the
technology LEF's resistance per cut. The corner's LEF shows only stubs at its
two inner edges, while its GDS carries the bands around the turn, so each pair
of stubs is joined as an L of the stub's width. The bands of one pin in a pad
are joined there without resistance, and the pad's current is drawn at that
point. A supply pad is fed from its bond pad, which must touch the net's pin in
the DEF, through its 70 um TopMetal2 port to the nearest band, at V on IOVDD
and 0 V on IOVSS.

An output pad draws C·V from IOVDD at each rising edge of its pad pin, so it
draws C·V·D/2 for D transitions per second in the activity of its pad pin,
which equals that of its port. The pad's own current adds
(E\ :sub:`rise` + E\ :sub:`fall`)·D/2/V, from the Liberty internal power of its
``iovdd`` pin at the board load and the largest over the input slews, and its
leakage over V. Input and supply pads draw only their own current. The same
current returns into IOVSS at the same pad. In the worst case each output
toggles at ``IO_RAILS_WORST_MHZ``, or at its workload rate where that is higher,
as it is for ``smp_clk_out``. A ratio in the report is the current over the
width (or the number of cuts) over the technology LEF's limit.

The figures are an estimate. The check leaves out the pads' peak switching
current and simultaneous switching noise, the inductance of bond wires, package
and board, the pads' wiring below Metal3, and the pads' VDD current, which the
core grid carries. The LEF's resistances and limits are taken as they stand, at
no particular temperature. ``make signoff`` and ``make release`` run both
targets.

The check failed on each of these inputs, made from an earlier release's
layout and sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 35 55 10

   * - Input
     - What it printed
     - Exit
   * - DEF without ``u_pad_iovdd_west``
     - ``FAIL IOVDD: the ring is open on the west side between u_pad_iovss_west.u_cell and u_pad_vss_west.u_cell``, and the same for IOVSS, whose bands also run through that pad
     - 1
   * - DEF without the four IOVSS pads
     - The IOVDD ring open in four places, since the IOVSS cells also carry IOVDD, a line such as ``FAIL IOVDD: u_pad_smp_clk_out.u_cell draws current but has no path to a pad of IOVDD`` for each cut-off pad, then ``ERROR cannot check: ... no pad of IOVSS found``
     - 2
   * - I/O LEF with the IOVDD bands of ``sg13g2_Filler1000`` narrowed to 0.1 um
     - ``FAIL rail ratio ...`` on Metal5 in the workload and in the worst case
     - 1
   * - Limits with ``ir_drop_pct = 0.05``
     - ``FAIL drop ...`` for IOVDD and IOVSS in the worst case, while the workload passed
     - 1
   * - Activity entry without its duty
     - ``ERROR cannot check: ... cannot read the activity entry``
     - 2
   * - Activity file cut short
     - ``ERROR cannot check: ... ends without the code after its entries, so it may be cut short``
     - 2
   * - Technology LEF without the resistance of TopMetal2
     - ``ERROR cannot check: layer TopMetal2 has no resistance in the technology LEF``
     - 2
   * - Liberty without ``sg13g2_IOPadOut30mA``
     - ``ERROR cannot check: u_pad_irq.u_cell (sg13g2_IOPadOut30mA, class PAD OUTPUT) has no cell in ...``
     - 2
   * - Cut table without ``sg13g2_IOPadIOVdd``
     - ``ERROR cannot check: the cut table has no cell sg13g2_IOPadIOVdd``
     - 2
   * - No activity file, no cut table
     - ``ERROR cannot check: ... does not exist``
     - 2
   * - Cut layer ``Via9`` asked of the cut table
     - ``io_cell_cuts: ERROR ... gives no VIA layer for Via9``
     - 1

Pad ring DRC
~~~~~~~~~~~~

The sign-off command takes the kit's I/O cells as black boxes. It checks the
spacing of other shapes to their metal, but reads no contact or via inside them,
so it cannot see two abutting I/O cells break a cut spacing rule. ``make
pad-ring-drc`` and ``make eco-pad-ring-drc`` run the kit's main deck
(``ihp-sg13g2.drc``) and maximal deck (``sg13g2_maximal.drc``) on the pad ring
of each final GDS, in deep mode. The ring is the die less the core, cut 5 um
inside the I/O cells' inner edge. Every instance that reaches into it, the seal
ring among them, is copied whole, and the top cell's own wires and fill are cut
to it. A reference layout holds each kind of pad cell (I/O cells,
fillers, corner and bond pad) alone, and both decks run on it too. A marker that
the deck gives inside a cell is taken at every placement of that cell. Each
marker is then sorted as below, and the check fails on any in the first class.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Class
     - Counted
   * - At a pad cell, not shown by the cell alone
     - Yes
   * - At a pad cell, at the same place in the cell alone
     - No, the kit's cell's own (``metal1_pin_Offgrid`` in the clamps, ``Pad.kR`` in the bond pad)
   * - Pad.fR, where each bond pad meets its I/O cell
     - No, noted as the sign-off command does
   * - Outside every pad cell
     - No. These are the shapes that the sign-off command reads, cut at the ring's inner line (fill and metal rules there)

Each deck's summary is in ``build/pad_ring/NAME/main_markers.txt`` and
``maximal_markers.txt``. The check exits with 1 on a counted marker and on a
report or cell that it cannot read. On the closed chip's GDS of commit c282fc1,
whose pads abut at 80 um, it failed with 328 Cnt.b markers of the main deck
(run 41). On the spaced ring the main deck gives none, and the maximal deck
gives 157 Pad.d1R markers where each bond pad abuts its I/O cell, which stay
open (runs 41 and 42).

Static crossing check
---------------------

The sign-off configuration lists the register read data as a static crossing
into the MISO register (``u_core.u_spi.miso_bit``). Its sources are
``ctrl_enable``, ``irq_mask``, the four shadow registers and the ``snap_*``
registers of the register file, and the ECO adds ``snap_masked``. The check in
``tests/bench/static_crossing_check.sv`` holds each of them from the second to
the 24th rising edge of ``spi_sck`` in each frame while ``rst_n`` is high, and
a change in that window is an ``$error`` that fails the run. MISO loads
register bits at the falling edges after rises 8 to 23, so the window covers
each load.

The window is shorter than the frame because the design changes two kinds of
source inside a frame, neither of which reaches MISO. A frame's own write lands
two to three core cycles after its 24th rising edge, which is before
``spi_cs_n`` rises in a frame that ends at the earliest rise allowed. The
snapshot lands up to three core cycles (26.1 ns) after ``spi_cs_n`` falls,
which can be after the first rising edge at 20 MHz.

The check reads registers inside the design, and the sign-off command's design
check refuses a bench that does so (``bench/inside``). It therefore runs as a
second top beside the bench in the simulator, outside the sign-off command.
A run passes on exit 0, with ``BENCH PASS`` as its last verdict and at least one
frame held. It is not run on netlists, whose register names differ.

Hold checks
-----------

The taper, the transform and the detector read a source register in the cycle
after their valid instead of keeping a copy, because entries are at least two
cycles apart. Two more tops beside the bench check that each such source holds
in that cycle, in each run of ``make crossing-sim``, ``make eco-crossing-sim``
and ``make sweeps-sim``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Holds
   * - ``tests/bench/operand_hold_check.sv``
     - The window (``win_x``) in the cycle after ``win_valid``, and at 8 sweeps the imaginary parts of the taper's output that the FFT reads in the cycle after the taper's valid. No valid high in two cycles running
   * - ``tests/bench/bins_hold_check.sv``
     - The detector's raw window in the cycle after ``raw_valid``, and the transform's odd bins in the cycle after its valid, for the DFT filter bank and the FFT

A run fails on any change, an ``ERROR`` line or a summary with no entry
checked. Before the switch to six sweeps each was seen to fail on a scratch
change that was not committed: the window's clock gate loading a cycle early,
the taper's ``im_q`` loading a cycle late, and the transform's odd bins loading
early, in the FFT and in the DFT filter bank. In the window and DFT filter bank
cases the bench itself still printed ``BENCH PASS``.

Pins against release 1.0
------------------------

``make flow-sim`` (``tests/flow/``) drives the chip and release 1.0's RTL
(commit aea31c8, unpacked at run time with its modules prefixed), both at
``SWEEPS`` = 6, with the same stimulus in one simulation, and compares each
output pin (``smp_out_*``, ``smp_clk_out``, ``spi_miso``, ``irq``) at each clock
edge. It covers what the area changes touch: the input FIFO of 8 entries, the
output FIFO of 20 and the read rule. It runs in CI and in ``make signoff``.

Release 1.0 resets ``GAIN`` to 0x1000 at any window, while the chip resets it
to unity at its window, 0x1555. Rebuilt cells scale with ``GAIN``, so the bench
writes the chip's reset value to both before traffic. The MISO of that write frame
returns the value before the write, which differs between the two, so it is
checked against each chip's own reset value instead of across the chips. With
seed 1, ``stop_50mhz``, ``stop_twice_core`` and ``overfill`` rebuild each
cancelled cell to 0, so only ``soft_reset`` and ``output_reset`` show the gain.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Traffic
   * - ``stop_50mhz``
     - Gapless sweeps at 50 MHz, ``smp_clk`` stopped for 2 us in mid-sweep with the FIFOs and the pipeline full, then restarted
   * - ``stop_twice_core``
     - The same with ``smp_clk`` at twice the core period
   * - ``soft_reset``
     - A soft reset through SPI in traffic, which resets both FIFOs. Release 1.0 loses one or two samples that arrive after the soft reset has acted without counting them (design review, P3), and the chip counts them, so the ``CNT_DROP`` read after it may return up to 2 more than release 1.0's and is checked that way instead of across the chips
   * - ``output_reset``
     - The output side forced into reset eleven times for 2 to 12 ``smp_clk`` cycles in traffic, since no pin resets it alone, then full-rate traffic
   * - ``overfill``
     - ``smp_clk`` at 11 ns, beyond the specification, stopped for 600 ns at 16 points of a sweep. Beyond the specification the input FIFO's depth decides which samples are dropped, so this case compares with release 1.0 given the chip's input FIFO depth

With seed 1 the chip's ``CNT_DROP`` reads 90 after the soft reset and release
1.0's 89 (``make flow-sim`` at commit be1736c). The check
failed when the allowance was set to 0 in a scratch copy.

A case passes with no pin difference, at least one sample compared, no cell
left in flight after draining and no read held by the read rule. With the input
FIFO full and 12 cells in the pipeline, no more than 20 cells can be inside at a
stop, so the read rule holds no read in any case that the pins can drive. It
stays as a guard that keeps the output FIFO from overflowing at any rate, and
its mutants are equivalent at the pins (Survivors below).

.. list-table:: ``make flow-sim``
   :header-rows: 1

   * - Case
     - Samples compared
     - Output FIFO peak
     - Pin differences
   * - ``stop_50mhz``
     - 1,344
     - 16
     - 0
   * - ``stop_twice_core``
     - 1,344
     - 18
     - 0
   * - ``soft_reset``
     - 1,815
     - 4
     - 0
   * - ``output_reset``
     - 2,118
     - 6
     - 0
   * - ``overfill``
     - 2,288
     - 20
     - 0

Release 1.0's output FIFO of 32 entries peaked at the same counts. Without the
``GAIN`` write the comparison failed ``soft_reset`` with 22 pin differences and
``output_reset`` with 12. Before the switch to six sweeps it was seen to fail
with the read rule counting only accepted writes, with the output side's reset
left out of the rule, with no read rule while the input FIFO still had 16
entries, and with the chip's input FIFO against release 1.0's own 16 entries in
``overfill``.

Seven and eight sweeps
----------------------

``make sweeps-sim`` runs the closed chip's file-driven entries of
``design.json`` at 7 and at 8 sweeps on the RTL, with the cases ``_n7`` and
``_n8`` that ``make_cases.py`` writes for them. At 8 sweeps the FFT takes the
place of the DFT filter bank. The bench cannot pass its ``SWEEPS`` to the
design, because the sign-off command's design check also refuses a bench that
sets the design's parameters (``bench/parameters``). The runs therefore add a
third top (``tests/bench/sweeps_top.sv``) that sets the design's ``SWEEPS`` to
the bench's.

``make sweeps-sim`` keeps the runs that read a case file, so it leaves out
``port`` and ``resets``, which derive their expected values from ``SWEEPS``. You
run those with ``tests/bench/run.sh --sweeps N '+test=port' '+test=resets
+seed=4'``, and the ECO's file-driven runs with ``tests/bench/run.sh --design
build/eco/design.json --source build/eco/src --sweeps N --file-driven``. CI
does not repeat either.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Result
   * - ``signoff run signoff/puccoon_dic.toml --only design,bench,coverage``
     - 12 of 12 runs and the sweep start bench pass, 2.78 s of simulation. Lines 100% (809 of 809), branches 99.6% (252 of 253). ``FIGURE cycles_per_cell`` 2.0
   * - The same on the ECO's configuration and patched sources
     - 12 of 12 runs and the sweep start bench pass, 3.95 s of simulation. Lines 100% (831 of 831), branches 99.6% (262 of 263). ``FIGURE cycles_per_cell`` 2.0
   * - ``make crossing-sim``
     - 12 of 12 runs pass, 10 to 313 frames held in each, no change inside a frame and no hold violation
   * - ``make eco-crossing-sim``
     - 12 of 12 runs pass, 10 to 320 frames held in each, no change inside a frame and no hold violation
   * - ``make sweeps-sim``
     - 10 of 10 runs pass at 7 sweeps and 10 of 10 at 8
   * - ``port`` and ``resets`` at 7 and 8 sweeps
     - Both pass at each
   * - The ECO's file-driven runs at 7 and 8 sweeps
     - 10 of 10 pass at each, ``mask`` among them
   * - ``make latency``, ``make eco-latency``
     - 5,552 to 5,734 entries per seed over three seeds, each at the fixed latency, 0 errors
   * - ``tests/xprop/run.sh``, ``make eco-rtl-xprop``
     - 474 checks and 0 errors on the RTL and on the patched RTL
   * - ``make scan-check``
     - 34 chains with 7,327 flops on the six-sweep placed netlist, each shifting in its length
   * - ``python3 model/test_model.py`` in the ECO's copy
     - 23 of 23 tests pass
   * - ``make sweep-start``, ``make eco-sweep-start``
     - 687 of 687 entries out and 3 spikes cancelled, 0 errors, on each

The one branch never taken is the read of the last FIFO word past ``DEPTH``
(``async_fifo.sv`` line 175), which no address reaches. Each new check of the
window and the reset gain was seen to fail on a scratch copy that was not
committed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Failed
   * - Reset ``GAIN`` of 0x1000 in the RTL
     - The twelve bench runs, and ``make flow-sim`` on the MISO of the ``GAIN`` write
   * - ``WINDOW`` reading 8
     - ``port``, ``resets``, ``spi``, ``rst_traffic``, ``soft_traffic``
   * - ``WINDOW`` keeping writes
     - ``port``, ``spi``
   * - ``GAIN`` left out of the ``rst_n`` reset
     - ``resets``, ``port``, ``rst_traffic``
   * - The model with a wrong reset ``GAIN`` or ``WINDOW``
     - The model's tests

Equivalence of the final netlists
---------------------------------

The sign-off command's ``rtl`` check compares each final netlist with the RTL
and leaves 636 (closed chip) and 644 (ECO) compare points of about 24,000 to
20,000 random cycles (run 32). Its ``equiv`` check proves each final netlist
equal to the synthesized netlist that its configuration names, with every
output, register next state, clock, reset and macro input proved. The proof
from the RTL is closed by the own checks ``make equiv-synth`` and ``make
eco-equiv-synth``, which prove the synthesized netlist of the closed chip equal
to ``rtl/`` and that of the patched chip equal to the patched RTL, in 25 and 34
seconds at four threads (working tree of commit 83e2dc6). The ECO's check
failed, as it must, when its netlist was compared with the closed chip's RTL.
CI runs both, beside ``make equiv`` on the placed netlist.

The equivalence checker was also run on the final netlists of run 32's build
straight against the RTL, for an hour each at four threads. It proved every
compare point but six on both chips and stopped undecided on those:
``u_core.u_detector.rise_first[2:0]`` and ``rise_16[1]``, ``[3]`` and ``[5]``,
which are also among the points that the ``rtl`` check simulates. The placed
netlist proves in full, so those cones most likely changed in the timing
repair after placement; that was not traced. Those runs are not own checks.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them. A draw depends on the
sources and the seed, so the ECO's patched copy and each ``--seed`` can draw
other mutants. You can repeat a draw with ``signoff run CONFIG --only mutants
--seed N --out FOLDER``, and ``FOLDER/mutants/mutants.csv`` gives each mutant's
place, change and verdict. ``make signoff-bench`` and ``make eco-bench`` make
the default draw.

The draws below ran with ``signoff run CONFIG --only mutants`` and ``-j 3``,
without ``--seed`` for the default draw, on the closed chip's configuration and
on the ECO's with its patched sources, at the sources of commit ac04b65. Each
cell gives the mutants caught of 30 and of 20.

.. list-table::
   :header-rows: 1

   * - Draw
     - Closed chip
     - ECO
   * - Default
     - 28 and 17
     - 28 and 17
   * - Seed 1
     - 29 and 19
     - 28 and 19
   * - Seed 2
     - 26 and 16
     - 26 and 17
   * - Seed 3
     - **25** and 19
     - 26 and 20

**The closed chip's seed 3 draw falls one short of the bar over all modules.**
Its survivors of the 30 are the output FIFO's overflow term and word enable,
the keep term of the input FIFO's ``smp_clk`` side, the DFT filter bank's clock
gate and the bank valid bit's zero-count term (table below). One of its 25
catches comes from the sweep start bench. No test at the pins was found for any
survivor, the clock gate's is proved equivalent, and the design is not changed
to remove a mutant, so the miss stands as ``mutants_seed3`` in
``signoff/pending``. The ECO's seed 3 draw reaches 26, because the ``resets``
run now catches the input side's ready without the acknowledge.

Survivors
~~~~~~~~~

These survivors have no test at the pins that the interface supports. Each is
equivalent, sits in logic that no sequence at the pins reaches, or changes only
what the interface leaves open. The ECO draws the same survivors as the closed
chip, apart from the rows marked for one chip. It has no bank valid bits, since
the mask replaces them with valid lengths. Line numbers are those of commit
ac04b65.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Survivor
     - Draw
     - Reason
   * - Output overflow flag stuck at 0, and the write term of its set stuck at 0 (``smp_tx.sv`` lines 103 and 107)
     - Seeds 1 and 3
     - The core reads the input FIFO only while the output FIFO has room for each cell in flight, and a write side that is in reset or closed counts as empty (specification, "Sizes and margins"). No write meets a full FIFO, so ``OUT_OVERFLOW`` is never set and reads 0, as the interface gives it, and a flag stuck at 0 reads the same.
   * - Clock gate enable of output FIFO word 5 without its write term (``async_fifo.sv`` line 136)
     - Seed 3
     - It only reloads the word at the write pointer while no write happens. The FIFO never fills, so that word is never one that the output side still has to read, and the next write overwrites it.
   * - Keep term of a FIFO side's pointer (``fifo_reset.sv`` line 69): ``kept & !granted`` stuck at 1 on the input FIFO's ``smp_clk`` side, inverted on its core side, and ``!granted`` inverted on the output FIFO's ``smp_clk`` side
     - Seed 3, seed 2, seed 3 closed chip
     - On the input side the pointer leaves reset early only during the hand-shake after ``rst_n``, while its port is closed, so nothing is written. On the core side the pointer clears early while its port is closed. The input side may then find the FIFO full and drop and count the sample that it would otherwise write and count as flushed, so the count is the same. In silicon that is the pointer jump that the term guards against (design review, P4), which simulation does not model. On the output side the pointer's reset and the side's reset are the same signal, so the term never decides anything.
   * - Test enable of the DFT filter bank's stage 3 clock gate (``g_gate[2]``) inverted
     - Seed 3
     - Equivalent, proved by ``make gate-proof`` (below). The gate stays open in each functional cycle. The stage 3 registers that it clocks read only stage 2 registers, which change once per entry and never in two cycles running, so each extra load takes the value already held.
   * - Bank valid bit with ``!count_zero`` stuck at 1 (``bank_ctrl.sv`` line 104), and set with the sweep start stuck at 1 (line 99)
     - Seed 3 and seed 2, closed chip
     - Both are equivalent. A sweep with no cell always sees its count below the length, which is at least 16. A bit set as soon as the count reaches the length belongs to the write bank, which its own sweep does not read, and the next sweep start would set it anyway, because the count only grows and the length changes only at a sweep start.
   * - Read rule's room decision with ``!write_ready`` stuck at 0, or bit 0 of the cells in flight stuck at 0 (``smp_tx.sv`` line 133)
     - Default, seed 2
     - The rule never holds a read that the pins can drive (Pins against release 1.0).
   * - Soft-reset hold cleared at once (``puccoon_dic_core.sv`` line 50), or its counter with bit 0 or bit 1 stuck at 1 (line 43)
     - Default, seed 2
     - The hold is shorter, so the input reopens earlier. In the ``resets`` run's count after a soft reset, 23 or 21 sweep starts leave instead of 18, and each of the others is dropped and counted. The datapath and both FIFOs are still reset and the hand-shakes still complete, and the interface bounds only the latest time at which the input reopens.
   * - Window stage's sample bit never reset (``bank_ctrl.sv`` line 350)
     - Seed 2
     - It is loaded in each ``core_clk`` cycle from a register that the reset clears, and the registers that read it stay in reset for at least two more edges.
   * - Read enable of bank 0 or bank 4 stuck at 1 (``bank_ctrl.sv`` line 289)
     - Default, seed 2
     - Write-through keeps the data right, and a bank's read register changes only while the bank is written, when no lane selects it. Cell 0 of the next sweep reloads it before it is read.
   * - Gain copy enable of the nulling stage without its valid term (``nuller.sv`` line 207)
     - Default
     - The enable would stay high until the next entry, which is cell 0 or 1 and always passes through.
   * - Bit 12 of the rounding constant of rotation 0 inverted (``nuller.sv`` line 165)
     - Default
     - Equivalent. Rotation 0's twiddle is 2^17 with no imaginary part, so below bit 17 the sum holds only 2^16 and 2^12, which never carry into the result.
   * - Bit 4 of a bin's upper half inverted in ``value < -131072`` (``dft_bank.sv`` line 149)
     - Seed 2
     - Equivalent. At six sweeps the value is 18 bits signed, so the comparison is always false.
   * - SPI frame clear without ``rst_n`` (``spi_slave.sv`` line 28)
     - Seed 1
     - It changes only the MISO data of a frame that runs while ``rst_n`` is low after an earlier frame, or after ``spi_sck`` moved with ``spi_cs_n`` high, and whether a frame that starts within 10 ns of the rise after such a frame is served. A write in reset is ignored either way, the interface does not define a read while ``rst_n`` is low, and it asks for ``spi_cs_n`` high for 10 ns after that rise.
   * - Valid length never reset (``bank_ctrl.sv`` line 115 of the patched copy)
     - Seed 1, ECO
     - In the netlist only bank 1's length loses its reset. The first sweep after any reset writes bank 1, and its length is written at the second sweep start, before any sweep reads it.

Proof of the clock gate survivor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-proof`` (``tests/formal/run.sh``) proves the DFT filter bank at six
sweeps equal to a copy of it with the seed-3 change, the test enable of stage
3's clock gate inverted. The copy is made from ``rtl/dft_bank.sv`` by one edit,
which the script counts. Both banks take the same inputs from the same state
after ``dp_rst_n``, and the clock gates are modelled as the kit's cell is (a
latch open while the clock is low, on enable or test enable, and the clock
anded with it). The equivalence check of the flow compares registers one to
one and reports this change as a difference at the gate (``tools/README.rst``),
so the proof runs with the open formal tools.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Task
     - Claim
     - Result
   * - ``prove``
     - With ``scan_en`` low, the sideband outputs are the same in every cycle, and the data outputs in every cycle from the first entry out
     - Proved (property directed reachability)
   * - ``prove_scan``
     - With ``scan_en`` free, the sideband outputs are the same in every cycle, and the data outputs in each cycle with ``out_valid``
     - Proved
   * - ``cover``
     - An entry reaches the outputs, and one does after a later ``dp_rst_n``
     - Reached in 13 and 16 steps

The check fails on a bad input: ``tests/formal/run.sh --mutant early2`` opens
stage 3's gate one cycle early, and both proofs fail with a trace. The results
above are from a run on the frozen RTL (``rtl/dft_bank.sv`` as at 918ac50),
which took about seven minutes with SBY 0.68, Yosys 0.69, ABC and Yices. Since
registers without a reset start alike in both banks, the proof does not cover
a change that only a difference in power-up state could show. It is not part
of ``make ci``.

Valid-sweep mask
----------------

The ``mask`` run holds the rule of the specification's section Valid-sweep mask
at the pins, for the chip's six sweeps. Its case uses sweeps of 64 cells
unless the table says otherwise. In each part, the last sweep that masks a
cell range carries hits of about 12,000 in that range, which must leave
unchanged, and the next sweep carries hits of about 24,000 in the same cells,
which must be cancelled. A mask that ends one sweep early or late therefore
changes the output as well as the count. The generator checks the set of masked
cells of each sweep in the table, and the testbench compares each output entry
and each ``CNT_MASKED`` read with the model.

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - Part
     - Cells that pass and are counted
     - ``CNT_MASKED`` read
   * - First sweeps after the opening commit, 40 cells, with four cells beyond the length in the second sweep
     - 8 to 39 of sweeps 1 to 5
     - 160
   * - Length increase from 40 to 64, loaded at the start that ends a sweep of 64 cells, of which only 40 are stored (case R3)
     - 40 to 63 for 5 sweeps. Cell 39 is cancelled in the first of them.
     - 280
   * - Length decrease from 64 to 48, with 64 written to ``LENGTH`` right after its commit
     - None for 9 sweeps. Hits in cells 30 and 47 of the first are cancelled.
     -
   * - Commit of the length 64 nine sweeps after its write
     - 48 to 63 for 5 sweeps
     -
   * - Blank sweep
     - 8 to 63 for 5 sweeps
     -
   * - Blank sweep with ``CTRL.ENABLE`` at 0 for the first three sweeps after it
     - None while ``ENABLE`` is 0, then 8 to 63 for the remaining 2 sweeps
     - 752
   * - Short sweep of 20 cells
     - 20 to 63 for 5 sweeps. Cell 19 is cancelled in the first of them.
     - 972
   * - ``CMD.CNT_CLEAR``, then a soft reset
     - 8 to 63 for 5 sweeps
     - 0 after the clear, then 280
   * - 65 sweeps of 1,024 cells, each after a blank sweep (66,040 cells)
     - 8 to 1,023 of each
     - 0xFFFF

The rule also changes the expected data of other runs, since each case reads
``CNT_MASKED`` at its end with the other counters:

* In ``commit``, cells 32 to 63 pass for N - 1 sweeps after the increase from
  32 to 64. Before the ECO these cells read unknown bank contents, and their
  outputs and ``CNT_FLAGGED`` were not compared.
* In ``blank_short``, the short sweep of 20 cells after the reset keeps cells 20
  to 31 masked in sweeps N to N + 2, while cells 8 to 19 are processed from
  sweep N.
* In ``port``, ``CNT_MASKED`` reads 0 while ``ENABLE`` is 0, then 880 (cells 8
  to 95 of the N - 1 sweeps after each of two soft resets). It keeps that value
  over the later sweeps with a full history. After a third soft reset, a read
  whose frame starts just before a masked sweep must return 880 from the
  snapshot, and 968 after the sweep. After an ``rst_n`` pulse with ``core_clk``
  stopped, a read whose frame starts before the clock returns must give 0,
  because the core never saw that frame's ``spi_cs_n`` fall.

With the mask, a cell that is processed reads only bank cells that were stored
after the last reset, so no case has a don't-care output any more and
``CNT_FLAGGED`` is compared in each case. ``make_cases.py`` also writes each
case for 7 and 8 sweeps (``_n7``, ``_n8``) and checks their masked cells with
the model.

Sweep start bench
-----------------

``tests/bench/sweep_start_tb.sv`` is a bench of its own that drives only the
pins. Each sweep of 48 cells starts on a line of its own after a last cell of
I = 20,000, so the detector sees that cell's bins again at the sweep start. The
other cells are 0, apart from a spike (I 0x2000, Q 0xF000) in cells 10, 20 and
30 of the 9th, 11th and 13th sweeps. Each spike meets only zeros in its window
and in the eight cells below, so each bin rises, the spike must leave as 0 and
``CNT_FLAGGED`` must read 3. A running sum that started from the sweep start's
magnitude keeps bin 0 from rising, and the spike then leaves rebuilt from bin 0.

Run it with ``make sweep-start`` and ``make eco-sweep-start``, or with
``tests/bench/sweep_start.sh --design FILE``. It is the extra bench of both
sign-off configurations. It was seen to fail on copies of ``detector.sv`` whose
running sums start from the sweep start's magnitude, at six and at eight
sweeps, and a mutant draw with it as an extra bench counted that change as
caught.

Reset-phase bench
-----------------

``tests/bench/reset_phase_tb.sv`` drives only the pins, with sweeps of 48 cells
whose cell 0 carries the sweep's number. Its runner takes N from the default of
``SWEEPS`` in the design's top and turns the mask's counts on where the RTL has
the mask.

* After ``rst_n``, ``ENABLE`` stays 0 for two sweeps and 20 cells, the input
  stops, ``CNT_MASKED`` must read 0, and ``ENABLE`` is written. The count must
  then be (48 - 20) + (N - 4) x 40 with the mask.
* A soft reset's 24th ``spi_sck`` edge is stepped from 40 ns before the capture
  of a sweep start to 80 ns after it, every 5 ns. At each of the 25 phases the
  output must resume at a sweep start, the spikes of sweeps 0 and N - 2 after
  the reset must leave unchanged, those of sweeps N - 1 and N + 1 must be
  cancelled, and ``CNT_FLAGGED`` must rise by 2 and ``CNT_MASKED`` by
  (N - 1) x 40 with the mask.

.. list-table::
   :header-rows: 1

   * - Design
     - ``CNT_MASKED`` after ``rst_n``
     - Each soft reset
     - Verdict
   * - Closed chip (``make reset-phase``)
     - 0 (no mask)
     - +0 masked, +2 flagged
     - pass
   * - ECO (``make eco-reset-phase``)
     - 108
     - +200 masked, +2 flagged
     - pass

At each phase the cut sweep's start is lost, the next sweep start opens the
sweeps after the reset, and no sweep from before the reset is taken as valid.
Of the 96 entries sent before the reset, 9 to 15 do not leave, because they
were in the FIFOs and the pipeline when the reset acted, which the interface
allows. The bench failed on a copy whose soft reset leaves bank 0's valid
length, with a pre-reset sweep valid at each phase, and on a copy that counts
masked cells with ``ENABLE`` at 0.

Short sweep bench
-----------------

``tests/bench/short_sweep_tb.sv`` drives only the pins and holds the first row
of the interface's table "Where requests meet" for a short sweep: the running
sweep keeps its set and the next sweep start loads the committed one. Its
runner takes N from the default of ``SWEEPS`` in the design's top. Sweeps are
level (I = 1,000) with start on cell 0, and each raised cell (I = 11,000) meets
a clean history, so it is cancelled and rebuilt from bin 0 to r at ``GAIN``
0x4000 and to 2r at 0x8000. The bench reads r once from a reference sweep.

The short sweep has 9 cells at 50 Msps, the shortest with a processed cell
(cells 0 to 7 pass), so the next sweep start is captured 180 ns after its own.
A commit of the other gain is timed so that its 24th rising edge comes 90 to
140 ns after the capture of the short sweep's start, in steps of 10 ns, and each
phase runs twice, with cell 8 raised in the short sweep and then in the next
sweep, after N clean sweeps. Cell 20 of the full sweep before the short one,
and cell 8 of the short sweep, must read the old gain, and cell 8 of the next
sweep the new one. ``CNT_SHORT`` must read 12 and ``CNT_FLAGGED`` 25.

.. list-table::
   :header-rows: 1

   * - Design
     - Command
     - Raised cells at their sweep's gain
     - Verdict
   * - Closed chip
     - ``make short-sweep``
     - 25 of 25 (r = 8,000)
     - pass
   * - ECO
     - ``make eco-short-sweep``
     - 25 of 25 (r = 8,000)
     - pass

The bench failed on a copy of ``nuller.sv`` that copies the gain in each
cycle, and on a copy of ``regfile.sv`` that loads the active gain at the
commit. In both, cell 8 of the short sweep read 2r at each of the six phases.
It covers the gain, the last part of the set that a unit copies (cycle 18). The
taper and threshold copy earlier and were not varied.

Back-to-back bench
------------------

``tests/bench/back_to_back_tb.sv`` drives only the pins and holds the
specification's claim that the last cell of a sweep keeps its set (section
"Pipeline and latency"). The last cell of each tested sweep is raised over a
clean history, so it is flagged, and a set committed inside that sweep loads at
the next sweep start, which follows that cell at once. The last cell must leave
with the old ``GAIN`` and ``THRESHOLD``, and a raised cell of the next sweep
with the new ones. The pairs run at 50 Msps and with ``smp_clk`` at twice the
core period. Run it with ``make back-to-back`` and ``make eco-back-to-back``.
Its figures will be in the README's table once it has run.

First frame bench
-----------------

``tests/bench/first_read_tb.sv`` drives only the pins and reads ``WINDOW`` and
``GAIN`` in the first SPI frame after each kind of reset, one in that frame and
the other in the next, in both orders (interface, "Where requests meet" and
Resets). Before each ``rst_n`` the bench writes ``GAIN`` and cuts a frame inside
the pulse, so that the bit counter stands where a power-up could leave it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Reset
     - First frame
     - Expected
   * - Power-up ``rst_n``
     - 10 ns after the rise
     - ``WINDOW`` = 6, ``GAIN`` = 0x1555
   * - ``rst_n`` after a frame cut inside it
     - 10, 20, 40 and 80 ns after the rise
     - ``WINDOW`` = 6, ``GAIN`` back to 0x1555
   * - Soft reset
     - 50, 60 and 100 ns after its frame
     - ``WINDOW`` = 6, ``GAIN`` as written
   * - SPI frame reset (a write cut after 1, 8, 12 or 23 rising edges)
     - The next frame
     - ``WINDOW`` = 6, ``GAIN`` unchanged

``make first-read`` and ``make eco-first-read`` checked 23 first frames with 0
errors on each chip, in the working tree of commit 4036281, where the bench
was added. The bench failed with 33 errors when told to expect seven
sweeps (``+sweeps=7``).

**Finding.** A first frame that starts at the instant of the rise, after a frame
cut inside the ``rst_n`` pulse, read ``WINDOW`` as 0x0000. The frame clear
(``spi_cs_n`` high) is held off while ``rst_n`` is low, so that it acts on the
rise, and a frame that starts at that instant leaves no time for it. A first
version of the bench saw the same at power-up, where the counter starts
unknown. The interface page now asks the board to keep ``spi_cs_n``
high for 10 ns after the rise in those cases. The RTL is frozen and was not
changed; clearing the frame while ``rst_n`` is low as well would remove the
rule. The bench still runs that frame and prints what it read, outside its
count. The sign-off bench's frames at the instant of a release read right,
since each follows a frame state that ``spi_cs_n`` had cleared, and its duty
check does not test the new rule.

Not run
-------

* The gate-level runs, the four-state check of the netlists, the scan check of
  the final netlists and the layout checks (electromigration, I/O supply ring,
  board timing) on the six-sweep layout. ``make signoff`` runs them.
* The back-to-back bench, whose figures are not given here.
* A separate calculation for ``random_cfg``'s saturation cases in the DFT
  filter bank. They match the model bit for bit.
* Input faster than 50 Msps in the short sweep bench, with sweep starts closer
  in time.
