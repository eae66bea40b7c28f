Run 18: the first sign-off of both grades
=========================================

A clean checkout of commit 6d0be2b ran ``make signoff
SIGNOFF_ARGS=--record``: synthesis to GDS at 4 threads (layout C of run 17),
then the whole sign-off run of ``jimma_scl`` (900 MHz). That level gave
SIGNOFF FAIL in 3,240 s, with 28 checks passed and two failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 412 s
           fail slew/func/SS: 18 pins over; worst _057611_/B 0.4173 ns (at most 0.32), _057612_/B 0.4173 ns (at most 0.32)
           fail slew/shift/SS: 18 pins over; worst _057611_/B 0.4173 ns (at most 0.32), _057612_/B 0.4173 ns (at most 0.32)
   FAIL  exceptions   ...
           fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:74, set_false_path at constraints/shift.sdc:75
   SIGNOFF FAIL jimma_scl (not signed off): 28 passed; failed: electrical, exceptions; not applicable: frozen, antenna, levels, record

The 1 GHz level had passed lock, rebuilt, placement, size, structure, grid,
design, bench and macros when the run was stopped, since both faults hold at
either grade.

Slew. The 18 pins are gates that combine test_mode with other logic,
spread from x = 27 to 240 um over the band, all on the net of test_mode's
kept input buffer (a BUFx2 at the south pin). Both modes hold test_mode
constant, so no repair in the flow looked at that net's slew, and the clock
tree stage had put the buffer in front of all 18 loads. The ECO stage now
lifts the constants on scan_en and test_mode for one repair_design after the
hold repair (commit 5e3edc5). On the same layout that added one buffer in one
net, and ``--only electrical,slack`` passed at both grades with setup and hold
unchanged. Doing the same at the clock tree stage was tried first: it
perturbed everything after it, the ECO then took 1,002 cells of setup repair
and 1,967 hold buffers, and hold at FF fell to +13.7 ps on the router's
extracted wires, so that version was dropped.

Exceptions. The two false paths that cut scan_en's and test_mode's pairs
across the clocks in the shift mode (added for release 1.2) match no path
while sign-off holds the pins at 1. The crossing bounds now start at each
clock's registers, which covers the same 9,676 endpoints, and the two false
paths are gone (commit e95d9d0). ``--only electrical,slack,exceptions``
passed on the repaired layout.

Everything else passed at 900 MHz on layout C. These figures are of that
layout, not of the release; run 19 gives the release's.

.. list-table:: Run 18, jimma_scl at 900 MHz, layout C
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func / shift
     - +173.3 / +312.5 ps
   * - Setup at FF, func / shift
     - +373.8 / +635.5 ps
   * - Hold at FF / SS
     - +14.1 / +46.6 ps
   * - Power on the workload at TT
     - 76.66 mW (macros 54.83, registers 13.10, clock 6.57)
   * - Static IR drop
     - 0.74% (5.18 mV)
   * - Placed cells; cell area
     - 57,503; 9,503.7 um2
   * - Routed wire
     - 451,304 um
   * - Clock latency and skew at SS
     - 345.5 ps; 18.0 ps
   * - Coverage
     - 98.9% of lines, 97.8% of branches
   * - Mutants caught, all / control
     - 90% / 95%
   * - DRC, LVS
     - 0 violations; LVS passes
   * - Faults
     - 10 of 10 caught
