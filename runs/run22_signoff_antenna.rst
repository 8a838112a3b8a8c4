Run 22: sign-off without the taper's dead clock gate
====================================================

``make signoff THREADS=8 ANTENNA_THREADS=3`` on a clean clone of commit
60d7e85: the RTL of run 21 less the taper's first clock gate, which drove
nothing, and the ECO's [frozen] exceptions taken again from ``make eco-cells``
at 8 threads (26 cells and the eight bank valid flops). The run was stopped
after both sign-off runs and the own checks, while the stricter antenna deck
was still running::

    SIGNOFF FAIL puccoon_dic (not signed off): 27 passed; failed: antenna
    SIGNOFF FAIL puccoon_dic_eco (not signed off): 28 passed; failed: antenna
    fail nets: 1 nets break an antenna rule: net4925 on Metal3 at
      u_core.u_bank.g_bank[4].u_sram.u_macro/A_ADDR[2] (ratio 225.05, at most 200.00)

The board timing sheet now ran for both chips: ``every target met at every
corner``. Every other own check that ran passed.

Cause
-----

The net drives ``A_ADDR[2]`` of two SRAMs. Near one of them, 165 um of its
route run on Metal2 and join the pin on Metal2. The kit's view of the SRAM gives
three address pins (``A_ADDR[2]``, ``[3]`` and ``[8]``) their gate area on
Metal3 alone; the router's antenna check honours that layer and counts none of
the Metal2 below it (cumulative ratio 65.81 on Metal3), while the sign-off
command's check counts every pin's gate area from Metal1 up (168.65 on Metal2,
225.05 on Metal3). The router therefore repaired nothing on this net. Run 21's
routes happened to keep these pins under the limit.

Fix
---

Commit d91d34d: make writes a copy of the SRAM's view whose gate areas carry no
layer, and every layout stage reads it, so that the router's repair judges
these pins as the sign-off command does. Placement and the clock tree are
unchanged by it. On the same RTL, the router then found 154 violations after
detailed routing instead of 153, repaired them all, and
``signoff run --only antenna`` passed on the closed chip (a trial clone; its
GDS is byte for byte the one that run 23 built).

Figures of this run, for comparison with run 23: setup +0.726 ns closed and
+0.609 ns with the ECO (func, slow); hold +0.076 and +0.032 ns (fast); 39,970
synthesized cells closed, 40,713 with the ECO; 124.0 and 125.1 mW.
