Run 32: release runs of release 1.5
===================================

Release 1.5 is commit c92b08c, which adds run 31's record, the README and
the release notes to the sources that run 31 built (6c98bf8); the commits
between change documents only. In run 31's checkout, brought to c92b08c by
``git pull`` with its build kept, the release runs were made one after the
other, from 12:08 to 13:08::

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
     - 20 of 20; the figures line equals run 31's
     - 30:50
   * - ``jimma_scl_1ghz`` (1 GHz)
     - SIGNOFF PASS, release true, nothing left out
     - 31 passed; frozen, antenna and levels not applicable
     - 20 of 20; the figures line equals run 31's
     - 29:04

::

  SIGNOFF PASS jimma_scl: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS jimma_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

Continuous integration
----------------------

After the release runs, ``.ci/run`` in a fresh clone of c92b08c, with an
empty HOME and only PATH set, alone on the machine, installed nothing and
gave "9 passed, 0 failed" in 670 s: ci-function 349 s, ci-function-1ghz
39 s, taps4-sim 2 s, place 56 s, equiv-place 25 s, early 187 s, check-place
10 s, ci-scan 1 s and reset-sim 1 s.
