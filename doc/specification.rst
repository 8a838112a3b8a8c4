Specification
=============

puccoon_dic is a coherent sweep-to-sweep interference canceller for solid-state
marine radar, built as one flat chip in IHP SG13G2. The chip keeps the last
sweeps in a corner-turn memory of eight single-port SRAMs, transforms each range
cell across slow time, flags cells that another radar's pulse has hit, zeroes
the affected bins and returns the rebuilt newest sample. Pins and registers are
in the interface page; this page gives the function, the arithmetic, the
pipeline, the clocks and the floorplan.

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
     - Input capture, sweep framing, 8-entry input FIFO; 20-entry output FIFO, output registers, forwarded clock
   * - Bank controller
     - ``bank_ctrl``, ``bank_sram``
     - ``core_clk``
     - Eight banks, bank valid bits, range counter, pass-through flag, one-cycle rotation into slow-time order
   * - Taper and transform
     - ``taper``, ``fft8``, ``dft_bank``
     - ``core_clk``
     - Taper multiply, 8-point FFT, or a DFT filter bank for 6 or 7 sweeps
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

``puccoon_dic_core`` holds the units; ``puccoon_dic`` wraps it in the pad ring.
SRAMs, clock gates, synchronizers and pads are instantiated only through the
wrappers ``bank_sram``, ``clock_gate``, ``sync_2ff``, ``reset_sync`` and the pad
wrappers.

Window and banks
~~~~~~~~~~~~~~~~

``SWEEPS`` (N, 6 to 8) is the number of sweeps in a window and the number of
banks: 8 in the closed chip and its ECO, 6 in the six-sweep derivative (below).
The testbench simulates the RTL at 6, 7 and 8. On ``rtl/`` it runs its
file-driven runs at 6 and 7, and on the derivative's sources every run at 6.
Both 8 and 6 are laid out and signed off, and 7 is synthesized for its cell
count alone (``make synth-sweeps``).

Bank k holds one sweep. Word w of a bank holds range cells 2w (bits 31:0) and
2w + 1 (bits 63:32), each with I in the upper and Q in the lower 16 bits. A
512-word bank holds 1,024 cells.

The core reads an input FIFO entry only on the even phase of a free-running
two-cycle slot, so it takes at most one entry every two cycles (57.5 Mentries/s
at 115 MHz, above the 50 Msps input). For a sample in cell c of sweep s, with
the oldest-bank pointer p:

* the sample is written into bank p, word c / 2, half c mod 2, with the bit mask
  selecting that half;
* on an even c, the other N - 1 banks are read at word c / 2 into 64-bit bank
  read registers, which then serve both cells of the word;
* the rotation forms the window x[0] to x[N-1] in slow-time order: x[n] for
  n < N - 1 is the half c mod 2 of bank (p + 1 + n) mod N, and x[N-1] is the
  new sample itself.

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
length (see "Valid-sweep mask"). Both ``rst_n`` and the soft reset clear all of them.
At a sweep start the bit of the bank of the ending sweep is set if that sweep
wrote every cell of its programmed length; otherwise the bit is left as it was.
A short or blank sweep therefore never sets a cleared bit. A cell passes through
if any of its N - 1 read banks is not valid, so after a reset the first N - 1
full sweeps pass through.

After every reset the input side drops samples until the first sweep start, so
the core never stores a sweep that began before the reset.

Known limit of this design: after a length increase, the cells beyond the old
length read bank locations that the last N - 1 sweeps did not write, for N - 1
sweeps. The valid-sweep mask (below) removes this.

Pass-through
~~~~~~~~~~~~

The bank controller sets a pass flag on each sample entry when ``CTRL.ENABLE`` is
0, c < 8, c >= length, or a read bank is not valid. A pass-through cell leaves as
its input sample. Its bins still enter the detector's running sums of the later
cells of its sweep, but it is never flagged or counted in ``CNT_FLAGGED``.

Datapath arithmetic
-------------------

