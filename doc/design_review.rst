Design review
=============

The plan was reviewed before design work against the requirements and the
plan alone, and again later against the plan alone. Each row gives
the failing case that was shown, its severity, what changed, and the test or run
that covers it. Test names are runs of the top-level testbench (``+test=NAME``)
unless another check is named.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 1
     - After a reset, the first seven sweeps read banks that were never written, so about 7,100 cells go through the transform, the vote and the nulling on undefined data.
     - Eight bank valid bits, cleared by either reset and set when a sweep has written its bank in full. A cell passes through while any read bank is not valid.
     - ``rst_traffic``, ``soft_traffic``: exact match through the pass-through sweeps and after.
   * - 2
     - Raw samples in the history flag a single hit again in each of the next seven sweeps, so clean cells after a hit are zeroed or get a false echo.
     - A cell is flagged only when its newest sample also stands out from the mean of the window's other samples (newest-sample test). The raw sample stays in the history; see case R1 below for why the cleaned sample is no longer written back.
     - ``interference``: one hit followed by eight clean sweeps gives the clean input after the hit sweep.
   * - 3
     - The master raises ``spi_cs_n`` 25 ns after the 24th rising edge, before the core has read address and data, so 0x0000 lands at address 0.
     - ``spi_cs_n`` clears only the shift register and bit counter. A holding register and toggle, reset by ``rst_n`` alone, load at the 24th edge.
     - ``spi``: frames with the earliest rise and back to back at 50 ns high time.
   * - 4
     - A write completes while the core is held in reset with its clock stopped; the core performs it when its clock starts.
     - While the core is in reset its copy of the toggle follows the synchronized toggle.
     - ``spi``: write during core reset, then a read in the first cycle after release.
   * - 5
     - Writing soft reset 1 and then 0 locks the datapath in reset, because writes are ignored during reset.
     - The soft reset is a self-clearing pulse on the datapath and both FIFOs. The register file and SPI slave stay out of it.
     - ``soft_traffic``: soft reset in mid-traffic, register write and read right after.
   * - 6
     - Gapless sweeps at 50 MHz give 2.30 core cycles per cell, above the goal of 2.0, and faster input overflows the FIFO.
     - A throughput run drives ``smp_clk`` at exactly twice the core period. The power workload stays at 50 MHz.
     - ``throughput``: ``FIGURE cycles_per_cell``.
   * - 7
     - A sweep start with no sample is lost, so the bank pointer does not advance and a blank sweep shifts the history.
     - A sweep start without a sample is a FIFO entry of its own, and every sweep start advances the pointer.
     - ``blank_short``.
   * - 8
     - A pad-limited die of 2,560 um gives 61.6% utilization, and the east columns don't fit beside the keep-out.
     - The core side is the largest of the pad-ring, utilization and macro-fit figures. The east pair stands west of x = 0.8 S.
     - Floorplan run and the floorplan check.
   * - 9
     - 10 pF breaks the capacitance and slew limits of the 4 mA and 16 mA output pads.
     - 30 mA pads on every board output, with their outside pins held to the tables' range.
     - Electrical and slack checks at every corner of the whole sign-off runs (runs 07 and 09).
   * - 10
     - One balanced ``smp_clk`` tree for the input side in the northwest and the output side in the southeast breaks input hold.
     - Two branches with no timed path between them, each with its own reset synchronizer, FIFO hand-shake and scan chains.
     - Clock checks and input hold at every corner of the whole sign-off run (run 09), and the board timing page: the capture registers need 0.83 ns of the 1.5 ns hold window at the slow corner. The tree builder splits the input branch (79 registers) from the output branch six levels below the pad, and balances both to one latency rather than building them apart.
   * - 11
     - The SRAMs need 0.85 to 1.06 ns of input hold at the slow corner on about 1,100 pins.
     - Falling-edge launch registers beside the pins.
     - Hold at every corner after the clock tree (run 09: +0.046 ns worst, fast corner).

Later cases
-----------

