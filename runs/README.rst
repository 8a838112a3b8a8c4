Runs
====

Each row is a run that decided something. Slack is the worst setup slack of
``core_clk`` at the slow corner in ``func`` unless the record says otherwise.
Runs 01 to 04 stop before the clock tree, so hold, overflow and DRC do not
apply to them. Run 05's figures are the router's own, before sign-off's
extraction.

Overflow is the global route's overflow in tracks over the adjusted capacity as
detailed routing starts, after the repair and antenna steps, for the closed
chip where a run built both (the ECO's own route of its changed nets is not in
it). For runs 10 to 24, which recorded only that no gcell edge was short of
tracks, the closed chip was rebuilt to global routing at the run's commit with
eight threads (runs 09 to 16 at 2bdc1c5, and 4e02797, 7823f40, 60d7e85 and
8ab94f7); 2bdc1c5 gave run 09's recorded 11 tracks again.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 10 8 10 8 18

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01 <run01_synth_sweeps.rst>`_
     - cb8eb16, 2292970
     - synthesis at 6, 7, 8 sweeps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,084,904 then 768,584 (8 sweeps)
   * - `02 <run02_place_first.rst>`_
     - cb8eb16
     - placement
     - +0.737 (maximum delay -3.699)
     - -3.699
     - not run
     - not run
     - not run
     - 1,084,904
   * - `03 <run03_place_test_inputs.rst>`_
     - cb8eb16
     - placement, failed
     - -1.111 (recovery -1.801)
     - -230.375
     - not run
     - not run
     - not run
     - 1,084,904
   * - `04 <run04_place_shared.rst>`_
     - 2292970
     - placement with stitched chains
     - +0.735
     - 0.000
     - not run
     - not run
     - not run
     - 768,809
   * - `05 <run05_route_grid.rst>`_
     - 51a5254, e6b7d5b
     - detailed route
     - +0.711
     - 0.000
     - +0.079 (fast)
     - 47,830 tracks, then 1
     - 0 (router)
     - 768,809
   * - `06 <run06_signoff_first.rst>`_
     - e6b7d5b
     - whole sign-off, stopped in DRC
     - see record
     - 0.000
     - passed
     - 1 track
     - not reached
     - 768,809
   * - `07 <run07_signoff_whole.rst>`_
     - a3f27c3
     - whole sign-off
     - +0.715 (shift, slow)
     - 0.000
     - +0.044 (fast)
     - 1 track
     - 36 (density)
     - 986,261
   * - `08 <run08_signoff_fill.rst>`_
     - 36e4b01
     - whole sign-off
     - +0.654 (shift, slow)
     - 0.000
     - +0.046 (fast)
     - 5 tracks over the adjusted capacity, none short
     - 0
     - 986,854
   * - `09 <run09_make_signoff.rst>`_
     - 5d5fa3c
     - ``make signoff``, SIGNOFF PASS
     - +0.864 (shift, slow)
     - 0.000
     - +0.046 (fast)
     - 11 tracks over the adjusted capacity, none short
     - 0
     - 986,927
   * - `10 <run10_eco_first.rst>`_
     - f827c83 and later
     - first ECO layouts, FAIL, then the clock branch
     - -0.240, -0.146, then +0.862
     - -0.269 in the first
     - +0.033 (fast), then +0.012
     - 11 closed
     - 0
     - 999,300 in the first
   * - `11 <run11_eco_signoff.rst>`_
     - 8b6c711
     - ECO, SIGNOFF PASS
     - +0.862 (shift, slow)
     - 0.000
     - +0.012 (fast)
     - 11 closed
     - 0
     - 1,000,100
   * - `12 <run12_make_signoff.rst>`_
     - 2bdc1c5
     - ``make signoff`` of both, SIGNOFF PASS twice
     - +0.864 closed, +0.862 ECO (shift, slow)
     - 0.000
     - +0.046 closed, +0.012 ECO (fast)
     - 11
     - 0
     - 986,927 closed, 1,000,100 ECO
   * - `13 <run13_eco_hold.rst>`_
     - 924a839
     - ECO with scan inputs padded, SIGNOFF PASS
     - +0.862 (shift, slow)
     - 0.000
     - +0.046 (fast)
     - 11 closed
     - 0
     - 1,000,300
   * - `14 <run14_make_signoff.rst>`_
     - 924a839
     - ``make signoff`` of both, SIGNOFF PASS twice
     - +0.864 closed, +0.862 ECO (shift, slow)
     - 0.000
     - +0.046 closed, +0.046 ECO (fast)
     - 11
     - 0
     - 986,927 closed, 1,000,300 ECO
   * - `15 <run15_release_checks.rst>`_
     - a312a89, aea31c8, 4be6a7b
     - stricter antenna deck and the kit's extra DRC rules on both GDS files
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 outside the kit's cells
     - n/a
   * - `16 <run16_release.rst>`_
     - aea31c8
     - ``make release`` of both, SIGNOFF PASS twice
     - +0.864 closed, +0.862 ECO (shift, slow)
     - 0.000
     - +0.046 closed, +0.046 ECO (fast)
     - 11
     - 0
     - 986,927 closed, 1,000,295 ECO
   * - `17 <run17_area_attempt1.rst>`_
     - 9068e76, 6184211
     - placement at the rules' outline, area attempt 1
     - -0.029 (+0.291 before)
     - -0.029
     - not run
     - not run
     - not run
     - 854,100 starting (901,913 before)
   * - `18 <run18_area_attempt2.rst>`_
     - 604c48b
     - placement at the rules' outline, area attempt 2
     - +0.458
     - 0.000
     - not run
     - not run
     - not run
     - 834,261 starting
   * - `19 <run19_area_attempt3.rst>`_
     - 768df43
     - placement at the rules' outline, area attempt 3
     - +0.160
     - 0.000
     - not run
     - not run
     - not run
     - 806,441 starting
   * - `20 <run20_signoff_freeze.rst>`_
     - 4e02797, 404a12b
     - ``make signoff`` of the freeze; closed chip FAIL on GFil.g, ECO skipped
     - +0.758 (func, slow)
     - 0.000
     - +0.077 (fast)
     - 68
     - 1 (GFil.g)
     - 886,480
   * - `21 <run21_signoff_release2_candidate.rst>`_
     - 7823f40
     - ``make signoff`` of both at the 2,677 um die, SIGNOFF PASS twice
     - +0.649 closed, +0.631 ECO (func, slow)
     - 0.000
     - +0.070 closed, +0.073 ECO (fast)
     - 63
     - 0
     - 884,057 closed, 897,106 ECO
   * - `22 <run22_signoff_antenna.rst>`_
     - 60d7e85
     - ``make signoff`` without the dead clock gate; both FAIL on one antenna net
     - +0.726 closed, +0.609 ECO (func, slow)
     - 0.000
     - +0.076 closed, +0.032 ECO (fast)
     - 65
     - 0
     - 884,415 closed, 897,355 ECO
   * - `23 <run23_signoff_release2.rst>`_
     - d91d34d
     - ``make signoff`` with the SRAM view for antenna repair, SIGNOFF PASS twice
     - +0.726 closed, +0.609 ECO (func, slow)
     - 0.000
     - +0.076 closed, +0.032 ECO (fast)
     - 65
     - 0
     - 884,415 closed, 897,355 ECO
   * - `24 <run24_release2.rst>`_
     - 8ab94f7
     - ``make release`` of release 2.0, SIGNOFF PASS twice with ``--release``
     - +0.726 closed, +0.609 ECO (func, slow)
     - 0.000
     - +0.076 closed, +0.032 ECO (fast)
     - 65
     - 0
     - 884,415 closed, 897,355 ECO
   * - `25 <run25_s6_first_layout.rst>`_
     - f7e150b
     - six-sweep derivative to GDS and ``signoff run``, FAIL on the bench's ``port`` run
     - +0.778 (func, slow)
     - 0.000
     - +0.078
     - 0
     - 0
     - 823,790
   * - `26 <run26_signoff_three.rst>`_
     - bcc153e
     - ``make signoff`` of all three, SIGNOFF PASS three times
     - +0.726 closed, +0.609 ECO, +0.778 derivative (func, slow)
     - 0.000
     - +0.076 closed, +0.032 ECO, +0.078 derivative (fast)
     - 65 closed, 0 derivative
     - 0
     - 884,415 closed, 897,355 ECO, 823,792 derivative
   * - `27 <run27_release3.rst>`_
     - 9047735
     - ``make release`` of release 3.0, SIGNOFF PASS three times with ``--release``
     - +0.726 closed, +0.609 ECO, +0.778 derivative (func, slow)
     - 0.000
     - +0.076 closed, +0.032 ECO, +0.078 derivative (fast)
     - 65 closed, 0 derivative
     - 0
     - 884,415 closed, 897,355 ECO, 823,792 derivative
   * - `28 <run28_make_signoff.rst>`_
     - 193d3dd
     - ``make signoff`` of all three with the short sweep bench, SIGNOFF PASS three times
     - +0.726 closed, +0.609 ECO, +0.778 derivative (func, slow)
     - 0.000
     - +0.076 closed, +0.032 ECO, +0.078 derivative (fast)
     - 65 closed, 0 derivative
     - 0
     - 884,415 closed, 897,355 ECO, 823,792 derivative
   * - `29 <run29_closed_first_layout.rst>`_
     - 8be777a
     - first layout of the six-sweep closed chip, sign-off checks without the bench
     - +0.814 (func, slow)
     - 0.000
     - +0.086 (fast)
     - 0
     - 0
     - 811,879
   * - `30 <run30_eco_six_sweeps.rst>`_
     - fb6a40c
     - the mask ECO on run 29's closed chip, sign-off checks in four ``--only`` runs
     - +0.814 (func, slow)
     - 0.000
     - +0.023 (fast)
     - 0
     - 0
     - 822,616
   * - `31 <run31_make_signoff.rst>`_
     - d30de94
     - ``make signoff`` of the closed chip and the ECO, SIGNOFF PASS twice
     - +0.814 closed, +0.814 ECO (func, slow)
     - 0.000
     - +0.086 closed, +0.023 ECO (fast)
     - 0
     - 0
     - 811,879 closed, 822,616 ECO
   * - `32 <run32_release4.rst>`_
     - 788d670
     - release 4.0: ``make release`` of the closed chip and the ECO, SIGNOFF PASS twice with ``--release``
     - +0.814 closed, +0.814 ECO (func, slow)
     - 0.000
     - +0.086 closed, +0.023 ECO (fast)
     - 0
     - 0
     - 811,879 closed, 822,616 ECO
   * - `33 <run33_release3_rebuild.rst>`_
     - 9047735
     - release 3.0 rebuilt on a clean clone, SIGNOFF PASS three times, the three GDS files byte for byte
     - +0.726 closed, +0.609 ECO, +0.778 derivative (func, slow)
     - 0.000
     - +0.076 closed, +0.032 ECO, +0.078 derivative (fast)
     - 65 closed, 0 derivative
     - 0
     - 884,415 closed, 897,355 ECO, 823,792 derivative
   * - `34 <run34_release1_rebuild.rst>`_
     - aea31c8
     - release 1.0 rebuilt on a clean clone, SIGNOFF PASS twice, both GDS files byte for byte
     - +0.864 closed, +0.862 ECO (shift, slow)
     - 0.000
     - +0.046 closed, +0.046 ECO (fast)
     - 11
     - 0
     - 986,927 closed, 1,000,295 ECO
   * - `35 <run35_release2_rebuild.rst>`_
     - 8ab94f7
     - release 2.0 rebuilt on a clean clone, SIGNOFF PASS twice, both GDS files byte for byte
     - +0.726 closed, +0.609 ECO (func, slow)
     - 0.000
     - +0.076 closed, +0.032 ECO (fast)
     - 65
     - 0
     - 884,415 closed, 897,355 ECO
   * - `36 <run36_make_signoff.rst>`_
     - 8ea0702
     - ``make signoff`` of the closed chip and the ECO with the first frame bench and the synthesized netlists' equivalence, SIGNOFF PASS twice
     - +0.814 closed, +0.814 ECO (func, slow)
     - 0.000
     - +0.086 closed, +0.023 ECO (fast)
     - 0
     - 0
     - 811,879 closed, 822,616 ECO
   * - `37 <run37_shift_spi_budget.rst>`_
     - 0220e96
     - ``--only slack`` on release 4.0's layout with the SPI inputs at 10 ns in shift
     - -0.882 (shift, slow, ``spi_cs_n`` to ``spi_miso``)
     - -0.882
     - n/a
     - n/a
     - n/a
     - n/a
   * - `38 <run38_soft_reset_layout.rst>`_
     - 70b5ab8
     - first layout of the soft-reset mend, timing and electrical checks on both chips
     - +0.625 closed, +0.140 ECO (func, slow)
     - 0.000
     - +0.098 closed, +0.066 ECO (fast)
     - 3
     - n/a
     - 810,170 closed
   * - `39 <run39_make_signoff.rst>`_
     - 9c33f69
     - ``make signoff``, SIGNOFF PASS closed, ECO failed ``frozen``, ``flow-sim`` failed
     - +0.625 closed, +0.140 ECO (func, slow)
     - 0.000
     - +0.098 closed, +0.066 ECO (fast)
     - 3
     - 0
     - 810,170 closed, 821,112 ECO
   * - `40 <run40_make_signoff.rst>`_
     - 8cf3fbd
     - ``make signoff`` of the closed chip and the ECO, SIGNOFF PASS twice
     - +0.625 closed, +0.140 ECO (func, slow)
     - 0.000
     - +0.098 closed, +0.066 ECO (fast)
     - 3
     - 0
     - 810,170 closed, 821,127 ECO
   * - `41 <run41_pad_ring.rst>`_
     - 5b9c148
     - ``make signoff`` with the spaced pad ring, SIGNOFF PASS closed, ECO failed ``slack`` and ``frozen``, pad ring check failed on Pad.d1R
     - +0.869 closed, -0.873 ECO (func, slow)
     - -4.117 ECO
     - +0.079 closed (fast)
     - 0
     - 0
     - 811,855 closed
   * - `42 <run42_make_signoff.rst>`_
     - 51d3062
     - ``make signoff`` with the ECO's setup repair, SIGNOFF PASS twice, pad ring check failed on Pad.d1R
     - +0.869 closed, +0.528 ECO (func, slow)
     - 0.000
     - +0.079 closed, +0.066 ECO (fast)
     - 0
     - 0
     - 811,855 closed, 823,055 ECO
   * - `43 <run43_eco_dont_touch.rst>`_
     - 38d952d
     - ``make eco-gds`` with the repairs' do-not-touch restored, ECO GDS identical to run 42's
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
