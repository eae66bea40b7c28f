Run 19: sign-off of release 1.2 at both grades
==============================================

A clean checkout of commit 62215e2 ran ``make signoff SIGNOFF_ARGS=--record``
in 5,799 s: synthesis to GDS at 4 threads, the whole sign-off run of
``jimma_scl`` (900 MHz) and of ``jimma_scl_1ghz`` (1 GHz) on that one
layout, and then the project's own checks. Both levels gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS jimma_scl: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS jimma_scl_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that followed passed: the Vt count and the floorplan and scan
targets (26 of 26), scan shift through all 30 chains of the final netlist
(14,885 flops, longest chain 499) and the four-state reset check. The
rebuilt check found the committed views equal to the ones built from the
clean checkout at both levels, and the faults check caught all ten project
faults at each, beat_taken_twice among them.

The layout is run 17's layout C with two fixes from run 18: the ECO stage
repairs the slew of the test controls' nets (one buffer), and the shift
constraints bound the crossings from the registers. Its pictures are
``runs/jimma_scl_routed.png``, ``runs/jimma_scl_units.png`` and
``runs/jimma_scl_congestion.png``.

Placement
---------

``make place-review`` on the placed layout (the same up to the clock tree in
runs 17 and 19) read the worst setup slack at SS at 1 GHz at +52.6 ps on
global routes, with no gcell edge over the cut capacity. Its ten worst paths:

.. list-table:: Ten worst setup paths at SS at 1 GHz on global routes
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - From
     - To
     - Limited by
   * - +52.6
     - 10
     - u_stage2.u_hfilter.window[6][5]$_DFFE_PP_/QN
     - u_stage2.u_hfilter.product_sum[6][22]$_DFFE_PP_/D
     - horizontal product behind the window register
   * - +52.7
     - 24
     - u_stage2.u_vfilter.product_low[1][1]$_DFF_P_/QN
     - u_stage2.u_vfilter.sum[13]$_DFF_P_/D
     - vertical filter, other
   * - +53.9
     - 10
     - u_stage2.u_hfilter.window[6][5]$_DFFE_PP_/QN
     - u_stage2.u_hfilter.product_sum[6][21]$_DFFE_PP_/D
     - horizontal product behind the window register
   * - +54.1
     - 10
     - u_stage2.u_hfilter.window[6][5]$_DFFE_PP_/QN
     - u_stage2.u_hfilter.product_sum[6][20]$_DFFE_PP_/D
     - horizontal product behind the window register
   * - +55.9
     - 22
     - u_stage1.u_vfilter.product_low[2][2]$_DFF_P_/QN
     - u_stage1.u_vfilter.sum[12]$_DFF_P_/D
     - vertical filter, other
   * - +57.4
     - 21
     - u_stage3.u_vfilter.product_low[2][3]$_DFF_P_/QN
     - u_stage3.u_vfilter.sum[13]$_DFF_P_/D
     - vertical filter, other
   * - +58.8
     - 22
     - u_stage1.u_vfilter.product_low[2][2]$_DFF_P_/QN
     - u_stage1.u_vfilter.sum[13]$_DFF_P_/D
     - vertical filter, other
   * - +59.6
     - 11
     - u_stage1.u_hfilter.window[1][6]$_DFFE_PP_/QN
     - u_stage1.u_hfilter.product_sum[1][15]$_DFFE_PP_/D
     - horizontal product behind the window register
   * - +59.8
     - 12
     - u_stage3.u_hfilter.window[1][5]$_DFFE_PP_/QN
     - u_stage3.u_hfilter.product_sum[1][22]$_DFFE_PP_/D
     - horizontal product behind the window register
   * - +61.4
     - 20
     - u_stage3.u_vfilter.product_low[2][3]$_DFF_P_/QN
     - u_stage3.u_vfilter.sum[10]$_DFF_P_/D
     - vertical filter, other

Before and after
----------------

