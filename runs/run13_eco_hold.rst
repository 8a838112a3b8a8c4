Run 13: ECO with the scan inputs padded for hold
================================================

Run 11 left the fast-corner hold of the ECO at +0.012 ns, on the frozen scan
link from ``pending_taper[4]`` to ``shadow_taper[29]``. The ECO's clock branch
hangs on a net that also clocks such frozen flops, so their capture clocks
arrive a little later, and the hold step padded only the ends of the change.
In the router's own timing of run 11's layout, 11 frozen scan inputs had under
0.05 ns of hold at the fast corner, and no end had at the slow corner. Commit
924a839 has the hold step pad every scan input under 0.05 ns as well, with a
delay cell each. Scan inputs carry no function, and shift runs at 25 MHz.

``make eco-signoff-run THREADS=8`` at commit 924a839 rebuilt the ECO and gave
SIGNOFF PASS with 30 checks passed (``runs/excerpts/signoff_eco_924a839.txt``)::

    PASS  slack        42 of 42 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  frozen       6 of 6 items passed, 498 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS puccoon_dic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make eco-latency eco-scan-check eco-xprop`` and ``make em
SIGNOFF_OUT=build/signoff/puccoon_dic_eco EM_DIR=build/eco/final`` passed after
it (all 34 chains with 9,347 flops; worst supply segment 0.355 of its limit).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (8b6c711)
     - Run 13 (924a839)
   * - Setup, func slow / shift slow
     - +0.948 / +0.862 ns
     - +0.948 / +0.862 ns
   * - Hold, fast / slow
     - +0.012 / +0.023 ns
     - +0.046 / +0.169 ns
   * - Cells added, removed
     - 745, 36 (1.51%)
     - 756, 36 (1.53%)
   * - Utilization, static drop, power
     - 50.6%, 0.88%, 127.5 mW
     - 50.6%, 0.88%, 127.5 mW
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

The mutant draw follows the path of the sources. In this run the bin-0 rounding
constant of the nulling stage survived as well, as it does in CI's draw; it is
one of the survivors listed in ``doc/verification.rst``.

The kit's antenna deck in the stricter form of the ``closing`` notes found no
marker in the GDS of runs 11 and 12, nor in this run's (run outside the project's
targets, 47 minutes each).
