Run 08: whole sign-off with the own metal fill
==============================================

``signoff run signoff/puccoon_dic.toml -j 10 --record`` on the layout of commit
36e4b01, which replaces the kit's metal fill by ``flow/fill_metal.py`` and
carries the 3.6 um TopMetal1 straps of commit cf667da. 28 checks passed, and
the run took 31 minutes. The only failure was the pending list itself: no
density window failed any more, so the five rows had to go::

    FAIL  drc          3 of 8 items passed, 1733 s
            fail pending/rule/M1Fil.h: nothing fails under the pending row puccoon_dic:drc:rule/M1Fil.h: remove the row
            ...
    PASS  lvs          23 of 23 items passed, 1855 s
    SIGNOFF FAIL puccoon_dic (not signed off): 28 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (a3f27c3)
     - Run 08 (36e4b01)
   * - Setup, func slow / shift slow
     - +1.011 / +0.715 ns
     - +1.026 / +0.654 ns
   * - Hold, fast / slow
     - +0.044 / +0.227 ns
     - +0.046 / +0.222 ns
   * - Static drop, VDD
     - 3.03%
     - 2.74%
   * - DRC markers
     - 36 density windows
     - 0
   * - Metal fill time
     - 7 to 10 min (kit's fill)
     - 67 s
   * - Placed cells, utilization
     - 50,921, 50.2%
     - 50,988, 50.2%
   * - Power of the workload
     - 126.3 mW
     - 126.5 mW

The worst shift path starts at a falling-edge register of the bank read data
that ends a chain and reaches ``smp_out_q[7]`` through the scan-out multiplexer
and the 30 mA pad into 10 pF (4.45 ns in the pad at the slow corner).

The electromigration check then read this run's currents and failed: two
segments of a VDD Metal1 rail at y = 1,946.7 um, between the west ring and the
first TopMetal1 strap, carried 0.44 mA in 0.44 um, 1.001 times the limit. A
TopMetal2 feed from the west VDD pad lands on the ring there, and the rail
carried part of that current into the grid. Commit c4bcbb5 adds horizontal
TopMetal2 straps (5 um at 100.8 um) that end on the east and west ring. With
``--only power,ir`` on that layout the drop fell to 0.84% (VDD) and 0.56%
(VSS), and the worst Metal1 segment to 0.35 of its limit.

The board timing sheet was generated from this run. Its per-pin slacks agreed
with the command's own port slacks to 0.1 ps at every corner.
