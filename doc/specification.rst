Specification
=============

puccoon_dic is a coherent sweep-to-sweep interference canceller for solid-state
marine radar, built as one flat chip in IHP SG13G2. It keeps the last six
sweeps in a corner-turn memory of six single-port SRAMs, transforms each range
cell across slow time with a DFT filter bank, flags cells that another radar's
pulse has hit, zeroes the affected bins and returns the rebuilt newest sample.
You find the pins and registers in the interface page.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Unit
     - Modules
     - Clock
     - Contents
   * - Sample receiver
     - ``smp_rx``, ``smp_tx``
     - ``smp_clk``, ``core_clk``
     - Input capture, sweep framing, 8-entry input FIFO, 20-entry output FIFO, output registers, forwarded clock
   * - Bank controller
     - ``bank_ctrl``, ``bank_sram``
     - ``core_clk``
     - One bank for each sweep of the window, bank valid bits, range counter, pass-through flag, one-cycle rotation into slow-time order
   * - Taper and transform
     - ``taper``, ``dft_bank``, ``fft8``
     - ``core_clk``
     - Taper multiply, then the DFT filter bank (the 8-point FFT when ``SWEEPS`` is 8)
   * - Interference detector
     - ``detector``
     - ``core_clk``
     - Bin magnitudes, running sums over 8 range cells, thresholds, vote, newest-sample test
   * - Nulling stage
     - ``nuller``
     - ``core_clk``
     - Zeroing of flagged bins, rebuild of the newest sample, gain, saturation, pass-through
   * - Register port
     - ``spi_slave``, ``regfile``
     - ``spi_sck``, ``core_clk``
     - SPI slave, register file, shadow, pending and active configuration, status

``puccoon_dic_core`` holds the units, and ``puccoon_dic`` wraps it in the pad
ring. SRAMs, clock gates, synchronizers and pads are instantiated only through
the wrappers ``bank_sram``, ``clock_gate``, ``sync_2ff``, ``reset_sync`` and the
pad wrappers.

Window and banks
~~~~~~~~~~~~~~~~

``SWEEPS`` (N, 6 to 8) is the number of sweeps in a window and the number of
banks. The chip is built at 6, the default of ``rtl/``, and the closed chip and
its ECO are laid out and signed off at that value. Seven and eight sweeps are
parameter values that the testbench simulates on the RTL, and neither is laid
out. ``make sweeps-sim`` runs the file-driven runs at 7 and 8 on cases of their
own, since the model writes every case for each window length (suffix ``_n7``
or ``_n8``), and the testbench reads the files of its ``SWEEPS``.

Bank k holds one sweep. Word w of a bank holds range cells 2w (bits 31:0) and
2w + 1 (bits 63:32), each with I in the upper and Q in the lower 16 bits. A
512-word bank holds 1,024 cells.

The core reads an input FIFO entry only on the even phase of a free-running
two-cycle slot, so it takes at most one entry every two cycles (57.5 Mentries/s
at 115 MHz, above the 50 Msps input). For a sample in cell c of sweep s, with
the oldest-bank pointer p:

* the sample is written into bank p, word c / 2, half c mod 2, with the bit mask
  selecting that half,
* on an even c, the other N - 1 banks are read at word c / 2 into 64-bit bank
  read registers, which then serve both cells of the word,
* the rotation forms the window x[0] to x[N-1] in slow-time order, where x[n]
  for n < N - 1 is the half c mod 2 of bank (p + 1 + n) mod N, and x[N-1] is
  the new sample itself.

The pointer advances by one at every sweep start, blank or not. The newest raw
sample is what the history keeps. A cell that was cancelled still stores its raw
sample, because a new echo would otherwise be erased at its first appearance and
never build a history. One hit in the history does not flag the clean cells of
the next sweeps, because the detector also requires the newest sample to stand
out from the others (Detection below).

Writes and reads never meet. The sample is written in the same cycle in which
the other banks are read, into the oldest bank, which that sweep doesn't read.

Bank valid bits
~~~~~~~~~~~~~~~

Each bank has a valid bit, which the valid-sweep mask ECO replaces with a valid
length (see "Valid-sweep mask"). Both ``rst_n`` and the soft reset clear all of
them. At a sweep start the bit of the bank of the ending sweep is set if that
sweep wrote every cell of its programmed length. Otherwise the bit is left as it
was, so a short or blank sweep never sets a cleared bit. A cell passes through
if any of its N - 1 read banks is not valid, so after a reset the first N - 1
full sweeps pass through.