Release 1.1's figures are run 15's. Release 1.2's are run 19's, at each
grade where the figure depends on it. Timing is at SS 0.63 V 100 C and FF
with 5% OCV and the uncertainty, on extracted parasitics; TNS was 0 in every
mode and corner of both runs. Hold and the shift mode do not depend on the
grade. Cells, RVT share and hold buffers are counted in the final DEF, the
hold buffers by ``scripts/layout_maps.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 900 MHz
     - Release 1.2, 900 MHz
     - Release 1.2, 1 GHz
   * - Setup WNS at SS, func / shift (ps)
     - +74.3 / +328.5
     - +173.3 / +319.1
     - +62.3 / +319.1
   * - Setup WNS at FF, func / shift (ps)
     - +308.5 / +639.2
     - +373.7 / +638.1
     - +262.7 / +638.1
   * - Hold WNS at FF, func / shift (ps)
     - +13.8 / +13.8
     - +14.1 / +14.1
     - +14.1 / +14.1
   * - Hold WNS at SS, func / shift (ps)
     - +47.0 / +47.0
     - +46.6 / +46.6
     - +46.6 / +46.6
   * - Power on the workload at TT (mW)
     - 75.84
     - 76.66 (goal 79.6)
     - 84.70 (goal 88.5)
   * - SRAM power in it, per macro (mW)
     - 54.83, 2.0 added
     - 54.83, 2.0 added
     - 60.72, 2.22 added
   * - Static IR drop, VDD at TT
     - 0.74%
     - 0.74% (5.18 mV)
     - 0.82% (5.73 mV)
   * - Routed wire (um)
     - 454,832
     - 451,330
     - same layout
   * - Cells after synthesis; placed cells; cell area (um2)
     - 50,976; 56,746; 9,318.8
     - 52,034; 57,504; 9,503.8
     - same layout
   * - RVT share of the final cells
     - 85.3%
     - 88.6%
     - same layout
   * - Hold buffers
     - 1,759
     - 1,909
     - same layout
   * - Starting utilization
     - 52.50%
     - 52.87%
     - same layout
   * - clk latency, mean arrival at SS; skew (ps)
     - 356.2; 19.0
     - 345.5; 18.0
     - same layout
   * - Gcell edges over the 0.25-cut capacity
     - 0
     - 0
     - same layout
   * - DRC and router violations
     - 0
     - 0
     - same layout
   * - Throughput, source samples per cycle (workload)
     - 0.9797
     - 0.9797
     - 0.8968 (floor 0.81)
   * - Coverage, lines / branches
     - 98.9% / 97.7%
     - 98.9% / 97.8%
     - 98.9% / 97.8%
   * - Mutants caught, all / control
     - 90% / 90%
     - 90% / 95%
     - 90% / 95%

Setup at SS at 1 GHz is +62.3 ps, where the placed layout read +52.6 ps on
global routes (``make place-review``, ten worst paths: the horizontal
products behind the window register and the vertical filter's sums, 10 to 24
levels). At sign-off the five worst paths at SS run from rend2_ready, which
arrives 500 ps into the cycle, through the port's load select into the
prefetch buffer's first entry (+62.3 to +65.6 ps). In release 1.1 the same
pin went through the FIFO's read decision into the output register. Setup at FF at 900 MHz is
+373.7 ps, so release 1.1's one miss (+308.5 against +310.6 ps) is gone.

The one target missed is the count of hold buffers, 1,909 against release
1.1's 1,759, after the attempts in run 17 (the best gave 1,884). It is listed
in ``signoff/pending``. Hold at FF is +14.1 ps, within 0.3 ps of the 10 ps
that the ECO aims at plus what sign-off reads over the router, so the count
can only fall with less skew between the clock leaves that the scan hops
join, or with fewer hops.

``make long-sim`` ran the 3840 x 2160 frame on the RTL of this commit at both
grades with the source at 2.222 ns: 0.9949 source samples per cycle at
900 MHz (12,507,581 cycles, 402 s) and 0.8993 at 1 GHz (13,836,812 cycles,
507 s), both BENCH PASS.
