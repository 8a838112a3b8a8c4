Run 11: sign-off of the ECO
===========================

``make eco-signoff-run THREADS=8`` in the project's own folder, with the scripts
of commit 8b6c711, rebuilt the ECO from the closed database of run 09's layout
and ran ``signoff run signoff/puccoon_dic_eco.toml -j 8 --record``. The command
gave SIGNOFF PASS with 30 checks passed; rebuilt, levels and faults have
nothing to judge, and the record check wrote the ECO's first figures to
``runs/signoff.csv``. The excerpt is ``runs/excerpts/signoff_eco_8b6c711.txt``::

    PASS  frozen       6 of 6 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  slack        42 of 42 items passed, 161 s
    PASS  drc          3 of 3 items passed, 2012 s
    PASS  lvs          23 of 23 items passed, 2116 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS puccoon_dic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

After it, ``make eco-scan-check``, ``make eco-xprop`` and ``make em
SIGNOFF_OUT=build/signoff/puccoon_dic_eco EM_DIR=build/eco/final`` passed: all 34
chains shift with 9,347 flops, no control output is unknown after reset, and
the worst supply segment is at 0.355 of its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed chip, run 09
     - ECO, run 11
   * - Setup, func slow / shift slow
     - +1.003 / +0.864 ns
     - +0.948 / +0.862 ns
   * - Hold, fast / slow
     - +0.046 / +0.220 ns
     - +0.012 / +0.023 ns
   * - Placed cells, utilization
     - 50,989, 50.2%
     - 51,698, 50.6%
   * - Cells added, removed, resized, moved
     - n/a
     - 745, 36, 0, 0 (1.51% of the placed cells)
   * - Registers
     - 9,226
     - 9,347
   * - Static drop
     - 0.84%
     - 0.88%
   * - Power of the workload
     - 126.5 mW
     - 127.5 mW
   * - DRC, router violations, LVS
     - 0, 0, 23 of 23
     - 0, 0, 23 of 23
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The hold margin is thinner than the closed chip's. The worst end at the fast
corner is the frozen scan link from ``pending_taper[4]`` to
``shadow_taper[29]``, whose capture clock now arrives later because the ECO's
branch buffers load the net above it. Die, core, pads, pins and every placed
cell of the closed chip are unchanged, which the frozen check holds. The new
cells lie in a column beside the SRAMs of the bank controller
(``doc/eco_cells.png``).

Not covered, as for run 09: the kit's extra DRC rules, the Pad.fR markers at the
bond pads, the antennas of the pads' inputs and the IOVDD and IOVSS rails.
