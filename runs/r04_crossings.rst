Run 4: crossing search on the placed netlist
============================================

The sign-off crossing search on the placed netlist of commit 5a245aa's
parent found 3,884 unlisted crossings and two faults of the design.

.. code-block:: text

   fail unlisted/func: 3884 crossings with no [[crossing]] entry: rst_n
   (asynchronous) to u_core_reset.u_second (clk), src_rst_n (asynchronous) to
   u_ingress.u_serializer.line_chroma (clk) ...
   fail drivers: 30 nets with drivers that can fight: scan_out[0] ...

src_rst_n reached about a hundred clk-domain registers of the ingress.
Synthesis had folded the test-mode bypass of the reset synchronizer
(rst = test_mode ? ~arst_n : synchronized) into the logic that rst drives,
so with test_mode held at 0 the pin's path was still there structurally.
The bypass is now a kit inverter and AND gate of its own, whose output case
analysis holds at 0, and the FIFO's read-side reset no longer has a bypass
(its synchronizer flops are scan flops).

The second fault came from scan stitching. Where synthesis had put an HB1
buffer in front of scan_out, the stitcher moved the port to the chain and
left the old net, still named after the port, driven from a tie cell.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - unlisted crossings
     - 3,884
     - 0 (five entries listed)
   * - structure
     - 5 of 6
     - 6 of 6
   * - crossings
     - 1 of 2
     - 7 of 7
