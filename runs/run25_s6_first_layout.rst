Run 25: first layout of the six-sweep derivative
================================================

The six-sweep derivative (``puccoon_dic_s6``) was synthesized from the ECO's
patched sources at ``SWEEPS`` = 6 and laid out in the pad-limited die of
2,560 um with ``make s6-place`` and ``make s6-signoff-run`` in the working
tree, from commit f7e150b on (flow), with eight threads.

Synthesis and placement
-----------------------

Synthesis gave 36,985 cells with 7,426 flip-flops. With each flip-flop counted
as its scan flop, the starting cells take 0.757 mm^2 and the six SRAMs
0.901 mm^2, 49.1% of the core less the keep-out (``make s6-area-by-unit``).
The floorplan script derived the outline from the pad ring::

    floorplan: pad_ring      rule gives S =   1879.6 um
    floorplan: utilization   rule gives S =   1805.2 um
    floorplan: macro_columns rule gives S =   1761.6 um
    floorplan: pad outline, S = 1874.88 um, starting utilization 49.1%
    floorplan: die 2560.00 um square, core (342.72 343.98) to (2217.60 2218.86)
    floorplan: pad site pitch 80.00 um

Placed on ideal clocks at the slow corner, ``core_clk`` had 0.401 ns of slack
and the DFT filter bank's worst path (into a twiddle product register of
sample pair 2) 0.67 ns, so its RTL needs no change.

Channel overflow
----------------

With the eight-sweep chip's 100 um channel, global routing ended with two tracks
of overflow in the west channel after repair, at the height of the input FIFO,
which settles at the channel's top beside the upper banks' read words. The
detailed routes showed the upper channel using 47% of its Metal2 tracks against
the 50% that global routing may fill. Three changes were judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Change
     - Overflow after repair
     - Result
   * - Routability-driven global placement
     - 2 tracks
     - No effect: the placer's own estimate stayed under its target, and the placement came out the same
   * - Placement density 0.55 instead of 0.62, with 100 and 120 um channels
     - 5 and 4 tracks
     - Worse, and placed slack fell to +0.074 ns at 100 um
   * - Cell density at most 50% in the upper half of the channel
     - 41 tracks
     - Much worse: the cells it pushed out crowded the channel's ends
   * - Channel of 120 um, then 140 um
     - 2, then 1 track
     - The last track sat in a gcell under a TopMetal1 strap, whose via stacks take about half of its Metal2 tracks
   * - Channel of 140 um and global routing allowed 55% of Metal2 (``flow/settings_s6.tcl``)
     - 0
     - Kept. Detailed routing clean, no antenna violation

The datapath between the inner west and east columns is 775 um wide at 140 um.
The eight-sweep chip keeps its settings.

Sign-off
--------

``signoff run signoff/puccoon_dic_s6.toml`` on this layout passed every layout
check: slack, electrical, corners, DRC, LVS, antennas, routing, grid, macros,
equivalence and power. It failed on the bench and the three checks that need
every run to pass::

    SIGNOFF FAIL puccoon_dic_s6 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
    run/test=port,cases=: BENCH FAIL, after: ERROR 1617486.800 ns [port] entry 1461:
      expected sweep 0 valid 1 I 8192 Q -4096 (12000f000), seen sweep 0 valid 1 I 0 Q 0 (100000000)

The ``port`` run's own traffic expects eight-sweep outcomes in three places,
which ``s6/port_sweeps.patch`` now derives from ``SWEEPS`` in the derivative's
copy of the bench (verification page, "Six-sweep derivative").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, ``func``, slow corner
     - +0.778 ns
   * - Hold
     - +0.078 ns
   * - Synthesized cells (sign-off count)
     - 36,963
   * - Cell area after the layout
     - 823,790 um^2
   * - Power on the workload
     - 112.6 mW
   * - Global route overflow
     - 0
   * - Rotation paths, slow corner
     - more than 5.2 ns of slack from every read register
   * - Channel input registers, slow corner
     - 3.6 ns into them, 1.0 ns to the farthest SRAM pin

The own checks that ran on this layout passed: the floorplan check, placed and
routed (no wire or via of 734,732 in the keep-out), the placed-design check
after it learned the six macros, the output paths, scan through all 34 chains
(7,426 flops), electromigration (worst 0.036 of the limit on TopMetal2), the
I/O rails, latency and the board timing page (every target met at every
corner). The eight-sweep chip's closed and ECO GDS files, rebuilt after the flow
changes, are byte for byte those of run 24.

.. image:: pictures/run25_routed.png
