Run 04: placement of the shared datapath with stitched chains
=============================================================

The taper, FFT, detector and nulling stage now use their arithmetic twice per
entry, once in each cycle of the two-cycle slot, and the scan chains are
stitched by location between global and detailed placement (commit 2292970,
``make place check-placed check-output-paths scan-check equiv signoff-early``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (commit cb8eb16)
     - Run 04 (commit 2292970)
   * - Cells
     - 68,417
     - 42,017
   * - Logic cells
     - 65,967
     - 40,555
   * - Flops
     - 10,744
     - 9,226
   * - Cell area (um2)
     - 1,084,904
     - 768,809
   * - Core side (um)
     - 2,237.76
     - 2,086.56
   * - Die side (um)
     - 2,919
     - 2,767
   * - Utilization of the core less the keep-out
     - 52.1%
     - 51.6%
   * - core_clk worst setup slack
     - +0.737 ns
     - +0.735 ns
   * - smp_clk worst setup slack
     - +0.738 ns
     - +0.656 ns

The utilization rule still sets the core side (2,059.3 um against 1,986.2 um for
the macro columns and 1,885 um for the pad ring). Slack is at the slow corner
with ideal clocks, 5% derates and 250 ps setup uncertainty::

    place: core_clk       wns   0.735 ns, tns     0.000 ns, 0 failing endpoints
    place: smp_clk        wns   0.656 ns, tns     0.000 ns, 0 failing endpoints
    place: spi_sck        wns   3.913 ns, tns     0.000 ns, 0 failing endpoints
    place: smp_clk_out    wns   0.758 ns, tns     0.000 ns, 0 failing endpoints
    place: asynchronous   wns   1.592 ns, tns     0.000 ns, 0 failing endpoints
    place: path delay     wns   1.817 ns, tns     0.000 ns, 0 failing endpoints

Every check of the placed design passed: the floorplan check, the placed-design
checks in both modes, every sample output with a setup and a hold path to
``smp_clk_out``, the shift of all 34 chains (9,226 flops), the equivalence of the
placed netlist with the RTL (scan inputs held at 0), and the early sign-off run
(lock, sdc, constrained, exceptions). The whole sequence took 3.6 minutes on 8
threads.

Not covered by this run: clock trees, routing, hold, the fast corner and the
shift mode's timing.
