Run 20: the release runs of release 1.2
=======================================

In the clean checkout of run 19, brought to commit 770c154 (which adds only
records, documents, CI's side-by-side early checks and the model check's
handling of the shift crossing bounds to the commit that run 19 built),
``signoff run signoff/LEVEL.toml --release`` ran at each level on run 19's
build. A first start on commit e814cf3 was stopped after 16 minutes at 900
MHz, all passed so far, when ``make handoff`` was found to fail at the
model check on that commit; the release is the commit that mends it.

.. code-block:: text

   SIGNOFF PASS jimma_scl: 31 passed; not applicable: frozen, antenna, levels

The 900 MHz level passed every check in 2,554 s, with release true in its
report, and the record check found its 20 main figures within 2% of run 19's
(``runs/signoff.csv``).

The 1 GHz release run started next, on the same build, and was cut off when
the machine was shut down, before it gave a verdict; its log was lost with
the machine. Run 21 rebuilt a clean checkout of the same commit on the
machine that replaced it and ran the release runs of both levels there.
