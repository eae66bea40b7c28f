Run 23: release runs of release 1.3
====================================

Run 22's clean checkout was brought to commit 2c8a4f1, which adds only the
ECO levels' rows of ``runs/signoff.csv`` that run 22 recorded, and then
``signoff run signoff/jimma_scl_eco1_1ghz.toml --release`` and ``signoff run
signoff/jimma_scl_eco1.toml --release`` ran on run 22's build, one after the
other. The tree was clean.

``jimma_scl_eco1_1ghz`` took 36 minutes. Its report.json gives the verdict
PASS with release true and no check left out:

.. code-block:: text

   signoff 1.6d: jimma_scl_eco1_1ghz (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        42 of 42 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  frozen       5 of 5 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 1324 s
   PASS  rtl          7 of 7 items passed, 1615 s
   PASS  goals        20 of 20 items passed, 0 s
   PASS  faults       10 of 10 items passed, 152 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jimma_scl_eco1_1ghz: 32 passed; not applicable: antenna, levels

The record check found all 20 main figures equal to run 22's in
``runs/signoff.csv``. The run emptied run 22's report of this level, so the
1 GHz ECO column of run 22's before-and-after table is this run's.

The release run of ``jimma_scl_eco1`` started after it and was still running
when the machine was shut down; its outcome is lost, with run 22's build.
Run 24 made both release runs again from a clean checkout on the machine
that replaced it (``runs/r24_release_1_3.rst``).

After run 22, ``make eco1-handoff`` built the ECO's hand-off set in the same
checkout (1 minute 17 seconds): the merged GDS, the netlist with scan, the
SPEF of each corner, each mode's constraints as committed and as resolved,
and the model check, in which every model agrees with the flat ECO layout
within 0.84 ps. Its abstract and pin table equal release 1.2's by cmp.

