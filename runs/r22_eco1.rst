Run 22: ECO 1, stage outputs within 4 .. 1019, on release 1.2's database
=========================================================================

ECO 1 holds every sample that a stage sends within 4 .. 1019, since codes 0
to 3 and 1020 to 1023 are timing references on the serial digital interface
of the monitor outputs (ITU-R BT.1120, the data format section). It is made
on release 1.2's final database. The RTL and test change is a patch in
``eco/eco1/`` that ``make eco1-copy`` applies to a copy, and the physical
change is the scripted stage ``eco/eco1/layout.tcl`` (``make eco1``), after
which release 1.2's own final stage refills nothing more, checks the routes
with the fill and writes the GDS, netlist, abstract, SPEF and views. This
record covers the ECO's development on the work tree and the clean run that
decided it: ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit 8563f64 (4 threads), which built release 1.2's database, the ECO's
database, ran the whole sign-off of all four levels and then the project's
own checks on both databases.

The patch
---------

The vertical filter's shift-and-clamp step writes its result with the
bounds 4 and 1019 in the same always_ff (``eco/eco1/rtl.patch``), so the
registers and their names stay. Only result[2:0] can change: 0 .. 3 become
4 (0000000100) and 1020 .. 1023 become 1019 (1111111011) with bits 9 to 3
as they were. In gates the patch follows the old clamp, whose output x
stays: two 8-input detectors on x[9:2] (all zeros, below; all ones, above)
and the three bits

* result[2] = below | (x[2] & ~above)
* result[1] = above | (x[1] & ~below), and result[0] likewise from x[0].

Each stage gets 11 RVT cells: two NOR4xp25 and two NAND4xp25 for the halves
of the detectors, AND2x2 (below), NAND2xp33 (not_below), NOR2xp33 (above),
OR2x2 (not_above) and three AO21x1 whose outputs take the D pins of
result[2:0]. The old clamp's cells stay, so no start cell is removed or
orphaned (E3). Each cell was placed by the stage script in the nearest run
of fill sites to the centre of its placed loads and the drivers of its
inputs, loads first (bits, then the combining gates, then the detectors);
all lie within 1.2 um of that centre. The sites held 27 fill cells, which
were removed there and only there; 23 new fill cells (``ECO1_FILL_*``)
refill what the patch left open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Patch cells, lower left corner (um)
     - result[2:0] registers
   * - 1
     - bit0 (134.838, 58.590), bit1 (134.514, 58.590), bit2 (134.514,
       59.400), below (134.082, 59.130), not_below (134.190, 58.320), above
       (134.406, 58.320), not_above (135.378, 59.400), zeros_upper
       (134.676, 60.480), zeros_lower (133.704, 59.940), ones_upper
       (134.622, 61.020), ones_lower (134.622, 58.320)
     - around x 134, y 58 to 60
   * - 2
     - bit0 (210.546, 34.830), bit1 (209.736, 29.970), bit2 (210.870,
       35.640), below (210.654, 35.910), not_below (210.276, 32.670), above
       (209.466, 32.400), not_above (210.978, 35.910), zeros_upper
       (210.492, 30.780), zeros_lower (210.384, 33.210), ones_upper
       (209.304, 30.780), ones_lower (209.790, 33.480)
     - result[1] at y 28.35, the others at y 34 to 36
   * - 3
     - bit0 (257.256, 36.450), bit1 (257.364, 35.910), bit2 (256.878,
       34.020), below (256.122, 34.020), not_below (257.580, 36.450), above
       (257.364, 36.720), not_above (256.446, 34.020), zeros_upper
       (256.608, 34.830), zeros_lower (256.932, 35.370), ones_upper
       (256.338, 34.290), ones_lower (257.256, 35.370)
     - around x 257, y 34 to 37

``runs/jimma_scl_eco1_patch.png`` (``make eco1-pictures``) shows the three
sites on the die and each patch enlarged, with the registers outlined and
the refill hatched.

Judged before routing
---------------------

The new paths were read on the placed ECO database with global-route
parasitics, before any detailed routing, at SS at both grades. The worst is
in stage 2, from sum[13] through the old clamp (INVxp67, AOI21xp33) into
ones_upper, above and bit1:

.. code-block:: text

   u_stage2.u_vfilter.sum[13]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)     97.7  498.3 ^
   _060609_/Y (INVxp67_ASAP7_75t_R)                              59.7  558.0 v
   _060618_/Y (AOI21xp33_ASAP7_75t_R)                           107.6  665.6 ^
   eco1_stage2_ones_upper/Y (NAND4xp25_ASAP7_75t_R)              83.6  749.1 v
   eco1_stage2_above/Y (NOR2xp33_ASAP7_75t_R)                    72.6  821.7 ^
   eco1_stage2_bit1/Y (AO21x1_ASAP7_75t_R)                       44.1  865.8 ^
   u_stage2.u_vfilter.result[1]$_DFF_P_/D                         0.1  865.9 ^
   slack (MET) at 1 GHz                                                443.3

