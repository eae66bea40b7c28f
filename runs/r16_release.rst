Run 16: release run of release 1.1
==================================

``signoff run signoff/jimma_scl.toml --release -j 8`` at commit ea56fed, in
the clean checkout of run 15 with its build (ea56fed differs from 019b407
only in the run records, the renewed ``runs/signoff.csv`` and the documents).
51 minutes 19 seconds.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        42 of 42 items passed, 425 s
   PASS  bench        16 of 16 items passed, 600 s
   PASS  power        4 of 4 items passed, 2508 s
   PASS  drc          3 of 3 items passed, 2562 s
   PASS  ir           2 of 2 items passed, 2699 s
   PASS  mutants      2 of 2 items passed, 2844 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 215 s
   PASS  record       20 of 20 items passed, 0 s
   figures: synth_cells=50976 die_area_um2=51036 cell_area_um2=9318.8
            wire_length_um=4.5483e+05 power_mw=75.842 setup_slack_ns=0.074264
            hold_slack_ns=0.01384
   SIGNOFF PASS jimma_scl: 31 passed; not applicable: frozen, antenna, levels

report.json gives the verdict PASS with release true and no check left out.
Every figure equals run 15's, and the record check compared all 20 figures of
``runs/signoff.csv``, which run 15 wrote. Commit ea56fed is release 1.1.
