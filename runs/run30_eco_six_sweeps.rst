Run 30: the valid-sweep mask ECO on the six-sweep closed chip
=============================================================

The ECO stages ran on run 29's closed database in ``build/eco`` with
``make eco-synth eco-final eco-gds eco-picture`` at four threads, with the
scripts of commit fb6a40c, and the sign-off command ran on the result in four
``--only`` runs. The change list, routed DEF and extracted SPEF came out byte
for byte the same at one, two and four threads.

Bank count
----------

The mask logic is synthesized at the closed chip's ``SWEEPS`` (534 cells at six
banks, 654 at eight). The edit script counted six SRAMs, six ``write_bank`` and
six ``bank_valid`` registers in the closed database and went on. It stopped, as
it should, on the eight-bank netlist, on ``SWEEPS=8``, on a widened mask port
and on a synthesis without the ``sweeps`` word.

Overflow of the edit's global route
-----------------------------------

With the settings' layer adjustments applied before the incremental route, the
first run stopped at the new overflow check::

    22 tracks on 19 gcell edges, in the datapath east of the west pair's eastern column

The 594 new cells had been legalized into one patch at 89% density beside the
bank controller's registers. Keeping 8 free sites on either side of each new cell
while it is legalized spread them over the free sites around it:

.. list-table::
   :header-rows: 1

   * - Padding (sites each side)
     - Overflow of the edit's route
   * - 0 to 6
     - 1 to 22 tracks
   * - 7 to 10
     - 0
   * - 12
     - 1 track

The script keeps 8, the middle of the clean range. The hold stage's route also
ended without overflow, and detailed routing left 0 violations, with one
antenna jumper.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
   * - Cells added, removed, resized, moved
     - 594 (534 mask cells, 2 inverters, 44 clock, reset and scan enable buffers, 14 split buffers), 23, 0, 0
   * - Share of the ECO's 43,962 placed cells
     - 1.40% (limit 3%)
   * - Setup, ``func``, slow
     - +0.814 ns
   * - Setup, ``shift``, slow
     - +2.599 ns
   * - Hold, fast, typical, slow
     - +0.023, +0.084, +0.197 ns
   * - Power on the workload, static drop
     - 113.0 mW, 0.81%

``frozen``, ``equiv``, ``slack``, ``electrical``, ``routing``, ``rtl``,
``structure``, ``crossings``, ``gatesim``, ``size``, ``placement``, ``macros``,
``grid``, ``antenna``, ``power``, ``ir``, ``corners``, ``parasitics``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``bench``, ``drc``,
``lvs`` and ``goals`` passed. ``make eco-scan-check`` shifted all 34 chains
(7,426 flops) and the four-state check passed on the RTL and the netlist.

The worst hold path is a new flop's scan input (``newest_c2[25]`` to
``bank_holds[1]/SCD``), at +0.023 ns against the router's own +0.059 ns, so the
hold stage's 0.05 ns margin left it alone. It passes and was not changed. Lock,
design, coverage, mutants and the kit's extra rules were not run here, and the
stages did not run at eight threads, the count of the closed chip; ``make
signoff`` (run 31) repeats them at eight.