The arithmetic is exact; the reference model and the RTL agree bit for bit.
``>>>`` is an arithmetic shift right, which rounds towards minus infinity, so
``(v + 2^(k-1)) >>> k`` rounds half up. ``sat18`` clamps to -131,072 to 131,071
and ``sat16`` to -32,768 to 32,767. Complex values are (re, im) = (I, Q).

Taper
~~~~~

With x[n] the 16-bit input and w[n] the unsigned 16-bit ``TAPERn``:

``t[n] = (x[n] * w[n] + 2^13) >>> 14``

for re and im alike, an 18-bit result that needs no clamp.

Transform
~~~~~~~~~

The butterfly of inputs a and b with twiddle W gives

``u = sat18((a + b + 1) >>> 1)``

``l = sat18((cmul(a - b, Wq) + 2^17) >>> 18)``

where ``cmul((dr, di), (wr, wi)) = (dr*wr - di*wi, dr*wi + di*wr)`` and
Wq = (round(2^17 cos th), round(2^17 sin th)) for W = exp(j th). For eight
sweeps the FFT is radix 2 with decimation in frequency, with W8 = exp(-j 2 pi / 8):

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
the DFT of t scaled by 1/8.

For six or seven sweeps the DFT filter bank gives

``X[k] = sat18((sum over n of cmul(t[n], Wq(n*k mod N)) + 2^19) >>> 20)``

with Wq(m) = (round(2^17 cos(2 pi m / N)), round(-2^17 sin(2 pi m / N))), also
the DFT scaled by 1/8.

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
bins rise (5 of 8, 4 of 7, 4 of 6), and the newest-sample test holds.

Rebuild
~~~~~~~

For a flagged cell the newest sample is rebuilt from the bins that did not rise:

``R[k] = (cmul(X[k], Wq(k)) + 2^16) >>> 17`` with Wq(k) the quantized
exp(-j 2 pi k / N)

``r = sum of R[k] over the bins that did not rise``

``y = sat16((r * G + 2^13) >>> 14)``

for re and im, with G the unsigned 16-bit ``GAIN``. Because exp(j 2 pi k (N-1)/N)
equals exp(-j 2 pi k / N), r is the inverse transform at n = N - 1. With no bin
removed, r is close to t[N-1] = x[N-1] * w[N-1] / 2^14 for eight sweeps, so
G = 2^28 / w[N-1] returns samples at the input's scale. The DFT filter bank scales
by 1/8 rather than 1/N, so for six or seven sweeps r is close to N/8 of t[N-1],
and unity needs G = 2^31 / (N * w[N-1]).

.. list-table::
   :header-rows: 1

   * - ``TAPER(N-1)``
     - ``GAIN`` for unity, eight sweeps
     - ``GAIN`` for unity, six sweeps
   * - 0xFFFF
     - 0x1000
     - 0x1555
   * - 0x8000
     - 0x2000
     - 0x2AAB
   * - 0x4000
     - 0x4000
     - 0x5555
   * - 0x1000
     - 0xFFFF (the largest; w[N-1] below 0x1000 loses gain)
     - 0xFFFF (w[N-1] below 0x1556 loses gain)

The reset ``GAIN`` of 0x1000 therefore returns rebuilt samples at 0.75 of the
input's scale in the six-sweep derivative.

A cell that is not flagged, and every pass-through cell, leaves as its input
sample unchanged.

Pipeline and latency
--------------------

Cycle 0 is the ``core_clk`` cycle in which the core reads an entry from the
input FIFO; the entry is in the FIFO's read register in cycle 1. The entry is
written into the output FIFO at the rising edge that ends cycle 24, for every
entry: the latency is exactly 24 cycles. Entries without a sample (blank sweep
starts) take the same path with their sample marked absent.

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
   * - Taper (upper-byte products, then lower-byte products with the sum and rounding; I parts, then Q parts)
     - 7
     - ``taper``
   * - Transform (two cycles a butterfly stage, half the butterflies a cycle)
     - 13
     - ``fft8`` or ``dft_bank``
   * - Magnitude, running sums, compare, vote, newest-sample test
     - 18
     - ``detector``
   * - Rotation of the bins, masked sum, gain, saturation, output select
     - 24
     - ``nuller``
   * - Output FIFO write
     - edge ending cycle 24
     - ``smp_tx``

