Release 1.0
===========

Release 1.0 of jimma_scl is commit f416166, tagged v1.0. It is the block
as chip integration takes it: the frozen RTL, the layout that the flow of
that commit builds from it, and the views of that layout. A clean checkout
builds it with ``make handoff`` and signs it off with ``make signoff``.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff/``. The small text views
are also committed in ``views/``, each under a first line that names
``make views``, and every whole sign-off run holds them equal to the ones it
has just built (the rebuilt check).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed in views/
   * - jimma_scl.gds
     - layout, merged with the kit's cells; the fakeram_256x128 cell is empty,
       since the kit has no layout of it
     - no
   * - jimma_scl.lef
     - abstract from the real shapes, the reserved M7 stripes left open
     - yes
   * - jimma_scl_SS.lib, _TT.lib, _FF.lib
     - timing models, each written with its corner alone
     - yes
   * - jimma_scl_pins.csv
     - every pin: name, direction, edge, layer, position and width in um
     - yes
   * - jimma_scl.v
     - netlist with the 30 scan chains
     - no
   * - jimma_scl_SS.spef, _TT.spef, _FF.spef
     - parasitics at each corner
     - no
   * - constraints/func.sdc, shift.sdc
     - constraints by mode, as committed
     - no
   * - constraints/func_resolved.sdc, shift_resolved.sdc
     - the same, with the port budgets resolved on the final layout, so that
       they read without the sign-off command's helper
     - no
   * - timing/model_check.rst
     - each timing model against the flat layout at its corner
     - no

The integration notes (:doc:`integration`) say how the top uses them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a clean checkout
     - Verdict
   * - 11 (commit 871b06c)
     - ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, the whole
       sign-off run, the project's own checks
     - SIGNOFF PASS, 30 checks passed; frozen, antenna, levels and record
       not applicable
   * - 12 (commit f416166)
     - ``signoff run signoff/jimma_scl.toml --release``, on the build of run
       11
     - SIGNOFF PASS, 31 checks passed, release true; frozen, antenna and
       levels not applicable

The two commits differ only in the run records, the renewed
``runs/signoff.csv`` and the documents. The records are
``runs/r11_clean_signoff.rst`` and ``runs/r12_release.rst``.

Own checks
----------

These targets are measured by the project's own scripts, which run after
the whole sign-off run in ``make signoff``. Each has been seen to fail on a
bad input.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Result in run 11
   * - No SLVT cell; RVT at least 30% of cells
     - ``scripts/check_vt.py`` on the synthesized netlist, placed and final
       DEF
     - 0 SLVT; RVT 94.5%, 86.5% and 84.8%
   * - Outline, 52% starting utilization, macro row, pins, M7 reservation
     - ``scripts/check_floorplan.py`` on the floorplan and final DEF
     - 23 of 23 passed; 52.50%; 1,664 of 4,992 M7 tracks (33.3%) free
   * - Scan shift through every chain
     - ``make scan-sim`` on the final netlist
     - SCAN PASS, 30 chains, longest 488 flops
   * - Four-state reset check
     - ``make reset-sim`` (both resets, each alone)
     - all three pass, no unknown at the ports
   * - Four-cycle stall bound
     - RTL assertion in every bench run; a fifth register fires it (project
       fault)
     - never fired in the 12 runs
   * - Timing models against the layout
     - ``make model-check``
     - every figure within 1% or 0.5 ps; largest difference 0.84 ps (0.1%)

Known limits of the evidence
----------------------------

- The kit has no LVS deck and no antenna rules. LVS traces the GDS's metal
  to the cells' pins and extracts no device, and no antenna check is made.
- The DRC deck runs on 103 of the die's 512 windows, drawn by the sign-off
  command; 43,487 markers in 14 rules that stock blocks also break are not
  judged.
- The fakeram_256x128 macro has a typical view only. Paths through it are
  timed with a 10% derate, and power and IR drop are estimates that take the
  macro's power from its Liberty plus 2.0 mW each.
- The equivalence checker proves every netlist equal to the RTL with no x
  allowed. The sign-off's own RTL check still rests 166 of 45,370 compare
  points on 20,000 random cycles.
- A rendition FIFO threshold one entry too high is not caught by any bench
  run, because the worst case that the threshold guards needs more writes in
  a row than the data flow makes (:doc:`verification`, Project faults).
- Five mutant survivors are argued as unobservable at the ports, not killed
  (:doc:`verification`, Mutant survivors).
- The timing models cover the functional mode only, with no scan ports,
  minimum period or pulse-width arcs. Hold inside the transcoder was not
  timed flat.
- A source reset shorter than about three src_clk periods may lose a beat
  offered right after it (:doc:`interface`).
