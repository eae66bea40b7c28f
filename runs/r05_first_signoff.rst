Run 5: first whole sign-off run on the routed block
===================================================

The first whole sign-off run, in both modes at every corner, ran on the GDS
of commit 209ebd5 and took 24 minutes. Twenty checks passed, among them
slack, clocks, electrical, routing, DRC, LVS, grid, placement, coverage and
mutants. Nine failed, eight of them for one reason:

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: layout/final.v:223291: ERROR:
   Cannot add cell `\macro_clock_0' because a signal with the same name was
   already created at layout/final.v:56814
   FAIL  parasitics  15 of 63857 loaded nets have no or partial parasitics
   (unrouted or open?): macro_clock_0, macro_clock_1, ...

The clock tree stage named each buffer of the macros' own clock branch and
the net it drives alike. The layout tools accept that, but the netlist reader
of the equivalence, structure, crossing, power, IR and gate-level checks does
not, and the parasitics of those 15 nets were lost under the same names. The
nets now take a suffix of their own (commit 6e8b346). The ninth failure,
record, asks for a run with --record, which the next run is.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +60.8 ps
   * - hold slack, func, FF
     - +7.5 ps
   * - setup slack, func, TT and FF
     - +231.7 and +315.9 ps
   * - router violations, DRC violations
     - 0 and 0 (45,528 markers of the 16 rules that stock blocks also break)
   * - die, core
     - 319.488 x 159.744 um, 315.144 x 154.44 um
   * - utilization (cells, taps and macros over the core)
     - 54.1%
   * - placed cells, cell area
     - 58,678 and 9,393 um2
   * - lines and branches covered
     - 98.9% and 97.7%
   * - mutants caught, all and control
     - 90% and 90%

Power, IR drop, equivalence, crossings and the gate-level runs on the final
netlist did not run here, so they are judged in the next run.
