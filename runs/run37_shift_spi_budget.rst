Run 37: shift-mode SPI inputs at the functional budget
======================================================

The shift constraints timed ``spi_mosi`` and ``spi_cs_n`` as changing at most
5 ns after the falling edge of ``spi_sck``, a budget lowered after run 06's
miss, while their functional budget and every document give 10 ns. This run
put both back to 10 ns in ``constraints/shift.sdc`` and in the shift ports of
``signoff/puccoon_dic.common.toml``, in a clean clone of commit 0220e96, built
the closed chip with ``make gds THREADS=6`` (the layout of release 4.0) and ran
``signoff run signoff/puccoon_dic.toml -j 4 --only slack``. The excerpt is
``runs/excerpts/shift_spi_10ns_0220e96.txt``::

    FAIL  slack        41 of 42 items passed, 190 s
            fail output_setup/shift/slow_1p08V_125C: -0.88174 ns (at least 0), spi_cs_n to spi_miso; 1 of 36 endpoints miss, by 0.8817 ns in all

Only the chip select's path to MISO missed, in shift at the slow corner. It
runs through the input pad (0.79 ns), three gates (0.28 ns) and the 30 mA
output pad into 10 pF (4.31 ns), 5.63 ns in all, against the 4.75 ns that a
change at 10 ns after the falling edge leaves before the output's 5 ns budget
at the next rising edge of the 40 ns shift clock. The pads alone take 5.1 ns,
so no change of the logic meets it.

``spi_miso`` is no scan output: every chain ends on ``smp_out_*``, and a tester
does not strobe MISO while the chains shift. The fix keeps the 10 ns budget and
gives that one path, in shift alone, no setup check
(``set_false_path -setup -from spi_cs_n -to spi_miso`` with its reason beside
it). The hold check stays, and MISO stays timed from its register. The
interface's Test mode section now gives the SPI timing that the shift
constraints assume. Run 38 ran the checks with the exception.

.. list-table::
   :header-rows: 1

   * - Shift, slow corner
     - Budget 5 ns (release 4.0)
     - Budget 10 ns
     - Budget 10 ns, with the exception (run 38)
   * - ``spi_cs_n`` to ``spi_miso`` setup
     - met
     - -0.882 ns
     - not checked
   * - Worst setup in shift
     - +2.659 ns
     - -0.882 ns
     - met (slack check passed)
