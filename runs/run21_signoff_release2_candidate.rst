Run 21: whole sign-off of the release 2.0 candidate
===================================================

``make signoff THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit 7823f40,
the RTL freeze of release 2.0 with the fixes of run 20, in 50 minutes. Both
configurations gave SIGNOFF PASS at the 2,677 um die, and the figures went into
``runs/signoff.csv`` for the release run to compare with::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF PASS, in 50 min, own checks failed: board-timing eco-board-timing

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed chip
     - With the ECO
   * - Die, core, pad pitch
     - 2,677 um, 1,995.84 um, 84.88 um
     - unchanged (frozen check)
   * - Synthesized cells, flip-flops
     - 39,980, 7,779
     - 40,667, 7,900
   * - Placed cells, cell area
     - 48,552, 0.884 mm^2
     - 49,240, 0.897 mm^2
   * - Starting and final utilization (core less the keep-out)
     - 52.5%, 54.5%
     - final 54.9%
   * - Setup, func slow / shift slow
     - +0.649 / +3.013 ns
     - +0.631 / +2.776 ns
   * - Hold, fast / slow
     - +0.070 / +0.232 ns
     - +0.073 / +0.236 ns
   * - Static drop, core
     - 0.91%
     - 0.93%
   * - Electromigration, worst
     - 0.388 of the limit (VDD Metal1)
     - the ECO's EM check passed
   * - I/O ring drop, workload / every output at 25 MHz
     - IOVDD 0.034% / 0.076%, IOVSS 0.027% / 0.059%
     - the same
   * - Power of the workload
     - 123.1 mW
     - 124.1 mW
   * - Coverage, mutants
     - 100% lines, 99.6% branches; 29 of 30, 18 of 20
     - 100%, 99.6%; 29 of 30, 18 of 20
   * - ECO size
     - n/a
     - 726 cells added, 38 removed (1.55%)
   * - Scan
     - 34 chains, 7,779 flops, every chain shifts
     - 34 chains, 7,900 flops

The ECO's own global route reported 98 congestion markers, and its detailed
route and the sign-off's routing, DRC and LVS checks were clean. Every own
check passed (latency, crossing, sweeps and pin-comparison simulations,
floorplan, placed design, output paths, scan, four-state, electromigration, I/O
rails, the stricter antenna deck on both GDS files) except the board timing
sheet of both chips: ``scripts/board_timing.tcl`` stops on a driver without
parasitics, ``u_core.u_taper.g_gate[0].u_gate.u_cell/GCLK``. That clock gate
drives nothing since attempt 1 removed the taper's ``held_q`` and ``newest_i``,
its only loads, so it is a dead cell in the RTL; it must go before the release
run. ``doc/board_timing.rst`` therefore still comes from release 1.0 (run 16).

Not run: the release form, the hand-off packages, and the kit's extra DRC
rules on these GDS files.
