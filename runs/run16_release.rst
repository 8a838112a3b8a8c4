Run 16: release sign-off of both chips from a clean clone at commit aea31c8
===========================================================================

``make release THREADS=8 ANTENNA_THREADS=4`` on a fresh clone of commit
aea31c8, with an empty build folder, rebuilt the closed chip and the ECO from
the sources, ran ``signoff run --release`` on both configurations and every
own check, and the stricter antenna deck on both GDS files beside them. It
took 68 minutes (``runs/make_signoff.csv``, form ``release``). ``make handoff``
then built both hand-off packages in the same clone. The excerpt is
``runs/excerpts/release_aea31c8.txt``::

    SIGNOFF PASS puccoon_dic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: release run, SIGNOFF PASS, ECO SIGNOFF PASS, in 68 min, own checks failed: none

The lock check ran and passed in both runs. The record check compared the figures with ``runs/signoff.csv`` and
passed (16 and 17 figures), so nothing was recorded.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Closed chip
     - ECO
   * - Setup, slow corner
     - +1.003 ns ``func``, +0.864 ns ``shift``
     - +0.948 ns ``func``, +0.862 ns ``shift``
   * - Hold
     - +0.046 ns fast, +0.220 ns slow
     - +0.046 ns fast, +0.169 ns slow
   * - Cells
     - 41,829 synthesized, 50,989 placed, 9,226 flops
     - 42,332 synthesized, 51,709 placed, 9,347 flops
   * - Utilization
     - 50.2%
     - 50.6%
   * - Static drop, VDD and VSS
     - 0.84%, 0.56%
     - 0.88% (worst rail)
   * - Power on the workload
     - 126.5 mW
     - 127.5 mW
   * - Coverage, mutants
     - 100% of 728 lines, 100% of 246 branches; 29 of 30, 18 of 20
     - 100% lines and branches; 29 of 30, 18 of 20
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - ECO size
     - n/a
     - 756 added, 36 removed, 1.53%

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Latency (``make latency``, ``make eco-latency``)
     - 24 core cycles for every entry, three seeds, 5,560 to 5,742 entries each, 0 errors
   * - Static crossing check (``make crossing-sim``, ``make eco-crossing-sim``)
     - 12 of 12 runs pass, no change inside a frame
   * - ``SWEEPS`` 6 and 7 (``make sweeps-sim``)
     - 10 of 10 runs pass at each
   * - Floorplan, placed design, output paths
     - pass
   * - Scan and four-state checks, placed and final netlists, both chips
     - pass
   * - Electromigration of the core grid
     - worst 0.350 of the limit (closed), 0.355 (ECO), on a VDD Metal1 rail
   * - I/O rails (estimate)
     - IOVDD 0.035% on the workload, 0.078% worst case; IOVSS 0.028% and 0.061%; worst 0.027 of a DC limit (Via4); both chips
   * - Stricter antenna deck on both GDS files
     - 31 rules, 0 markers in each
   * - Board timing
     - ``doc/board_timing.rst`` regenerated from the ECO's run; it differs from run 14's only in its commit

Reproducibility
---------------

The GDS files of this run equal, byte for byte, those that the project's own
build folder made from the same commit at other thread counts (SHA-256
``9a049575...`` closed, ``9ab8fc93...`` ECO). Before commit aea31c8 the metal
fill wrote its shapes in the order in which its threads finished, so two builds
of one DEF gave GDS files of equal size and content in a different order. An
earlier release run of commit 705fc56 in another clone, with that fill, gave
the same verdicts and figures.

The hand-off manifests name the commit as ``aea31c8+changes``: the run itself
adds its row to ``runs/make_signoff.csv`` and rewrites the commit in
``doc/board_timing.rst``, and both were committed after it.

What was not run
----------------

The kit's extra DRC rules are left out of a release above 10,000 cells; they
were run apart on the same GDS files (run 15).
