Run 19: area attempt 3, an output FIFO of 20 entries
====================================================

Attempt 3 shrinks the output FIFO from 32 to 20 entries. Its pointers cross in
a 40-state cyclic Gray code (the reflected codes 12 to 51), and the core reads
the input FIFO only while the output FIFO has room for every cell in flight
(specification, "Sizes and margins"). ``make flow-sim`` compares the pins with
release 1.0's RTL cycle by cycle through stops of ``smp_clk`` at 50 MHz and at
twice the core period, soft resets, resets of the output side and an overfill
beyond the specification, and finds no difference; the locked testbench at 6, 7
and 8 sweeps and the latency check pass. With the 8-entry input FIFO of attempt
2 no more than 20 cells are ever inside at a stop, so the read rule never holds
a read in these runs; it stays as a guard.

The run is ``make place area-by-unit picture OUTLINE=rules THREADS=8`` on
commit 768df43.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 2 (run 18)
     - Attempt 3 (768df43)
   * - Synthesized cells
     - 40,674
     - 40,108
   * - Flip-flops
     - 8,182
     - 7,779
   * - Starting cell area, scan flops included
     - 0.834 mm^2
     - 0.806 mm^2
   * - ``smp_tx`` flip-flops, area
     - 1,187, 0.087 mm^2
     - 784, 0.059 mm^2
   * - Starting utilization in the pad-limited core (S = 1,874.88 um)
     - 60.3%
     - 59.5%
   * - Outline that the 53% rule gives
     - S = 2,026.08 um (rule 1,999.9 um), die 2,707 um
     - S = 1,995.84 um (rule 1,986.1 um), die 2,677 um, pad pitch 84.88 um
   * - Starting utilization at that outline
     - 51.6%
     - 52.5%
   * - Utilization after placement repair
     - 53.0%
     - 53.8%
   * - core_clk worst setup slack, placed (slow corner, ideal clocks)
     - +0.458 ns
     - +0.160 ns
   * - smp_clk, smp_clk_out, spi_sck
     - +0.728, +0.811, +3.917 ns
     - +0.726, +0.565, +3.814 ns

Area by unit after the three attempts, flip-flops counted as scan flops:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops, release 1.0
     - Flip-flops, attempt 3
     - mm^2, release 1.0
     - mm^2, attempt 3
   * - ``detector``
     - 1,978
     - 1,706
     - 0.195
     - 0.178
   * - ``taper``
     - 924
     - 780
     - 0.149
     - 0.141
   * - ``nuller``
     - 1,129
     - 1,129
     - 0.124
     - 0.124
   * - ``fft8``
     - 1,203
     - 1,113
     - 0.116
     - 0.111
   * - ``bank_ctrl``
     - 1,352
     - 1,094
     - 0.108
     - 0.093
   * - ``smp_tx``
     - 1,187
     - 784
     - 0.087
     - 0.059
   * - ``regfile``
     - 720
     - 720
     - 0.063
     - 0.063
   * - ``smp_rx``
     - 673
     - 393
     - 0.049
     - 0.028
   * - Others
     - 60
     - 60
     - 0.012
     - 0.010
   * - Total
     - 9,226
     - 7,779
     - 0.902
     - 0.806

The FIFO gave 403 flip-flops and 0.028 mm^2, and the rule asks for S of
1,986.1 um, which rounds to 1,995.84 um: a die of 2,677 um, 6.4% less area
than release 1.0's 2,767 um. The pad-limited die (S = 1,874.88 um) would need
0.587 mm^2 of starting cells, 0.219 mm^2 less than this. The three attempts
therefore miss the pad-limited outline; what limits it is storage that the
function sets (the detector's history and running sums, the bank read
registers and window, the FIFOs and the configuration sets, together about
4,000 of the 7,779 flip-flops) and the pipeline registers of a datapath that
handles half a cell per cycle with a fixed latency.

::

    place: core_clk       wns   0.160 ns, tns     0.000 ns, 0 failing endpoints
    place: smp_clk        wns   0.726 ns, tns     0.000 ns, 0 failing endpoints
    place: spi_sck        wns   3.814 ns, tns     0.000 ns, 0 failing endpoints
    place: smp_clk_out    wns   0.565 ns, tns     0.000 ns, 0 failing endpoints
    check_floorplan: starting cells 806441 um2, macros 1200819 um2, starting utilization 52.5% of the core less the keep-out (limit 53%)

.. image:: pictures/run19_placed.png

The placed chip at the 2,677 um die. The columns now reach above the keep-out's
lower edge, and the output side sits in the strip just below the keep-out.

Not run at this outline: the clock trees, routing and sign-off, the scan shift
and the equivalence check.

.. note::

   The pad-limited core was first given here as 1,905.12 um (die 2,586 um), a core
   rounded up to the grid, whose pads would stand at 81.1 um. The pad ring allows at
   most 1,874.88 um (die 2,560 um, pads abutting at 80 um), and the figures above are
   corrected to it.
