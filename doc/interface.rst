Interface
=========

puccoon_dic takes pulse-compressed complex radar samples from the radar's FPGA,
cancels interference from other radars sweep to sweep, and returns the cleaned
stream to the FPGA with a fixed delay. This page gives what you see at the pins
and in the registers. The datapath arithmetic that decides each output value is
in the specification's section Datapath arithmetic.

Pins
----

All signal pins are 3.3 V I/O cells of the kit. Every output uses the 30 mA
output pad, because each board output drives 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - Core clock, 115 MHz. The rules that this page gives in ns hold at this frequency.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserts asynchronously everywhere.
   * - ``smp_clk``
     - in
     - own
     - Sample clock from the FPGA, forwarded with the input bus. 50 MHz, and at most half of ``core_clk`` (57.5 MHz), with no lower limit. High and low for 40 to 60% of the period.
   * - ``smp_in_i[15:0]``, ``smp_in_q[15:0]``
     - in
     - ``smp_clk``
     - Input sample, two's complement. Scan inputs in ``test_mode``.
   * - ``smp_in_valid``
     - in
     - ``smp_clk``
     - The input sample is a range cell of the current sweep.
   * - ``smp_in_sweep``
     - in
     - ``smp_clk``
     - Sweep start. The range counter restarts at cell 0.
   * - ``smp_clk_out``
     - out
     - ``smp_clk``
     - Forwarded output clock, the inverse of ``smp_clk``.
   * - ``smp_out_i[15:0]``, ``smp_out_q[15:0]``
     - out
     - ``smp_clk``
     - Output sample. Zero when ``smp_out_valid`` is low. Scan outputs in ``test_mode``.
   * - ``smp_out_valid``
     - out
     - ``smp_clk``
     - The output sample is valid.
   * - ``smp_out_sweep``
     - out
     - ``smp_clk``
     - Sweep start, passed on from the input.
   * - ``spi_sck``
     - in
     - own
     - SPI clock, up to 20 MHz, mode 0.
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in, sampled on the rising edge.
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, changes on the falling edge. Driven low while ``spi_cs_n`` is high.
   * - ``irq``
     - out
     - ``core_clk``
     - Interrupt, active high: a status flag is set and unmasked.
   * - ``test_mode``
     - in
     - static
     - Test mode. Tie low in the application.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Tie low in the application.

Sample input
------------

The input bus is sampled on the rising edge of ``smp_clk``. Data must be valid
from 2.5 ns before to 1.5 ns after the edge at the pins.

A sweep starts with a cycle in which ``smp_in_sweep`` is high. If
``smp_in_valid`` is also high, that sample is range cell 0. Each later cycle with
``smp_in_valid`` high carries the next range cell. A sweep start with
``smp_in_valid`` low is allowed: the next valid sample is then cell 0, and a sweep
start followed by another sweep start with no sample between them is a blank
sweep. Gaps in ``smp_in_valid`` are allowed anywhere.

The programmed sweep length is between 16 and 1,024 cells. The chip handles the
exceptions as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Sample before the first sweep start after any reset
     - Dropped and counted in ``CNT_DROP``, except as the next row says.
   * - Sample while ``rst_n`` is low or at the first two ``smp_clk`` edges after it rises
     - Dropped, and not always counted.
   * - Sample captured after a soft reset acts, up to the first sweep start after the input reopens
     - Dropped and counted in ``CNT_DROP``, except as the row above says. Samples captured before it acts are lost and not counted (section Resets).
   * - Sample while the input FIFO is full, or during the FIFO's reset hand-shake
     - Dropped and counted in ``CNT_DROP``. A sweep start that is dropped for a full FIFO is lost with it.
   * - Cell beyond the programmed length
     - Passed through unchanged, not stored, counted in ``CNT_LONG``. The range counter saturates at 1,024.
   * - Sweep that ends after 1 to length - 1 cells (short sweep)
     - Its cells are processed, with the set that its start loaded. The sweep is counted in ``CNT_SHORT``. Its bank keeps its earlier valid bit and the rest of its data. With the valid-sweep mask, its bank holds only its own cells.
   * - Blank sweep
     - Passed to the output as a sweep start with ``smp_out_valid`` low. Counted in ``CNT_BLANK``. Its bank keeps its earlier valid bit and data. With the valid-sweep mask, its bank holds no valid cell.
   * - Sweep cut by a reset
     - Neither short nor blank. It sets no valid bit, and the first sweep start after the reset ends no sweep. With the valid-sweep mask, it sets no valid length either.