The first plan had 20 cycles with 4 in reserve. The reserve went to a third
taper cycle, the newest-sample test and two nulling stages.

Because the core takes an entry every two cycles at most, no unit's input valid
is high in two consecutive cycles. The taper, transform, detector and nulling
stage rely on this and use their multipliers and adders twice per entry, once
in each cycle of the slot. Each stage's registers take a clock gate enabled by
that stage's valid, with ``scan_en`` as the gate's test enable.

Each cell carries its configuration. ``ENABLE`` is sampled into the pass flag
at the read. The sweep-start entry carries a load strobe down the pipeline, and
each unit copies its part of the active set (taper coefficients, threshold,
gain) when that strobe reaches it. Two commits are at least one SPI frame
(about 1.2 us) apart, far more than the 24-cycle pipeline, so no unit can miss
a set. The set changes in the cycle after the core reads a sweep start, and the
nulling stage, the last unit to copy, takes the gain in cycle 18. Only sweep
starts read eight or fewer entries apart, which are short sweeps and an
interface error, can give a unit the next sweep's part, and such a sweep has
no processed cell, since cells 0 to 7 pass through unchanged. A short sweep
therefore keeps its set. The short sweep bench holds this for a sweep of 9
cells at 50 Msps with a commit inside it (verification page, "Short sweep
bench"). The area changes keep every copy point at its cycle.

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
snapshot, a Gray-coded drop counter from the input side, and reset hand-shakes
for the FIFOs. Register read data crosses to the SPI side as held data. It does
not change from the second to the 24th rising edge of ``spi_sck`` in a frame,
which covers every bit that MISO loads. The snapshot can land just after the
first rising edge, and a frame's own write can land before ``spi_cs_n`` rises.

``rst_n`` asserts asynchronously everywhere and leaves reset through a
two-stage synchronizer in each domain group: core, input side, output side.
The SPI holding register and toggle are reset by ``rst_n`` directly, since
``spi_sck`` runs only inside frames. Each FIFO is reset as a whole: each side
passes only its own reset request to the other and waits for the acknowledge,
and neither side leaves reset before both have seen it. The soft reset is the
core side's request for both FIFOs.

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
I/O cells and a seal ring. Each edge has 24 pad sites; the south edge holds 23
pads and one filler site.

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
of the output L. The supply pads of the north and east edges face the
northeast keep-out, where no signal may run.

Outline
~~~~~~~

The core side S must meet three rules. The pad ring bounds it from above, and
the other two from below:

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
   * - Pad ring: 24 sites of 80 um per edge between the corner cells
     - A die of 2,560 um, whose core is at most 2,560 - 2 x 340.2 = 1,879.6 um, so 1,874.88 um on the core grid
   * - Utilization: starting utilization at most 53% of the core less the keep-out
     - S^2 * 0.96 * 0.53 >= macro area + starting cell area
   * - Macro columns: the east pair west of x = 0.8 S, and above the columns a band for the input side
     - 1,590.68 um of column, two 10 um halos and a 150 um band: 1,761 um

The starting utilization is the area of the synthesized netlist, with every
flip-flop counted as the scan flop that replaces it, plus the eight macros
(1.20 mm^2), over the core area less the keep-out. The clock trees, the buffers
and tie cells of placement repair and the ECO's cells come on top of it; the
runs report the final utilization after them beside the starting one. The
floorplan script takes the synthesized cell area and the area that the scan
flops add, and rounds S up to a multiple of 30.24 um, so that the core is whole
sites (0.48 um) and whole rows (3.78 um). The die side is S plus twice the ring
margin (17.5 um), the I/O cell (180 um), the bond pad (70 um) and the
seal-ring space (70 um), 337.5 um, which rounds up to whole rows, 340.2 um.
The die side is therefore S + 680.4 um rounded up to a whole micron, and the
pad pitch is the die side less 640 um (two I/O cells and their bond-pad and
seal-ring space), divided by 24.

Release 1.0 sized S with 6% more cell area for placement repair and kept the
macro columns below the keep-out's lower edge, which needed S of 2,014.5 um.
Release 1.0's RTL was frozen at commit a225967 (tag ``rtl-freeze``). After the
area recovery below, the RTL is frozen again at commit 4e02797 with the
outline of release 2.0, which the settings (``frozen_core_side``) and the sign-off configuration's goals
hold; commit 6b05f09 then removed one taper clock gate that drove nothing,
which stopped the board timing page (run 21). An RTL change needs a reason from a report, a review finding or a
failing test. ``make place
OUTLINE=rules`` derives S from the rules instead, as the attempts did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Die side
     - 2,767 um
     - 2,677 um
   * - Core side S
     - 2,086.56 um (69 steps of 30.24 um)
     - 1,995.84 um (66 steps)
   * - Pad pitch
     - 88.62 um
     - 84.88 um
   * - Starting utilization
     - 50.3% (0.902 mm^2 of cells with scan, 1.20 mm^2 of macros)
     - 52.5% (0.806 mm^2 of cells with scan)
   * - Final utilization
     - 52.3% on the same base (50.2% of the whole core), cells and macros after the clock trees and repair (whole sign-off run 07)
     - 54.5%, 54.9% with the ECO (runs 21 and 24)
   * - Rule that sets S
     - utilization with the repair allowance (the pad ring allows 1,874.88 um)
     - utilization (1,986.1 um; the pad ring allows 1,874.88 um)

Area recovery
~~~~~~~~~~~~~

The pad ring sets the die only if the starting cells fit a core of 1,874.88 um
(die 2,560 um, pad pitch 80 um with the I/O cells abutting). At 53% that core
holds 0.587 mm^2 of starting cells beside the eight macros, against 0.902 mm^2
in release 1.0: 35% less.
A die at least 5% smaller in area than release 1.0's (2,767 um times the square
root of 0.95, so 2,696 um or less) needs S of 1,995.84 um or less (die
2,677 um), which holds 0.826 mm^2.

