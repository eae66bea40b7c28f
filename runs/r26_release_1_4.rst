Run 26: release 1.4, a new base layout with spare cells and the clamp in the RTL
================================================================================

Release 1.4 builds the block again from synthesis at both grades, with two
changes against release 1.3: ECO 1's clamp to 4 .. 1019 is in the RTL, and
spare cells are placed for metal-only fixes after tape-out. Outline, macro
row, pins, power grid, M7 stripes, clocks, constraints, unit areas and the
flow's settings are release 1.2's. This record covers the work on the work
tree and the clean run that decides the release: a fresh clone of commit
d136702 ran ``make signoff THREADS=4 SIGNOFF_ARGS=--record``, which built
the layout, ran the whole sign-off at ``jimma_scl`` and ``jimma_scl_1ghz``
and then the project's own checks. It ended with exit 0 after 45 minutes::

  SIGNOFF PASS jimma_scl: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS jimma_scl_1ghz: 30 passed; not applicable: frozen, antenna, levels, record
  build/pnr/final.def: 58032 cells, RVT 50003 (86.2%), LVT 8029, SLVT 0, SRAM 0
  build/pnr/final.def: spares 880, RVT 760, LVT 120, SLVT 0
  26 passed, 0 failed            (floorplan and scan targets)
  11 passed, 0 failed            (spare check)
  scan shift of build/pnr/final.v, 30 chains, 14885 scan flops and 60 spare flops, which no chain holds
  30 chains, 14885 flops in all, longest 499, 1400 shift cycles a clock
  SCAN PASS
  reset both: 399 clk and 200 src_clk samples, 0 unknown rendition ports, 0 unknown src_ready
  equivalence of the final netlist with the RTL: equal, registers free, scan_en held at 0

The rebuilt check found the views, the spare table included, equal to the
committed ones (8 of 8), so this layout is the one that the work tree built
with the same commands. The recorded figures (``runs/signoff.csv``) are this
run's. The figures below are that run's unless a line says otherwise.

The RTL change
--------------

``git diff 770c154 -- rtl/`` is exactly release 1.3's RTL patch (compared
line by line with ``eco/eco1/rtl.patch`` of commit 6ca0a24):

