Run 23: whole sign-off of release 2.0
=====================================

``make signoff THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit
d91d34d: run 22's RTL and ECO exceptions with the SRAM view for antenna repair.
Both configurations gave SIGNOFF PASS at the 2,677 um die and every own check
passed, in 57 minutes. Its figures are in ``runs/signoff.csv`` for the release
run to compare with, and ``doc/board_timing.rst`` comes from it::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF PASS, in 57 min, own checks failed: none

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed chip
     - With the ECO
   * - Die, core, pad pitch
     - 2,677 um, 1,995.84 um, 84.88 um
     - unchanged (frozen check)
   * - Synthesized cells, flip-flops
     - 39,970, 7,779
     - 40,713, 7,900
   * - Placed cells, cell area
     - 48,365, 0.884 mm^2
     - 49,060, 0.897 mm^2
   * - Starting and final utilization (core less the keep-out)
     - 52.5%, 54.5%
     - final 54.9%
   * - Setup, func slow / shift slow
     - +0.726 / +1.886 ns
     - +0.609 / +1.860 ns
   * - Hold, fast / slow
     - +0.076 / +0.233 ns
     - +0.032 / +0.214 ns
   * - Static drop, core
     - 0.93%
     - 0.94%
   * - Electromigration, worst
     - 0.350 of the limit (VDD Metal1 rail)
     - 0.356 of the limit
   * - I/O ring drop, workload / every output at 25 MHz
     - IOVDD 0.034% / 0.076%, IOVSS 0.027% / 0.059%
     - the same
   * - Power of the workload
     - 124.0 mW
     - 125.1 mW
   * - Coverage, mutants
     - 100% lines, 99.6% branches; 29 of 30, 18 of 20
     - 100%, 99.6%; 29 of 30, 18 of 20
   * - ECO size
     - n/a
     - 729 cells added, 34 removed (1.56%)
   * - Stricter antenna deck on the GDS
     - 0 markers of 31 rules
     - 0 markers

The closed chip's global route ended with 67 tracks of overflow (detailed
routing clean). The ECO's cell step reported 147 congestion markers in its own
global route and its timing step none; its detailed route and the sign-off's
routing, DRC and LVS checks were clean. The ECO's fast hold slack fell from
+0.073 ns in run 21 to +0.032 ns; the sign-off command's hold check passed.

Not run: the release form and the hand-off packages (run 24).
