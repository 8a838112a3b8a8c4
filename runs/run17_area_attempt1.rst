Run 17: area attempt 1, registers that copy a held value
========================================================

Attempt 1 of the area recovery (specification, "Area recovery") removes
registers whose source still holds the value when it is used: the taper and
the detector read the window registers in their second cycle, the transform
keeps only the real parts of pairs 2 and 3, the detector's lanes take the even
bins and then the odd bins while the transform's output registers hold them,
and the banks of each channel share one set of falling-edge SRAM address, data
and mask registers. Each unit's outputs stay equal cycle for cycle, which the
locked testbench at 6, 7 and 8 sweeps, the latency check and the two new hold
checks of the bench runs (``operand_hold_check``, ``bins_hold_check``) showed.

The run is ``make place area-by-unit picture OUTLINE=rules THREADS=8`` on
commit 6184211, beside the same run of release 1.0's RTL on commit 9068e76,
both with the outline that the rules give.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL (9068e76)
     - Attempt 1 (6184211)
   * - Synthesized cells
     - 41,853
     - 41,161
   * - Flip-flops
     - 9,226
     - 8,462
   * - Starting cell area, scan flops included
     - 0.902 mm^2
     - 0.854 mm^2
   * - Starting utilization in the pad-limited core (S = 1,874.88 um)
     - 62.3%
     - 60.9%
   * - Outline that the 53% rule gives
     - S = 2,056.32 um, die 2,737 um
     - S = 2,026.08 um, die 2,707 um
   * - Starting utilization at that outline
     - 51.8%
     - 52.1%
   * - Utilization after placement repair
     - 53.1%
     - 53.4%
   * - core_clk worst setup slack, placed (slow corner, ideal clocks)
     - +0.291 ns
     - -0.029 ns (1 endpoint)
   * - smp_clk, smp_clk_out, spi_sck
     - +0.726, +1.170, +3.909 ns
     - +0.655, +0.998, +3.911 ns

Area by unit (``make area-by-unit``), flip-flops counted as scan flops:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops before
     - Flip-flops after
     - mm^2 before
     - mm^2 after
   * - ``detector``
     - 1,978
     - 1,706
     - 0.195
     - 0.178
   * - ``taper``
     - 924
     - 780
     - 0.149
     - 0.140
   * - ``nuller``
     - 1,129
     - 1,129
     - 0.124
     - 0.123
   * - ``fft8``
     - 1,203
     - 1,113
     - 0.116
     - 0.111
   * - ``bank_ctrl``
     - 1,352
     - 1,094
     - 0.108
     - 0.092
   * - ``smp_tx``
     - 1,187
     - 1,187
     - 0.087
     - 0.087
   * - ``regfile``
     - 720
     - 720
     - 0.063
     - 0.063
   * - ``smp_rx``
     - 673
     - 673
     - 0.049
     - 0.049
   * - Others
     - 60
     - 60
     - 0.012
     - 0.011
   * - Total
     - 9,226
     - 8,462
     - 0.902
     - 0.854

The attempt saved 764 flip-flops and 0.048 mm^2, as the plan estimated, and
the die that the rule gives shrinks by one core step, from 2,737 to 2,707 um.
That is still above the pad-limited 2,560 um and above the 2,696 um of a
release with 5% less area.

The one failing endpoint is the nulling stage's gain product, which this
attempt did not change: ``total[8]`` sits in a 1x scan flop that drives
0.231 pF with a 1.44 ns slew. The clock tree stage's repair sizes such drivers,
and release 1.0's frozen outline placed the same netlist at +0.309 ns, so the
miss is a matter of placement::

    place: core_clk       wns  -0.029 ns, tns    -0.029 ns, 1 failing endpoints
    Startpoint: u_core.u_nuller.total[8]$_DFF_P_
    Endpoint: u_core.u_nuller.partial_low[21]$_DFF_P_
         2    0.231    1.438    1.230    1.230 ^ u_core.u_nuller.total[8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The shared SRAM input registers (review A7) meet their half cycle with room
after placement, with placement's wire estimate and ideal clocks: the worst
path from the channel registers into a macro has 1.90 ns of setup slack (mask
pins of bank 3), and their worst hold slack is 0.50 ns.

.. image:: pictures/run17_placed.png

The placed chip at the rules' outline: the four macro columns stand in the
lower 1,591 um of the core, and the logic fills the centre and the band above
the columns. The strip below the keep-out holds few cells at this stage.

Not run at this outline: the clock trees, routing and sign-off, the scan shift
and the equivalence check. CI runs the placed checks on the frozen outline.

.. note::

   The pad-limited core was first given here as 1,905.12 um (die 2,586 um), a core
   rounded up to the grid, whose pads would stand at 81.1 um. The pad ring allows at
   most 1,874.88 um (die 2,560 um, pads abutting at 80 um), and the figures above are
   corrected to it.