.. code-block:: diff

   diff --git a/rtl/scl_vfilter.sv b/rtl/scl_vfilter.sv
   index 6e7555e..f957b50 100644
   --- a/rtl/scl_vfilter.sv
   +++ b/rtl/scl_vfilter.sv
   @@ -456,6 +456,13 @@ module scl_vfilter #(
      end
    
      // shift and clamp
   +  //
   +  // Codes 0 to 3 and 1020 to 1023 are timing references on the serial link
   +  // behind the renditions, so results are held within 4 .. 1019. The bounds
   +  // differ from 0 and 1023 only in bits 2 to 0.
   +  localparam logic signed [13:0] LOWEST  = 14'sd4;
   +  localparam logic signed [13:0] HIGHEST = 14'sd1019;
   +
      logic       result_valid;
      logic       result_eol;
      logic       result_chroma;
   @@ -472,10 +479,10 @@ module scl_vfilter #(
      always_ff @(posedge clk) begin
        result_eol    <= sum_eol;
        result_chroma <= sum_chroma;
   -    if (sum[13]) begin
   -      result <= '0;
   -    end else if (sum[12:10] != 3'd0) begin
   -      result <= 10'd1023;
   +    if (sum < LOWEST) begin
   +      result <= 10'(LOWEST);
   +    end else if (sum > HIGHEST) begin
   +      result <= 10'(HIGHEST);
        end else begin
          result <= sum[9:0];
        end

The model and the case generator took release 1.3's patch too, and the
generator wrote every case again: the hex files equal those of release
1.3's copy byte for byte. Both levels run test=edges in place of
``test=src_reset +seed=2``, because the bench check takes twelve runs at
most; the src_reset seed 1 run stays. On the work tree before the layout,
lock, design, bench, coverage and mutants passed at 900 MHz (98.9% lines,
97.8% branches, 90% of all and 95% of control mutants, survivors 23, 28, 29
and 97 as before) and lock, design and bench at 1 GHz.

Where the spares went
---------------------

``flow/spares.tcl`` runs in the placement stage after global placement and
scan stitching. The band under the macro row is 34.7 .. 317.3 x 2.2 .. 72.6
um; the flow's log::

  spares: band 34.7 .. 317.3 x 2.2 .. 72.6 um, 9 x 3 clusters 31.4 x 23.5 um apart
  spares: ingress 2.8 .. 32.0 x 37.7 .. 54.5 um, 2 clusters
  spares: LVT cluster v0 at 26.5 44.1 beside u_ingress.read_enable$_SDFF_PP0_
  spares: LVT cluster v1 at 32.0 46.0 beside u_ingress.stall$_SDFF_PP0_
  spares: LVT cluster v2 at 152.4 41.2 beside u_rate.stall_mid\[0\]$_SDFF_PP0_
  spares: LVT cluster v3 at 176.5 13.8 beside u_rate.stall_mid\[1\]$_SDFF_PP0_
  spares: LVT cluster v4 at 271.3 56.7 beside u_rate.u_port0.port_stall$_SDFF_PP0_
  spares: LVT cluster v5 at 283.0 33.4 beside u_rate.u_port1.port_stall$_SDFF_PP0_
  spares: LVT cluster v6 at 311.3 28.4 beside u_rate.u_port2.port_stall$_SDFF_PP0_
  spares: LVT cluster v7 at 62.8 63.1, the middle of u_stage1's 22 sum registers
  spares: LVT cluster v8 at 198.1 21.7, the middle of u_stage2's 22 sum registers
  spares: LVT cluster v9 at 262.3 11.1, the middle of u_stage3's 22 sum registers
  spares: cluster x0 at 20.0 2.3 for _093962_
  spares: 40 clusters (10 LVT, 1 for cover), 880 cells, 820 gates and ties dont_touch, 60 flops free

.. image:: jimma_scl_spares.png

The one cover cluster serves a cell at the south-west corner of the west
column, below the ingress area. No cell stands in the macro channels in this
layout, so the reach rule's channel part is held but not exercised.

The spare flops' status at each saved stage (``make spare-status``, design
review S1)::

  spares: place  gates and ties 820 (820 dont_touch), flops 60 (0 dont_touch, 60 clocked by their tie)
  spares: cts    gates and ties 820 (820 dont_touch), flops 60 (60 dont_touch, 60 clocked by their tie)
  spares: route  gates and ties 820 (820 dont_touch), flops 60 (60 dont_touch, 60 clocked by their tie)
  spares: eco    gates and ties 820 (820 dont_touch), flops 60 (60 dont_touch, 60 clocked by their tie)
  spares: final  gates and ties 820 (820 dont_touch), flops 60 (60 dont_touch, 60 clocked by their tie)

Repair warns once for each of the 40 tie nets that it leaves a dont_touch
net alone, which is what the flow asks of it.

The spare check
---------------

``scripts/check_spares.py build/pnr/final.def`` in the own checks after the
sign-off runs::

  PASS clusters: 40 (27 b, 2 i, 1 x, 10 v), 0 faults against the mix of 24 RVT or 12 LVT cells and a tie
  PASS threshold voltages of the spares: RVT 760, LVT 120, SLVT 0, 0 gates off their cluster's (_R in b, i and x, _L in v)
  PASS grid: 3 x 9 b clusters over the band 34.7 .. 317.3 x 2.2 .. 72.6 um, neighbours up to 31.8 um apart in x and 23.7 in y, every band point within 20 x 12 um of one (0.08 um to spare); limits 40, 24 and 20 x 12 um, each plus 2 um for legalization
  PASS ingress: 2 i clusters (2 to 4 allowed) in the box of the 579 ingress cells, 2.9 .. 32.3 x 37.7 .. 54.7 um, or 2 um around it
  PASS reach: 58032 design cells, 0 farther than 32 um (Manhattan) from an RVT cluster; farthest 28.6 um, load_slew868
  PASS LVT beside the ready network: 8 registers (8 expected), distance to the nearest LVT cluster (10 um allowed): u_ingress.read_enable 1.8 (v0), u_ingress.stall 0.4 (v1), u_rate.stall_mid[0] 0.3 (v2), u_rate.stall_mid[1] 0.7 (v3), u_rate.stall_mid[2] 5.1 (v3), u_rate.u_port0.port_stall 0.1 (v4), u_rate.u_port1.port_stall 0.3 (v5), u_rate.u_port2.port_stall 0.3 (v6)
  PASS LVT at the horizontal sums: distance from the middle of each stage's sum registers to the nearest LVT cluster (10 um allowed): u_stage1 22 registers 2.6 (v7), u_stage2 22 registers 0.6 (v8), u_stage3 22 registers 2.3 (v9)
  PASS tie: 1930 spare inputs, 0 not on their cluster's tie net; 40 tie nets, 0 missing, driven by more than their tie or reaching a pin outside their cluster
  PASS outputs: 840 spare outputs (QN included), 0 on a net
  PASS chains: 203 scan port nets with their buffers and 14885 design SI pins, 0 spares on them or driving them
  PASS counts: 880 spares in 40 clusters (27 b, 2 i, 1 x, 10 v), 1.49% of 58912 standard cells without fill, tap and decap
  11 passed, 0 failed

