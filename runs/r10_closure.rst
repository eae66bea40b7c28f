Run 10: closure at the frozen outline
=====================================

This run rebuilt the layout at commit e749558, from synthesis to GDS, after
four changes: the RTL no longer makes an x (7d27b49), scan chains are ordered
by clock leaf once the tree is built (8d96c06), repair times the shift mode
as well as the functional one (a70b44a), and the test controls' buffer trees
are held through repair (e749558). The sign-off run on it left out only the
checks that the bench drives (``--only`` of every other group, folder
build/so_layout) and passed them all. The goals check could not judge
throughput without the bench and is the one item that did not pass. The
whole run with the bench follows from a clean checkout (run 11).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 166 of 45370 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=50976 die_area_um2=51036 cell_area_um2=9373.6 power_mw=76.375
            setup_slack_ns=0.069021 hold_slack_ns=0.010568

Hold
----

Before any repair was changed, the worst 50 hold endpoints at FF were read on
the layout of run 9 with ``scripts/report_paths.tcl`` and sorted by
``scripts/path_table.py``. In both modes all 50 were scan shift hops, QN to
SI with no logic between, where the capturing flop's clock came 25 to 34 ps
after the launching one's. No synchronizer, macro read path or gated-branch
logic path was among them. Of the 1,942 hold buffers, 1,866 sat on scan
inputs.

.. list-table:: Worst 50 hold endpoints at FF, router's timing
   :header-rows: 1

   * - Layout
     - Kind
     - Endpoints
     - Worst (ps)
     - Skew, launch to capture (ps)
   * - Run 9
     - scan shift, QN to SI
     - 50
     - 8.5
     - 24.6 to 34.2
   * - Run 10
     - scan shift, QN to SI
     - 47
     - 11.5
     - 25.1 to 33.5
   * - Run 10
     - logic, same kind of branch
     - 3
     - 10.5
     - 12.8 to 13.1

The functional and shift modes give the same list, since the shift hops are
timed in both. The cause was the chain order. Placement stitches by location,
before the tree exists, so neighbours in a chain hang on different leaves. The
chains are now put in runs of one clock net each, along their old path, right
after the tree is built. The hops inside a run see no skew. Only the hops
between the 1,061 runs can, and those now make up the remaining 47 worst endpoints. Scan
wire length rose by 12% (half-perimeter of the scan nets, 50.9 to 58.1 mm).

The 8 ps hold margin of the repair stays, for the reason now written in the
specification's scan section: the sign-off extraction reads hold about 1 ps
worse than the router's, and a copy inside the transcoder can lose a few
more. It accounts for most of the 721 hold buffers. At the tree, 154 went in.
On the global routes, 38 mended the endpoints that missed hold, and the pass
that lifted every endpoint to 8 ps added 529.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 9 (c763662)
     - Run 10 (e749558)
   * - Hold buffers (on scan inputs)
     - 1,942 (1,866)
     - 721 (316)
   * - Placed cells
     - 58,678
     - 57,705
   * - Standard-cell area (um2)
     - 9,393.5
     - 9,373.6
   * - Hold WNS at FF, func / shift (ps)
     - +7.5 / +7.5
     - +10.6 / +10.6
   * - Hold WNS at SS, func / shift (ps)
     - +34.4 / +34.4
     - +34.9 / +34.9
   * - Hold TNS at FF and SS, both modes
     - 0
     - 0
   * - Setup WNS at SS, func / shift (ps)
     - +60.8 / +62.4
     - +69.0 / +278.4
   * - Clock latency (mean clk arrival at SS) and skew, sign-off figures (ps)
     - 348, 25.6
     - 373, 18.8
   * - Power on the workload at TT (mW)
     - 76.0
     - 76.4

Power rose by 0.4 mW (0.5%) although 1,221 hold buffers went. Those are
small delay cells, while the new layout has 12% more scan wire and a mean
clock arrival 25 ps later. Which of these moved power was not analysed.

Two faults on the way
---------------------

