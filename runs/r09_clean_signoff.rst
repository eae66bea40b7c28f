Run 9: make signoff from a clean checkout
=========================================

A fresh clone of commit c763662 (the tree of run 8's flow and configuration)
ran `make signoff` with an empty build folder: synthesis, every layout stage
to GDS and the hand-off views, the whole sign-off run, then the project's own
checks. It took 45 minutes.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jimma_scl: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The final DEF and netlist came out identical to those of run 8, and the
figures matched the recorded ones (runs/signoff.csv), so the record check
passed this time. check_vt.py, check_floorplan.py (23 of 23), the scan shift
through all 30 chains (SCAN PASS) and the four-state reset check passed
after it.
