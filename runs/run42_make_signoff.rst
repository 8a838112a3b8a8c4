Run 42: make signoff with the spaced pad ring and the ECO's setup repair
========================================================================

``make signoff THREADS=8 ANTENNA_THREADS=4`` on a clean clone of commit
51d3062, with an empty build folder, rebuilt the closed chip and the ECO from
the RTL to the GDS and ran the sign-off command on both and every own check, in
79 minutes. The excerpt is ``runs/excerpts/make_signoff_51d3062.txt``::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF PASS, in 79 min, own checks failed: pad-ring-drc eco-pad-ring-drc

The closed chip's GDS is byte for byte that of run 41 (SHA-256
73abf960409ad335...), and the ECO's is 46bc35f9abb18dd8.... The ECO's frozen
check found 0 changes of ports, pins, pin order, outline and placement. Its
setup repair resized 6 new cells and added 58 buffers on nets of the new logic,
and its hold repair put 4 delay cells on scan inputs. The changed cells are
1.53% of the closed chip's placed cells.

**Pad ring.** ``pad-ring-drc`` failed on the closed chip with 157 Pad.d1R
markers of the maximal deck, as in run 41. In ``eco-pad-ring-drc`` the maximal
deck crashed in a KLayout worker thread (signal 11) at eight threads, so the
check failed without a result. Commit 362b851 runs both decks on one thread, and
``make pad-ring-drc`` and ``make eco-pad-ring-drc`` with it on this run's GDS
files gave:

.. list-table::
   :header-rows: 1

   * - Markers at the pad cells
     - Closed chip
     - ECO
   * - Main deck
     - 0
     - 0
   * - Maximal deck
     - 157 (Pad.d1R)
     - 157 (Pad.d1R)

The summaries are in ``runs/excerpts/pad_ring_51d3062.txt``. Commit f8b3b4c takes
the pad kinds from the reference layout; run again on the same reports, its
marker script gave the same summaries, for c282fc1's ring too. The Pad.d1R markers
stay open as ``pad_ring_drc`` in ``signoff/pending``.

``make extra-rules`` passed on the closed chip's GDS in run 41's build, the
same file, and ``make eco-extra-rules`` passed (0 markers of 863 rules) on the ECO's GDS of this
run, each beside the 1,182 Pad.fR markers that the sign-off command notes.
``make handoff`` was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed chip
     - ECO
   * - Setup ``func`` / ``shift``, slow
     - +0.869 / +2.100 ns
     - +0.528 / +2.039 ns
   * - Hold fast / slow
     - +0.079 / +0.269 ns
     - +0.066 / +0.222 ns
   * - Cells synthesized / placed
     - 36,380 / 43,821
     - 36,789 / 44,453
   * - Static drop, worst rail
     - 0.73%
     - 0.74%
   * - Electromigration, worst ratio
     - 0.338
     - 0.344
   * - Power on the workload
     - 111.6 mW
     - 112.5 mW
   * - Mutants, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Global route overflow
     - 0
     - 0
