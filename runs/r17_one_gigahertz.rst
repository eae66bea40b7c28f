Run 17: the layout at 1 GHz
===========================

Release 1.2 signs off one layout at 900 MHz and at 1 GHz. Run 17 placed
release 1.1's RTL at 1 GHz to find the paths that call for the RTL changes,
placed the new RTL, and then built the layout four times before it kept the
outline, the pins and a hold repair that does not pad twice. Every layout was
built with ``constraints/func_1ghz.sdc``; slack figures of sign-off come from
``signoff run --only slack,clocks,electrical`` on the layout named.

Release 1.1's RTL at 1 GHz
--------------------------

Synthesis of release 1.1's RTL at 1 GHz estimated the clock missed by 65 ps,
with the latest path from rend2_ready to the rend2 FIFO's count register
(51,698 cells, 14,568 registers). On the placed layout at the frozen outline,
``make place-review`` read the worst setup slack at SS on global routes at
+24.3 ps, with no gcell edge over the cut capacity. The ten worst paths were
the two paths that the plan names, five of each:

.. list-table:: Release 1.1's RTL placed at 1 GHz, ten worst setup paths at SS
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - From
     - To
   * - +24.3, +25.5, +27.5, +28.1, +30.2
     - 10 to 12
     - rend2_ready
     - u_rate.u_port2.rend_data[9], [6], [7], [5], [4]
   * - +26.4, +27.0, +27.4, +29.4, +30.5
     - 19 to 22
     - u_stage1 and u_stage2 u_hfilter.product_sum and product_carry
     - u_hfilter.scaled

The first runs from the pin through the FIFO's read decision into the output
register's data, and the second is the adder tree of the horizontal filter
with its final add. Sign-off read release 1.1's layout 20 to 80 ps worse than
placement on such paths (run 13), so neither would have met 1 GHz.

The new RTL
-----------

Commit d0621c1 gives the rendition port a prefetch buffer, read on a
registered decision, and the horizontal filter a register on the adder tree's
two reduced rows; the rendition FIFOs grow to 55, 90 and 125 entries. The
first synthesis after the change counted 52,046 cells (52,034 without the
macros), 14,889 of them registers, 321 more than release 1.1's. The
synthesized netlist is proven equal to the RTL. At the unchanged outline the
starting utilization is 52.87% (cells 8,876 um2, macros 16,854 um2, core
48,671 um2), against 52.50% in release 1.1.

Attempts
--------

.. list-table:: Layouts of run 17
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - A
     - new RTL, release 1.1's flow
     - The floorplan sized the die from the cell area at 52%, so the 321
       registers grew it to 322.560 x 161.280 um (52,022 um2, over the goal
       of 51,040) and added an M7 stripe. The outline is now fixed at 104 M7
       periods (commit a6179b1).
   * - B
     - A at the frozen outline
     - Sign-off slack at 1 GHz: setup +68.4 ps at SS, hold +14.2 ps at FF; at
       900 MHz setup +179.4 ps. 1,971 hold buffers against release 1.1's
       1,759, and one gcell edge over the macro row at its cut capacity.
   * - V1
     - B, no hold margin at global route
     - 1,974 hold buffers.
   * - V2
     - V1, no hold margin at the clock tree either
     - 1,992 hold buffers.
   * - V3
     - B, hold margin just under 0 at global route
     - 1,879 hold buffers, one gcell edge at capacity.
   * - V4
     - V3, and the same at the clock tree
     - 1,884 hold buffers, no gcell edge over capacity, setup +66.6 and hold
       +14.8 ps after the ECO on extracted wires.
   * - V5
     - V3 with the tree's skew bound at 15 ps
     - The tree came out unchanged (20.9 ps), so the run was stopped.
   * - C
     - V4 with the pins of release 1.1
     - The decisive layout, signed off in run 18.

