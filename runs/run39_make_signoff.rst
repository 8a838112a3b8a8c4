Run 39: make signoff of the soft-reset mend
===========================================

``make signoff THREADS=8 ANTENNA_THREADS=4`` on a clean clone of commit
9c33f69, with an empty build folder, rebuilt both chips from the RTL and ran
the sign-off command and every own check in 103 minutes. The closed chip gave
SIGNOFF PASS, with GDS files byte for byte those of run 38. The ECO failed its
``frozen`` check, and the own check ``flow-sim`` failed. The excerpt is
``runs/excerpts/make_signoff_9c33f69.txt``::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL puccoon_dic_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF FAIL, in 103 min, own checks failed: flow-sim

Frozen check. The ECO's configuration lists the cells that the ECO removes
by the names that the closed chip's layout gave them, and the new layout
named them afresh. ``signoff/puccoon_dic_eco.toml`` now lists the 18 cells of
the edit's list of changes (one of them a fanout buffer of the layout's
repair). With the new list the check still found one change:
``hold8731 (was 1200.0 1591.38 R0, is 1198.08 1591.38 R0)``. The hold repair
of ``flow/eco_timing.tcl`` had sized that hold buffer of the closed chip into
a wider delay cell, which moved it. The repair now runs with every cell of the
closed chip marked do-not-touch, so it only adds buffers and sizes the ECO's
own cells. Run 40 rebuilt the ECO with both changes.

Pin comparison. ``make flow-sim`` compares the chip's pins with release 1.0's
RTL. In its ``soft_reset`` case every one of 1,815 samples matched, and the
only differences were 29 edges of ``spi_miso`` in the read of ``CNT_DROP``,
which returned 90 where release 1.0 returns 89. That is the mend itself:
release 1.0 loses the sample written as the input sees the reset, and the chip
counts it. The case now checks that read as 0 to 2 more than release 1.0's
(commit be1736c), and it failed with the allowance set to 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36 (release 4.0's layout)
     - Run 39
   * - Closed chip, setup ``func`` / ``shift``, slow
     - +0.814 / +2.659 ns
     - +0.625 / +3.059 ns
   * - Closed chip, hold fast / slow
     - +0.086 / +0.202 ns
     - +0.098 / +0.280 ns
   * - ECO, setup ``func``, slow
     - +0.814 ns
     - +0.140 ns
   * - ECO, hold fast
     - +0.023 ns
     - +0.066 ns
   * - Synthesized cells, closed chip
     - 36,186
     - 36,380
   * - Placed cells, closed chip
     - 43,391
     - 43,616
   * - Power on the workload, closed chip
     - 112.1 mW
     - 111.3 mW
   * - Mutants, default draw
     - 29 of 30, 17 of 20
     - 27 of 30, 17 of 20 (the input side's release survived; the ``resets`` run catches it from commit ac04b65)