Sample output
-------------

The output bus changes on the rising edge of ``smp_clk`` and is captured by the
FPGA on the rising edge of ``smp_clk_out``, which is the falling edge of
``smp_clk`` at the chip. The FPGA gets 3.0 ns of setup and 1.0 ns of hold with
10 pF on each pin.

Every input entry that was not dropped leaves the chip once, in order: a sample
as a cycle with ``smp_out_valid`` high, a sweep start as a cycle with
``smp_out_sweep`` high, and a sweep start that carries cell 0 as one cycle with
both high. The output side sends at most one entry per ``smp_clk`` cycle. Inside the core each
entry takes exactly 24 ``core_clk`` cycles from the input FIFO's read to the
output FIFO's write, whatever its data, the sweep length or the FIFO state. The
time through the two asynchronous FIFOs adds 4 to 5 ``smp_clk`` cycles and 3 to
5 ``core_clk`` cycles, one more of each where a synchronizer resolves late, and
varies with the clock phases.

``smp_clk`` may stop at any edge. The entries in flight, and their counts, wait
until it runs again, and none is lost. The sample captured at the last edge
before a stop reaches the input FIFO, and is counted, only at the next edge. The
delay from pin to pin holds again once the output has caught up.

Each output sample is one of the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cell
     - Output
   * - Pass-through cell (see below)
     - The input sample, unchanged.
   * - Cell that is not flagged
     - The input sample, unchanged.
   * - Flagged cell
     - The newest sample rebuilt from the bins that were not flagged, scaled by ``GAIN``.

A cell passes through when any of these holds at the time its entry is read from
the input FIFO: ``CTRL.ENABLE`` is 0, the cell is one of cells 0 to 7 of its sweep,
the cell is beyond the programmed length, or one of the banks that hold its
N - 1 older sweeps, five in this chip, is not valid. With the valid-sweep mask,
the last condition becomes that one of those banks did not store the cell, and
such cells are counted in ``CNT_MASKED``.

Register port
-------------

The register port is an SPI slave in mode 0 (clock idle low, data sampled on the
rising edge, changed on the falling edge), most significant bit first. A frame
is 24 bits while ``spi_cs_n`` is low:

.. list-table::
   :header-rows: 1

   * - Bits
     - 23
     - 22:16
     - 15:0
   * - MOSI
     - 1 = read, 0 = write
     - Address
     - Write data (ignored for a read)
   * - MISO
     - 0
     - 0
     - Current value of the addressed register

``spi_cs_n`` falls at least half an ``spi_sck`` period before the first rising
edge. ``spi_sck`` is high and low for at least 25 ns each, and ``spi_mosi`` and
``spi_cs_n`` change 0 to 10 ns after a falling edge of ``spi_sck`` (the first
MOSI bit with the fall of ``spi_cs_n``).

MISO carries the value of the addressed register in bits 15:0 of both reads and
writes; for a write it is the value before the write. Bit 15 is valid within
20 ns of the falling edge after the eighth rising edge. A write takes effect in
the core within 6 ``core_clk`` cycles of the 24th rising edge. Rising edges after
the 24th are ignored. A frame shorter than 24 bits does nothing. ``spi_cs_n``
must stay high for at least 50 ns between frames, and its rise may follow the
24th rising edge by as little as the SPI clock's half period. While ``spi_cs_n``
is high, ``spi_miso`` is driven low, so MISO can't be shared with another slave.