Setup slack at SS at each stage's result[0], result[1] and result[2] (ps),
from the stage's log (``build/eco1/pnr/eco.log``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2, 1 GHz (its SPEF)
     - ECO placed, 1 GHz (global routes)
     - ECO routed, 1 GHz (extracted)
     - Release 1.2, 900 MHz
     - ECO placed, 900 MHz
     - ECO routed, 900 MHz
   * - 1
     - 714.0, 714.2, 720.6
     - 530.5, 530.6, 547.7
     - 528.7, 529.1, 546.7
     - 825.0, 825.2, 831.6
     - 641.5, 641.6, 658.7
     - 639.7, 640.1, 657.7
   * - 2
     - 698.4, 682.4, 725.1
     - 446.6, 443.3, 512.4
     - 462.2, 459.8, 516.9
     - 809.4, 793.4, 836.1
     - 557.6, 554.3, 623.4
     - 573.2, 570.8, 627.9
   * - 3
     - 716.1, 720.6, 716.9
     - 527.0, 528.9, 535.9
     - 527.0, 528.3, 538.4
     - 827.1, 831.6, 827.9
     - 638.0, 639.9, 646.9
     - 638.0, 639.3, 649.4

The patch costs 170 to 240 ps of the sum-to-result path's slack and leaves
more than 440 ps at 1 GHz, so the bounds stay in the same register, as the
plan allows, and the latency is unchanged. The worst hold path through the
patch at FF keeps +37.6 ps (sum[0] to result[0] of stage 2); the patch only
lengthens those paths.

Repair, routing and refill
--------------------------

Repair ran on the incremental global routes, before detailed routing (E1),
with every start cell and every start net whose pins were kept dont_touch,
so that it could size or buffer only the patch and the nets it touched:

.. code-block:: text

   eco1: 33 patch cells, 33 new nets, 27 fill cells removed
   eco1: repair added 0 cells for slew and load, 0 for setup, 0 for hold
   eco1: 63 nets new or with changed pins, routed again
   eco1: 0 routing rule violations left
   eco1: 23 fill cells in the opened sites

No repair was made after detailed routing, so nothing needed routing
again. The 63 nets are the 33 new ones and the 30 old-clamp outputs x[9:0]
of the three stages, whose pins changed; their wires were removed and
routed again. The ASAP7 kit has no antenna rules, so check_antennas found
nothing and no diode was placed. Release 1.2's final stage then found the
gaps filled (89,476 fill cells, 2,834 taps), 0 routing rule violations with
the fill in place and no abstract shape on the 104 reserved M7 stripes.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clean checkout of 8563f64
built release 1.2's database (synthesis to GDS, five minutes), copied and
patched the sources, synthesized the copy (the ECO levels' reference
netlist, 51,928 cells), ran the ECO stage and release 1.2's final stage on
the ECO database, and then the whole sign-off of each level, one after the
other:

.. code-block:: text

   SIGNOFF PASS jimma_scl: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS jimma_scl_1ghz: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS jimma_scl_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS jimma_scl_eco1_1ghz: 31 passed; not applicable: antenna, levels, record

Release 1.2's two levels gave run 19's 20 recorded figures each, within
0.1%, so its database was rebuilt as it was released. At the ECO levels:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        19 of 19 items passed (20 of 20 at 1 GHz)
   PASS  faults       10 of 10 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 168 of 46333 compare points rest on 20000 random cycles

