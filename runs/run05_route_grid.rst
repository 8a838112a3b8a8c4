Run 05: global routing blocked by the power grid
================================================

The first clock-tree and global-route runs stopped with congestion. On the
shared datapath (commit 2292970, placement of run 04) the router reported::

    [INFO GRT-9038] Overflow: 47830 tracks on 19800 gcell edges, 19082 edges short of tracks.
    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 226% near (1512.0, 1123.2) um.
    [ERROR GRT-0116] Global routing finished with congestion.

Cause: the grid placed each Metal5 strap over a Metal1 rail of its own net and
connected the two. Both layers run horizontally, so the connection became one
via stack from Metal1 to Metal5 along the whole strap, 2.27 mm of cuts
(``via1_2_2270760_220_1_5538``) every 37.8 um. These stacks walled off Metal2,
Metal3 and Metal4, and signals could hardly cross them vertically on Metal2 and
Metal4. Layer adjustments changed nothing.

Fix (commit 51a5254): no Metal5 straps. The rails join the TopMetal1 straps
directly, which cross them at right angles, and Metal5 is left to signals. The
two SRAMs of each column also moved 22.68 um apart, since the sign-off DRC of
an earlier layout found Metal1 and n-well spacing errors where they touched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal5 straps
     - No Metal5 straps
   * - Global-route overflow
     - 47,830 tracks
     - 1 track (0 edges short of tracks)
   * - Detailed-route violations
     - not reached
     - 0
   * - Antenna violations after repair
     - not reached
     - 0

After the routing ran, the layout stages also read the functional case
analysis (commit e6b7d5b). Without it, ``test_mode`` was free, the scan
multiplexers joined the sample pins to every chain, and the routed timing
showed scan paths as crossings that missed their 8 ns bound by 14.6 ns.
``irq`` also missed core_clk by 1.04 ns with a zero output delay, because the
4 ns clock tree and the 4.5 ns pad counted against one period; it is now
bounded from its register to the pin as an asynchronous output.

Routed timing of commit e6b7d5b from the router's own extraction (worst setup
and hold slack in ns, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - core_clk
     - +0.711
     - +0.260
     - +2.668
     - +0.079
   * - smp_clk
     - +0.172
     - +0.431
     - +1.448
     - +0.139
   * - spi_sck
     - +0.746
     - +0.540
     - +5.913
     - +0.192
   * - smp_clk_out
     - +6.640
     - +6.873
     - +6.693
     - +7.831
