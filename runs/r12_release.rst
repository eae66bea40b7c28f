Run 12: release run of release 1.0
==================================

The clean checkout of run 11 was moved to commit f416166, which differs from
871b06c only in the run records, ``runs/signoff.csv`` and the documents, and
``signoff run signoff/jimma_scl.toml --release`` ran on its build. It took
47 minutes, and nothing was pending.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       7 of 7 items passed, 144 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_source_samples_per_cycle=0.9797 synth_cells=50976
            die_area_um2=51036 cell_area_um2=9373.6 power_mw=76.375
            setup_slack_ns=0.069021 hold_slack_ns=0.010568
   SIGNOFF PASS jimma_scl: 31 passed; not applicable: frozen, antenna, levels

report.json gives the verdict PASS with release true and no check left out.
Every figure equals run 11's, so runs/signoff.csv, which run 11 wrote, holds
this run's figures too, and the record check compared all 20 of them. Commit
f416166 is release 1.0.