After every reset the input side drops samples until the first sweep start, so
the core never stores a sweep that began before the reset.

Note that after a length increase the cells beyond the old length read bank
locations that the last N - 1 sweeps did not write, for N - 1 sweeps, in the
closed chip. The valid-sweep mask (below) removes this.

Pass-through
~~~~~~~~~~~~

The bank controller sets a pass flag on each sample entry when ``CTRL.ENABLE`` is
0, c < 8, c >= length, or a read bank is not valid. A pass-through cell leaves as
its input sample. Its bins still enter the detector's running sums of the later
cells of its sweep, but it is never flagged or counted in ``CNT_FLAGGED``.

Datapath arithmetic
-------------------

The arithmetic is exact, and the reference model and the RTL agree bit for bit.
``>>>`` is an arithmetic shift right, which rounds towards minus infinity, so
``(v + 2^(k-1)) >>> k`` rounds half up. ``sat18`` clamps to -131,072 to 131,071
and ``sat16`` to -32,768 to 32,767. Complex values are (re, im) = (I, Q), and
``cmul((dr, di), (wr, wi)) = (dr*wr - di*wi, dr*wi + di*wr)``.

Taper
~~~~~

With x[n] the 16-bit input and w[n] the unsigned 16-bit ``TAPERn``:

``t[n] = (x[n] * w[n] + 2^13) >>> 14``

for re and im alike, an 18-bit result that needs no clamp.

Transform
~~~~~~~~~

The DFT filter bank (``dft_bank``, for six and seven sweeps) gives

``X[k] = sat18((sum over n of cmul(t[n], Wq(n*k mod N)) + 2^19) >>> 20)``

with Wq(m) = (round(2^17 cos(2 pi m / N)), round(-2^17 sin(2 pi m / N))). X is
the DFT of t scaled by 1/8, not 1/N.

When ``SWEEPS`` is 8, an FFT (``fft8``) takes its place. It is radix 2 with
decimation in frequency, with W8 = exp(-j 2 pi / 8). Its butterfly of inputs a
and b with twiddle W gives

``u = sat18((a + b + 1) >>> 1)``

``l = sat18((cmul(a - b, Wq) + 2^17) >>> 18)``

where Wq = (round(2^17 cos th), round(2^17 sin th)) for W = exp(j th).

.. list-table::
   :header-rows: 1

   * - Stage
     - Pairs (a, b)
     - Twiddle of pair
   * - 1
     - (t[k], t[k+4]) to (u1[k], u1[k+4]), k = 0 to 3
     - W8^k
   * - 2
     - (u1[b+k], u1[b+k+2]) to (u2[b+k], u2[b+k+2]), b = 0, 4, k = 0, 1
     - W8^(2k)
   * - 3
     - (u2[b], u2[b+1]) to (u3[b], u3[b+1]), b = 0, 2, 4, 6
     - 1

The bins are X[k] = u3[bitrev3(k)]. The quantized twiddles are W8^0 = (131072, 0),
W8^1 = (92682, -92682), W8^2 = (0, -131072) and W8^3 = (-92682, -92682). X is
again the DFT of t scaled by 1/8.

Detection
~~~~~~~~~

The bin magnitude is multiplier-free:

``M = max(|re|, |im|) + (min(|re|, |im|) >>> 1)``

For cell c of a sweep and bin k, S[k] is the sum of M[k] over cells c - 8 to
c - 1 of the same sweep, pass-through cells included. With T the unsigned 8-bit
``THRESHOLD``, bin k rises when

``128 * M[k] > T * S[k]``

that is, when M exceeds T / 16 times the mean of the eight preceding cells. The
newest-sample test uses the same magnitude on the raw window, m[n] = M(x[n]):

``16 * (N - 1) * m[N-1] > T * (m[0] + ... + m[N-2])``

A cell is flagged when it is not a pass-through cell, more than N / 2 of its
bins rise (4 of 6 in this chip, 4 of 7, 5 of 8), and the newest-sample test
holds.

Rebuild
~~~~~~~

For a flagged cell the newest sample is rebuilt from the bins that did not rise:

``R[k] = (cmul(X[k], Wq(k)) + 2^16) >>> 17`` with Wq(k) the quantized
exp(-j 2 pi k / N)