A second reading of the plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - R1
     - With the cleaned sample written back, a new steady echo of 4,000 over noise is flagged in full at its first sweep, written back as 0, and so is flagged again in every later sweep. Real echoes are erased for good.
     - The raw sample is written into the oldest bank at the read, and the newest-sample test stops flagging once the echo has a history.
     - ``newecho``: the echo returns within two sweeps and stays. In the ECO's bench this scene is the second part of ``interference``.
   * - R2
     - With all clocks asynchronous, ``smp_clk`` and ``smp_clk_out`` fall into separate groups and every ``smp_out_*`` path is cut while the ports still look constrained.
     - The pad clocks are bounded pairwise by maximum delays. ``smp_clk_out`` is a generated clock of ``smp_clk`` and is timed with it.
     - The output path check on the placed design: every ``smp_out_*`` port has a setup and a hold path from ``smp_clk`` to ``smp_clk_out``.
   * - R3
     - A length write clears the valid bits, but the new length loads only at a later sweep start, so the ending sweep sets its bit over a bank that holds only the old length.
     - The valid-sweep mask clears the bits at the sweep start that loads the new length and keeps the ending sweep from setting its bit.
     - The ECO's ``mask`` run: a length increase loaded at the start that ends a sweep of which only the old length is stored, and a commit nine sweeps after the write.
   * - R4
     - After a reset in mid-sweep, cells 310 to 1,023 are stored at addresses 0 to 713 and a short sweep can mark a misaligned bank valid.
     - Samples are dropped and counted until the first sweep start after every reset. A cleared valid bit is set only by a sweep that wrote every cell of its length.
     - ``blank_short``: short sweep into a never-written bank after reset.
   * - R5
     - Shadow writes between a commit and the next sweep start mix two taper sets.
     - The commit copies the whole shadow set into a pending set, which loads at the next sweep start. Later writes need another commit.
     - ``commit``: shadow writes after a commit.

ECO cases
---------

