Release history
===============

puccoon_dic has had four releases. Each is a commit from which ``make release``
rebuilds every chip of that release from the RTL to the GDS and signs it off
with ``signoff run --release``. Releases 1.0 and 2.0 hold the eight-sweep chip,
closed and with the valid-sweep mask as an ECO. Release 3.0 adds a six-sweep
derivative in the 2,560 um die that the pad ring sets. Release 4.0 makes the
six-sweep chip, closed and with the mask as an ECO, the repository's design;
the README gives its figures. The eight-sweep chips and the derivative are
found only in the commits below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - Release
     - Commit
     - Chips
     - Die, core, pad pitch
   * - 1.0
     - aea31c8
     - Eight sweeps, closed chip and ECO
     - 2,767 um, 2,086.56 um, 88.62 um
   * - 2.0
     - 8ab94f7
     - Eight sweeps after the area recovery, closed chip and ECO
     - 2,677 um, 1,995.84 um, 84.88 um
   * - 3.0
     - 9047735
     - Release 2.0's chips, and the six-sweep derivative ``puccoon_dic_s6``
     - 2,677 um as in release 2.0, and 2,560 um, 1,874.88 um, 80 um for the derivative
   * - 4.0
     - 788d670
     - Six sweeps, closed chip and ECO
     - 2,560 um, 1,874.88 um, 80 um

The I/O cells of release 3.0's derivative and of release 4.0 abut at 80 um, and
their VDD and IOVDD cells break the kit's rules Cnt.b and TV2.b against the
pads beside them (specification, Floorplan). The sign-off command reads no cut
inside a pad and passed them. Releases 1.0 and 2.0 have gaps of several
microns between their pads; the pad ring check (``make pad-ring-drc``) was not
run on them.

Every chip has 95 pads in the same order and reads the same ``ID`` (0x0D1C).
The chips of releases 1.0 to 3.0 have no ``WINDOW`` register, so each reads 0 at
address 0x06; release 4.0 reads 6 there and resets ``GAIN`` to 0x1555.

Rebuilding a release
--------------------

Build a release in a clean clone of its commit, outside the project folder and
with an empty build folder, as the release runs did:

.. code-block:: sh

   git clone REPOSITORY puccoon-dic-COMMIT
   cd puccoon-dic-COMMIT
   git checkout COMMIT
   make release THREADS=8
   make handoff

In a clone outside the project folder the lock check is not applicable, and
``signoff lock`` in the repository covers the locked files (runs 24 and 27).
The release runs took 68, 53, 78 and 84 minutes at eight threads (runs 16, 24,
27 and 32). The kit's extra DRC rules are not part of a release run above 10,000
cells. They were run apart on each release's GDS files and found 0 markers
(runs 15, 24, 26 and 32), beside the Pad.fR markers inside the kit's pad cells,
which the sign-off command does not count.

Runs 33, 34 and 35 built releases 3.0, 1.0 and 2.0 again on clean clones of
their commits after release 4.0. Each gave SIGNOFF PASS on every chip with
every own check, and GDS files byte for byte those of its release run; the
eight-sweep files of run 33 are also those of release 2.0 (run 24).

From release 2.0 on, a release run writes its row of the runs table and its
board timing pages into ``build/release/`` and leaves the clone as checked out,
so the hand-off packages name the commit alone. In each release commit the
board timing page comes from the working run before the release. The release
run's own page, which differs only in the commit that it names, was recorded in
the commit after the release (2f4fba9, c595907 and a91e3ea).

Release 1.0
-----------

Release 1.0 is the first chip: eight sweeps in eight 512x64 SRAMs, an 8-point
FFT across slow time, and the valid-sweep mask added as an ECO on the closed
layout. Its RTL was frozen at commit a225967 (tag ``rtl-freeze``). The die of
2,767 um was set by the 53% starting utilization with an allowance of 6% more
cell area for placement repair, where the pad ring alone would have allowed a
1,874.88 um core. The release therefore missed the pad-limited outline.

Run 16 is its release run. It wrote the runs table and the board timing page in
the clone, so its packages name ``aea31c8+changes``, for these two files alone.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - Figure
     - Closed chip
     - With the ECO
     - Run
   * - Setup, slow corner
     - +1.003 ns ``func``, +0.864 ns ``shift``
     - +0.948 ns ``func``, +0.862 ns ``shift``
     - 16
   * - Hold
     - +0.046 ns fast, +0.220 ns slow
     - +0.046 ns fast, +0.169 ns slow
     - 16
   * - Synthesized cells
     - 41,829 (9,226 flip-flops)
     - 42,332 (9,347 flip-flops)
     - 16
   * - Utilization
     - 50.3% at the start, 52.3% final (core less the keep-out)
     - 50.6% of the whole core after the layout
     - 20, 16
   * - Static drop, core
     - 0.84% VDD, 0.56% VSS
     - 0.88% (worst rail)
     - 16
   * - Power on the workload
     - 126.5 mW
     - 127.5 mW
     - 16
   * - Mutants, default draw
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 16

