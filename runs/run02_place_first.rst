Run 02: first placement
=======================

The first placement of the whole chip on the derived floorplan, with scan flops
and clock gates and unstitched chains (RTL of commit cb8eb16, flow of commit
0972048, slow corner, ideal clocks, 5% derates, 250 ps setup uncertainty).

The utilization rule set the core side: 2,237.8 um against 1,885 um from the pad
ring and 1,986.2 um from the macro columns. The die was 2,919 um square and
placed utilization 52.1% of the core less the keep-out.

Every clock met its period. One maximum-delay path failed::

    group              wns_ns     tns_ns  failing
    core_clk            0.737      0.000        0
    smp_clk             0.738      0.000        0
    path_delay         -3.699     -3.699        1

The failing path ran from ``spi_cs_n`` to the first stage of the chip-select
synchronizer in the register file. Its input delay of 10 ns after the falling
edge of ``spi_sck`` counted into the 8 ns bound between the SPI and core clocks,
so the bound could never be met. The fix gives the chip select's crossing its
own bound from the pin, 18 ns, which covers the input delay and leaves 8 ns for
the wire, with the reason written beside it.