The check fails on the two project faults of ``tests/faults/spare_fault.py``
(sign-off's faults check, 12 of 12 at each level): with a spare inverter's
output wired to a design gate it prints ``FAIL outputs: 840 spare outputs
(QN included), 1 on a net; spare_b00_inv_0/Y on eco_spare_b00_inv_0_y``, and
with cluster b14 taken away ``FAIL grid: ... missing b14 ... (11.46 um
over)``. The reach item alone would not catch a lost interior cluster (the
farthest cell stays at 28.6 um), which is why the grid item stands beside
it. A layout without spares fails with ``no spare clusters``.

Before and after
----------------

Release 1.3's figures are run 22's; release 1.4's are this run's, both
grades on the one layout. TNS was 0 in every mode and corner in both. Hold
buffers, spares and the RVT share are counted in the final DEF. The table is
printed by ``python3 scripts/before_after.py build/signoff build/pnr/final.def``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 900 MHz
     - Release 1.4, 900 MHz
     - Release 1.3, 1 GHz
     - Release 1.4, 1 GHz
   * - Setup WNS at SS, func / shift (ps)
     - +173.2 / +319.1
     - +195.4 / +377.7
     - +62.2 / +319.1
     - +84.4 / +377.7
   * - Setup WNS at FF, func / shift (ps)
     - +373.7 / +638.1
     - +376.8 / +683.8
     - +262.7 / +638.1
     - +265.8 / +683.8
   * - Hold WNS at FF, func / shift (ps)
     - +14.1 / +14.1
     - +14.4 / +14.4
     - +14.1 / +14.1
     - +14.4 / +14.4
   * - Hold WNS at SS, func / shift (ps)
     - +46.6 / +46.6
     - +48.0 / +48.0
     - +46.6 / +46.6
     - +48.0 / +48.0
   * - Power on the workload at TT (mW)
     - 76.66
     - 76.83
     - 84.70
     - 84.88
   * - Static IR drop, VDD (% / mV)
     - 0.74 / 5.18
     - 0.74 / 5.18
     - 0.82 / 5.73
     - 0.82 / 5.73
   * - Routed wire (um)
     - 451,440
     - 453,015
     - 451,440
     - 453,015
   * - Vias
     - 573,662
     - 579,667
     - 573,662
     - 579,667
   * - Placed cells; cell area (um2)
     - 57,537 / 9,506.5
     - 58,912 / 9,681.8
     - 57,537 / 9,506.5
     - 58,912 / 9,681.8
   * - Spare cells
     - 0
     - 880
     - 0
     - 880
   * - RVT share of the design's cells (%)
     - 88.6
     - 86.2
     - 88.6
     - 86.2
   * - Hold buffers
     - 1,909
     - 1,515
     - 1,909
     - 1,515
   * - DRC; router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - clk latency at SS; skew (ps)
     - 345.5 / 18.0
     - 354.9 / 20.7
     - 345.5 / 18.0
     - 354.9 / 20.7
   * - Workload cycles
     - 796,066
     - 796,066
     - 869,473
     - 869,473
   * - Source samples per cycle (workload)
     - 0.9797
     - 0.9797
     - 0.8968
     - 0.8968

Setup at 1 GHz is 22 ps better than release 1.3's, and hold buffers fell
from 1,909 to 1,515, with the same flow: the tree and hold repair are a new
sample (design review S5), not an improvement of method. Power rose 0.2%,
wire 0.3%. The placed cells rose by 1,375, of which 880 are spares. Among
the design's cells, the setup repair of the routed layout added 1,142 here
(none on the layout without spares, below), and there are 394 fewer hold
buffers.

The timing models
-----------------

The five Liberty models were compared with release 1.3's
(``python3 scripts/compare_models.py`` with release 1.3's models from commit
2c8a4f1, every table evaluated at 20 ps transitions and a 10 fF load):

Tables are evaluated at input, related and constrained pin transitions of 20 ps and an output load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Model
     - Tables in both
     - Only before
     - Only after
     - Tables that differ by more than 0.5 ps
     - Largest difference (ps)
     - Where
   * - jimma_scl_SS.lib
     - 862
     - 0
     - 0
     - 689
     - +71.132
     - rend2_eof from clk, rising_edge, cell_rise
   * - jimma_scl_TT.lib
     - 862
     - 0
     - 0
     - 648
     - +46.851
     - rend2_eof from clk, rising_edge, cell_rise
   * - jimma_scl_FF.lib
     - 862
     - 0
     - 0
     - 615
     - +32.110
     - rend2_eof from clk, rising_edge, cell_rise
   * - jimma_scl_shift_SS.lib
     - 882
     - 0
     - 0
     - 709
     - -103.940
     - scan_en from src_clk, hold_rising, rise_constraint
   * - jimma_scl_shift_FF.lib
     - 882
     - 0
     - 0
     - 634
     - -59.440
     - rst_n from clk, setup_rising, rise_constraint

.. list-table:: jimma_scl_SS.lib, largest differences
   :header-rows: 1

   * - Arc and table
     - Before (ps)
     - After (ps)
     - Difference (ps)
   * - rend2_eof from clk, rising_edge, cell_rise
     - 534.926
     - 606.058
     - +71.132
   * - rend2_eof from clk, rising_edge, sdf_cond 1'b1, cell_rise
     - 511.781
     - 581.876
     - +70.095
   * - rend2_eol from clk, rising_edge, cell_rise
     - 530.174
     - 599.074
     - +68.900
   * - rend2_sof from clk, rising_edge, cell_rise
     - 535.017
     - 603.028
     - +68.011
   * - rend2_eol from clk, rising_edge, sdf_cond 1'b1, cell_rise
     - 507.220
     - 574.844
     - +67.624
   * - rend2_sof from clk, rising_edge, sdf_cond 1'b1, cell_rise
     - 511.813
     - 578.967
     - +67.154
   * - rend2_chroma from clk, rising_edge, cell_rise
     - 538.729
     - 598.946
     - +60.217
   * - rend2_chroma from clk, rising_edge, sdf_cond 1'b1, cell_rise
     - 515.774
     - 574.879
     - +59.105
   * - rend0_ready from clk, setup_rising, rise_constraint
     - 38.180
     - -19.590
     - -57.770
   * - scan_out[16] from clk, rising_edge, sdf_cond 1'b1, cell_fall
     - 548.123
     - 490.651
     - -57.472

The largest moves are rend2's flag outputs (up to +71 ps clock to output at
SS) and the shift mode's checks on rst_n, test_mode and scan_en (up to
104 ps, most of them looser). The port budgets that sign-off holds are met
at both grades; the cause of rend2's later flags was not looked into beyond
that. The LEF abstract and the pin table are byte for byte release 1.3's
(``cmp`` after ``make views``, and sign-off's rebuilt check).

Failed or abandoned on the way
------------------------------

- The first placement with spares stopped with ``spares: 5 ready-network
  registers found, 8 expected``: the database keeps the netlist's escaped
  brackets in names such as ``u_rate.stall_mid\[0\]``. The patterns now take
  either form.
- The first complete layout with spares had a grid of 8 x 3 clusters (35.3
  x 23.5 um). A tile's corner then lay 29.4 um from its centre, beyond the
  28 um that insertion aims at, so 13 cover clusters were added between the
  grid points: 49 clusters and 1,105 spares (about 2% of cells). The
  columns are now chosen so that every tile corner is within 28 um, which
  gives 9 x 3, one cover cluster and 880 spares. That layout had 1,459 hold
  buffers and setup at SS of +71.0 ps at 1 GHz after the routed layout's
  repair (the flow's own figure); it was not signed off.
- A layout of the new RTL without spares was built first for reference:
  1,848 hold buffers, 450,680 um of wire, +70.4 ps at SS after the routed
  layout's repair (flow figures, not signed off).
- The first whole sign-off run at 1 GHz on the work tree (the same layout)
  failed only rebuilt, since the hand-off views had not been built yet, and
  record, whose figures were release 1.2's; every other check passed.
- The Liberty comparison script compared tables point by point, which
  needs equal axes; it now evaluates each table at one reference point, and
  arcs that share a pin, related pin and type are kept apart.

Not checked
-----------

- What a metal-only fix through an LVT or RVT spare costs was not measured;
  the specification's table rests on the design review's estimate.
- The channel part of the reach rule has no cell to act on in this layout.
- Power and IR drop are estimates (typical-only SRAM view); the kit has no
  antenna rules and no LVS deck, and the DRC deck runs on 103 of 512 windows.
