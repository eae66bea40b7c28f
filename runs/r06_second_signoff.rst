Run 6: second whole sign-off run
================================

The second whole sign-off run ran on the layout of commit 6e8b346, whose
macro clock nets no longer share their buffers' names, and recorded its
figures (runs/signoff.csv). It took 46 minutes. 27 checks passed and one
failed:

.. code-block:: text

   FAIL  rtl  5 of 6 items passed, 2441 s
         fail registers: 429 of 14737 registers' next states differ from the
         RTL: u_stage1.u_hfilter.product_carry[0][10], ...

The registers are the carry rows of the horizontal filter's carry-save
products, 168 in each stage, and the scaled results that the adder tree
computes from them, 15 in each stage. The carry row of a carry-save product
is not unique: only the sum of the two rows is used, and synthesis re-encodes
the rows. The same netlists pass the equivalence proof (the equivalence checker, with
registers unpaired, and the sign-off equiv check between the synthesized and
the final netlist), so the carry rows are listed as re-encoded registers in
the sign-off configuration, and what they feed rests on the check's random
runs. The vertical filter's split products and sums came out undecided, which
the check also settles by its random runs.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (func, shift)
     - +60.8, +62.4 ps
   * - hold slack, FF (func, shift)
     - +7.5, +7.5 ps
   * - clock latency, skew, port skew, clock slew at TT
     - 348 ps, 25.6 ps, 12.1 ps, 26.8 ps
   * - power, workload at TT
     - 76.0 mW (54.8 mW of it in the twelve macros)
   * - static IR drop
     - 0.74% (5.2 mV)
   * - DRC and router violations
     - 0 and 0
   * - gate-level runs on the synthesized and final netlists
     - 22 of 22
   * - lines, branches, mutants (all, control)
     - 98.9%, 97.7%, 90%, 90%

The project's own checks on the same layout passed: Vt mix (no SLVT, RVT
87.3% of 58,678 cells), the floorplan and scan check (23 of 23), the scan
shift through all 30 chains of the final netlist (longest 488 flops), and the
four-state reset check.
