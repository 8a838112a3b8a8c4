Integration notes
=================

puccoon_dic replaces the earlier canceller in the same 100-lead package and keeps
its pinout. It keeps a window of six sweeps in six 512x64 SRAMs, sits between
the radar's pulse compression in the FPGA and the display and tracker, and
returns each sample a fixed time after it arrives. This page tells you what the
board and the FPGA must do. The pins and registers are in the interface page,
and the pad positions and the timing at the pins of the shipping chip are in
the board timing page.

Board
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Die
     - 2,560 um square with a core of 1,874.88 um, 95 bond pads of 70 um at a pitch of 80 um, and 81 um on each side of every VDD and IOVDD pad, where a 1 um I/O filler stands between the I/O cells, in the pad order of the specification. The board timing page gives the position of each pad
   * - Core supply
     - 1.2 V on the four VDD pads, one on each edge, returned on the four VSS pads
   * - I/O supply
     - 3.3 V on the four IOVDD pads, returned on the four IOVSS pads
   * - ``core_clk``
     - 115 MHz, from its own oscillator or the FPGA, free-running. The interface page's rules in ns hold at this frequency
   * - ``smp_clk``
     - 50 MHz from the FPGA, forwarded with the input bus. At most half of ``core_clk`` (57.5 MHz), with no lower limit, and high and low for 40 to 60% of the period, since the board timing page's output figures are for 50%. It may stop at any edge without losing an entry (interface page, Sample output)
   * - Output loads
     - 10 pF at most on every output; all outputs are 30 mA pads
   * - ``test_mode``, ``scan_en``
     - Tied low
   * - ``spi_miso``
     - Point to point: it is driven low while ``spi_cs_n`` is high

FPGA interface
--------------

Launch the input bus on the falling edge of ``smp_clk`` so that it is valid
from 2.5 ns before to 1.5 ns after the rising edge at the chip's pins. Capture
the output bus on the rising edge of ``smp_clk_out``. It meets 3.0 ns of setup
and 1.0 ns of hold there with 10 pF on each pin. The board timing page gives
the timing of every pin at each corner. It is generated from the shipping
chip's sign-off run by ``make signoff``.

The chip adds the same delay inside the core to every entry (24 core cycles),
and 4 to 5 cycles of ``smp_clk`` plus 3 to 5 core cycles in its two FIFOs, so
the delay from pin to pin varies by up to three ``smp_clk`` cycles with the
phase of the two clocks. Align the output stream by its sweep starts
(``smp_out_sweep``), not by counting cycles from the input.

The input rate must not exceed one sample per ``smp_clk`` cycle at 57.5 MHz,
twice the core period. At 50 MHz the FIFOs never fill.

Start-up
--------

1. Hold ``rst_n`` low while the supplies and ``core_clk`` come up, then release
   it with ``spi_cs_n`` high and ``spi_sck`` still, and keep ``spi_cs_n`` high
   for 10 ns after the release, as the interface page's reset section
   requires. Keep ``smp_clk`` running.
2. Over SPI, read ``ID`` (0x0D1C) to check the link and ``WINDOW`` (0x06) to
   check the part. This part reads 0x0006, the window length in sweeps.
3. Write ``LENGTH``, ``THRESHOLD``, ``GAIN`` and ``TAPER0`` to ``TAPER5``, then
   write ``CMD.COMMIT``. The set loads at the next sweep start.
4. Write ``IRQ_MASK`` and set ``CTRL.ENABLE``.
5. Start the sweeps. The first five full sweeps pass through while the history
   fills, and cancellation starts with the sixth.

Samples that arrive before the first sweep start after a reset are dropped and
counted in ``CNT_DROP``. With both clocks running, a sweep start that comes 11
``smp_clk`` plus 9 ``core_clk`` cycles or more after ``rst_n`` rises is accepted.

Choosing the gain
-----------------

A cancelled cell is rebuilt from the bins that did not rise and scaled by
``GAIN``. Set ``GAIN`` to 2^31 / (6 x ``TAPER5``) to return samples at the
input's scale. The reset values (flat taper 0xFFFF, ``GAIN`` 0x1555) do this.
``TAPER0`` to ``TAPER5`` weight the six sweeps of the window. ``TAPER6`` and
``TAPER7`` are stored and read back but not used.

