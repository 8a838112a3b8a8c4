Run 12: make signoff of the closed chip and the ECO from a clean clone
======================================================================

``make signoff THREADS=8`` on a fresh clone of commit 2bdc1c5 rebuilt the closed
chip from the RTL to the GDS and its views, ran ``signoff run
signoff/puccoon_dic.toml -j 8 --record`` and its own checks, then built the ECO
on the closed database (patched sources, resynthesis, cell edit, route, hold
padding, fill, GDS, views), ran ``signoff run signoff/puccoon_dic_eco.toml -j 8
--record`` and the ECO's own checks. It took 91 minutes
(``runs/make_signoff.csv``). The excerpt is
``runs/excerpts/make_signoff_2bdc1c5.txt``::

    SIGNOFF PASS puccoon_dic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS puccoon_dic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS, ECO SIGNOFF PASS, in 91 min, own checks failed: none

Every figure that the record check keeps came out equal to run 09 for the closed
chip and to run 11 for the ECO, so ``runs/signoff.csv`` did not change. The own
checks were, for the closed chip, latency, floorplan, placed constraints,
output paths, scan shift and four-state check on the final netlist, four-state
check on the RTL, electromigration (worst 0.350 of the limit) and board timing;
for the ECO, scan shift through its chain map, four-state check on its netlist,
electromigration (worst 0.355, the same VDD Metal1 rail) and board timing, which
wrote ``doc/board_timing.rst``. Against the closed chip, the ECO's board figures
differ only in the MISO delay from its register (8.53 against 8.38 ns at the
slow corner, with 11.47 ns to spare).

The commits after 2bdc1c5 add the latency check and the four-state check of the
patched RTL to the ECO's own checks (both pass), change only the form of the ECO
scripts (a rerun gave the same DEF), and add documents. The lock check reads as
not applicable in a clone outside the project's folder.