``r = sum of R[k] over the bins that did not rise``

``y = sat16((r * G + 2^13) >>> 14)``

for re and im, with G the unsigned 16-bit ``GAIN``. Because exp(j 2 pi k (N-1)/N)
equals exp(-j 2 pi k / N), r is the inverse transform at n = N - 1. Both
transforms scale by 1/8, so with no bin removed r is close to N/8 of
t[N-1] = x[N-1] * w[N-1] / 2^14, and you get samples at the input's scale with
G = 2^31 / (N * w[N-1]), which is 2^28 / w[N-1] at eight sweeps. The table
gives that ``GAIN``, rounded.

.. list-table::
   :header-rows: 1

   * - ``TAPER(N-1)``
     - Six sweeps
     - Seven sweeps
     - Eight sweeps
   * - 0xFFFF (the reset taper)
     - 0x1555
     - 0x1249
     - 0x1000
   * - 0x8000
     - 0x2AAB
     - 0x2492
     - 0x2000
   * - 0x4000
     - 0x5555
     - 0x4925
     - 0x4000
   * - 0x1000
     - 0xFFFF
     - 0xFFFF
     - 0xFFFF

``GAIN`` can't exceed 0xFFFF, so unity is lost for w[N-1] below 0x1556 at six
sweeps, below 0x124A at seven, and at 0x1000 and below at eight.

A cell that is not flagged, and every pass-through cell, leaves as its input
sample unchanged.

Pipeline and latency
--------------------

Cycle 0 is the ``core_clk`` cycle in which the core reads an entry from the
input FIFO, and the entry is in the FIFO's read register in cycle 1. The entry
is written into the output FIFO at the rising edge that ends cycle 24, for every
entry, so the latency is exactly 24 cycles, the requirements' limit. Entries
without a sample (blank sweep starts) take the same path with their sample
marked absent.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Output valid in cycle
     - Module
   * - Input FIFO read register
     - 1
     - ``smp_rx``
   * - Bank inputs on the falling edge, SRAM access, bank read registers
     - 3
     - ``bank_ctrl``
   * - Rotation into the window registers
     - 4
     - ``bank_ctrl``
   * - Taper (upper-byte products, then lower-byte products with the sum and rounding, I parts, then Q parts)
     - 7
     - ``taper``
   * - Transform (six one-cycle stages in the DFT filter bank, two cycles for each butterfly stage of the FFT)
     - 13
     - ``dft_bank`` (``fft8`` at eight sweeps)
   * - Magnitude, running sums, compare, vote, newest-sample test
     - 18
     - ``detector``
   * - Rotation of the bins, masked sum, gain, saturation, output select
     - 24
     - ``nuller``
   * - Output FIFO write
     - edge ending cycle 24
     - ``smp_tx``

The stages need 20 cycles. The other four went to a third taper cycle, the
newest-sample test and two nulling stages, so no cycle is left to add.

Because the core takes an entry every two cycles at most, no unit's input valid
is high in two consecutive cycles. The taper, transform, detector and nulling
stage rely on this and use their multipliers and adders twice per entry, once
in each cycle of the slot. Each stage's registers take a clock gate enabled by
that stage's valid, with ``scan_en`` as the gate's test enable.

Each cell carries its configuration. ``ENABLE`` is sampled into the pass flag
at the read. The active set changes in the cycle after the core reads a sweep
start. Each unit copies its part of the set into a register of its own at the
end of the cycle in which the sweep-start entry enters it, and every entry uses
that copy in the cycles that the table gives.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Part of the set
     - Unit
     - Loaded at the end of cycle
     - Used in cycles
   * - ``TAPER0`` to ``TAPER(N-1)``
     - Taper
     - 4
     - 4 to 6, the sweep start itself taking its upper bytes in cycle 4 from the active set
   * - ``THRESHOLD``, newest-sample test
     - Detector
     - 4
     - 6, which copies it again beside the sum for cycles 7 and 8
   * - ``THRESHOLD``, bins
     - Detector
     - 13
     - 14 and 15
   * - ``GAIN``
     - Nulling stage
     - 18
     - 19 and 20

