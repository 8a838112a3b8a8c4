Run 40: make signoff of the soft-reset mend, both chips signed off
==================================================================

``make signoff THREADS=8 ANTENNA_THREADS=4`` on a clean clone of commit
8cf3fbd, with an empty build folder, rebuilt the closed chip and the ECO from
the RTL to the GDS and ran the sign-off command on both and every own check, in
97 minutes. Both gave SIGNOFF PASS and no own check failed. The excerpt is
``runs/excerpts/make_signoff_8cf3fbd.txt``::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF PASS, in 97 min, own checks failed: none

The closed chip's GDS is byte for byte that of runs 38 and 39 (SHA-256
07906c31d8256...), and the ECO's that of a rebuild of the same scripts beside
it (945d8fb1c8255...). The ECO's frozen check found 0 changes of ports, pins,
pin order, outline and placement, with the new list of removed cells and the
hold repair that keeps the closed chip's cells. The ECO's hold repair added 20
delay cells on scan inputs and 3 hold buffers. The bench's new counts in the
``resets`` run read::

    resets: after rst_n: 28 sweep starts sent, 23 left at the output, CNT_DROP reads 5
    resets: after a soft reset: 27 sweep starts sent, 18 left at the output, CNT_DROP reads 9
    resets: CNT_DROP reads 52, 52 samples captured from cell 12 to the next sweep start

**Overflow.** The closed chip's global route left 3 tracks of overflow on 3
gcell edges after its repair and antenna steps, all in the vertical channel of
SRAM bank 4's read data near (1,613, 763) um (``congestion_antenna.rpt``), where
release 4.0's layout had none. Detailed routing finished with 0 violations, and
the sign-off command's routing, DRC and LVS checks passed, but the flow's rule
of no overflow before detailed routing is not met. It stands in
``signoff/pending`` as ``route_overflow``; a layout run that mends it was not
made.

``make extra-rules`` ran on the closed chip's GDS in run 39's build and ``make
eco-extra-rules`` on the ECO's GDS of that rebuild, both the files of this run:
0 markers of 863 rules on each, beside the 1,182 Pad.fR markers inside the
kit's cells. ``make handoff`` built both packages from this run's clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed chip
     - ECO
   * - Setup ``func`` / ``shift``, slow
     - +0.625 / +3.059 ns
     - +0.140 / +2.678 ns
   * - Hold fast / slow
     - +0.098 / +0.280 ns
     - +0.066 / +0.199 ns
   * - Cells synthesized / placed
     - 36,380 / 43,616
     - 36,789 / 44,210
   * - Changed cells of the ECO
     - n/a
     - 1.45% of the closed chip's placed cells
   * - Static drop, worst rail
     - 0.77%
     - 0.78%
   * - Power on the workload
     - 111.3 mW
     - 112.1 mW
   * - Mutants, default draw
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
