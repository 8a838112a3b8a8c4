Run 32: release 4.0
===================

``make release THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit
788d670, outside the project folder and with an empty build folder, rebuilt the
six-sweep closed chip and the valid-sweep mask ECO on it from the RTL to the
GDS, ran ``signoff run --release`` on both at the slow, typical and fast
corners in both modes, and every own check, in 84 minutes (a rebuild of release
3.0 at four threads ran beside it)::

    SIGNOFF PASS puccoon_dic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS puccoon_dic_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: release run, SIGNOFF PASS, ECO SIGNOFF PASS, in 84 min, own checks failed: none

The ``record`` check compared the release's figures with ``runs/signoff.csv``
(run 31) and passed on both chips. The lock check is not applicable in a clone
outside the project folder; ``signoff lock`` passes in the repository. The
working tree stayed clean, so the run and the packages name ``788d670``.
``runs/excerpts/release_788d670.txt`` holds the verdicts and own check lines.

The GDS files are byte for byte those of run 31: SHA-256 9d201cb678b9f008...
for the closed chip (also run 29) and 43c2ba41ee502734... for the shipping
chip (also run 30). The figures therefore equal run 31's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed chip
     - ECO (shipping chip)
   * - Setup, ``func``, slow
     - +0.814 ns, SRAM bank 4 read data to ``read_word[10]``
     - +0.814 ns, the same path
   * - Setup, ``shift``, slow (8 ns crossing bound)
     - +2.659 ns, ``u_spi.wr_addr[6]`` to ``u_regfile.active_taper[26]``
     - +2.599 ns, the same path
   * - Hold, fast and slow
     - +0.086, +0.202 ns (``u_detector.rise_first[0]`` to the scan input of ``rise_16[1]``)
     - +0.023, +0.197 ns (``u_bank.newest_c2[25]`` to the scan input of ``bank_holds[1]``)
   * - Cells, sign-off's count without buffers and ties
     - 35,398
     - 35,816
   * - Starting utilization (sign-off's figure)
     - 48.7%
     - 49.0%
   * - Die, core
     - 2,560 um, 1,874.88 um
     - 2,560 um, 1,874.88 um
   * - Changed cells
     - n/a
     - 1.40% (at most 3%); frozen check: 0 changes of ports, pins, pin order, outline and placement
   * - Keep-out of the routed layout
     - 723,880 signal wire segments and vias looked at, none inside
     - unchanged outline (frozen check)

Both board timing pages met every target at every corner; the shipping chip's
is ``doc/board_timing.rst`` (``make release-record``). The stricter antenna
deck found 0 markers on each GDS.

After the run, in the same clone:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make handoff``
     - two packages of 14 files each, naming ``788d670`` and the PASS runs; ``sha256sum -c SHA256SUMS`` passed in each (14 of 14 files)
   * - ``make extra-rules`` and ``make eco-extra-rules``, four threads each
     - pass on both: 863 rules of the kit's deck with density, 0 markers outside the 1,182 Pad.fR markers inside the kit's pad cells, which the sign-off command does not count; 62 and 64 minutes