Changing the configuration
--------------------------

Write the new values and then ``CMD.COMMIT``. The running sweep keeps its set,
and the next sweep start loads the set as it stood at the commit. Writes after
the commit need another commit.

After a ``LENGTH`` increase, the shipping chip's valid-sweep mask passes the
cells beyond the old length through for five sweeps and counts them in
``CNT_MASKED``. The closed chip has no mask, so for five sweeps it cancels
those cells against history that the last five sweeps did not write. On the
closed chip, clear ``CTRL.ENABLE`` for those sweeps or accept them.

Status and interrupt
--------------------

Read ``STATUS`` and the counters at any time. They come from a snapshot taken
at the start of each frame, so the values of one frame belong together. Clear flags
with ``STATUS_CLEAR`` and counters with ``CMD.CNT_CLEAR``. ``irq`` stays high
while an unmasked flag is set.

Recovery
--------

``CMD.SOFT_RESET`` clears the datapath, the history and both FIFOs in a few
hundred nanoseconds and keeps the configuration and counters. Use it after an
interface error. ``rst_n`` returns the whole chip to its reset state.

Earlier parts
-------------

The parts of releases 1.0 and 2.0 keep eight sweeps in larger dies with a wider
pad pitch, and release 3.0 added a six-sweep derivative in this die. Every one
of them reads the same ``ID`` and reads 0 at 0x06, release 3.0's derivative
included, so a ``WINDOW`` of 0x0006 identifies this part. Their reset
``GAIN`` of 0x1000 gives unity at eight sweeps and 0.75 of the input's scale in
the derivative. The release history page gives their dies, figures and builds.

Hand-off package
----------------

Two packages are built from the layouts, each from its own sign-off run. The
shipping chip is the ECO's layout, which adds the valid-sweep mask to the
closed one (specification, "Valid-sweep mask"). Its pins, outline and pad order
are those of the closed chip, so you can lay out the board from either package.
Take the views of the shipping chip unless you are asked for the closed one.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Package
     - Chip
     - Sign-off run
     - Board timing page
   * - ``build/handoff/puccoon_dic_eco``
     - Shipping chip, the closed layout with the ECO
     - ``build/signoff/puccoon_dic_eco``
     - ``doc/board_timing.rst``
   * - ``build/handoff/puccoon_dic``
     - Closed chip, without the ECO
     - ``build/signoff/puccoon_dic``
     - ``build/board_timing/closed.rst``

Building the package
~~~~~~~~~~~~~~~~~~~~

Run ``make signoff`` and then ``make handoff``. The second command builds
nothing that ``make signoff`` has not already built. It copies the views
into the packages and writes a manifest for each. ``make handoff-eco`` and
``make handoff-closed`` build one package alone. Neither command starts a
sign-off run.

``make handoff`` stops with an error that names the file, and leaves no
package behind, in these cases:

* The sign-off run's ``report.json`` or its board timing page is missing. Run
  ``make signoff`` first.
* The run's verdict is not PASS.
* The final DEF, the GDS or one of the three constraint files differs from the
  file that the sign-off run read. Run ``make signoff`` again.
* A view is missing or empty, or changed while it was copied.

Contents
~~~~~~~~

