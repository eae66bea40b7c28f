Run 15: whole sign-off of release 1.1
=====================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a clean
checkout of commit 019b407 (the flow of f322f94: unit areas, the ECO stage,
the trimmed macro lead, the output buffers). It rebuilt everything from
synthesis to GDS in 46 minutes 49 seconds. The rebuilt check found the seven
committed views equal to the ones it built, so the layout is run 13's
variant I again.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 368 s
   PASS  clocks       16 of 16 items passed, 880 s
   PASS  routing      6 of 6 items passed, 1243 s
   PASS  rtl          7 of 7 items passed, 1423 s
           note: not a full proof: 166 of 45370 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1735 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  power        4 of 4 items passed, 1998 s
   PASS  ir           2 of 2 items passed, 2165 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 219 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=50976 die_area_um2=51036 cell_area_um2=9318.8
            wire_length_um=4.5483e+05 power_mw=75.842 setup_slack_ns=0.074264
            hold_slack_ns=0.01384
   SIGNOFF PASS jimma_scl: 30 passed; not applicable: frozen, antenna, levels, record

The project's own checks after it passed: check_vt (0 SLVT; RVT 94.5% after
synthesis, 86.3% placed, 85.3% final), the floorplan and scan targets with the
abstract rule (26 passed, 0 failed), scan shift through all 30 chains (SCAN
PASS) and the four-state reset check (both resets and each alone). The
runs/signoff.csv that it wrote is committed.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are run 11's (commit 871b06c, the layout of run 10);
release 1.1's are this run's. Timing is sign-off's, with 5% OCV and the
uncertainty, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Routed wire length (um)
     - 476,656
     - 454,832 (-4.6%)
   * - Power on the workload at TT (mW)
     - 76.38
     - 75.84
   * - of it switching / clock / registers (mW)
     - 6.33 / 6.67 / 12.69
     - 6.17 / 6.17 / 12.71
   * - clk latency, mean arrival at the registers at SS (ps)
     - 372.5
     - 356.2
   * - clk skew at SS (ps)
     - 18.8
     - 19.0
   * - Hold buffers
     - 721
     - 1,759
   * - Placed cells; cell area (um2)
     - 57,705; 9,373.6
     - 56,746; 9,318.8
   * - Setup WNS at SS, func / shift (ps); TNS
     - +69.0 / +278.4; 0
     - +74.3 / +328.5; 0
   * - Setup WNS at FF, func / shift (ps); TNS
     - +310.6 / +608.3; 0
     - +308.5 / +639.2; 0
   * - Hold WNS at FF, func / shift (ps); TNS
     - +10.6 / +10.6; 0
     - +13.8 / +13.8; 0
   * - Hold WNS at SS, func / shift (ps); TNS
     - +34.9 / +34.9; 0
     - +47.0 / +47.0; 0
   * - Gcell edges over the 0.25-cut capacity, route stage after repair
     - 73 (76 tracks), all over stage 1's macro 0
     - 0
   * - DRC and router violations
     - 0
     - 0
   * - Static IR drop, VDD (TT)
     - 0.74%
     - 0.74%
   * - Cells inside their unit's 1.1 area: ingress, stage 1, stage 2,
       stage 3, rate matcher
     - 2.5%, 39.4%, 30.8%, 28.7%, 45.1%
     - 99.2%, 99.7%, 99.6%, 99.8%, 99.8%
   * - Timing models against the layout (largest difference)
     - 0.84 ps, functional mode only
     - 0.84 ps, functional and shift modes

Release 1.0's share inside the areas is its final DEF counted with the 1.1
areas by ``scripts/layout_maps.py``; the 1.1 figures are the units picture's.

Every target of the job is met but one. Setup at FF in the functional mode is
2.1 ps under release 1.0's: its worst paths are the ready network's port
paths from rendN_ready, whose slack at FF is set by the 500 ps input budget
against the capture flops' clock, up to 11.5 ps before the mean arrival
that the budget counts from. A repair
margin acts on every corner at once, and aiming these paths higher in the ECO
cost slack at SS (run 13, variant J). Setup at SS, where the block's period
is set, rose by 5.3 ps.

Hold buffers more than doubled: 421 at the tree, 570 on the global routes
and 766 in the ECO on the extracted wires, which the units placed by
plan needed to keep hold at FF over release 1.0's. They cost no power that
the totals show; the power fell by 0.53 mW with the shorter wires.
