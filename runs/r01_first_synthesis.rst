Run 1: first synthesis and the tap count
========================================

The first flat synthesis at SS 0.63 V 100 C (LVT and RVT libraries only,
1,111 ps clock) ran on the complete RTL with the planned six horizontal taps.

.. code-block:: text

   FLOW-040 43030 cells, 12041 of them registers, area 22866.9;
            the clock of 1111 ps is met with 2 ps to spare, by an estimate of the layout

The plan allows four to eight taps and asks for the count that comes nearest
50,000 cells. Each stage's horizontal filter synthesized alone gave 3,148,
4,302 and 5,467 cells at 4, 6 and 8 taps, and eight taps also add 160
coefficient register bits per stage. We set H_TAPS to 8, which made the packet
172 words long.

.. list-table::
   :header-rows: 1

   * - H_TAPS
     - Cells
     - Registers
     - Area (um2, with macros)
   * - 6
     - 43,030
     - 12,041
     - 22,866.9
   * - 8
     - 47,936
     - 13,094
     - 23,551.3

The scan chain count follows from the 8-tap synthesis: 13,094 flops over 450
is 29.1, so 30 chains, one of them for the src_clk flops alone. Nothing
failed in this run. Its timing figure is the synthesis estimate only.