The starting area by unit, from the synthesized netlist of release 1.0's RTL
(commit fa01f32), is below. Logic is assigned to the unit of the registers that
it feeds. Every flip-flop takes 63.5 um^2 once it is a scan flop, so storage
dominates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Flip-flops with scan (mm^2)
     - Logic (mm^2)
     - Total (mm^2)
   * - ``detector``
     - 1,978
     - 0.126
     - 0.069
     - 0.195
   * - ``taper``
     - 924
     - 0.059
     - 0.091
     - 0.149
   * - ``nuller``
     - 1,129
     - 0.072
     - 0.052
     - 0.124
   * - ``fft8``
     - 1,203
     - 0.076
     - 0.039
     - 0.116
   * - ``bank_ctrl``
     - 1,352
     - 0.086
     - 0.022
     - 0.108
   * - ``smp_tx``
     - 1,187
     - 0.075
     - 0.012
     - 0.087
   * - ``regfile``
     - 720
     - 0.046
     - 0.017
     - 0.063
   * - ``smp_rx``
     - 673
     - 0.043
     - 0.006
     - 0.049
   * - ``spi_slave``, resets
     - 60
     - 0.004
     - 0.008
     - 0.012
   * - Total
     - 9,226
     - 0.586
     - 0.316
     - 0.902

About half of the flip-flops hold state that the function sets: the detector's
history of 64 bin magnitudes and its running sums (1,320), the FIFOs (1,632),
the bank read registers and the window (768), the three configuration sets and
their copies in the units (about 660), and the status counters with their
snapshots (about 200). The rest are pipeline registers, and most of the savings
come from registers that copy a value which their source still holds.