The ECO added 756 cells and removed 36 (1.53%). The stricter antenna deck and
the kit's extra DRC rules found no marker outside the kit's cells (run 15).

Release 2.0
-----------

Release 2.0 is the eight-sweep chip after the area recovery (specification,
"Area recovery"). Three attempts (runs 17 to 19) brought the starting cells
from 0.902 to 0.806 mm2, and the function at the pins stayed that of release
1.0 on the locked testbench, the latency check and a cycle-by-cycle comparison
with release 1.0's RTL. The RTL was frozen again at commit 4e02797 with the
outline, and commit 6b05f09 then removed one taper clock gate that drove
nothing. The die is 2,677 um, 6.4% less area than release 1.0's.

Release 2.0 missed the outline target of the requirements. A square,
pad-limited die is 2,560 um, whose 1,874.88 um core holds 0.587 mm2 of starting
cells beside the eight SRAMs at 53% utilization. With 0.806 mm2 the 53% rule set
a core of 1,995.84 um and so the 2,677 um die. The miss stood as
``outline_pad_limited`` in ``signoff/pending``. The cells that the attempts
left are mostly storage that the function sets and the pipeline registers of
the fixed latency.

Run 24 is its release run. Its GDS files are byte for byte those of run 23,
and every figure equals run 23's, so the table cites whichever record states
the figure.

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - Figure
     - Closed chip
     - With the ECO
     - Run
   * - Setup, slow corner
     - +0.726 ns ``func``, +1.886 ns ``shift``
     - +0.609 ns ``func``, +1.860 ns ``shift``
     - 24
   * - Hold
     - +0.076 ns fast, +0.233 ns slow
     - +0.032 ns fast, +0.214 ns slow
     - 24, 23
   * - Synthesized cells
     - 39,970 (7,779 flip-flops)
     - 40,713 (7,900 flip-flops)
     - 24, 23
   * - Utilization
     - 52.5% at the start, 54.5% final (core less the keep-out)
     - 54.9% final
     - 23
   * - Static drop, core
     - 0.93% (worst rail)
     - 0.94%
     - 24
   * - Power on the workload
     - 124.0 mW
     - 125.1 mW
     - 24
   * - Mutants, default draw
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 23

The ECO added 729 cells and removed 34 (1.56%). The kit's extra DRC rules found
0 markers of 863 rules on both GDS files (run 24).

Release 3.0
-----------

Release 3.0 adds ``puccoon_dic_s6``, the shipping chip's function at six
sweeps in the die that the pad ring sets (specification, "Six-sweep
derivative"). It was synthesized whole from the ECO's patched sources at
``SWEEPS`` = 6, so the mask is part of its netlist and not an ECO on a closed
layout. A six-point DFT filter bank takes the place of the FFT. The six SRAMs
stand in three turned columns, the west pair facing across a 140 um channel
and the east column facing the datapath. The die is 2,560 um with a core of
1,874.88 um and the I/O cells abutting at 80 um, which meets the outline
target. The release also holds the closed chip and the ECO of release 2.0,
whose GDS files run 27 rebuilt byte for byte.

Run 27 is its release run, and its figures equal those of run 26. ``make
handoff`` built three packages, each naming 9047735 alone. The derivative's
board timing page and routed picture are in the release commit. Among the
items open at the release, the eight-sweep chip still missed the outline, and
the derivative's mutant draw with seed 3 caught 25 of 30 against the bar of 26
(the verification page of commit 9047735, "Mutant draws"). The derivative also reads the eight-sweep
``ID`` and resets ``GAIN`` to 0x1000, which returns cancelled cells at 0.75 of
the input's scale at six sweeps.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Figure
     - Six-sweep derivative
     - Run
   * - Setup, slow corner
     - +0.778 ns ``func``, +2.517 ns ``shift``
     - 26, 27
   * - Hold
     - +0.078 ns fast, +0.249 ns slow
     - 26, 27
   * - Synthesized cells
     - 36,963 (7,426 flip-flops)
     - 26, 25
   * - Utilization
     - 49.1% at the start (core less the keep-out)
     - 25
   * - Static drop, core
     - 0.79% (worst rail)
     - 26, 27
   * - Power on the workload
     - 112.6 mW
     - 26, 27
   * - Mutants, default draw
     - 29 of 30, 17 of 20
     - 26, 27

The kit's extra DRC rules found 0 markers of 863 rules on the derivative's GDS
(run 26), which run 27 rebuilt byte for byte.
