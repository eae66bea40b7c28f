Run 14: whole sign-off of the first layout with the units placed by plan
=========================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 254bb07 (run 13's variant G: unit areas, the ECO stage,
the trimmed macro lead). It rebuilt everything from synthesis to GDS, and the
rebuilt check found the seven committed views equal to the ones it built, so
the flow gave run 13's layout again. 52 minutes 53 seconds.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        42 of 42 items passed, 358 s
   PASS  faults       9 of 9 items passed, 195 s
   PASS  power        4 of 4 items passed, 2352 s
   PASS  ir           2 of 2 items passed, 2511 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jimma_scl: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks after it passed (floorplan and scan targets, with
the abstract rule; scan shift through all 30 chains; four-state reset).

.. list-table:: Figures of the report
   :header-rows: 1

   * - Figure
     - Run 14
     - Release 1.0 (run 11)
   * - Setup at SS, func / shift (ps)
     - +71.7 / +283.7
     - +69.0 / +278.4
   * - Hold at FF / SS (ps)
     - +14.0 / +46.2
     - +10.6 / +34.9
   * - Power on the workload at TT (mW)
     - 75.85
     - 76.38
   * - Routed wire (um)
     - 454,632
     - 476,656
   * - Placed cells, cell area (um2)
     - 56,795, 9,326.5
     - 57,705, 9,373.6

This layout was not released. Its timing models disagreed with the layout
on src_valid's setup by 13 ps (run 13), which the output buffers of commit
f322f94 cured; run 15 signs off that flow. The runs/signoff.csv that this run
wrote was not kept.