The valid-sweep mask and the way the ECO builds it were read again in the same
way, from the requirement and the plan (specification, "Valid-sweep mask";
``eco/README.rst``; ``eco/mask_logic.sv``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - A new clock buffer hung on a gated branch of ``core_clk``: the compare register keeps the count of cell L1 - 1 after a length increase, so cell L1 is cancelled against a bank that never stored it.
     - Medium
     - The clock buffers join only the free-running tree of ``pass_c2``, found by tracing each net to its root through buffers.
     - The equivalence check's clock item in the ECO's sign-off run, which compares each register's clock source and edge.
   * - E2
     - Reset buffers hung on the wrong reset tree: the soft reset clears ``CNT_MASKED``, or the valid lengths survive it.
     - Medium
     - Each reset buffer joins the tree that ``mask_logic.sv`` names for its flops (datapath reset of ``started``, core reset of ``count_flagged``).
     - The equivalence check's reset item in the ECO's sign-off run, and the ``port`` run's soft resets.
   * - E3
     - Functional paths between new and frozen flops cross clock buffers of different depth, and only scan links were padded.
     - Medium
     - Every end of the change under 0.05 ns of hold at either corner is padded, and every scan input under that margin. Setup, slew and capacitance rest on the sign-off run.
     - Slack and electrical checks of the ECO's sign-off run.
   * - E4
     - The new ``snap_masked`` bits reach the ``spi_sck`` MISO register across domains, which the cells' own synthesis does not time.
     - Low
     - They match the existing static crossing ``snap_*`` to ``miso_bit``, and the chip's timing covers the ``spi_sck`` paths.
     - Crossings and slack checks of the ECO's sign-off run.
   * - E5
     - Cells 0 to 7 and cells read with ``CTRL.ENABLE`` at 0 after a blank sweep pass through but are not counted.
     - Low
     - Kept. These cells pass whatever their window holds, so ``CNT_MASKED`` counts only the cells that the mask alone passes. The specification says so.
     - ``mask`` run, with ``ENABLE`` at 0 after a blank sweep.
   * - E6
     - "Not below the valid length of every read bank" reads as "every bank lacks the cell".
     - Low
     - The specification and the interface say "any read bank".
     - Wording.

Area recovery plan
------------------

The plan to shrink the eight-sweep chip toward the pad-limited die
(specification, "Outline" and "Area recovery") was read against the
requirements and the specification alone. The first five rows come from the
reading that set the rules of the work, the rest from the reading of the plan
itself, which recomputed the budget and agreed that it does not reach the
pad-limited outline (0.80 mm^2 against 0.587 mm^2, corrected from the
0.646 mm^2 of a core rounded up to the grid).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - The 53% read after the clock trees and repair is not the requirements' starting utilization, and leaves no room for the ECO's cells.
     - High
     - Starting utilization is the synthesized netlist with its scan flops, over the core less the keep-out; the final figure with the ECO is reported beside it.
     - ``make check-floorplan``; each attempt's record.
   * - A2
     - Six sweeps and six SRAMs fit the pad ring without any recovery.
     - High
     - A different product, not an attempt at the eight-sweep chip.
     - The plan.
   * - A3
     - New logic leaves mutants that only a bench change could catch, and the locked bench cannot change.
     - High
     - A stronger bench lands beside the locked one, the item is listed, and a release waits until the bench is locked again.
     - The mutant draws of each attempt.
   * - A4
     - A core step of 30.24 um costs about 90 scan flops, so small changes could use up the attempts.
     - High
     - An attempt needs a reviewed budget toward the pad-limited outline; a fallback release needs 5% less die area.
     - Each attempt's record.
   * - A5
     - "Every storage element a scan flop" would take in the clock gates' latches and the SRAMs.
     - Low
     - Every flip-flop is on a chain, and no state is kept in latches other than the clock gates.
     - ``make scan-check``.
   * - A6
     - The listed margins give a die of S + 675 um, but the plan's dies were S + 680.4 um, and a 5% smaller area is 2,696.9 um, not 2,697.
     - Low
     - The specification derives the die from the margin rounded to whole rows (340.2 um a side) and quotes 2,696 um.
     - ``make floorplan``, its log.
   * - A7
     - One SRAM input register set for a channel's four banks lies at least 403 um from two of its macros, and the half-cycle path had no budget.
     - High
     - The plan gives the half-cycle budget, and placement must show its slack; else one set serves each facing pair.
     - Attempt 1's placed timing of those paths.
   * - A8
     - A 20-entry output FIFO with a reflected Gray code changes three bits at the wrap from 19 to 0, so the synchronizer can read a false count.
     - High
     - A 40-state cyclic code (reflected codes 12 to 51) and a depth derived from the 18-cell credit loop.
     - Attempt 3, the crossing check and the ``throughput`` run.
   * - A9
     - After the output side resets alone with cells in flight, credits counted from accepted writes are lost, the core slows below 50 M cells/s and the input FIFO overflows.
     - High
     - Cells in flight are counted from the pipeline's own valid bits, and an output side in reset counts as empty.
     - Attempt 3: ``rst_traffic`` and a reset of the output side in mid-traffic followed by full-rate traffic.
   * - A10
     - With the columns above the keep-out's lower edge, the corridor to the output strip closes, and every net into it must cross the east pair.
     - Low
     - The crossings are named in the plan (Metal5 over the east pair, the gap between the SRAMs of a column).
     - Global route of the smaller core.
   * - A11
     - Sweep starts less than 12 cells apart let a later unit copy the next sweep's set, so moving the copy points in attempt 2 would change outputs and the flagged count at the pins.
     - Medium
     - The copy points and the flagged-cell event keep their cycles, which leaves the retiming little to save, so attempt 2 became the 8-entry input FIFO of row A12. The specification states release 1.0's behaviour for such short sweeps.
     - ``blank_short``, ``commit`` and the latency check, unchanged by every attempt.
   * - A12
     - Attempt 3 saves 0.026 mm^2, not 0.030, its flow control is not counted, and the final utilization was quoted on another base.
     - Low
     - Figures corrected, both utilizations on one base, and an 8-entry input FIFO (occupancy about 3 within the specification) held in reserve; it became attempt 2.
     - Attempt 2's runs of the testbench and latency check.

Six-sweep derivative
--------------------

The plan of the six-sweep derivative (specification, "Six-sweep derivative")
was read against the requirements, the specification and the interface page
alone, with the window length, the stopped ``smp_clk``, configuration changes,
each reset, the mask, blank sweeps, length changes, scan and the channels'
routing worked through at six sweeps. The first three rows come from the plan
itself, the rest from that reading. The derivative's ``make s6-*`` targets have
left the repository with it. They run at release 3.0's commit (9047735), and
``make s6-short-sweep`` at commit 193d3dd (run 28).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - At 80 um the pad sites from 1,840 to 1,920 um face the keep-out, so ``irq`` (north) and ``smp_out_i[15]`` (east) face it, and the rule that only supply pads face it cannot hold.
     - High
     - The pad order stays. Both wires run in the gap between the pad ring and the core and enter the core west and south of the keep-out.
     - ``make s6-check-floorplan-final``: 734,732 wires and vias, none in the keep-out (run 25); the derivative's board timing page at release 3.0's commit (9047735).
   * - D2
     - Building the mask into ``rtl/`` changes what make rebuilds for the eight-sweep chip, and the ECO's patch no longer applies.
     - High
     - The derivative is synthesized whole from the ECO's patched copy at ``SWEEPS`` = 6; ``rtl/`` and ``eco/`` stay as they are.
     - ``mask`` run at six sweeps (``make s6-bench``); both eight-sweep GDS files rebuilt byte for byte as in run 24 (run 25).
   * - D3
     - The fixed latency leaves no cycle to add, so a long path in the DFT filter bank found after the floorplan could not be pipelined.
     - Medium
     - Timed before the floorplan was judged: 0.67 ns of slack at placement, slow corner, OCV and uncertainty. No RTL change.
     - Run 25; the sign-off run's slack check.
   * - D4
     - The specification said only eight sweeps are laid out and signed off, and named no configuration, board page or hand-off for six, so the five-bank mask, the DFT bank's latency and the 80 um pad paths would never be judged.
     - High
     - ``signoff/puccoon_dic_s6.toml`` with the locked limits, in ``make signoff``, ``make release`` and ``make handoff``; its own board timing page; "Window and banks" corrected.
     - The derivative's sign-off run and its board timing page at release 3.0's commit (9047735).
   * - D5
     - At six sweeps r is 6/8 of t[N-1], so the reset ``GAIN`` returns flagged cells at 0.75 of the input's scale, and the unity table was for eight sweeps. The ``ID`` is the same in both chips.
     - High
     - The specification gives the unity ``GAIN`` for six sweeps (0x1555 at a full taper) and the interface says the reset value gives 0.75. The ``ID`` stays, since the locked cases at six sweeps read 0x0D1C, so software must know the part.
     - File-driven runs at six sweeps, bit for bit against the model's rebuild; ``port`` with the six-sweep gain of its set B (6241). The ``ID`` is a listed limit.
   * - D6
     - The pipeline table's transform stage must hold its output into cycle 14 and the taper's into cycle 8 for the DFT bank too, and no entry may follow in the next cycle.
     - Low
     - Both transforms use the same six cycles (table "Pipeline and latency").
     - ``make s6-latency`` (24 cycles for every entry); operand and bins hold checks of ``make s6-crossing-sim``.
   * - D7
     - The east column's own falling-edge input registers add half-cycle paths from the input FIFO's read register and to the farthest pin of banks 4 and 5.
     - Medium
     - Kept as placed: the set stands in the datapath, 440 to 630 um west of the east column's pins, and the half cycle still holds.
     - Run 25: 3.6 ns of slack into them and 1.0 ns to the farthest pin, slow corner; the sign-off run's slack check.
   * - D8
     - The channel's figures came from a 100 um channel and did not explain the overflow, and the rotation distances needed the final floorplan.
     - Low
     - The specification gives the Metal2 use, the strap gcell and the rotation figures of the 140 um channel.
     - Run 25.
   * - D9
     - After ``rst_n``, ``CTRL.ENABLE`` is 0, so cells read before it is written are not counted in ``CNT_MASKED``, which the mask's summary did not say.
     - Low
     - The mask's rules already exclude cells read with ``ENABLE`` at 0; the count after a reset holds for cells read after the write.
     - ``make s6-reset-phase``: 108 cells counted with ``ENABLE`` written after two sweeps and 20 cells (188 on the ECO).
   * - D10
     - The interface spoke of seven older sweeps.
     - Low
     - N - 1 older sweeps, five at six sweeps.
     - Wording.
   * - D11
     - A sweep of fewer than 12 cells can let a later unit copy the next sweep's set for its last cells, which the interface does not list.
     - Low
     - Not changed, since no processed cell is affected. The set changes in the cycle after the core reads a sweep start and the nulling stage copies the gain in cycle 18, so only starts eight or fewer entries apart reach it, and cells 0 to 7 pass through unchanged. The specification's "Pipeline and latency" says so; it is the same at eight sweeps.
     - ``make s6-short-sweep``, ``make eco-short-sweep`` and ``make short-sweep``: a commit 90 to 140 ns after the capture of a 9-cell sweep's start at 50 Msps; the short sweep and the one before keep their gain and the next takes the new one at all six phases.
   * - D12
     - A soft reset whose write lands in the cycle of a sweep start was unspecified: a valid length written after the clear would keep a pre-reset sweep.
     - Low
     - The chip clears every valid length at each phase: the cut sweep's start is lost, the next sweep start opens the sweeps after the reset, and cancellation starts at sweep N - 1.
     - ``make s6-reset-phase`` and ``make eco-reset-phase``: 25 phases from -40 to +80 ns, none with a pre-reset sweep valid.
   * - D13
     - Several figures did not follow from the others: the keep-out drawn on whole sites and rows is 375.36 by 378.0 um, the gap to the pad ring is 21.1 to 24.0 um, and ``smp_out_i[15]``'s site overlaps the keep-out by 79 um.
     - Low
     - Corrected in the specification.
     - Wording.

Six sweeps, closed chip and ECO
-------------------------------

The plan to make six sweeps the design of the repository (specification, "Six
sweeps, closed chip and ECO") was read against the requirements, the ECO's
scripts and the records of release 3.0. The first four rows come from that
reading, and the fifth from the integration notes of release 3.0. Rows S6 to
S17 come from a reading of the change itself against the requirements, the
specification with the interface page, and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The mask logic is synthesized at its default ``SWEEPS`` of 8 (88 valid-length flops, ``write_bank[7:0]``), and the edit script taps ``write_bank[0]`` to ``write_bank[7]`` and loops over eight ``bank_valid`` flops. On the six-sweep closed database it stops at ``write_bank[6]``, and tying the missing inputs to 0 would hold ``banks_ready`` at 0, so that no cell is ever cancelled.
     - High
     - The mask logic is synthesized at the built ``SWEEPS``. The edit script finds the bank count in the closed database by query and stops when it differs from ``SWEEPS``.
     - The ECO on the six-sweep closed database, with its frozen, equivalence and bench checks.
   * - S2
     - Only the closed flow's global route applies the settings' ``route_layer_adjustments``. The ECO's incremental global routes run at the default capacity, so the west channel, which routes without overflow only with 55% of its Metal2 tracks allowed, is judged against the wrong capacity. At eight sweeps the ECO's own global route already reported 98 to 261 congestion markers that detailed routing then cleared.
     - High
     - The ECO stages read the same settings and apply the adjustments before every incremental global route. The ECO's global route must end without overflow before detailed routing.
     - The global route reports of the ECO's stages.
   * - S3
     - With the eight-sweep closed chip and ECO in ``make signoff`` and ``outline_pad_limited`` in ``signoff/pending``, no run can sign the repository's design off at every target, and the repository holds two designs.
     - High
     - Six sweeps become the design of the repository (``puccoon_dic`` and ``puccoon_dic_eco``). The eight-sweep chip stays release 2.0 and rebuilds from its commit. The locked limits carry the 2,560 um die, and the derivative's own limits leave the lock.
     - This change itself, and ``make signoff`` of the closed chip and the ECO.
   * - S4
     - The survivors of release 3.0's seed-3 draw (the output FIFO's overflow flag and word enable, the FIFO reset hand-shakes and the test enable of the DFT bank's stage 3 clock gate, g_gate[2]) lie outside the mask, so both chips will draw them again at 25 of 30 against the bar of 26.
     - High
     - None in the design, which is never changed to remove a mutant. Each survivor gets a test at the pins where one exists, and the others stay listed with their reasons. The seed draws stay an own check beside the sign-off command's mutant check.
     - The seed draws of the closed chip and the ECO, with any miss listed in ``signoff/pending``.
   * - S5
     - Release 3.0's six-sweep part reads the eight-sweep ``ID`` (0x0D1C) and resets ``GAIN`` to 0x1000, which returns cancelled cells at 0.75 of the input's scale at six sweeps. It comes in the same package and pinout as the eight-sweep part, so software cannot tell which part it drives.
     - High
     - The reset ``GAIN`` gives unity at the built window (0x1555 at six sweeps with the flat taper). The read-only register ``WINDOW`` (0x06) reads the window length, 0x0006, where every earlier part reads 0. The ``ID`` stays.
     - The bench's register run, which reads ``WINDOW`` and the reset ``GAIN`` after each reset, and the ``workload`` run at six sweeps.
   * - S6
     - Metal2 in the west channel has no margin at the 0.45 adjustment. The ECO's cells in the channel could overflow it, and an ECO route without the adjustments would show false headroom.
     - High
     - The ECO applies the settings' adjustments before every incremental global route and stops on any overflow before detailed routing. Its cells are placed at the pins they join, in free sites, and each incremental route reports its overflow.
     - The ECO's global route reports (run 30).
   * - S7
     - No scan, clock or hold step was given for the ECO's new flops (six valid lengths of 11 bits, ``CNT_MASKED`` and its snapshot). Unchained flops would break full scan, a splice at a chain head would put them ahead of the falling-edge registers that head the chains, and no hold repair was named.
     - High
     - The specification states the steps that the ECO's scripts take: the new scan flops go into the core chains behind the falling-edge heads, their clock buffers join the free-running ``core_clk`` tree, hold is padded on the extracted routes at both corners, and every added buffer counts toward the 3%.
     - ``make eco-scan-check`` (every chain shifts) and the ECO's sign-off slack at every corner.
   * - S8
     - If a unit copied its part of the set at its input but used it stages later, the last flagged cell of a sweep, read two cycles before the next sweep start, could take the next sweep's ``GAIN`` or ``THRESHOLD``.
     - High (claimed)
     - No fault in the design. Entries are at least two cycles apart. The nulling stage loads its gain register at the end of the cycle in which the sweep start enters it (cycle 18), and the cell read two cycles earlier makes its two gain products in cycles 17 and 18 of the sweep start with the old value. The specification's pipeline section gives the cycle of each load and use.
     - The back-to-back bench (``make back-to-back``): a flagged cell as the last cell of a sweep and the next sweep start right behind it with a new set, for ``GAIN`` and for ``THRESHOLD``.
   * - S9
     - The requirements have Metal5, TopMetal1 and TopMetal2 carry the ring and grid, while the specification said that Metal5 carries no supply.
     - Low
     - Wording corrected. Above the Metal1 rails the ring and grid use only those layers, with the ring and straps on TopMetal1 and TopMetal2 and Metal5 only in via stacks up to the TopMetal1 straps. Metal5 straps over the rows were dropped from release 1.0's grid, because each became a via stack the length of the core that walled off Metal2 to Metal4.
     - Wording.
   * - S10
     - The ECO's placement rule names only the bank controller, while ``CNT_MASKED``, its snapshot and the read of 0x26 join the register file and the SPI read path.
     - Low
     - The specification names both places. ``snap_masked`` falls under the static crossing entry of the register file's snapshots (``u_core.u_regfile.snap_*``).
     - The crossings check of the ECO's sign-off run and the crossing check of the bench runs (``make eco-crossing-sim``).
   * - S11
     - The file-driven runs at 7 and 8 sweeps would use the six-sweep cases.
     - Low
     - No fault. The model writes each case at 7 and 8 as files of their own (suffix ``_n7``, ``_n8``), and the testbench reads the files of its ``SWEEPS``. The specification says so.
     - ``make sweeps-sim``.
   * - S12
     - ``make synth-sweeps`` (cell counts at 6, 7 and 8) is a parameter sweep, and ``make place OUTLINE=rules`` at six sweeps would give a 2,495 um die that the pad ring does not fit.
     - Low
     - Both removed. The floorplan always takes the pad ring's outline and stops when another rule needs a larger core.
     - ``make floorplan``, its log.
   * - S13
     - ``WINDOW`` = 0 cannot tell the eight-sweep parts from release 3.0's six-sweep derivative, which also reads 0 there and resets ``GAIN`` to 0x1000, and a read while ``rst_n`` is low is not specified.
     - Low
     - The interface says that 0 means an earlier part (eight sweeps, or release 3.0's six-sweep derivative) and that while ``rst_n`` is low the register port accepts no write and MISO is not defined, so registers are read only after ``rst_n`` rises.
     - Wording.
   * - S14
     - In the gain table at eight sweeps, w[N-1] = 0x1000 already needs 0x10000, so the bound reads "0x1000 and below", and there is no seven-sweep column.
     - Low
     - Bound corrected, and a seven-sweep column added (0x1249, 0x2492, 0x4925, 0xFFFF, with gain lost below 0x124A).
     - Wording.
   * - S15
     - The ``[frozen]`` names depend on a synthesis at 8 threads, and a rebuild at another thread count could give other names.
     - Low
     - The thread count stays at 8, make's default and that of the release run, and a stale name leaves a removed cell unexcused, so a changed count can't pass silently.
     - The frozen check of the ECO's sign-off run.
   * - S16
     - Figures disagree (the plan's 38,286 cells of run 01 against 36,208 measured, 48.6% against 48.8%), and the base of the 3% is not named.
     - Low
     - The documents give only measured figures, each with its run. The ECO's goal is (added + removed + resized + moved) x 100 / placed cells of the ECO run.
     - The ECO's size goal in its sign-off run.
   * - S17
     - Surviving mutants are accepted.
     - Low
     - Each seed-3 survivor gets a pin-level test where one exists, and the rest stay in ``signoff/pending`` with the draw's figure and their reasons, as in row S4.
     - The seed draws of the closed chip and the ECO.

Findings after release 4.0
--------------------------

These came from benches, proofs and layout checks added after the release, not
from a review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - At power-up, or after a frame driven while ``rst_n`` is low, a first frame that starts at the instant ``rst_n`` rises finds the SPI bit counter where that state left it, since the frame clear is held off while ``rst_n`` is low and acts only on the rise with ``spi_cs_n`` high. A ``WINDOW`` read in that frame returned 0x0000, and by reasoning such a frame could also be taken as a write.
     - Medium
     - The interface and integration notes ask the board to keep ``spi_cs_n`` high for 10 ns after the rise in those cases. The SPI slave is unchanged. Clearing the frame while ``rst_n`` is low as well would remove the rule.
     - The first frame bench (``make first-read``, ``make eco-first-read``), which also prints that frame's read outside its count.
   * - P2
     - The seed-3 survivor in the DFT filter bank's stage 3 clock gate stood as equivalent by reasoning alone.
     - Low
     - Proved equivalent with ``scan_en`` low and, for entries with ``out_valid``, with ``scan_en`` free.
     - ``make gate-proof``.
   * - P3
     - A soft reset at 50 Msps whose ``smp_clk`` edge came just after 6 ``core_clk`` cycles lost the sample captured at that edge without counting it (``CNT_DROP`` 47 where 48 were due). The input side kept writing into the FIFO until its synchronizer showed the core's reset request, and the FIFO reset then discarded the write.
     - Medium
     - The input side counts the sample that it writes at the edge where it first sees the request, on a toggle line of its own (specification, Clocks and resets). That sample is dropped and counted as the interface's soft reset rule gives (section Resets).
     - The soft-reset drop count section of the ``resets`` run.
   * - P4
     - By reasoning, a FIFO side that cleared its pointer at once on its own reset could let the peer read the jump before the peer's synchronizer showed the request, where the two synchronizers resolve on different edges, and send stale entries.
     - Low
     - A side in reset keeps its pointer until the acknowledge shows that the peer has closed its port.
     - No simulation resolves a synchronizer late, so no run shows the fault.
   * - P5
     - The shift constraints timed ``spi_mosi`` and ``spi_cs_n`` as changing at most 5 ns after the falling edge of ``spi_sck``, a rule that no document gave a tester. With the functional 10 ns, the chip select's path through two pads to ``spi_miso`` missed setup by 0.882 ns at the slow corner in shift.
     - Low
     - The 10 ns window is restored. ``spi_miso`` carries no scan data and is not strobed in shift, so that path alone has no setup check in shift. The interface's Test mode section gives the timing.
     - Run 37 (the miss) and the sign-off runs since.
   * - P6
     - The kit's VDD and IOVDD I/O cells have contacts and TopVia2 cuts next to their side edges. With the pads abutting at 80 um, each IOVDD cell broke Cnt.b (0.18 um) against the pad beside it, at eight places of the ring. The sign-off command reads no cut inside a pad and passed the layout.
     - High
     - A 1 um I/O filler stands on each side of every VDD and IOVDD pad, and the seal-ring space is 68 um, so the die stays at 2,560 um (specification, Floorplan).
     - ``make pad-ring-drc`` and ``make eco-pad-ring-drc``: the kit's main and maximal decks on the ring cut out of each GDS. The main deck gives 328 Cnt.b markers on the abutting ring and none on the spaced one (run 41).

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - About five pad sites of the north and east edges face the keep-out.
     - Supply pads and fillers face it. The SPI pads and ``irq`` sit just west of it.
   * - The rotation needs a 16-to-1 select per lane with 64-bit read registers.
     - Kept, with registers at both ends and nothing else in that cycle.
   * - The FIFO reset hand-shake deadlocks if each side passes its effective reset.
     - Each side passes only its own request and waits for the acknowledge.
   * - In shift mode the chip-select, soft-reset and hand-shake flops toggle resets.
     - In ``test_mode`` every asynchronous reset comes from ``rst_n``.
   * - Cells of the old sweep are still in flight at a configuration change.
     - Each unit copies its part of the active set when the sweep-start entry reaches it.
   * - Taper writes span several short sweeps.
     - Shadow registers and a commit.
   * - Status flags could tear, and a short chip-select high time is missed.
     - Every flag and counter is in the snapshot; ``spi_cs_n`` stays high for at least 50 ns.
   * - The ECO needs spare resources beside the register file.
     - No spare cells were placed. The core is about half full, and the ECO puts its cells into free sites beside the bank controller and the register file.
   * - The output FIFO overflows with ``smp_clk`` stopped.
     - 32 entries in release 1.0. Since the area changes, 20 entries and a read rule that keeps room for every cell in flight (rows A8 and A9).
   * - Bin 0 grows eightfold in the FFT.
     - One half per stage, with rounding.
   * - Cell 1,024 and later wrap the address.
     - The range counter saturates. Later cells are neither written nor cancelled, and are counted.
   * - A short sweep leaves a stale tail that is cancelled for seven sweeps.
     - Kept in this design: a short sweep is an interface error, counted, with its outcome specified.
