Run 8: third whole sign-off run, SIGNOFF PASS
=============================================

The third whole sign-off run ran on the same layout as run 6 (the flow of
commit 6e8b346, rebuilt with `make final`), with the configuration of commit
b2fa1b4, which lists the horizontal filter's carry rows as re-encoded. It took
49 minutes and gave the verdict:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1766 s
         note: not a full proof: 168 of 45370 compare points rest on 20000
         random cycles (u_stage1.u_vfilter.product_high[1][9], ...)
   PASS  power        4 of 4 items passed, 2775 s
   PASS  ir           2 of 2 items passed, 2937 s
   SIGNOFF PASS jimma_scl: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every figure equals run 6's: setup +60.8 ps at SS, hold +7.5 ps at FF,
76.0 mW, 0.74% IR drop, no DRC or router violation. The 168 compare points
that rest on random cycles are the vertical filter's split products, which
the equivalence checker proves with the rest of the netlist.

The project's own checks passed on this layout: check_vt.py (no SLVT, RVT
87.3%), check_floorplan.py (23 of 23), the scan shift through all 30 chains
of the final netlist, and the four-state reset check. Commit 5e2c5a1 added
flow/check_placed.tcl and the CI step count after this run; it adds checks
to the placement stage and changes no cell or wire.