The changes are planned as three attempts, each judged at placement and each
keeping the function at the pins exactly as in release 1.0: the same output
samples, flags and counters, latency exactly 24 cycles and throughput of one
cell every two cycles. The estimates count 63.5 um^2 a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 10 36

   * - Attempt
     - Change
     - Flip-flops
     - mm^2
     - What stays at the unit's ports
   * - 1
     - The taper reads the Q parts and the newest I part from the window registers in its second cycle, because the window holds for two cycles (``held_q``, ``newest_i``).
     - -144
     - -0.009
     - Every output, cycle for cycle
   * - 1
     - The transform reads the imaginary parts of pairs 2 and 3 from the taper's output in its second cycle, where they still hold.
     - -72
     - -0.005
     - Every output, cycle for cycle
   * - 1
     - The detector reads the window's second half from the window (``raw_held``), and its lanes take the even bins and then the odd bins, each while the transform's output register still holds them (``held_bins``).
     - -272
     - -0.017
     - Every output, cycle for cycle
   * - 1
     - One set of falling-edge SRAM address, data and mask registers for each channel of four banks instead of one for each bank; the enables stay per bank. The set stands mid-channel, up to about 810 um of buffered wire from the farthest pin, inside the half cycle from the falling edge (4.35 ns less 0.25 ns of uncertainty, about 0.5 ns of clock to output and 0.4 ns of SRAM setup). Placement must show it; else one set serves each facing pair (-172).
     - -258
     - -0.017
     - Every SRAM input, cycle for cycle
   * - 2
     - The input FIFO holds 8 entries instead of 16. Its occupancy stays at about 3 within the specification, also with ``smp_clk`` at 57.5 MHz.
     - -272
     - -0.019
     - Every output and counter while the core drains the FIFO, which it always does within the specification
   * - 3
     - The output FIFO holds 20 entries instead of 32, with pointers in a 40-state cyclic Gray code (reflected codes 12 to 51), so one bit changes at every step, the wrap included. The core reads the input FIFO only while the free entries, as the write side sees them, exceed the cells in flight, counted from the pipeline's own valid bits; an output side in reset counts as empty, as in release 1.0. The credit loop is about 36 core cycles, 18 cells.
     - -408
     - -0.026
     - The output samples, their order and timing, and every counter. One ``smp_clk`` stops input and output together, so the cells inside stay below 20 and the read rule never holds a read within the specification

The first plan had a second attempt that moved the detector's vote two cycles
earlier so that the nulling stage could hold its bins for less time. Keeping
the copy points at their cycles (review A11) keeps the nulling stage's gain
stage where it is, and with it most of the bins' wait, so little of its saving
would remain; the input FIFO, first held in reserve, took its place. Attempt 1
measured 0.854 mm^2 (run 17). Together the three attempts reach about
0.81 mm^2, an estimate that leaves out the flow control's few hundred um^2: S
of 1,995.84 um and a die of 2,677 um, 6.4% less die area than release 1.0,
with the pad pitch at 84.9 um. The margin to that outline is about 0.02 mm^2. Release 1.0's clock trees and repair added 2.0 points to its
starting utilization (50.3% to 52.3% on the same base), so the smaller core
should end near 55% after them and the ECO, which the runs report. The
pad-limited die needs a further 0.22 mm^2, about 3,500 of the remaining 7,780
flip-flops. That is more than the pipeline registers outside the
listed storage can give at two cycles for each butterfly stage and a fixed
latency, so this budget does not reach the pad-limited outline. Each attempt's
run record gives the measured figures, and the next attempt aims at the largest
part that remains.

The floorplan for a core of about 2,000 um keeps the four macro columns. The
west pair stands at the west core edge and the east pair ends west of x = 0.8 S
(1,597 um), so the centre between the pairs is about 623 um wide, against 705 um
in release 1.0. The columns (1,590.68 um with the gap) may now rise above the
keep-out's lower edge, since they stand west of it; above them a band of about
380 um holds the input side and the register file. The channels keep 100 um,
and the read buses from the channels to the window registers at mid-height
shorten by about 70 um, which helps the one-cycle rotation. The output side
fills the strip below the keep-out, about 400 um wide. The columns now reach
above the keep-out's lower edge, so the corridor of release 1.0 between the
column tops and the keep-out closes, and the strip borders only the keep-out
and the outer east column. Its nets (the 34-bit output entry, the clocks,
resets, test controls and scan chains) cross the east pair on Metal5, which runs
horizontally over the macros, or run through the 22.68 um gap between the two
SRAMs of a column; global routing judges that crossing. Pad sides and order
stay as they are; the pitch shrinks from 88.6 um to about 85 um.

