Run 24: release runs of release 1.3 from a clean checkout
==========================================================

Run 23's release run of ``jimma_scl_eco1`` was still running when its
machine was shut down, so its outcome is lost, and run 22's build went with
the machine. Run 24 repeats the release on the replacement machine from a
fresh clone of commit 3b0333e. That commit differs from the release commit
2c8a4f1 only in records and documents (the README, ``doc/release.rst``,
``doc/integration.rst``, ``doc/specification.rst``, ``runs/``,
``eco/eco1/before_after.py``, which only prints run 22's table, and
``tools/eco1_equivalence_run22.txt``); the RTL patch, the ECO stage, the
constraints, the configurations and the record rows are the release's.
The tree stayed clean through every step below. The sign-off lock lay
beside the checkout, as in the project's own folder.

Build
-----

``make THREADS=4`` with the prerequisites of ``make signoff`` as targets
(release 1.2's netlist and final database, the patched copy, the copy's
synthesis, the ECO database, ``views`` and ``eco1-views``) took 5 minutes
14 seconds (4.9 GB at most). It built release 1.2's database from
synthesis to GDS, applied the patches to the copy and wrote its cases,
synthesized the copy and ran the ECO stage and release 1.2's final stage on
the ECO database.

Release runs
------------

``signoff run signoff/jimma_scl_eco1.toml --release`` and then ``signoff run
signoff/jimma_scl_eco1_1ghz.toml --release``, one after the other, beside
nothing but CI's first minutes. A first start of the 900 MHz run found no
lock beside the checkout (the lock check read "nothing was compared"), and
was stopped after 20 seconds and started again with the lock in place; that
start gave no verdict.

.. code-block:: text

   signoff 1.6d: jimma_scl_eco1 (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  macros       7 of 7 items passed, 67 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 152 s
   PASS  crossings    7 of 7 items passed, 154 s
   PASS  slack        42 of 42 items passed, 166 s
   PASS  corners      11 of 11 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  frozen       5 of 5 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 325 s
   PASS  exceptions   3 of 3 items passed, 347 s
   PASS  clocks       16 of 16 items passed, 347 s
   PASS  constrained  19 of 19 items passed, 348 s
   PASS  sdc          21 of 21 items passed, 348 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 647 s
   PASS  rtl          7 of 7 items passed, 678 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  gatesim      24 of 24 items passed, 859 s
   PASS  power        4 of 4 items passed, 872 s
   PASS  ir           2 of 2 items passed, 954 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        19 of 19 items passed, 0 s
   PASS  faults       10 of 10 items passed, 107 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jimma_scl_eco1: 32 passed; not applicable: antenna, levels

   signoff 1.6d: jimma_scl_eco1_1ghz (block, asap7)
   (the same checks, each passed, and)
   PASS  goals        20 of 20 items passed, 0 s
   PASS  faults       10 of 10 items passed, 97 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jimma_scl_eco1_1ghz: 32 passed; not applicable: antenna, levels

The runs took 17 minutes 53 seconds and 19 minutes 53 seconds. Each
report.json gives the verdict PASS with release true and no check left
out. The record check found all 20 main figures of each level equal to run
22's rows in ``runs/signoff.csv``, and the figures that the record does not
hold came out as run 22's too:

.. list-table::
   :header-rows: 1

   * - Figure (run 24)
     - ``jimma_scl_eco1``
     - ``jimma_scl_eco1_1ghz``
   * - Setup at SS, func and shift (ps)
     - +173.2, +319.1
     - +62.2, +319.1
   * - Hold at FF and at SS, both modes (ps)
     - +14.1, +46.6
     - +14.1, +46.6
   * - Frozen: placement, clock tree, pins, pin order, outline
     - 0 changes each
     - 0 changes each
   * - cells_added, removed, moved, resized; nets_rerouted
     - 33, 0, 0, 0; 63
     - 33, 0, 0, 0; 63
   * - Power on the workload at TT (mW)
     - 76.66
     - 84.70
   * - Static IR drop, VDD and VSS
     - 0.74%, 0.48%
     - 0.82%, 0.53%
   * - Bench cycles (the workload run's log), source samples per cycle
     - 796,066, 0.9797
     - 869,473, 0.8968
   * - Coverage, lines and branches
     - 98.9%, 97.8%
     - 98.9%, 97.8%
   * - Mutants, all and control
     - 90% (27 of 30), 95% (19 of 20)
     - 90%, 95%
   * - Cells after synthesis, cell area, wire length
     - 51,928; 9,506.5 um2; 4.5144e+05 um
     - the same layout

Own checks
----------

The project's own checks of ``make signoff``, in the same order, on both
databases of this build:

.. code-block:: text

   build/syn/jimma_scl.v: 52034 cells, RVT 47982 (92.2%), LVT 4052, SLVT 0, SRAM 0
   build/pnr/final.def: 57504 cells, RVT 50932 (88.6%), LVT 6572, SLVT 0, SRAM 0
   26 passed, 0 failed                      (floorplan and scan targets, release 1.2)
   30 chains, 14885 flops in all, longest 499, 1400 shift cycles a clock
   SCAN PASS                                (release 1.2's final netlist)
   reset both: 399 clk and 200 src_clk samples, 0 unknown rendition ports, 0 unknown src_ready
   build/eco1/syn/jimma_scl.v: 51928 cells, RVT 47275 (91.0%), LVT 4653, SLVT 0, SRAM 0
   build/eco1/pnr/final.def: 57537 cells, RVT 50965 (88.6%), LVT 6572, SLVT 0, SRAM 0
   26 passed, 0 failed                      (floorplan and scan targets, the ECO)
   SCAN PASS                                (the ECO netlist, 30 chains, 14885 flops)
   reset both: 399 clk and 200 src_clk samples, 0 unknown rendition ports, 0 unknown src_ready
   9 of the 9 expected points differ        (eco1-equiv-frozen, against release 1.2's final netlist)
   ECO POINTS PASS

In the equivalence steps the checker proved the ECO netlist equal to the
patched RTL (``make eco1-equiv-final``) and release 1.2's netlist equal
to its RTL (``make equiv-final``), each with exit status 0; the last two
lines are the project's own judgement of the paired comparison with
release 1.2's netlist (``make eco1-equiv-frozen``).

``make eco1-handoff`` then built the ECO's hand-off set in 30 seconds. Its
abstract and pin table equal release 1.2's committed ones by cmp, its five
Liberty models equal ``views/eco1/`` by cmp, and the model check gives every
model within 0.84 ps of the flat ECO layout (the latest clock to scan_out[28]
at SS), as in run 23.

Release 1.2's levels
--------------------

``signoff run signoff/jimma_scl.toml`` and then ``signoff run
signoff/jimma_scl_1ghz.toml``, the whole runs as ``make signoff`` makes them
(without --record), on release 1.2's database of this build:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 110 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jimma_scl: 31 passed; not applicable: frozen, antenna, levels

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jimma_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

They took 15 minutes 56 seconds and 19 minutes 45 seconds. The record
check found all 20 main figures of each level within its bounds of release
1.2's rows in ``runs/signoff.csv`` (run 19): setup at SS +173.3 ps and
+62.3 ps, hold at FF +14.1 ps, power 76.658 and 84.702 mW, 52,034 cells
after synthesis, 9,503.8 um2 of cell area. Release 1.2's record is
unchanged, and release 1.2's database was rebuilt as it was released.