Read data comes from registers that do not change while MISO sends them.
Configuration registers change only after the 24th rising edge of a write frame.
Status flags and counters are read from a snapshot that the core takes within 4
``core_clk`` cycles of the fall of ``spi_cs_n``.

Registers
---------

Addresses are 7 bits. Unlisted addresses read 0 and ignore writes. Bits not
listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0x0D1C
     - Chip identifier.
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - Bit 0 ``ENABLE``: cancellation on. Acts at once, on the next entry read from the input FIFO.
   * - 0x02
     - ``CMD``
     - W
     - 0x0000
     - Bit 0 ``COMMIT``, bit 1 ``SOFT_RESET``, bit 2 ``CNT_CLEAR``. Writing 1 starts the action. Reads 0.
   * - 0x03
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - Bits 4:0 enable the flags of ``STATUS`` onto ``irq``. Acts at once.
   * - 0x04
     - ``STATUS``
     - R
     - 0x0000
     - Bits 4:0 sticky flags, bit 8 ``COMMIT_PENDING``. Snapshot.
   * - 0x05
     - ``STATUS_CLEAR``
     - W
     - 0x0000
     - Writing 1 to a bit of 4:0 clears that flag. Reads 0.
   * - 0x06
     - ``WINDOW``
     - R
     - 0x0006
     - Window length in sweeps (``SWEEPS``), a constant. Writes are ignored. Every part reads the same ``ID``, so ``WINDOW`` tells this chip from the earlier parts. A 0 means an earlier part without this register, either the eight-sweep part of releases 1.0 and 2.0 or release 3.0's six-sweep derivative (``puccoon_dic_s6``), and both reset ``GAIN`` to 0x1000.
   * - 0x08
     - ``LENGTH``
     - RW
     - 1024
     - Sweep length in cells, bits 10:0. Shadowed. A written 16-bit value below 16 stores 16, one above 1,024 stores 1,024.
   * - 0x09
     - ``THRESHOLD``
     - RW
     - 0x0040
     - Threshold scale, bits 7:0, unsigned with 4 fraction bits (0x40 is 4.0). Shadowed.
   * - 0x0A
     - ``GAIN``
     - RW
     - 0x1555
     - Output gain of rebuilt samples, 16 bits unsigned. Shadowed. The reset value gives unity with the flat taper, 2^31 / (``SWEEPS`` x 0xFFFF) rounded, which is 0x1249 at seven sweeps and 0x1000 at eight on the simulated RTL.
   * - 0x10 to 0x17
     - ``TAPER0`` to ``TAPER7``
     - RW
     - 0xFFFF
     - Taper coefficient of slow-time sample n (0 is the oldest), unsigned, value / 65,536. Shadowed.
   * - 0x20
     - ``CNT_SWEEP``
     - R
     - 0
     - Sweep starts read by the core. Snapshot.
   * - 0x21
     - ``CNT_DROP``
     - R
     - 0
     - Input samples and entries dropped. Snapshot.
   * - 0x22
     - ``CNT_SHORT``
     - R
     - 0
     - Short sweeps. Snapshot.
   * - 0x23
     - ``CNT_BLANK``
     - R
     - 0
     - Blank sweeps. Snapshot.
   * - 0x24
     - ``CNT_LONG``
     - R
     - 0
     - Cells beyond the programmed length. Snapshot.
   * - 0x25
     - ``CNT_FLAGGED``
     - R
     - 0
     - Cells cancelled. Snapshot.
   * - 0x26
     - ``CNT_MASKED``
     - R
     - 0
     - Cells passed through by the valid-sweep mask (specification, "Valid-sweep mask"). Snapshot. Reads 0 on the layout before the ECO.

