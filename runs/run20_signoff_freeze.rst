Run 20: sign-off of the release 2.0 freeze at the new outline
=============================================================

``make signoff THREADS=8 ANTENNA_THREADS=4`` on clean clones of the freeze,
with S of 1,995.84 um and a 2,677 um die. It took two runs and a layout-only
run of the ECO to find five faults that the smaller outline brought out; each
was fixed in its own commit.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Seen
     - Fix
   * - 4e02797
     - ``electrical``: 7 ``RESET_B`` pins of a tie net at 2.64 ns slew against 2.507 ns at the slow corner, after routing
     - 7e4d9b0: ``repair_design`` with 10% slew and load margins on the global routes, before timing repair (225 buffers)
   * - 4e02797
     - ``grid``: 148 pins and shapes of VSS cut off, all in the row under the keep-out east of the macro columns, whose top rail the grid builder left out
     - e9ec73e: the grid script draws that rail to the ring; 7c53007: the keep-out's blockages start a rail width above it
   * - 7c53007
     - The ECO stopped: a bank valid flop ended its scan chain
     - 404a12b: the chain's scan-out multiplexer takes the flop before it (three flops ended chains)
   * - 404a12b
     - ``drc``: global GatPoly density 14.50% against 15% (GFil.g); Activ 35.10% against 35%
     - 85ad269: denser Activ and GatPoly fill, 15.85% and 36.22% on the same layout
   * - 404a12b
     - ``make signoff`` stopped after the closed chip's failing run, so the ECO never ran
     - 2f1fb1b: each run's pipeline no longer ends the recipe
   * - 2682510
     - CI: the equivalence check of the placed netlist found no register relation, through the 20-entry FIFO's read multiplexer, whose words past 20 the RTL left undefined
     - 52eb295: those addresses read the last word; its compare overflowed for a power-of-two depth, so the 8-entry input FIFO read its last word always and CI's bench failed every run; e81215a compares in one bit more; 7823f40: the ECO's exceptions follow the new netlist

The second run (404a12b) passed 27 checks of the closed chip and failed only
``drc`` on GFil.g::

    FAIL  drc          3 of 4 items passed, 1186 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1338.50, 1338.50) in puccoon_dic
    PASS  lvs          24 of 24 items passed, 1693 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF FAIL puccoon_dic (not signed off): 27 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - Figure (closed chip)
     - Release 1.0 (run 16)
     - Run 20 (404a12b)
   * - Die, core
     - 2,767 um, 2,086.56 um
     - 2,677 um, 1,995.84 um
   * - Synthesized cells, flip-flops
     - 41,829, 9,226
     - 40,084, 7,779
   * - Placed cells, cell area
     - 50,989, 0.987 mm^2
     - 48,931, 0.886 mm^2
   * - Starting and final utilization (core less the keep-out)
     - 50.3%, 52.3%
     - 52.5%, 54.6%
   * - Setup, func slow / shift slow
     - +1.003 / +0.864 ns
     - +0.758 / +2.910 ns
   * - Hold, fast
     - +0.046 ns
     - +0.077 ns
   * - Static drop
     - 0.84%
     - 0.91%
   * - Power of the workload
     - 126.5 mW
     - 123.2 mW
   * - Coverage, mutants
     - 100%, 29 of 30 and 18 of 20
     - 100%, 29 of 30 and 18 of 20

``make eco-signoff-run`` in the same clone then passed 28 checks of the ECO
and failed only GFil.g as well, with the ECO's own global route reporting 261
congestion markers that detailed routing cleared (``routing`` passed). The
extra-rule runs of the kit were started on this GDS and stopped when the fill
changed. Run 21 repeats the whole sign-off on the final commit.
