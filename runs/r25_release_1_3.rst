Run 25: make signoff and the release runs of release 1.3, in one clean checkout
================================================================================

Run 24 built the databases with the prerequisites of ``make signoff`` as
make targets and ran the steps of ``make signoff`` one by one, with the
release runs first. Run 25 runs the sequence that the release asks for,
as written, in one fresh clone of commit 429cb1a on the same machine:
``make signoff THREADS=4 SIGNOFF_ARGS=--record``, and then ``signoff run
signoff/LEVEL.toml --release`` at both ECO levels, one after the other.
Commit 429cb1a differs from the release commit 2c8a4f1 only in records and
documents. The sign-off lock lay beside the checkout. Nothing else ran on
the machine.

make signoff
------------

``make signoff`` exited 0 after 1 hour 37 minutes 26 seconds. It built
release 1.2's database and the ECO's from the committed files, ran the
whole sign-off of the four levels, then the project's own checks on both
databases:

.. code-block:: text

   SIGNOFF PASS jimma_scl: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS jimma_scl_1ghz: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS jimma_scl_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS jimma_scl_eco1_1ghz: 31 passed; not applicable: antenna, levels, record
   build/syn/jimma_scl.v: 52034 cells, RVT 47982 (92.2%), LVT 4052, SLVT 0, SRAM 0
   build/pnr/final.def: 57504 cells, RVT 50932 (88.6%), LVT 6572, SLVT 0, SRAM 0
   26 passed, 0 failed
   SCAN PASS
   reset both: 399 clk and 200 src_clk samples, 0 unknown rendition ports, 0 unknown src_ready
   build/eco1/syn/jimma_scl.v: 51928 cells, RVT 47275 (91.0%), LVT 4653, SLVT 0, SRAM 0
   build/eco1/pnr/final.def: 57537 cells, RVT 50965 (88.6%), LVT 6572, SLVT 0, SRAM 0
   26 passed, 0 failed
   SCAN PASS
   reset both: 399 clk and 200 src_clk samples, 0 unknown rendition ports, 0 unknown src_ready
   9 of the 9 expected points differ       (the ECO netlist against release 1.2's, paired)
   ECO POINTS PASS

In the equivalence steps the checker proved the ECO netlist equal to the
patched RTL (``make eco1-equiv-final``) and release 1.2's netlist equal
to its RTL (``make equiv-final``), each with exit status 0; the last two
lines are the project's own judgement of the paired comparison with
release 1.2's netlist (``make eco1-equiv-frozen``).

With --record, each level wrote its main figures into ``runs/signoff.csv``.
Afterwards ``git status`` showed no change: the figures that it recorded
are byte for byte the committed ones (run 19's at release 1.2's levels,
run 22's at the ECO levels):

.. code-block:: text

   jimma_scl            setup +173.28 ps, hold +14.05 ps, 76.658 mW, 52,034 cells, 9,503.8 um2
   jimma_scl_1ghz       setup  +62.28 ps, hold +14.05 ps, 84.702 mW
   jimma_scl_eco1       setup +173.16 ps, hold +14.05 ps, 76.66 mW, 51,928 cells, 9,506.5 um2
   jimma_scl_eco1_1ghz  setup  +62.16 ps, hold +14.05 ps, 84.704 mW

Release runs
------------

``signoff run signoff/jimma_scl_eco1.toml --release`` took 21 minutes 3
seconds and ``signoff run signoff/jimma_scl_eco1_1ghz.toml --release`` 20
minutes 2 seconds, on the build that ``make signoff`` had made, with the
tree still clean:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 213 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jimma_scl_eco1: 32 passed; not applicable: antenna, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 180 s
   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jimma_scl_eco1_1ghz: 32 passed; not applicable: antenna, levels

Each report.json gives the verdict PASS with release true and no check left
out; every other check of the 32 passed, as in run 24, and only antenna
(the kit has no antenna rules) and levels (no hardened block inside) were
not applicable. The record check found all 20 main figures of each level
equal to the committed rows. This completes the release sequence in one
clean checkout; runs 22 and 24 gave the same figures.
