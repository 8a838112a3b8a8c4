Integration notes
=================

puccoon_dic replaces the earlier canceller in the same 100-lead package and keeps
its pinout. It sits between the radar's pulse compression in the FPGA and the
display and tracker, and returns each sample a fixed time after it arrives. This
page tells you what the board and the FPGA must do. The pins and registers are
in the interface page, and the pad positions and the timing at the pins of the
signed-off layout are in the board timing page.

Board
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Core supply
     - 1.2 V on the four VDD pads, one on each edge, returned on the four VSS pads
   * - I/O supply
     - 3.3 V on the four IOVDD pads, returned on the four IOVSS pads
   * - ``core_clk``
     - 115 MHz, from its own oscillator or the FPGA, free-running
   * - ``smp_clk``
     - 50 MHz from the FPGA, forwarded with the input bus, running whenever output is expected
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
and 1.0 ns of hold there with 10 pF on each pin.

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
   it. Keep ``smp_clk`` running.
2. Over SPI, read ``ID`` (0x0D1C) to check the link.
3. Write ``LENGTH``, ``THRESHOLD``, ``GAIN`` and ``TAPER0`` to ``TAPER7``, then
   write ``CMD.COMMIT``. The set loads at the next sweep start.
4. Write ``IRQ_MASK`` and set ``CTRL.ENABLE``.
5. Start the sweeps. The first seven full sweeps pass through while the history
   fills; cancellation starts with the eighth.

Samples that arrive before the first sweep start after a reset are dropped and
counted in ``CNT_DROP``. With both clocks running, a sweep start that comes 11
``smp_clk`` plus 9 ``core_clk`` cycles or more after ``rst_n`` rises is accepted.

Choosing the gain
-----------------

A cancelled cell is rebuilt from the bins that did not rise and scaled by
``GAIN``. Set ``GAIN`` to 2^28 / ``TAPER7`` to return samples at the input's
scale. The reset values (flat taper 0xFFFF, gain 0x1000) do this.

Changing the configuration
--------------------------

Write the new values and then ``CMD.COMMIT``. The running sweep keeps its set;
the next sweep start loads the set as it stood at the commit. Writes after the
commit need another commit. After a ``LENGTH`` increase, cells beyond the old
length are cancelled against history that the last seven sweeps did not write,
for seven sweeps. Clear ``CTRL.ENABLE`` for those sweeps, or accept them; the
valid-sweep mask removes this.

Status and interrupt
--------------------

Read ``STATUS`` and the counters at any time. They come from a snapshot taken
when ``spi_cs_n`` falls, so the values of one frame belong together. Clear flags
with ``STATUS_CLEAR`` and counters with ``CMD.CNT_CLEAR``. ``irq`` stays high
while an unmasked flag is set.

Recovery
--------

``CMD.SOFT_RESET`` clears the datapath, the history and both FIFOs in a few
hundred nanoseconds and keeps the configuration and counters. Use it after an
interface error. ``rst_n`` returns the whole chip to its reset state.

Hand-off views
--------------

The chip that ships is the ECO's layout, which adds the valid-sweep mask to the
closed one (``eco/README.rst``). Its pins, outline and pad order are those of the
closed chip. ``make eco-gds eco-views`` writes its GDS to ``build/eco/final`` and
its other views to ``build/eco/views``. ``make gds views`` writes the same views of
the closed chip to ``build/flow/final`` and ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Abstract
     - ``puccoon_dic.lef``, with the signal pins on Metal5 and the supply pins on TopMetal2 of their bond pads
   * - Netlist
     - ``puccoon_dic.v``, and ``puccoon_dic_power.v`` with the supply connections
   * - Constraints
     - ``puccoon_dic_func.sdc`` and ``puccoon_dic_shift.sdc``, with propagated clocks
   * - Timing models
     - ``puccoon_dic_<corner>.lib`` for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each written in a session that reads only that corner's libraries
   * - Parasitics
     - ``puccoon_dic_<corner>.spef``

The parasitics come from the platform's single extraction model, so the three
files differ only in rounding. The sign-off run extracts each corner on its own
(``parasitics/`` of the run). The timing models leave out the maximum delay
bounds of ``irq``, ``rst_n`` and ``spi_cs_n``, so flat timing of the netlist is
the reference for those pins. The kit has the SRAM's fast view only at -55 C,
which the fast corner uses.
