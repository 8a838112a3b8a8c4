Run 01: synthesis at 6, 7 and 8 sweeps
======================================

Synthesis of the whole chip at the slow corner, with every register kept, for
each accepted window length (RTL of commit cb8eb16, synthesis script of commit
34c45f7, ``make synth-sweeps``).

.. list-table::
   :header-rows: 1

   * - ``SWEEPS``
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
     - SRAMs
   * - 6
     - 54,554
     - 52,394
     - 9,114
     - 888,268
     - 6
   * - 7
     - 85,384
     - 82,534
     - 11,091
     - 1,264,948
     - 7
   * - 8
     - 68,417
     - 65,967
     - 10,744
     - 1,084,904
     - 8

Cells count pads and SRAMs; logic cells leave out buffers and ties.

The chip is built with ``SWEEPS`` = 8. It is the only setting with the eight
512x64 SRAMs that the requirements size the chip by, and seven sweeps cost more
cells than eight because the 7-point DFT filter bank has no radix-2 structure.
Six sweeps come closer to the cell estimate but drop two SRAMs and a quarter of
the window.

All three settings were far above the estimate of about 32,000 cells, and eight
sweeps were above the ceiling of 64,000. The taper (20,500 cells), detector
(16,300), nulling stage (11,100) and FFT (9,500) held most of it, each built to
take a cell every cycle although the core takes one every two cycles. Sharing
their arithmetic over the two-cycle slot followed (run 04).

After the sharing (commit 2292970, the same command):

.. list-table::
   :header-rows: 1

   * - ``SWEEPS``
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
     - SRAMs
   * - 6
     - 38,286
     - 37,223
     - 8,498
     - 705,282
     - 6
   * - 7
     - 67,045
     - 65,364
     - 10,393
     - 1,061,209
     - 7
   * - 8
     - 42,017
     - 40,555
     - 9,226
     - 768,584
     - 8

Eight sweeps stay the choice: they are the only setting with eight SRAMs, and
at 42,017 cells they are now within a third of the estimate and well under the
ceiling. Seven sweeps stay the largest, since the DFT filter bank was not
shared.