Sizes and margins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Size
     - Value
     - Reason
   * - Input FIFO
     - 8 entries
     - The core drains one entry per two core cycles (57.5 M/s) against at most 50 M/s in, so the FIFO holds only the synchronizer delay and the phase of the slot, about 3 entries, also with ``smp_clk`` at 57.5 MHz. Release 1.0 had 16; 8 leave twice the need and save 272 flip-flops.
   * - Output FIFO
     - 20 entries
     - The core reads the input FIFO only while the free entries, as the write side sees them, exceed the cells in flight. The cells in flight are counted on ``core_clk``, up by one for each entry read and down by one for each write strobe of the nulling stage, accepted or not, and are reset with the datapath. A write side that is in reset or closed by the FIFO hand-shake counts as empty. The rule is evaluated in the odd cycle of the slot and registered, which can only hold back a read that the current counts would allow. A word sent at the output is replaced by a cell that reaches the FIFO about 36 core cycles later (18 cells at one per slot), so 20 entries keep one cell every two cycles flowing. If ``smp_clk`` stops, input and output stop together and at most 18 cells reach the FIFO (up to 3 not yet sent, 12 in the pipeline and up to 3 in the input FIFO), so the rule never holds a read within the specification. The pointers cross in a 40-state cyclic Gray code, the reflected codes 12 to 51, in which one bit changes at every step and at the wrap.
   * - Latency
     - 24 cycles
     - 20 for the planned stages and 4 of the reserve, the requirements' limit.
   * - Range counter
     - 11 bits, saturating at 1,024
     - One bank of 512 words holds 1,024 cells.
   * - Datapath width
     - 18 bits
     - The taper gives 18 bits for a 16-bit sample; each butterfly stage halves, so the bins stay in 18 bits.
   * - Utilization
     - at most 53%
     - Starting utilization of the requirements, left for the clock tree, repair and the ECO's cells (50.6% after the ECO).

Regions
~~~~~~~

Each SRAM is a 784 x 191 um strip with its signal pins on one long edge,
blocking Metal1 to Metal4. The macros stand as four vertical columns of two,
turned 90 degrees. The west pair stands at the west core edge and the east pair
west of the keep-out's column. The two SRAMs of a column stand 22.68 um apart, which keeps
the kit's Metal1 and n-well spacing between them. In each pair the pin edges
face each other across a channel of about 100 um, which holds that pair's bank read registers and
falling-edge SRAM input registers. The SRAMs of a pair share one set of address, data and mask
registers, and each has its own enables. Read data leaves each channel horizontally on
Metal5 over the inner column.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
   * - Northwest, above the west columns
     - Input capture registers, input FIFO, sweep framing
   * - North centre, west of the keep-out
     - SPI slave and register file
   * - Centre, between the pairs
     - Taper, FFT, detector, nulling, window registers at mid-height
   * - West and east channels
     - Bank read registers, SRAM input registers
   * - East strip, below the keep-out
     - Output FIFO, output registers, forwarded clock
   * - Northeast corner, S/5 square
     - Keep-out: no rows, cells or signal wires

Power
~~~~~

