Run 41: the spaced pad ring, and the pad ring check
===================================================

The kit's main DRC deck, run on the pad ring cut out of the closed chip's GDS
of commit c282fc1, gave 328 Cnt.b markers at eight abutments, 41 where each
IOVDD cell met the pad beside it. Runs of both decks on rows of abutting pads
showed Cnt.b where an IOVDD cell had another pad on one of its sides (any but
``sg13g2_IOPadOut30mA``) and where two VDD cells met, and TV2.b where two of the
VDD and IOVDD cells met. The same rows with a 1 um filler between the cells gave
no marker. The sign-off command takes the kit's I/O cells as black boxes and
passed every layout since the pads were packed at 80 um.

Commit 61f551b places a ``sg13g2_Filler200`` (1 um) on each side of every VDD
and IOVDD pad and takes the 4 um per edge from the seal-ring space (70 to
68 um), so the die stays at 2,560 um and the core, macros and keep-out do not
move. Commit 5b9c148 adds ``make pad-ring-drc`` and ``make eco-pad-ring-drc``
(verification page, Pad ring DRC).

``make signoff THREADS=8 ANTENNA_THREADS=4`` on a clean clone of 5b9c148 took
102 minutes::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: working run, SIGNOFF PASS, ECO SIGNOFF FAIL, in 102 min, own checks failed: pad-ring-drc eco-pad-ring-drc

The pad ring check, with the same scripts, on the GDS of c282fc1 (the bad
input) and on this run's GDS:

.. list-table::
   :header-rows: 1

   * - Markers at the pad cells
     - c282fc1, abutting
     - 5b9c148, spaced, closed chip and ECO
   * - Main deck
     - 328 (Cnt.b)
     - 0
   * - Maximal deck
     - 95 (Pad.d1R)
     - 157 (Pad.d1R)
   * - Pad.fR, noted
     - 1,182
     - 1,182

The excerpt of the first is ``runs/excerpts/pad_ring_c282fc1.txt``. Pad.d1R is
the kit's recommended 11.2 um from a pad opening to Activ. Each 70 um bond pad
abuts its I/O cell, whose Activ lies 8.14 um from the opening, and the fillers
add markers at the bond pads beside them. It stays open in ``signoff/pending``
as ``pad_ring_drc``. The maximal deck's fill markers lie on the cut line, 5 um
inside the I/O cells, and are not counted.

The ECO failed two checks. Its setup missed by 0.873 ns in the masked count's
incrementer, whose cells the ECO spread over about 170 by 110 um, where the
layout's own timing saw -0.265 ns. Its frozen list named ``fanout6969``, while
the new closed layout gives the removed fanout buffer the name ``fanout6995``.
Commit 51d3062 mends both (run 42).

The closed chip's global route ended its repair and antenna steps with no
overflow (no congestion report written), where release 4.0's floorplan left 3
tracks, so ``route_overflow`` is removed from ``signoff/pending``. The kit's
extra rules (``make extra-rules``) passed on the closed chip's GDS of this run,
beside the 1,182 Pad.fR markers that the sign-off command notes.
