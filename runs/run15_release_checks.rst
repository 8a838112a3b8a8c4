Run 15: stricter antenna deck and the kit's extra DRC rules on both GDS files
=============================================================================

The sign-off command leaves the kit's extra DRC rules out above 10,000 cells,
and it does not judge the antennas at the pads' inputs, whose LEF has no
antenna data. Both were run on the final GDS files of the closed chip and of
the ECO, whose layouts are those of run 14 (commit 924a839, unchanged since).

Antennas
--------

``make antenna-gds eco-antenna-gds THREADS=3`` at commit a312a89 runs the
kit's antenna deck in its stricter form, in which a diode counts only where it
lies on the net's own wire, on each merged GDS. The deck reads the whole
layout, pads and SRAMs included, so it also judges the gates inside the I/O
cells that the bond pads and the core drive. Each run took 46 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - GDS
     - Rules
     - Markers
   * - Closed chip
     - 31
     - 0
   * - ECO
     - 31
     - 0

The first closed run wrote no report, because the deck reads a relative
report path from the GDS's folder. The target failed on the missing report
(``markers: FAIL, No such file or directory``), and it now passes absolute
paths (commit a312a89). ``make signoff`` and ``make release`` now run both
targets beside the sign-off runs; the release run 16 (commit aea31c8) found 0
markers in each GDS again. On a small GDS with an inverter whose input carries a
400 um Metal1 wire (a ratio of about 550), the target failed with 14 markers,
two on each of ``Ant.b_Metal1`` to ``Ant.b_TopMetal2``.

Extra DRC rules
---------------

``make extra-rules THREADS=2`` and ``make eco-extra-rules THREADS=4`` run the
sign-off command's drc check alone, with ``decks.extra_rules = true`` in a copy of each configuration
and an output folder of its own.

Both runs read GDS files that equal those of run 16 byte for byte (SHA-256
``9a049575...`` closed, ``9ab8fc93...`` ECO): the closed chip's run at commit
aea31c8 and the ECO's at commit 4be6a7b, in the project's build folder. The
command ran its main decks with the threads given. With two it ran the extra
deck, ``sg13g2_maximal.drc``, flat on one core; with four it split that deck
into six parts that ran side by side.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Deck
     - Closed chip
     - ECO
     - Where
   * - Extra rules (272 rules)
     - 0
     - 0
     -
   * - Front end, wells, density
     - 0
     - 0
     -
   * - Back end
     - 1,182
     - 1,182, the same
     - All ``Pad.fR``: 683 on Metal2, 95 on each of Metal3 to TopMetal1 and 119 on TopMetal2, where each of the 95 bond pads meets its I/O cell, inside the kit's cells; the command counts none
   * - Verdict of the drc check
     - PASS, 4,705 s
     - PASS, 1,919 s
     -

The extra deck alone took 4,480 s on the closed chip; split, the ECO's whole
run took 32 minutes. No marker lies in the project's own drawing (fill, routing, placement, pad ring, seal ring), so
nothing was changed. The first ECO run stopped at once with ``error run:
design: there is no file build/eco/design.json``, since the target did not
build the ECO's design file first; commit 4be6a7b adds it.

What was not run
----------------

The extra rules were run once on each GDS and are not part of ``make signoff``
or ``make release``, since the command leaves them out of a release above 10,000
cells and a run takes half an hour to over an hour.