Counters are 16 bits, stop at 0xFFFF, and are cleared by ``CMD.CNT_CLEAR``.
An entry's counter and flag events land between its read from the input FIFO
and its write into the output FIFO, and a dropped sample's within one
``smp_clk`` period plus 4 ``core_clk`` cycles of its capture. The sample that a
soft reset drops after it has entered the input FIFO is counted within two
``smp_clk`` periods plus 4 ``core_clk`` cycles of its capture.
``TAPERn`` for n of ``SWEEPS`` and above (``TAPER6`` and ``TAPER7`` in this chip)
is stored and read back but not used. For another taper you find the ``GAIN``
that gives unity in the specification's gain table ("Rebuild").

The sticky flags of ``STATUS`` are:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - ``DROP``
     - An input sample or entry was dropped.
   * - 1
     - ``SHORT``
     - A short sweep ended.
   * - 2
     - ``LONG``
     - A cell beyond the programmed length arrived.
   * - 3
     - ``OUT_OVERFLOW``
     - Never set, so it reads 0 in every case. The core reads the input FIFO only while the output FIFO has room for every cell in flight (specification, "Sizes and margins"), so the output FIFO never fills and no entry is lost there. When the output can't keep up, the core holds back its reads instead, and a sample that finds the input FIFO full is dropped and counted in ``CNT_DROP``. The bit stays so that the register map and the software of the eight-sweep part stay as they are.
   * - 4
     - ``FLAGGED``
     - A cell was cancelled.

Shadow registers and commit
---------------------------

``LENGTH``, ``THRESHOLD``, ``GAIN`` and ``TAPER0`` to ``TAPER7`` are written into
shadow registers. Writing ``CMD.COMMIT`` copies the whole shadow set into a
pending set and sets ``COMMIT_PENDING``. The pending set becomes the active set at
the first sweep start that the core reads after the commit, and
``COMMIT_PENDING`` clears. Every cell of a sweep is processed with the set that
was active at its sweep start, including cells still in the pipeline when the
next sweep starts. Shadow writes after a commit do not change the pending set;
they need another commit. A second commit before the sweep start replaces the
pending set. Reads return the shadow values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Shadow write and commit in one frame sequence, commit while a sweep runs
     - The running sweep keeps its set. The next sweep start loads the set as it stood at the commit.
   * - Commit and sweep start in the same core cycle
     - The commit's pending set is loaded at that sweep start.
   * - Commit and a sweep start that meet within the synchronizer's delay
     - The order is free: the set loads at this sweep start or the next one.
   * - Commit whose 24th rising edge comes one ``smp_clk`` period plus 8 ``core_clk`` cycles (90 ns at 50 MHz) or more after the ``smp_clk`` edge that captures a sweep start
     - The core has read the sweep start, so the set loads at the next one.
   * - Flag or counter event and ``STATUS_CLEAR`` or ``CNT_CLEAR`` in the same cycle
     - The clear wins; the event is lost.
   * - Status event and the snapshot in the same cycle
     - The snapshot holds the value before the event.
   * - Raw sample write and bank read
     - They never meet: the newest sample is written into the oldest bank, which is not read in that sweep.
   * - Soft reset and traffic
     - As section Resets gives for the soft reset.
   * - Sweep start and an input FIFO entry
     - A sweep start is an entry of its own or rides on cell 0; it is never merged with another sample.
   * - SPI write and a core reset
     - The write is ignored, and nothing is pending when the core leaves reset.
   * - ``WINDOW`` read in the first cycle after a reset ends
     - Served like any read, after ``rst_n`` within the start rule of section Resets. It returns the constant window length.

Resets
------

``rst_n`` resets the whole chip: every register, counter and the configuration
return to their reset values, all bank valid bits (with the mask, valid lengths) clear, and samples are dropped
until the first sweep start after reset. Each clock domain leaves reset through
its own two-stage synchronizer, two edges of its own clock after ``rst_n`` rises.
The table gives what a reset of each domain alone does.

