Run 38: first layout of the soft-reset mend
===========================================

Commit 70b5ab8 changed the FIFO reset hand-shake (a side keeps its pointer until
the peer has closed its port) and added the drop toggle of the input side. In a
clean clone of that commit, ``make gds THREADS=8`` and ``make eco-src eco-synth
eco-gds THREADS=8`` rebuilt the closed chip and the ECO from the RTL, with the
shift constraints of run 37's fix copied into the working tree. Each stage ran
to the end without a stop. ``signoff run CONFIG -j 4 --only
slack,electrical,sdc,constrained,exceptions,crossings`` then passed on both::

    PASS  crossings    15 of 15 items passed, 36 s
    PASS  electrical   19 of 19 items passed, 193 s
    PASS  slack        42 of 42 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 321 s
    PASS  constrained  19 of 19 items passed, 321 s
    PASS  sdc          22 of 22 items passed, 321 s
    figures: period_ns=8.695 setup_slack_ns=0.625 hold_slack_ns=0.098495 ...

The crossing check passed with the new toggle listed as a synchronizer
crossing in ``signoff/puccoon_dic.common.toml``.

.. list-table::
   :header-rows: 1

   * - Worst slack, slow corner
     - Release 4.0 (run 32)
     - Run 38
   * - Closed chip, ``func`` setup
     - +0.814 ns
     - +0.625 ns, ``u_nuller.bins_valid_17`` to ``u_nuller.rotated_new[2][17]``
   * - ECO, ``func`` setup
     - +0.814 ns
     - +0.140 ns, ``u_regfile.count_masked[1]`` to ``count_masked[6]``
   * - Closed chip, ``shift`` setup
     - +2.659 ns
     - +3.059 ns
   * - Hold, both corners
     - +0.086 closed, +0.023 ECO
     - +0.098 closed, +0.066 ECO

The ECO's worst path is the masked count's own incrementer, whose cells the ECO
places at the mean of the pins they join; in this layout the register file's
outputs that it taps lie further apart. It meets the clock, and no change was
made for it. The full sign-off of both chips is run 39.