The core grid has Metal1 rails joined to vertical TopMetal1 straps (3.6 um
wide at a 50.4 um pitch), horizontal TopMetal2 straps (5 um wide at a 100.8 um
pitch) across them, and a TopMetal1/TopMetal2 ring fed by the four VDD and four
VSS pads. The TopMetal2 straps end on the east and west sides of the ring, so
the pads of those sides feed the core directly and not through the ends of the
Metal1 rails, which would otherwise carry up to their electromigration limit. Metal5 carries no supply. It runs along the rails, so a Metal5 strap
joined to its rail becomes a via stack the length of the core that walls off
Metal2 to Metal4. The turned macros' supply pins run horizontally on Metal4 and
join the TopMetal1 straps that cross them. Signals use Metal2 to Metal5.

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
length's cells, which closes review case R3.

Six-sweep derivative
--------------------

``puccoon_dic_s6`` is the shipping chip, valid-sweep mask included, built for a
window of six sweeps so that the pad ring sets its die. Six sweeps are within
the requirements (one bank per sweep, a DFT filter bank below 8). It is
synthesized whole from the ECO's patched copy of the sources at ``SWEEPS`` = 6,
so ``rtl/`` and ``eco/`` stay those of release 2.0. ``s6/six_sweeps.patch``
sets the default of ``SWEEPS`` to 6 in that copy's top, core and testbench, and
the layout reads ``flow/settings_s6.tcl`` over ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Six-sweep derivative
   * - Function
     - As the shipping chip, with five banks read while the oldest is written, the DFT filter bank (``dft_bank``), the detector's vote over six bins and the mask over five read banks
   * - Latency and throughput
     - Exactly 24 core cycles from the input FIFO's read to the output FIFO's write, one cell every two core cycles
   * - Memories
     - Six 512x64 single-port SRAMs, 0.901 mm^2
   * - Pads
     - The same 95 pads, order and sides, at 80 um with the I/O cells abutting; the south edge keeps its filler site
   * - Die and core
     - 2,560 um square, core 1,874.88 um
   * - Everything else
     - As the eight-sweep chip: clocks, modes, board budgets, full scan, clock gating, the S/5 keep-out, Metal1 to Metal5 for signals, supply pads, drop, electromigration and the decks

Outline
~~~~~~~

The pad ring sets the die: 24 sites of 80 um per edge between the corner
cells, and on each side the 180 um I/O cell, the 70 um bond pad and 70 um of
seal-ring space, give 24 x 80 + 2 x 320 = 2,560 um. The core keeps 340.2 um
(the 337.5 um edge space on whole rows) to each die edge, so S is at most
1,879.6 um, and 1,874.88 um on the 30.24 um grid (62 steps). The core is
centred on the nearest sites and rows, from (342.72, 343.98) to
(2,217.60, 2,218.86).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core area
     - 3.515 mm^2, 3.375 mm^2 less the S/5 square of 375 um
   * - Area at 53%
     - 1.789 mm^2: 0.888 mm^2 of starting cells beside six macros
   * - Starting cells
     - 0.757 mm^2 (36,985 cells, 7,426 flip-flops counted as scan flops)
   * - Starting utilization
     - 49.1%
   * - Utilization rule alone
     - S = 1,805.2 um
   * - Macro columns rule
     - S = 1,761.6 um
   * - Keep-out
     - (1,842.24, 1,840.86) to (2,217.60, 2,218.86), 375.36 by 378.0 um on whole sites and rows, which covers the S/5 square

The starting area by unit, from the first synthesis at six sweeps (run 25), is
below, with logic assigned to the unit of the registers that it feeds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Flip-flops with scan (mm^2)
     - Logic (mm^2)
     - Total (mm^2)
   * - ``dft_bank``
     - 1,740
     - 0.111
     - 0.058
     - 0.168
   * - ``detector``
     - 1,337
     - 0.085
     - 0.054
     - 0.139
   * - ``nuller``
     - 907
     - 0.058
     - 0.051
     - 0.109
   * - ``taper``
     - 596
     - 0.038
     - 0.069
     - 0.107
   * - ``bank_ctrl``
     - 921
     - 0.059
     - 0.018
     - 0.076
   * - ``regfile``
     - 688
     - 0.044
     - 0.016
     - 0.060
   * - ``smp_tx``
     - 784
     - 0.050
     - 0.009
     - 0.059
   * - ``smp_rx``
     - 393
     - 0.025
     - 0.003
     - 0.028
   * - ``spi_slave``, resets, ports
     - 60
     - 0.004
     - 0.006
     - 0.010
   * - Total
     - 7,426
     - 0.472
     - 0.286
     - 0.757

