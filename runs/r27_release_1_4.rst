Run 27: release runs of release 1.4
===================================

Release 1.4 is commit e24f021, which adds run 26's record, README and
release note to the sources that run 26 built (d136702); the commits between
change only scripts that report (``scripts/before_after.py``,
``scripts/spare_status.tcl``, ``make spare-status``), documents, pictures
and the record. In run 26's checkout, brought to e24f021 by ``git pull``
with its build kept, the release runs were made one after the other::

  signoff run signoff/jimma_scl.toml --release
  signoff run signoff/jimma_scl_1ghz.toml --release

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Record
     - Time
   * - ``jimma_scl`` (900 MHz)
     - SIGNOFF PASS, release true, nothing left out
     - 31 passed; frozen, antenna and levels not applicable
     - 20 of 20 figures equal to run 26's
     - 23:52
   * - ``jimma_scl_1ghz`` (1 GHz)
     - SIGNOFF PASS, release true, nothing left out
     - 31 passed; frozen, antenna and levels not applicable
     - 20 of 20 figures equal to run 26's
     - 20:22

The last lines of each::

  SIGNOFF PASS jimma_scl: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS jimma_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 26's: setup at SS +195.4 ps at 900 MHz and +84.4 ps
at 1 GHz, hold at FF +14.4 ps, power 76.83 and 84.88 mW on the workload at
TT, wire 453,015 um.

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of e24f021
with an empty HOME, "8 passed, 0 failed", in 9 minutes 56 seconds, beside
the 900 MHz release run.

Failed or abandoned on the way
------------------------------

The first start of the release runs was made before the checkout had been
brought to e24f021: ``git pull`` stopped on run 26's rewritten
``runs/signoff.csv`` (which equals the committed one), and the runs started
on d136702. Both were stopped within a minute, and the same stop also ended
the first step of a CI run that had started beside them. After
``git checkout runs/signoff.csv`` and the pull, the release runs and CI were
started again from the beginning; only those runs count here.

The timing models of the hand-off were checked against the flat layout on
the work tree's build of the same layout (``make handoff``): every figure
agrees, the largest difference 0.96 ps, on the latest clock to output of
scan_out[19]. The integration notes carry the new tables.