The SPI side has no free-running clock to synchronize the release with, so its
registers leave reset straight from ``rst_n``. The board must therefore release
``rst_n`` while ``spi_cs_n`` is high and ``spi_sck`` is still, with neither
changing in the 50 ns before ``rst_n`` rises. The frame clear is held off
while ``rst_n`` is low and acts on its rise, so at power-up, and after a frame
driven while ``rst_n`` was low, keep ``spi_cs_n`` high for 10 ns after the rise
as well. A frame that starts sooner can find the bit counter where power-up or
that frame left it, and is not served. Otherwise a frame may start at the
instant of the rise.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` with only ``core_clk`` running
     - The core, register file and both FIFOs are reset. The FIFO sides whose clock is stopped stay in reset until their clock runs, and nothing is accepted until both sides have seen the reset.
   * - Soft reset (``CMD.SOFT_RESET``)
     - Acts when the datapath enters reset, within 6 ``core_clk`` cycles of the 24th rising edge, also while ``smp_clk`` is stopped. The datapath, the bank valid bits (with the mask, valid lengths) and both FIFOs are reset. The register file, counters and SPI slave are not. Every sample captured at an ``smp_clk`` edge after the soft reset acts is dropped and counted in ``CNT_DROP``, except at the first two ``smp_clk`` edges after ``rst_n`` rises, up to the first sweep start after the input reopens. An edge that meets that instant within a synchronizer's setup and hold window can fall on either side. The input reopens within 20 ``core_clk`` plus 4 ``smp_clk`` cycles of the write taking effect. Samples captured before the soft reset acts, and the entries inside the FIFOs and the pipeline, are lost and not counted, except that the output may still send up to 3 entries that the core wrote before it, in order. ``smp_out_valid`` then stays low until new entries leave the core. A commit that is pending stays pending and loads at the first sweep start after the soft reset.
   * - Input side (``smp_clk`` input group)
     - Entered only with ``rst_n``. Samples are dropped until the FIFO reset hand-shake is done and a sweep start arrives. With both clocks running, a sweep start is accepted at any ``smp_clk`` edge that comes 11 ``smp_clk`` plus 9 ``core_clk`` cycles or more after ``rst_n`` rises.
   * - Output side (``smp_clk`` output group)
     - Entered only with ``rst_n``. The output bus is low until new entries arrive.
   * - SPI frame (``spi_cs_n`` high)
     - Clears only the SPI shift register and bit counter. A completed write is not lost: its address and data stay in a holding register, reset by ``rst_n`` alone, until the core has taken them.

A register access in the first cycle after any of these resets ends is served
normally, after ``rst_n`` within the start rule above. While ``rst_n`` is low the register port accepts no write, and what
MISO returns in a frame is not defined, so read ``WINDOW`` and the other
registers only after ``rst_n`` has risen. In ``test_mode`` every asynchronous
reset, the SPI frame reset and the soft reset included, comes straight from
``rst_n``.

Interrupt
---------

``irq`` is high while any flag of ``STATUS`` bits 4:0 is set with its
``IRQ_MASK`` bit. Clear it with ``STATUS_CLEAR`` or by masking. ``irq`` follows
the live flags, not the snapshot. It follows the flags and ``IRQ_MASK`` one
``core_clk`` cycle later, so it changes within 6 ``core_clk`` cycles of the 24th
rising edge of a write to ``IRQ_MASK`` or ``STATUS_CLEAR``.

Test mode
---------

With ``test_mode`` high and ``scan_en`` high every flip-flop is in a scan chain,
and each chain shifts on its own domain's clock pin at up to 25 MHz. Scan inputs
are ``smp_in_*`` and scan outputs ``smp_out_*``. Each asynchronous reset comes
from ``rst_n``, and ``scan_en`` opens every clock gate.

Drive each scan input 5 to 10 ns after the rising edge of its shift clock, and
strobe each scan output in the last 10 ns before the next rising edge. The SPI
pins keep their application timing while the chains shift: ``spi_mosi`` and
``spi_cs_n`` change 0 to 10 ns after a falling edge of ``spi_sck``. ``spi_miso``
carries no scan data, so don't strobe it in shift.