Hold buffers. V1 and V2 showed that the margin was not the cause: with a
margin of 0 the router's repair still pads every endpoint that meets hold
narrowly (766 of them at global route in V1), and the ECO stage then pads
them again on the extracted wires, to 10 ps. A margin just under zero mends
only real misses at the clock tree and at global route, and leaves the
padding to the ECO, whose wires are the ones sign-off reads. That took the
count from 1,971 to 1,884. The rest is the number of scan hops that the ECO
brings to 10 ps, nearly all with one HB1 cell (1,761 of 1,879 in V3). It
follows the 321 new flops and the clock skew, which sign-off reads at
27.6 ps against 19.0 in release 1.1, while the tree builder reports 20.9 ps
as in release 1.1 (20.0). A lower ECO margin would cut the count but give up
the hold target at FF (+13.8 ps), which the 10 ps margin only just keeps.

Pins. Layout B's pin table differed from release 1.1's: the east pins of
rend1 and rend2 had moved by up to 2.2 um and one south pin by 0.24 um,
because the pin placer spread each group afresh for the new netlist. The
floorplan now places every signal pin from ``flow/pins.csv``, release 1.1's
pin table, and fails if the netlist has a pin that the table lacks.

The testbench
-------------

The lock opened tb/jimma_scl_tb.sv for two changes, made in commit f90a672:
the source clock's period as a plusarg of its own, and the throughput bound
in samples per second. Nothing else in tb/ changed. Its whole diff against
release 1.1 (commit ea56fed):

.. code-block:: diff

   diff --git a/tb/jimma_scl_tb.sv b/tb/jimma_scl_tb.sv
   index 57383a7..dc4129a 100644
   --- a/tb/jimma_scl_tb.sv
   +++ b/tb/jimma_scl_tb.sv
   @@ -22,6 +22,7 @@ module jimma_scl_tb;
      int seed;
      real period_ns;
      real half_ns;
   +  real src_period_ns;
      real src_half_ns;
      real src_offset_ns;
      realtime src_fall_time;
   @@ -162,9 +163,12 @@ module jimma_scl_tb;
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
   -    // src_clk runs at twice the period plus 2 ps, so that the phase drifts
        half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
   -    src_half_ns = 2.0 * half_ns + 0.001;
   +
   +    // Without its own period, src_clk runs at twice the clk period plus 2 ps,
   +    // so that the phase drifts.
   +    if ($value$plusargs("src_period_ns=%f", src_period_ns)) src_half_ns = $rtoi(src_period_ns * 500.0 + 0.5) / 1000.0;
   +    else src_half_ns = 2.0 * half_ns + 0.001;
        src_offset_ns = 0.13 + 0.01 * (seed % 50);
        running = 1'b1;
      end
   @@ -499,10 +503,19 @@ module jimma_scl_tb;
    
        if (measure && !failed && rend_failed == 3'b000) begin
          real figure;
   +      real rate_msps;
          figure = 2.0 * frame_beats / (frame_last_cycle - frame_first_cycle);
          $display("FIGURE source_samples_per_cycle %0.4f", figure);
   +
   +      // The 810 M samples/s bound is taken at the nominal period. The clock
   +      // as simulated is rounded to whole ps (1.112 ns for 1.111), which would
   +      // lift the bound above 0.9 per cycle.
   +      rate_msps = figure / period_ns * 1.0e3;
          if (!frame_measured) fail("workload frame not measured");
   -      else if (figure < 0.9) fail($sformatf("source samples per cycle %0.4f below 0.9", figure));
   +      else if (rate_msps < 810.0) begin
   +        fail($sformatf("source samples per cycle %0.4f at %0.3f ns is %0.1f M samples/s, below 810", figure,
   +                       period_ns, rate_msps));
   +      end
        end
        $display("FIGURE cycles %0d", clk_cycle);
        for (int n = 0; n < 3; n++) begin

Without +src_period_ns, every bench run at 1.111 ns gives release 1.1's cycle
counts and figures. The new bound was seen to fail: the workload at 1 GHz
with the source slowed to 2.8 ns gave "source samples per cycle 0.7122 at
1.000 ns is 712.2 M samples/s, below 810".