The last cell of a sweep keeps its set because entries are at least two cycles
apart and no unit uses its copy later than two cycles after the cycle in which
it loads. The cell ahead of a sweep start therefore makes its last use in the
load cycle at the latest. The gain register, for example, loads at the end of
the cycle in which the sweep start enters the nulling stage, and the cell ahead
made its last gain product in that cycle. The back-to-back bench
(``make back-to-back``) holds this at the pins for ``GAIN`` and ``THRESHOLD``,
with a flagged cell as the last cell of a sweep and the next sweep start, with
a new set, right behind it.

Two commits are at least one SPI frame (about 1.2 us) apart, far longer than
the pipeline, so no unit can miss a set. The nulling stage loads last, so only
sweep starts read eight or fewer entries apart can give a unit the next sweep's
part. Those are short sweeps, an interface error, and such a sweep has no
processed cell, since cells 0 to 7 pass through unchanged. A short sweep
therefore keeps its set. The short sweep bench holds this for a sweep of 9
cells at 50 Msps with a commit inside it (verification page, "Short sweep
bench").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func`` period
     - ``shift`` period
     - Drives
   * - ``core_clk``
     - Pad
     - 8.695 ns
     - 40 ns
     - Datapath, bank controller, register file
   * - ``smp_clk``
     - Pad
     - 20 ns
     - 40 ns
     - Input capture and FIFO write side (northwest branch), output FIFO read side and output registers (southeast branch)
   * - ``smp_clk_out``
     - Output pad, generated, inverted
     - 20 ns
     - 40 ns
     - Forwarded clock
   * - ``spi_sck``
     - Pad
     - 50 ns
     - 40 ns
     - SPI shift, frame and MISO registers

``core_clk``, ``smp_clk`` and ``spi_sck`` are asynchronous to each other.
``smp_clk_out`` is derived from ``smp_clk`` and is timed with it, because the
output budget counts from the forwarded clock. The two ``smp_clk`` branches have
no timed path between them: each side has its own reset synchronizer, its own
side of each FIFO hand-shake and its own scan chains.

Crossings are Gray-coded FIFO pointers through two-stage synchronizers, a
toggle hand-shake for SPI writes, a synchronized ``spi_cs_n`` for the status
snapshot, a Gray-coded drop counter from the input side with a toggle for the
sample that a FIFO reset discards, and reset hand-shakes for the FIFOs. Register read data crosses to the SPI side as held data. It does
not change from the second to the 24th rising edge of ``spi_sck`` in a frame,
which covers every bit that MISO loads. The snapshot can land just after the
first rising edge, and a frame's own write can land before ``spi_cs_n`` rises.

``rst_n`` asserts asynchronously everywhere and leaves reset through a
two-stage synchronizer in each domain group: core, input side, output side.
The SPI holding register and toggle are reset by ``rst_n`` directly, since
``spi_sck`` runs only inside frames. Each FIFO is reset as a whole: each side
passes only its own reset request to the other and waits for the acknowledge,
and neither side leaves reset before both have seen it. A side in reset closes
its port at once but keeps its pointer until the acknowledge shows that the
peer has closed its own, so neither side reads a pointer that jumps. The soft
reset is the core side's request for both FIFOs. The input side writes one more
sample at the edge where it first sees that request. The sample was captured
after the core entered reset and is discarded with the FIFO, so the input side
counts it as dropped on a toggle line of its own, because the Gray count may
step at the same edge.

The SRAMs need 0.85 to 1.06 ns of input hold at the slow corner, so address,
controls, data and mask are launched from falling-edge registers beside the
pins. MISO is launched from a falling-edge register beside its pad.

Test mode
~~~~~~~~~

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every flip-flop is a scan
flop. Chains stay inside one domain group and shift on that domain's own clock
pin, so no clock multiplexer sits in a functional clock path. Scan inputs come
from ``smp_in_*`` and scan outputs go to ``smp_out_*`` through multiplexers
selected by ``test_mode``. In ``test_mode`` every asynchronous reset comes
straight from ``rst_n`` and ``scan_en`` opens every clock gate. Falling-edge
registers head their chains.

Floorplan
---------

The die is square with a ring of 95 pads, corner cells, bond pads outside the
I/O cells and a seal ring. Each edge has 24 pad sites of 80 um, and the south
edge holds 23 pads and one filler site. The I/O cells abut, except that a 1 um
I/O filler stands on each side of every VDD and IOVDD pad, so each edge is
1,924 um of pads and fillers between the corner cells. These two cells of the
kit have contacts and TopVia2 cuts so close to their side edges that an
abutting pad breaks the kit's rules Cnt.b and TV2.b.

Pad order
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Direction
     - Pads in order
   * - West
     - south to north
     - ``smp_in_i[15]`` to ``smp_in_i[8]``, VDD, VSS, IOVDD, IOVSS, ``smp_in_i[7]`` to ``smp_in_i[0]``, ``smp_in_valid``, ``smp_in_sweep``, ``smp_in_q[15]``, ``smp_clk``
   * - North
     - west to east
     - ``smp_in_q[14]`` to ``smp_in_q[0]``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, VDD, VSS, IOVDD, IOVSS
   * - East
     - north to south
     - VDD, VSS, IOVDD, IOVSS, ``smp_out_i[15]`` to ``smp_out_i[0]``, ``smp_out_valid``, ``smp_out_sweep``, ``smp_out_q[15]``, ``smp_clk_out``
   * - South
     - west to east
     - ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, filler site, ``smp_out_q[0]`` to ``smp_out_q[6]``, VDD, VSS, IOVDD, IOVSS, ``smp_out_q[7]`` to ``smp_out_q[14]``

``smp_clk`` sits at the corner of the input L and ``smp_clk_out`` at the corner
of the output L. At this pitch the supply pads of the north and east edges
face the northeast keep-out, and so do the sites of ``irq`` (north, 76 um of its
site) and ``smp_out_i[15]`` (east, 77 um of its site). No signal may run inside the
keep-out, so the wires of these two pads run in the gap between the pad ring and
the core (23.1 um on the north edge, 24.4 um on the east), below the TopMetal
ring, and enter the core west of the keep-out and south of it.

Outline
~~~~~~~

The core side S must meet three rules. The pad ring bounds it from above, and
the other two from below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - S at six sweeps
   * - Pad ring: the die is 24 x 80 + 4 + 2 x (180 + 70 + 68) = 2,560 um (sites, fillers, I/O cell, bond pad and seal-ring space), and the core keeps 336.42 um to each die edge
     - At most 1,887.2 um, so 1,874.88 um on the 30.24 um core grid (62 steps)
   * - Utilization: starting utilization at most 53% of the core less the S/5 keep-out, S^2 * 0.96 * 0.53 >= macro area + starting cell area
     - At least 1,798.2 um
   * - Macro columns: a column of two SRAMs and the gap between them (1,591.64 um, see Regions), two 10 um halos and a 150 um band above it for the input side
     - At least 1,761.6 um

The pad ring's side sets S, and the die is the pad ring's. The 336.42 um to each
die edge is the ring margin (17.5 um), the I/O cell, the bond pad and the
seal-ring space (335.5 um together) rounded up to whole rows. The seal-ring
space of 68 um holds the 4 um of fillers on each edge in the 2,560 um die, and
it leaves 31.6 um between the bond pads and the seal ring's metal, above the
25 um that the kit recommends (Pad.dR). The core grid of
30.24 um is whole sites (0.48 um) and whole rows (3.78 um) at once. The core is
centred on the nearest sites and rows, from (342.72, 343.98) to
(2,217.60, 2,218.86).

The starting utilization is the area of the synthesized netlist, with every
flip-flop counted as the scan flop that replaces it, plus the macros, over the
core area less the S/5 square. The clock trees, the buffers and tie cells of
placement repair and the ECO's cells come on top of it. The floorplan script
takes the synthesized cell area and the area that the scan flops add. It
always takes the pad ring's outline, and it stops if the utilization or macro
columns rule needs a larger core.

Run 29 synthesized and floorplanned the closed chip with the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 36,208 (7,327 flip-flops, 95 pads, 6 macros)
   * - Cell area
     - 0.638 mm^2, and 0.106 mm^2 more with scan flops, so 0.745 mm^2 of starting cells
   * - SRAM area
     - 0.901 mm^2
   * - Core area
     - 3.515 mm^2, 3.375 mm^2 less the S/5 square of 375 um
   * - Starting utilization
     - 48.8% (1.645 mm^2 of starting cells and SRAMs)
   * - Keep-out
     - (1,842.24, 1,840.86) to (2,217.60, 2,218.86), 375.36 by 378.0 um on whole sites and rows, which covers the S/5 square

Regions
~~~~~~~

Each SRAM is a 784.48 x 191.34 um strip with its signal pins on one long edge,
blocking Metal1 to Metal4. The six macros stand as three vertical columns of
two, turned 90 degrees, from the core's south edge. The two SRAMs of a column
stand 22.68 um apart, which keeps the kit's Metal1 and n-well spacing between
them.

.. list-table::
   :header-rows: 1

   * - Column
     - Banks
     - x (um)
     - Turned
     - Pin edge
   * - West
     - 0, 1
     - 342.72
     - R90
     - East, into the channel
   * - Inner west
     - 2, 3
     - 674.40
     - R270
     - West, into the channel
   * - East
     - 4, 5
     - 1,640.64
     - R270
     - West, into the datapath

The west pair stands at the west core edge with its pin edges facing across the
west channel. The channel holds the read registers of banks 0 to 3 and one set
of falling-edge address, data and mask registers that those four SRAMs share,
while each SRAM has its own enables. Read data leaves the channel horizontally
on Metal5 over the inner west column. The east column stands west of the
keep-out's column, and it ends with its halo at x = 1,841.98 um, west of the
0.8 S line (1,842.62 um). Its pin edge faces west into the datapath, and
it has a set of input registers of its own. The datapath between the inner west
and east columns is 775 um wide, the band above the columns 283.2 um high, and
the strip below the keep-out 375.6 um wide.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
   * - West channel
     - Read registers of banks 0 to 3 and their shared SRAM input registers
   * - Centre, between the inner west and east columns
     - Window registers, taper, DFT filter bank, detector and nulling stage, with the read registers and input registers of banks 4 and 5 toward the east column's pin edge
   * - Band above the columns
     - Input capture registers, input FIFO and sweep framing, SPI slave and register file
   * - Strip below the keep-out
     - Output FIFO, output registers, forwarded clock
   * - Northeast corner, S/5 square
     - Keep-out with no rows, cells or signal wires

Placement is timing driven and uses no regions, so the table gives where the
data flow draws the units. The input FIFO can settle at the top of the west
channel beside the west banks' read words and input trunks. For that reason
the channel is 140 um wide rather than 100 um, and global routing keeps 45% of
the Metal2 tracks free instead of half (adjustment 0.45), since the via stacks
under each TopMetal1 strap take about half of a gcell's Metal2 tracks. Global
routing must end without overflow before detailed routing.

The shared input registers of a channel launch on the falling edge, so each has
half a cycle (4.35 ns) to its farthest SRAM pin. Less 0.25 ns of uncertainty, about 0.5 ns
of clock to output and 0.4 ns of SRAM setup, that leaves about 3.2 ns for the
buffered wire. The rotation into the window takes one cycle with five read
words.

Sizes and margins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Size
     - Value
     - Reason
   * - Input FIFO
     - 8 entries
     - The core drains entries faster than they arrive (Window and banks), so the FIFO holds only the synchronizer delay and the phase of the slot, about 3 entries, also with ``smp_clk`` at 57.5 MHz. Eight entries leave more than twice that.
   * - Output FIFO
     - 20 entries
     - The core reads the input FIFO only while the free entries, as the write side sees them, exceed the cells in flight. The cells in flight are counted on ``core_clk``, up by one for each entry read and down by one for each write strobe of the nulling stage, accepted or not, and are reset with the datapath. A write side that is in reset or closed by the FIFO hand-shake counts as empty. The rule is evaluated in the odd cycle of the slot and registered, which can only hold back a read that the current counts would allow. Every cell that reaches the FIFO therefore finds a free entry, and the FIFO never fills. A word sent at the output is replaced by a cell that reaches the FIFO about 36 core cycles later (18 cells at one per slot), so 20 entries keep one cell every two cycles flowing. If ``smp_clk`` stops, input and output stop together and at most 18 cells reach the FIFO (up to 3 not yet sent, 12 in the pipeline and up to 3 in the input FIFO), so the rule never holds a read within the specification. The pointers cross in a 40-state cyclic Gray code, the reflected codes 12 to 51, in which one bit changes at every step and at the wrap.
   * - Range counter
     - 11 bits, saturating at 1,024
     - A bank holds no more cells (Window and banks).
   * - Datapath width
     - 18 bits
     - The taper gives 18 bits for a 16-bit sample, and both transforms scale by 1/8, so the bins stay in 18 bits.
   * - Starting cells
     - 0.143 mm^2 to spare
     - At 53% the core holds 1.789 mm^2, which is 0.888 mm^2 of starting cells beside the six SRAMs. The closed chip's cells can grow by 19% before the utilization rule needs a larger core than the pad ring's.
   * - Macro columns
     - 113.2 um of core side to spare
     - The extra height goes to the band above the columns.
   * - ``core_clk`` setup at placement
     - +0.601 ns (6.9% of the period)
     - Worst path of the placed closed chip at the slow corner, before the clock tree (run 29). The fixed latency leaves no cycle to add, so a failing path would have to be rebalanced inside its stage.

Power
~~~~~

The core grid has Metal1 rails joined to vertical TopMetal1 straps (3.6 um
wide at a 50.4 um pitch), horizontal TopMetal2 straps (5 um wide at a 100.8 um
pitch) across them, and a TopMetal1/TopMetal2 ring fed by the four VDD and four
VSS pads. The TopMetal2 straps end on the east and west sides of the ring, so
the pads of those sides feed the core directly and not through the ends of the
Metal1 rails, which would otherwise carry up to their electromigration limit.
The turned macros' supply pins run horizontally on Metal4 and join the TopMetal1
straps that cross them.

Above the Metal1 rails the ring and grid use only Metal5, TopMetal1 and
TopMetal2. The ring and the straps are TopMetal1 and TopMetal2, and Metal5
carries supply only inside the via stacks from the rails and from the SRAMs'
Metal4 pins up to the TopMetal1 straps. Metal5 straps over the rows
were tried in release 1.0's power grid and dropped (run 05). Metal5 runs along
the rails, so each strap joined to its rail became a via stack the length of
the core that walled off Metal2 to Metal4. Signals use Metal2 to Metal5.

Valid-sweep mask
----------------

The valid-sweep mask is a later change, made as an ECO on the closed layout
(``eco/``). It replaces the bank valid bits with a valid length for each bank,
which is the number of cells that the bank's sweep stored, 0 to 1,024.

* Both ``rst_n`` and the soft reset set every valid length to 0.
* At a sweep start, the bank of the ending sweep takes the number of cells that
  sweep stored, which is the smaller of its cell count and the ``LENGTH`` in
  force for it. In the cycle of the sweep start, the count, the write bank and
  the length still hold the ending sweep's values, since a new length loads at
  the end of that cycle. A blank sweep therefore stores 0 and a short sweep its count.
  The first sweep start after a reset changes nothing, because no sweep ended.
* Cell c passes through if any of its N - 1 read banks has a valid length of c
  or less, in addition to the rules of "Pass-through".
* ``CNT_MASKED`` counts each cell that passes through for this reason alone,
  which is a cell of a sample entry with ``CTRL.ENABLE`` at 1, 8 <= c < length,
  and a read bank that did not store cell c. Cells 0 to 7, cells beyond the
  length and cells read with ``CTRL.ENABLE`` at 0 pass through whatever their
  window holds, so the mask changes nothing for them and they are not counted.

After a reset, the cells 8 to length - 1 of the first N - 1 sweeps pass through
and are counted. After a length increase from L1 to L2, the cells L1 to L2 - 1
pass through for N - 1 sweeps, while a decrease masks nothing. After a blank
sweep, every cell from 8 on passes through for the next N - 1 sweeps, and after
a short sweep of k cells, the cells from k on. The new length takes effect at
the sweep start that loads it, so the sweep that ends there stores only the old
length's cells (design review, case R3).

Six sweeps, closed chip and ECO
-------------------------------

Six sweeps are the design of this repository. ``rtl/`` builds ``SWEEPS`` = 6 by
default, and the two chips come from it:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chip
     - Contents
   * - ``puccoon_dic``
     - The closed chip, ``rtl/`` at six sweeps without the valid-sweep mask
   * - ``puccoon_dic_eco``
     - The chip that ships, with the valid-sweep mask added as an ECO on the closed database (``eco/``)

Both chips use the pad-limited outline of "Outline" and the floorplan of
"Regions", which were the six-sweep floorplan of release 3.0. The eight-sweep
floorplan and its settings have left the repository, and so have the outline
file of the eight-sweep chip, the patches of the six-sweep derivative and its
sign-off configuration.

RTL changes
~~~~~~~~~~~

This part has the package, pinout and ``ID`` (0x0D1C) of the eight-sweep part.
Two RTL changes before the freeze let your software tell them apart:

* The reset ``GAIN`` gives unity at the built window with the flat taper,
  2^31 / (``SWEEPS`` x 0xFFFF) rounded, the 0xFFFF row of the gain table in
  "Rebuild". Before the change the reset value was the eight-sweep one, which
  returns cancelled cells at 0.75 of the input's scale at six sweeps.
* A read-only register ``WINDOW`` at address 0x06 reads the window length
  (``SWEEPS``, so 6 in this chip) as a constant and ignores writes. The
  interface page gives its reading on earlier parts and during a reset.

The six-sweep RTL is frozen at the commit tagged ``rtl-freeze-4``; later RTL
changes need a reason from a report, a review or a failing test. The
valid-sweep mask stays a patch in ``eco/`` that make applies to a copy, so the
closed chip rebuilds from ``rtl/``.

Closed chip
~~~~~~~~~~~

The closed chip of run 29 fits the pad ring's core with the margins of "Sizes
and margins", so the pad ring sets its die and core ("Outline"). Its SRAMs stand
in the three turned columns of "Regions", the west pair facing across the
channel and the third column west of 0.8 S facing west into the datapath. The
settings carry the channel width and the Metal2 adjustment of global routing.

ECO at six sweeps
~~~~~~~~~~~~~~~~~

The ECO adds the mask to the six-sweep closed database in the steps that
``eco/`` describes. These points follow the bank count, the six-sweep layout
and the test rules of the chip:

* The mask logic is synthesized at the built ``SWEEPS``, so it has one valid
  length for each bank of the closed chip.
* The edit script finds the bank count in the closed database by query and
  stops when it differs from ``SWEEPS``.
* The new cells are placed at the mean of the pins they join and legalized
  into free sites while every other cell stays locked. The valid lengths and
  the pass decision stand beside the bank controller, and ``CNT_MASKED``, its
  snapshot and the read of 0x26 beside the register file and the SPI read
  path. The new snapshot ``snap_masked`` falls under the static crossing entry
  of the register file's snapshots (``u_core.u_regfile.snap_*``).
* The new flops get clock, reset and scan enable buffers of their own, each on
  a net of the existing tree that has room under the fanout limit. The clock
  buffers join only the free-running ``core_clk`` tree of ``pass_c2``, behind no
  clock gate. The valid lengths take the datapath reset and the count the core
  reset, so the soft reset clears the valid lengths and not the count.
* The bank valid flops leave their scan chains, whose neighbours are joined.
  The new flops, all scan flops, go into the core chains a clock group at a
  time, each group as one run ahead of a rising-edge flop, so the falling-edge
  registers still head their chains. ``make eco-scan-check`` shifts every chain
  of the ECO netlist.
* The settings' route adjustments are applied before every incremental global
  route of the ECO, because part of the bank controller's registers, which the
  new cells join, stand in the west channel. Each of these routes reports its
  own overflow and stops on any before detailed routing.
* After the detailed route the extracted layout is timed at both corners. Every
  end under 0.05 ns of hold whose path starts or ends at a new cell is padded,
  and so is every scan input under that margin, because the new clock branch
  delays some frozen capture clocks. Scan inputs take a delay cell, and the
  repair takes the other ends. Setup, slew and capacitance of the changed nets
  are left to the sign-off run.
* The removed cells in the ``[frozen]`` table of the ECO's sign-off
  configuration carry synthesis names, which change with every synthesis and
  can change with the thread count. You copy them again from the edit's list of
  changes after each synthesis of the closed chip, which runs at eight threads,
  make's default and that of the release run. A stale name leaves a removed
  cell unexcused, so the frozen check fails instead of passing silently.

The ECO's size, (added + removed + resized + moved cells) x 100 / placed cells
of the ECO run, must stay at 3% or below. Every cell that the ECO adds
counts, its buffers and delay cells included. Release 2.0's ECO added 729
cells and removed 34, which gave 1.56% (run 23).

Earlier releases
----------------

Releases 1.0 and 2.0 were eight-sweep chips whose die the utilization rule set
(2,767 um and 2,677 um), and release 2.0 reached its die after three area
attempts. Release 3.0 added the six-sweep derivative ``puccoon_dic_s6`` beside
them. Their outlines, the area recovery and the derivative's floorplan are
described in the release history page, sections "Release 1.0", "Release 2.0"
and "Release 3.0". Each release rebuilds from a clean clone of its commit
(aea31c8, 8ab94f7 and 9047735) with ``make release``.
