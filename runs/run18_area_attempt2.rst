Run 18: area attempt 2, an input FIFO of 8 entries
==================================================

Attempt 2 halves the input FIFO, from 16 to 8 entries. The core reads one entry
every two core cycles (57.5 M/s) against at most 50 M/s in, so the FIFO holds
only the synchronizer delay and the phase of the slot, about 3 entries, also in
the throughput run with ``smp_clk`` at twice the core period. Within the
specification nothing changes at the pins: the locked testbench at 6, 7 and 8
sweeps and the latency check pass. Outside it, with input faster than the core
can take, the FIFO overflows 8 entries sooner, so the latency check's fast
phase, which drives ``smp_clk`` at 91 MHz to fill the FIFO on purpose, counted
5,734 entries through the chip instead of 5,742.

The run is ``make place area-by-unit picture OUTLINE=rules THREADS=8`` on
commit 604c48b.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1 (run 17)
     - Attempt 2 (604c48b)
   * - Synthesized cells
     - 41,161
     - 40,674
   * - Flip-flops
     - 8,462
     - 8,182
   * - Starting cell area, scan flops included
     - 0.854 mm^2
     - 0.834 mm^2
   * - ``smp_rx`` flip-flops, area
     - 673, 0.049 mm^2
     - 393, 0.028 mm^2
   * - Starting utilization in the pad-limited core (S = 1,874.88 um)
     - 60.9%
     - 60.3%
   * - Outline that the 53% rule gives
     - S = 2,026.08 um (rule 2,010.1 um), die 2,707 um
     - S = 2,026.08 um (rule 1,999.9 um), die 2,707 um
   * - Starting utilization at that outline
     - 52.1%
     - 51.6%
   * - Utilization after placement repair
     - 53.4%
     - 53.0%
   * - core_clk worst setup slack, placed (slow corner, ideal clocks)
     - -0.029 ns
     - +0.458 ns
   * - smp_clk, smp_clk_out, spi_sck
     - +0.655, +0.998, +3.911 ns
     - +0.728, +0.811, +3.917 ns

The FIFO's words, pointer and synchronizer bits gave 280 flip-flops and
0.021 mm^2, slightly more than the 0.019 mm^2 of the plan. The other units
are as in run 17, within 0.001 mm^2 of synthesis noise. The rule now asks for
S of 1,999.9 um, 4 um above the 1,995.84 um step that would give a die of
2,677 um, so the die stays at 2,707 um until attempt 3.

::

    place: core_clk       wns   0.458 ns, tns     0.000 ns, 0 failing endpoints
    place: smp_clk        wns   0.728 ns, tns     0.000 ns, 0 failing endpoints
    place: spi_sck        wns   3.917 ns, tns     0.000 ns, 0 failing endpoints
    place: smp_clk_out    wns   0.811 ns, tns     0.000 ns, 0 failing endpoints

.. image:: pictures/run18_placed.png

Not run at this outline: the clock trees, routing and sign-off, the scan shift
and the equivalence check.

.. note::

   The pad-limited core was first given here as 1,905.12 um (die 2,586 um), a core
   rounded up to the grid, whose pads would stand at 81.1 um. The pad ring allows at
   most 1,874.88 um (die 2,560 um, pads abutting at 80 um), and the figures above are
   corrected to it.
