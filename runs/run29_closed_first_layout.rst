Run 29: first layout of the six-sweep closed chip
=================================================

With six sweeps as the default of ``rtl/`` (the reset ``GAIN`` by ``SWEEPS``
and the ``WINDOW`` register included, no valid-sweep mask), ``make place`` and
``make gds final-picture`` at eight threads laid out the closed chip with
release 3.0's six-sweep settings, now those of ``flow/settings.tcl``: three
turned SRAM columns in slots 0, 1 and 3, the 140 um west channel and 55% of
Metal2 open to global routing. The sign-off command then ran on the routed
layout with every check that needs no bench (``--only``, working tree). The
sources are those committed as 918ac50 (RTL) to 8be777a (flow); the
floorplan script's change in 8be777a, which drops the rules outline, gave the
same placed DEF byte for byte (SHA-256 bde3cee6...).

Synthesis and placement
-----------------------

Synthesis gave 36,208 cells with 7,327 flip-flops, 778 cells and 99 flip-flops
fewer than the derivative of release 3.0 with the mask (run 25). The floorplan
script derived the outline from the pad ring::

    floorplan: cell area 638304 um2, scan growth 106353 um2, macro area 900614 um2
    floorplan: pad_ring      rule gives S =   1879.6 um
    floorplan: utilization   rule gives S =   1798.2 um
    floorplan: macro_columns rule gives S =   1761.6 um
    floorplan: pad outline, S = 1874.88 um, starting utilization 48.8%
    floorplan: die 2560.00 um square, core (342.72 343.98) to (2217.60 2218.86)

Placed at the slow corner before the clock tree, ``core_clk`` had 0.601 ns of
slack, with scan flops, clock gates, 5% derates and 250 ps of uncertainty. The
floorplan check passed (keep-out, pad sides, R90 and R270 columns, layers).

Routing
-------

The first global route ended without overflow after two extra iterations (238,
65 and 4 tracks on the way), and the repair and antenna routes reported none.
Detailed routing ended with 0 violations and 0 antenna violations. The
router's own timing after extraction was +0.164 ns on ``core_clk`` and
+0.201 ns of hold at the slow corner.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29, closed chip
     - Run 27, derivative with the mask
   * - Setup, ``func``, slow
     - +0.814 ns
     - +0.778 ns
   * - Hold, fast and slow
     - +0.086, +0.202 ns
     - +0.078, +0.249 ns
   * - Synthesized and placed cells
     - 36,186 and 43,391
     - 36,963 and 44,067
   * - Starting utilization (sign-off's figure)
     - 48.7%
     - 49.1%
   * - Clock skew, slew
     - 0.621 ns, 54 ps
     - not recorded

``slack``, ``electrical`` and ``clocks`` passed, and so did ``size``,
``structure``, ``placement``, ``antenna``, ``grid``, ``crossings``, ``equiv``,
``macros``, ``parasitics``, ``corners``, ``constrained``, ``sdc``,
``exceptions``, ``routing``, ``rtl``, ``drc`` and ``lvs``. ``goals`` failed only
on ``bench_cycles_per_cell``, which needs the bench run that these ``--only``
runs left out while the bench moved to six sweeps; the die goals passed at
2,560 um and the core goals at 1,874.88 um. The bench, coverage, mutants, gate
simulation, power and IR checks were not run here.