The first rebuild, with the new scan order alone, passed functional timing,
but shift setup at SS was met by only 1.6 ps at sign-off (-12.6 ps in the
router's timing). The path was rst_n through the reset bypass into the
rendition ports' synchronous resets, which keeps the 1000 ps bound in shift
mode. Repair had only ever timed the functional constraints, and this path
had met its bound by luck. flow/modes.tcl now loads both modes into the tree
and route stages, with a slow and a fast shift scene. The path then came to
+269.6 ps in the router's timing.

With both modes loaded, repair shrank and moved buffers of the scan_en tree,
whose slew it does not see because both modes hold scan_en constant. Sign-off
found 34 pins at up to 395 ps against the 320 ps limit at SS. The 1,018
buffers of the scan_en and test_mode trees are now held like the port
buffers, and slew passed on the next build.

Macro clock lead
----------------

The lead over the register mean is 132 ps (west and middle groups) and 185 ps
(east group) at SS, and 70 and 91 ps at FF. At SS the macros' inputs keep
274.5 ps of setup slack at worst (write data), the read data 452.7 ps. The
specification's timing section gives the table. A lead moves slack from one
side to the other picosecond for picosecond, and neither side limits the
block, so it stays as built.

Setup
-----

The ten worst setup endpoints at SS in the functional mode, from sign-off's
timing, with the logic depth from the router's report of the same layout:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - End
     - Limited by
   * - 69.0
     - 20
     - u_stage1.u_vfilter.tap[1][1]
     - u_stage1.u_vfilter.product_low[1][13]
     - vertical split product
   * - 71.4
     - 21
     - u_stage3.u_hfilter.product_carry[0][8]
     - u_stage3.u_hfilter.scaled[9]
     - horizontal sum of the products, rounding
   * - 71.8
     - 21
     - u_stage3.u_hfilter.product_sum[1][7]
     - u_stage3.u_hfilter.scaled[10]
     - horizontal sum of the products, rounding
   * - 73.8
     - 20
     - u_stage3.u_hfilter.product_sum[1][10]
     - u_stage3.u_hfilter.scaled[7]
     - horizontal sum of the products, rounding
   * - 74.1
     - 15
     - rend1_ready (port)
     - u_rate.u_port1.rend_data[2]
     - ready network
   * - 74.3
     - 20
     - u_stage1.u_vfilter.tap[1][1]
     - u_stage1.u_vfilter.product_low[1][15]
     - vertical split product
   * - 74.3
     - 20
     - u_stage1.u_vfilter.tap[1][1]
     - u_stage1.u_vfilter.product_low[1][14]
     - vertical split product
   * - 75.8
     - 19
     - u_stage3.u_hfilter.product_sum[1][10]
     - u_stage3.u_hfilter.scaled[8]
     - horizontal sum of the products, rounding
   * - 75.8
     - 20
     - u_stage3.u_hfilter.product_carry[0][8]
     - u_stage3.u_hfilter.scaled[5]
     - horizontal sum of the products, rounding
   * - 77.0
     - 19
     - u_stage3.u_hfilter.product_sum[1][10]
     - u_stage3.u_hfilter.scaled[13]
     - horizontal sum of the products, rounding

The horizontal sum runs from the carry-save product rows through the adder
tree and a carry-propagate add that synthesis built as a ripple of eleven
full adders (FAx1), then rounds and clamps. The vertical split product is a
partial-product array of full adders from the tap register. The ready path
enters at 500 ps after the clock and fans out through the FIFO read decision
to the port register's data mux. For a faster grade, we would try these in
order: a prefix adder in place of the ripple in the horizontal sum, with the
round and clamp in a stage of their own; a third split of each vertical
product; and a registered ready at each rendition port with a two-entry skid
buffer, which takes the port's input off the data path. Each adds a cycle or
a few hundred flops, which the FIFO depths and the cell budget would have to
absorb.

Congestion
----------

Global routing had no overflow against the real capacity. Against the
capacity cut by 0.25, 89 gcell edges were over before repair (84 of them
over the row) and 76 after, all horizontal, over and beside stage 1's first
macro at the west end of the row (runs/jimma_scl_congestion.png). The count moved between 66 and 203 from
one rebuild to the next during this work, with small changes of placement.
The cells of stage 1 fill the west column beside that macro and cross it on
M6 towards the channel with its pins (runs/jimma_scl_units.png). The same
picture shows the ingress below stage 1 rather than in the west column, and
the first rendition FIFO of the rate matcher beside stage 1 rather than at
the east end. Detailed routing had no violation, and the floorplan was left
as it is.

Not checked here
----------------

The bench, coverage, mutants, the gate-level runs and the project faults were
not in this run; run 11 has them. Hold inside the transcoder was not timed.