Every path is relative to the package's folder.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - File
     - Contents
     - Corner, mode
   * - ``gds/puccoon_dic.gds``
     - Final layout with the seal ring and fill, as the sign-off run checked it
     - All
   * - ``lef/puccoon_dic.lef``
     - Abstract, with the signal pins on Metal5 and the supply pins on TopMetal2 of their bond pads
     - All
   * - ``netlist/puccoon_dic.v``
     - Final netlist without supply connections
     - All
   * - ``netlist/puccoon_dic_power.v``
     - Final netlist with the supply connections
     - All
   * - ``sdc/puccoon_dic_func.sdc``
     - Constraints of the functional mode, with propagated clocks and ``test_mode`` and ``scan_en`` held at 0
     - All corners, ``func``
   * - ``sdc/puccoon_dic_shift.sdc``
     - Constraints of scan shift, with ``test_mode`` and ``scan_en`` held at 1
     - All corners, ``shift``
   * - ``lib/puccoon_dic_slow_1p08V_125C.lib``
     - Timing model
     - ``slow_1p08V_125C``, ``func``
   * - ``lib/puccoon_dic_typ_1p20V_25C.lib``
     - Timing model
     - ``typ_1p20V_25C``, ``func``
   * - ``lib/puccoon_dic_fast_1p32V_m40C.lib``
     - Timing model, with the SRAM's view at -55 C
     - ``fast_1p32V_m40C``, ``func``
   * - ``spef/puccoon_dic_<corner>.spef``
     - Parasitics of the routes, one file named for each corner
     - Capacitance x1.12 at ``slow_1p08V_125C``, nominal at ``typ_1p20V_25C``, x0.88 at ``fast_1p32V_m40C``
   * - ``signoff/report.json``
     - Report of the sign-off run, with its verdict, figures, checks and the hashes of its input files
     - All
   * - ``board_timing.rst``
     - Pinout and the timing at the pins, from the same sign-off run
     - Each corner, ``func``
   * - ``MANIFEST.txt``
     - Commit, sign-off run, and the size, SHA-256 and source of every file
     -
   * - ``SHA256SUMS``
     - The hashes alone
     -

The manifest names the commit of the repository, with ``+changes`` when the
working tree had uncommitted changes, and the sign-off run: its name, the
version of the sign-off command, its verdict, whether it was a release run,
the tally of its checks and the row of ``runs/make_signoff.csv`` for the commit,
if there is one. It also lists the inputs of the run that have changed since
it was made. To check a copy of the package, run ``sha256sum -c SHA256SUMS`` in
its folder.

A release run (``make release``) writes its row of the runs table and the
shipping chip's board timing page into ``build/release/`` and changes no
tracked file, so a package built in its clone names the commit alone and takes
these files from there. ``make release-record`` then copies them into
``runs/make_signoff.csv`` and ``doc/board_timing.rst`` for a commit of their
own. The GDS files of releases 1.0 to 3.0 rebuilt byte for byte from their
commits (runs 16, 24 and 27).

Known limits of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

Note these limits before you time the chip at the board or at a higher level.

* The timing models cover the functional mode alone. For scan shift you have the
  shift constraints, which you use with the netlist and parasitics.
* The timing models leave out the exceptions with ``-to`` or
  ``-ignore_clock_latency``. These are the 8.0 ns bounds between ``core_clk``,
  ``smp_clk`` and ``spi_sck``, which lie inside the chip and do not show at the
  pins, and three bounds at the pins. The models time ``irq`` from the
  ``core_clk`` edge, in place of the 12.0 ns bound from its register to the pin,
  and ``spi_cs_n`` with setup and hold against ``core_clk``, in place of the
  18.0 ns bound to the synchronizer. They time ``rst_n`` with setup against each
  of the three clocks, in place of the 15.0 ns bound. The cut hold paths from
  ``rst_n`` stay cut. For these three pins, use flat timing of the netlist with
  the constraints.
* The kit has the SRAM's fast view only at 1.32 V and -55 C, not -40 C, so the
  fast timing model uses it beside the cells and pads at -40 C.
* The three SPEF files are the sign-off run's own. They come from one
  extraction with the kit's nominal rules and the technology LEF's via
  resistance, with the capacitance scaled by 1.12 at the slow corner and by 0.88
  at the fast corner through the ``*C_UNIT`` line. The typical corner keeps the
  nominal capacitance, and every corner keeps the nominal resistance. The timing
  models were written from the same files.
* When these files are read, the timer reports some nets without parasitics
  (79 in the eight-sweep chips' packages). The sign-off run finds parasitics on
  every net that drives a load, so these nets drive none.
* Each package holds the views of one layout. Never mix the files of the two
  packages, since the netlists, parasitics and timing models of the shipping
  chip differ from those of the closed chip.