The DFT filter bank replaces the FFT and is the largest unit. Its worst path at
placement, at the slow corner with scan flops, clock gates, 5% OCV and 0.25 ns
of uncertainty on ideal clocks, has 0.67 ns of slack (7.7% of the period), so
its RTL needs no change.

Floorplan
~~~~~~~~~

The six SRAMs stand as three columns of two, turned, 1,590.68 um tall with the
22.68 um gap, from the core's south edge. The west pair stands at the west core
edge, pin edges facing across a channel that holds the four west banks' read
registers and their shared falling-edge input registers. The third column
stands west of the keep-out's column, its pin edge facing west into the
datapath, and has a set of input registers of its own.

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

The channel is 140 um wide. At 100 um its upper half used 47% of the Metal2
tracks, close to the 50% that global routing may fill, because the input FIFO
settles at its top beside the west banks' read words and input trunks, and
global routing kept two tracks of overflow there. At 140 um one track remained,
in a gcell under a TopMetal1 strap, whose via stacks take about half of its
Metal2 tracks, and global routing ends without overflow once it may fill 55% of
Metal2 (run 25). The detailed router leaves no violation either way. The datapath between the inner
west and east columns is then 775 um wide. The east column and its 10 um halo
end at x = 1,841.68 um, west of the 0.8 S line (1,842.62 um) and of the
keep-out. Above the columns a band of 284.2 um holds the input side and the
register file, and below the keep-out a strip 375.9 um wide holds the output
side. Placement is timing driven with no regions, and in the layout of run 27
it put the units as below (the central 80% of each unit's flip-flops).

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
   * - West channel
     - Read registers of banks 0 to 3, the input FIFO in its upper half (y 1,334 to 1,799 um), and part of the west banks' input registers, the rest just east of the inner west column
   * - Centre, between the inner west and east columns
     - Taper, DFT filter bank, detector, nulling and window registers; the register file and SPI slave in its upper part (y 1,486 to 1,977 um), and the east banks' input registers at x 1,009 to 1,203 um
   * - Along the east column's pin edge, and east of it
     - Read registers of banks 4 and 5
   * - South of the datapath and the strip below the keep-out
     - Output FIFO and output registers (x 1,451 to 1,864 um, y 465 to 828 um)
   * - Band above the columns
     - Input capture registers near their pads, and routing
   * - Northeast corner, S/5 square
     - Keep-out: no rows, cells or signal wires

In the routed layout of run 25, the placer puts the window registers in the
west half of the datapath, near (997, 1,254). The read registers of the west
banks stand 630 to 970 um from them and those of the east banks about
1,100 um, where most of bank 5's read registers went east of its column into
the output strip. Every read register still reaches the window with more than
5 ns of slack at the slow corner, so the one-cycle rotation holds with five
read words. Each channel's falling-edge input registers (43: address, data and
masks) take their data with 3.6 ns of slack and reach the farthest SRAM pin
with 1.0 ns, against the half cycle from the falling edge, although the east
banks' set stands 440 to 630 um west of their pins.

At 80 um the pad sites from 1,840 to 1,920 um face the keep-out's first 78 um
on the north edge and 79 um on the east edge: ``irq`` and ``smp_out_i[15]``.
The pad order stays, so these two are the only signal pads that face the
keep-out. Their wires run in the gap between the pad ring and the core (21.1 um
on the north edge, 22.4 um on the east), below the TopMetal ring, and enter the
core west of the keep-out and south of it: ``irq`` on Metal5 at y = 2,224.3 um
from x = 1,182.7 um, and ``smp_out_i[15]`` on Metal4 at x = 2,240.2 um down to
the top row below the keep-out. The routed floorplan check (``make
s6-check-floorplan-final``) finds no wire or via inside it.
