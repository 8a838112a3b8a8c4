Run 06: first whole sign-off run
================================

The first whole run of ``signoff run signoff/puccoon_dic.toml`` read the routed
layout of commit e6b7d5b (RTL of commit 2292970). It was stopped during DRC
once its other results were in, because three of its failures had clear fixes.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Failure
     - Fix
   * - crossings
     - ``reset/rst_n``: every register's reset read as the first stage of a synchronizer of ``rst_n``
     - Synthesis had folded the test-mode bypass ``test_mode ? rst_n : stage2`` into ``(stage2 & rst_n) | (test_mode & rst_n)``, which takes the pin into every reset in the functional mode. The bypass is now a kept kit multiplexer (commit a225967).
   * - electrical
     - 5 scan-input gates over their capacitance limit in shift, worst 332.2 fF against 300 fF
     - The scan-input gates are ``sg13g2_and2_2`` (commit ffc692b).
   * - slack
     - ``spi_cs_n`` to ``spi_miso`` in shift at the slow corner, -1.013 ns
     - The 40 ns shift period leaves this path 5 ns less than the functional 50 ns; the tester drives the SPI inputs 5 ns after the falling edge in shift (commit ffc692b).
   * - routing
     - ``top_layer``: 79 port nets on TopMetal2, at the bond pads
     - The ports lie on Metal5 of their bond pads (commit a3f27c3).

Passed in that run: lock, design, size, structure, placement, bench, grid,
antenna, macros, equiv, coverage, parasitics, corners, constrained,
exceptions, clocks, sdc, gatesim, mutants, power, rtl and ir. After the fixes,
``--only crossings,electrical,slack,rtl,equiv,structure`` passed on the new
layout, and ``--only routing`` passed with the ports on Metal5.
