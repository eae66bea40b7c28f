Run 3: first placement on the designed floorplan
================================================

The first placement ran on the 8-tap netlist with 30 scan chains, at SS
0.63 V 100 C with scan flops, clock gates, 5% OCV and 33 ps of setup
uncertainty, clocks still ideal.

Timing-driven global placement converged (final overflow 0.10), and legal
placement gave 53.6% utilization. After repair of slew, capacitance and
fanout alone the clk domain missed by 147 ps:

.. code-block:: text

   worst slack max -164.85      (after global placement)
   worst slack max -146.90      (after repair_design)

The paths were the hold multiplexers in front of the enable registers and
the scan-flop overhead on the adder-tree stages, which synthesis had met
with no margin. A setup repair at this stage, ahead of the clock tree,
resized 6,543 cells and swapped 3,190 of them to LVT; RVT stayed at 91.4%.

.. list-table::
   :header-rows: 1

   * - 
     - After repair_design
     - After repair_timing
   * - clk WNS (ps)
     - -146.9
     - +75.0
   * - clk TNS (ps)
     - 
     - 0
   * - src_clk worst slack (ps)
     - 
     - +728
   * - trial global route overflow
     - 
     - 0

The target of this stage was a clk WNS no worse than about -55 ps, which is
met with room. Later placements of newer netlists gave +73 ps (commit
2f129e2) and +35 ps (commit 0825e8e, after the reset bypass change), both at
the same settings. The IR drop was estimated only (0.7% and 1.7% at uniform
activities of 0.2 and 0.5); the sign-off figure comes from the workload.
