Run 21: release 1.2 rebuilt and released on a new machine
=========================================================

Run 20's release run at 1 GHz was cut off when its machine was shut down,
before it gave a verdict, and the machine that replaced it had none of run
19's build. A new clean checkout of commit 770c154 (release 1.2) therefore
ran ``make signoff`` (4 threads, the pinned count) and then ``signoff run
signoff/LEVEL.toml --release`` at 1 GHz and at 900 MHz, one after the other,
on that build. The tree stayed clean throughout.

``make signoff``
----------------

Synthesis to GDS, the whole sign-off run of each level on the one layout,
and then the project's own checks, in 62 minutes 45 seconds (synthesis and
layout took five minutes of it on this machine):

.. code-block:: text

   SIGNOFF PASS jimma_scl: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS jimma_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

The lock check did not apply at 900 MHz in this run, since the checkout had
no copy of the locked files beside it until the 900 MHz run had started; it
passed at 1 GHz and in both release runs below. The rebuilt check found the
committed views (LEF abstract, Liberty models, pin table) equal to the ones
built from this checkout, and the record check found all 20 main figures of
each level equal to run 19's in ``runs/signoff.csv``: the layout is run
19's, bit for bit in the views. The faults check caught all ten project
faults at each level. The own checks that followed passed: the Vt count and
the floorplan and scan targets (26 of 26), scan shift through all 30 chains
of the final netlist (14,885 flops, longest chain 499) and the four-state
reset check.

One figure moved: the RTL check rested 176 of 46,333 compare points on
20,000 random cycles at each level, against 174 in run 19; the other
46,157 were proven. The equivalence check proves every netlist equal to the
RTL at both levels.

Release runs
------------

``signoff run signoff/jimma_scl_1ghz.toml --release`` and then ``signoff
run signoff/jimma_scl.toml --release`` ran on that build, in 26 minutes 11
seconds and 34 minutes 11 seconds. Each report.json gives the verdict PASS
with release true and no check left out. Excerpts of the two logs:

.. code-block:: text

   signoff 1.6d: jimma_scl_1ghz (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  sdc          21 of 21 items passed, 573 s
   PASS  rtl          7 of 7 items passed, 1070 s
   PASS  gatesim      24 of 24 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  power        4 of 4 items passed, 1276 s
   PASS  ir           2 of 2 items passed, 1403 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 152 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_source_samples_per_cycle=0.8968 bench_cycles=8.6947e+05
            synth_cells=52034 die_area_um2=51036 cell_area_um2=9503.8
            wire_length_um=4.5133e+05 power_mw=84.702 period_ns=1
            setup_slack_ns=0.062278 hold_slack_ns=0.01405
   SIGNOFF PASS jimma_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

   signoff 1.6d: jimma_scl (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 489 s
   PASS  sdc          21 of 21 items passed, 646 s
   PASS  rtl          7 of 7 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 1352 s
   PASS  gatesim      24 of 24 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  power        4 of 4 items passed, 1690 s
   PASS  ir           2 of 2 items passed, 1838 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 196 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_source_samples_per_cycle=0.9797 bench_cycles=7.9607e+05
            synth_cells=52034 die_area_um2=51036 cell_area_um2=9503.8
            wire_length_um=4.5133e+05 power_mw=76.658 period_ns=1.111
            setup_slack_ns=0.17328 hold_slack_ns=0.01405
   SIGNOFF PASS jimma_scl: 31 passed; not applicable: frozen, antenna, levels

The figures are run 19's: setup at SS +62.3 ps at 1 GHz and +173.3 ps at
900 MHz, +319.1 ps in shift; hold +14.1 ps at FF and +46.6 ps at SS; power
on the workload at TT 84.70 and 76.66 mW, within the goals of 88.5 and
79.6 mW; static IR drop 0.82% and 0.74%; throughput 0.8968 and 0.9797
samples per cycle on the bench; coverage 98.9% of lines and 97.8% of
branches, 90% of all and 95% of control mutants caught at each level.

Hand-off set
------------

``make handoff`` then built the hand-off set from the same checkout in 37 s,
with its model check: every Liberty model agreed with the flat layout within
the check's bounds, and the check's tables (577 lines) equal those in the
integration notes, which were made on run 19's layout.

Still open
----------

The count of hold buffers (1,909 against release 1.1's 1,759) is unchanged,
since the layout is; it stays in ``signoff/pending``.