The frozen check compared the ECO's final DEF with release 1.2's
(placement, clock tree, pins, pin order, outline) and gave cells_added 33,
cells_removed 0, cells_moved 0, cells_resized 0 and nets_rerouted 63: the
router took up no wire but those of the 63 nets that the stage had cleared.
The rebuilt check found the ECO's abstract and pin table equal to release
1.2's committed ones and its timing models equal to ``views/eco1/``. The
faults check planted all ten project faults in release 1.2's sources, and
each reached the copy through its build and was caught. The rtl check rests
168 of 46,333 points on random cycles, against 176 at release 1.2's levels
in this run (the copy's synthesis differs); the equivalence checker proves
the ECO netlist equal to the patched RTL below.

The project's own checks then passed on both databases. On the ECO's:

.. code-block:: text

   build/eco1/syn/jimma_scl.v: 51928 cells, RVT 47275 (91.0%), LVT 4653, SLVT 0, SRAM 0
   build/eco1/pnr/final.def: 57537 cells, RVT 50965 (88.6%), LVT 6572, SLVT 0, SRAM 0
   26 passed, 0 failed                      (floorplan and scan targets, with the abstract)
   30 chains, 14885 flops in all, longest 499, 1400 shift cycles a clock
   SCAN PASS                                (the ECO netlist)
   reset both: 399 clk and 200 src_clk samples, 0 unknown rendition ports, 0 unknown src_ready
   9 of the 9 expected points differ
   ECO POINTS PASS

The equivalence checker proved the ECO netlist equal to the patched RTL
(``make eco1-equiv-final``). Against release 1.2's final netlist, with
registers paired by name, it found exactly nine differences, the next state
of result[0], result[1] and result[2] in each stage's vertical filter, with
61,702 compare points compared and none undecided (``make
eco1-equiv-frozen``); ``make equiv-final`` proved release 1.2's netlist
equal to release 1.2's RTL in the same run. The checker's lines are kept in
``tools/eco1_equivalence_run22.txt``. ``tools/eco1_points.py``, which
judges the second run, fails on release 1.2's netlist compared with itself
(no difference) and on hand-edited reports with a tenth, a missing or an
undecided point. The whole ``make signoff`` took 3 hours 5 minutes, 47 and
43 minutes of it in release 1.2's two levels, beside CI.

Before and after
----------------

Release 1.2's figures are from this run's rebuild of its database, equal to
run 19's; the ECO's from its levels in this run. TNS was 0 in every mode and
corner. Hold buffers are counted in the final DEF by
``scripts/layout_maps.py`` (1,909 in both), and the RVT share by
``scripts/check_vt.py`` in the own checks. The table is printed by
``python3 eco/eco1/before_after.py build/signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 900 MHz
     - ECO 1, 900 MHz
     - Release 1.2, 1 GHz
     - ECO 1, 1 GHz
   * - Setup WNS at SS, func / shift (ps)
     - +173.3 / +319.1
     - +173.2 / +319.1
     - +62.3 / +319.1
     - +62.2 / +319.1
   * - Setup WNS at FF, func / shift (ps)
     - +373.7 / +638.1
     - +373.7 / +638.1
     - +262.7 / +638.1
     - +262.7 / +638.1
   * - Hold WNS at FF, func / shift (ps)
     - +14.1 / +14.1
     - +14.1 / +14.1
     - +14.1 / +14.1
     - +14.1 / +14.1
   * - Hold WNS at SS, func / shift (ps)
     - +46.6 / +46.6
     - +46.6 / +46.6
     - +46.6 / +46.6
     - +46.6 / +46.6
   * - Power on the workload at TT (mW)
     - 76.66
     - 76.66
     - 84.70
     - 84.70
   * - Static IR drop, VDD (% / mV)
     - 0.74 / 5.18
     - 0.74 / 5.18
     - 0.82 / 5.73
     - 0.82 / 5.73
   * - Routed wire (um)
     - 451,330
     - 451,440
     - 451,330
     - 451,440
   * - Vias
     - 573,356
     - 573,662
     - 573,356
     - 573,662
   * - Placed cells; cell area (um2)
     - 57,504 / 9,503.8
     - 57,537 / 9,506.5
     - 57,504 / 9,503.8
     - 57,537 / 9,506.5
   * - DRC; router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - clk latency at SS; skew (ps)
     - 345.5 / 18.0
     - 345.5 / 18.0
     - 345.5 / 18.0
     - 345.5 / 18.0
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

Failed or abandoned on the way
------------------------------

These were seen on the work tree before the clean run, each in a sign-off
run with ``--only`` or a whole run of the 1 GHz ECO level:

- The first ECO database named each patch cell's output net after the cell.
  The sign-off netlist reader refused it::

    ERROR: Cannot add cell `\eco1_stage1_above' because a signal with the same name was already created

  The nets now end in ``_output``.
- The frozen table first listed the 27 removed fill cells under
  ``except``, as the plan asked. The check failed on it::

    fail listed: 27 frozen.except names that match no change: FILLER_103_3844, FILLER_106_3836, ...

  The check's placement item leaves fill out, so their removal is no
  change there, and the list was dropped. The goals on cells added and
  removed were set to what the check counts (33 and 0).
- The power workload and the faults named their runs with the copy's case
  folder (``cases=build/eco1/src/tests/cases``), which the sign-off command
  shortens to ``cases=cases``; the power and IR checks stopped until the
  names were corrected.
- The proof that the ECO netlist differs from release 1.2's RTL at exactly
  the nine registers gave no answer: with registers free the equivalence
  checker ended undecided (exit 2) after 15 to 16 minutes, on the layout
  netlist and on the copy's synthesized netlist alike, and it cannot pair
  the RTL's registers with the netlists' one to one. Against release 1.2's
  final netlist, registers paired by name, it finds the nine points in
  under a minute, and release 1.2's netlist is itself proven equal to its
  RTL, so ``make eco1-equiv-frozen`` now makes that comparison after
  ``make equiv-final``.

Not checked
-----------

- CI with the ECO steps was timed only beside this run (25:46 on d8604da).
- On release 1.2's RTL, test=edges stops at its first wrong sample, in
  rend0; the other renditions rest on the model check of the case.
- The kit has no antenna rules and no LVS deck; LVS traces metal only, and
  the DRC deck runs on 103 of the die's 512 windows. Power and IR drop are
  estimates (typical-only SRAM view).
