Releases
========

Release 1.5
-----------

Release 1.5 of jimma_scl is commit c92b08c. It is signed off at ``jimma_scl`` (900 MHz) and
``jimma_scl_1ghz`` (1 GHz) on release 1.4's layout, which it builds again
byte for byte: the synthesized and final netlists, the DEF, the database,
the parasitics and every view in ``views/`` are release 1.4's, and the GDS
differs only in its time stamps (KLayout's layout compare finds it equal). It
changes one assertion of the RTL, which is not synthesized, the reference
model's reading of one formula at odd tap counts, the interface page, and the
bench at 4 taps. A top that takes release 1.4's views takes release 1.5's.

Its figures come from run 31, ``make signoff THREADS=4`` in a fresh clone of
commit 6c98bf8: SIGNOFF PASS at both levels (31 checks each; frozen, antenna
and levels not applicable), the 20 recorded figures within the record's
bounds, then the project's own checks passed (the bench at 4 taps, Vt mix,
floorplan and scan targets, the spare check, scan shift through all 30
chains, the four-state reset check, equivalence of the final netlist). In
run 32 the same checkout, brought to c92b08c, gave SIGNOFF PASS with
``--release`` at both levels: 31 checks passed at each, release true, and
the 20 recorded figures equal to run 31's.

What changed
~~~~~~~~~~~~

- The vertical filter's assertion word_in_time fired at H_TAPS = 4 on a
  configuration that is not valid, where a row that the horizontal filter
  ends early is followed by the next within the filter's pipeline. It now
  releases its promise for the 12 cycles after such a crowded row start
  (specification, Stage pipeline). The synthesized netlist is release 1.4's
  byte for byte, and the equivalence checker proves the RTL equal to
  release 1.4's final netlist.
- The locked testbench has no parameter; its design instance takes H_TAPS
  from the macro ``JIMMA_SCL_H_TAPS`` where that is defined. test=cut_rows
  runs it at 4 taps on two packets whose rows outlast their input
  (``make taps4-sim``, in CI and in ``make signoff``), and fails with
  release 1.4's assertion (fault word_in_time_unconditional).
  ``make sweep-sim`` runs 130 random configurations that are not valid at
  4 to 8 taps; no assertion fires, and every valid frame after renditions
  disabled comes out exactly.
- The interface page states that the horizontal window takes TAPS/2 rounded
  up, as the RTL does, where each rendition's block starts at any H_TAPS,
  which beats a source reset loses, the frame that the throughput bound is
  for, what holds the source, and the sample range under a configuration
  that is not valid. The model reads TAPS/2 the same way; at 8 taps, and
  at any even count, nothing changes.

Figures
~~~~~~~

Every figure of run 31 equals run 26's on release 1.4: setup WNS at SS
+195.4 / +84.4 ps (900 MHz / 1 GHz), hold WNS at FF +14.4 ps, power on the
workload at TT 76.83 / 84.88 mW, static VDD drop 0.74 / 0.82%, routed wire
453,015 um, 796,066 and 869,473 cycles of the workload (0.9797 and 0.8968
samples per cycle). The layout has release 1.4's 58,912 placed cells (880
spares) and 1,515 hold buffers.
Coverage by the locked bench is 98.9% of lines and 97.8% of branches, and
the mutants check caught 27 of 30 mutants and 19 of 20 control mutants.

Release 1.4
-----------

Release 1.4 of jimma_scl is commit e24f021. It is a new base layout of the
same block at both grades, readied for tape-out. ECO 1's clamp to 4 .. 1019 is written into the
RTL, which now differs from release 1.2's by exactly release 1.3's patch,
and 40 clusters of spare cells are placed so that a functional fix after
tape-out can be made in the metal layers alone (see the specification's
section on spare cells). The outline, macro row, pins and pin order, power
grid, M7 stripes, clocks, constraints, unit areas and the flow's settings
are unchanged, and the LEF abstract and the pin table are release 1.3's byte
for byte. It is signed off at ``jimma_scl`` (900 MHz) and ``jimma_scl_1ghz``
(1 GHz) with their locked limits, and the two ECO 1 levels are retired.
Release 1.3 still builds from its own commit, 2c8a4f1.

Its figures come from run 26, ``make signoff THREADS=4
SIGNOFF_ARGS=--record`` in a fresh clone of commit d136702: SIGNOFF PASS at
both levels (30 checks each), then the project's own checks passed (Vt mix,
floorplan and scan targets, the spare check, scan shift through all 30
chains, the four-state reset check, equivalence of the final netlist). In
run 27 the same checkout, brought to e24f021, gave SIGNOFF PASS with
``--release`` at both levels: 31 checks passed at each, release true, and
the 20 recorded figures equal to run 26's.

What changed
~~~~~~~~~~~~

- ``rtl/scl_vfilter.sv``, ``model/scl_model.py`` and
  ``tests/cases/make_cases.py`` take release 1.3's patches, and the cases are
  written again. Both levels run test=edges in place of the second
  src_reset seed, since the bench check takes twelve runs.
- ``flow/spares.tcl`` inserts the spares after global placement and scan
  stitching: 27 RVT clusters on a 9 x 3 grid over the logic band, 2 over the
  ingress area, 10 LVT clusters at drive 2 beside the ready network's
  registers and each stage's horizontal sum, and 1 cover cluster, 880 cells
  in all. The gates are dont_touch from insertion, the flops from the clock
  tree on.
- ``scripts/check_spares.py`` holds the clusters, grid, reach, LVT
  distances, ties, open outputs and chains, in CI on the placement and in
  ``make signoff`` on the final layout; two project faults show it failing.
  The Vt and scan counts leave the spares apart, and ``views/`` gains the
  table of every spare.
- The ECO levels, ``eco/eco1/``, their make targets, CI steps and rows of the
  record are removed. CI passed in 7 minutes 56 seconds.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are run 22's and release 1.4's run 26's; the whole
table, with the timing models' differences, is in
``runs/r26_release_1_4.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Target
   * - Setup WNS at SS, 900 MHz / 1 GHz (ps)
     - +173.2 / +62.2
     - +195.4 / +84.4
     - met; at least +50 at 1 GHz
   * - Hold WNS at FF (ps)
     - +14.1
     - +14.4
     - at least +10
   * - Power on the workload at TT, 900 MHz / 1 GHz (mW)
     - 76.66 / 84.70
     - 76.83 / 84.88
     - at most 78.2 / 86.4
   * - Routed wire (um)
     - 451,440
     - 453,015
     - at most 460,468
   * - Hold buffers
     - 1,909
     - 1,515
     - at most 2,000
   * - Placed cells (spares)
     - 57,537 (0)
     - 58,912 (880)
     -
   * - Cycles and throughput, 900 MHz / 1 GHz
     - 796,066, 0.9797 / 869,473, 0.8968
     - the same
     - equal

Release 1.3
-----------

Release 1.3 of jimma_scl is commit 2c8a4f1, which still builds it; its ECO
levels and patch folder were retired in release 1.4. It is ECO 1 of release 1.2's
layout: every sample that a stage sends on, luma, Cb and Cr, lies within
4 .. 1019 instead of 0 .. 1023, because the renditions also feed the
transcoder's monitor outputs, whose serial digital interface reserves codes
0 to 3 and 1020 to 1023 for timing references (ITU-R BT.1120, the data
format section). No port, flag, cycle, latency or configuration field
changes, and the block drops into the top as release 1.2 did: outline, pins,
M7 stripes and straps are unchanged, and the LEF abstract and the pin table
are release 1.2's byte for byte. It is signed off at two levels on the ECO
database, ``jimma_scl_eco1`` at 900 MHz and ``jimma_scl_eco1_1ghz`` at
1 GHz, with the limits of release 1.2's levels, which still pass on release
1.2's database beside them.

Its figures come from run 22, ``make signoff SIGNOFF_ARGS=--record`` in a
clean checkout of commit 8563f64, which gave SIGNOFF PASS at all four levels
and passed the project's own checks on both databases. In run 25 one clean checkout of commit 429cb1a ran ``make signoff
SIGNOFF_ARGS=--record`` (all four levels SIGNOFF PASS, own checks pass,
the recorded figures equal to the committed ones) and then the release
runs (``signoff run signoff/LEVEL.toml --release``) at both ECO levels:
SIGNOFF PASS, 32 checks passed at each, release true. The release runs had
also given SIGNOFF PASS at both ECO levels in run 24, from a clean checkout of commit 3b0333e, which adds
only records and documents to the release commit, on the machine that
replaced run 22's: 32 checks passed at each, release true, and every figure
equal to run 22's. In the same checkout the project's own checks passed on
both databases and release 1.2's two levels passed with their record
unchanged. Run 23, on run 22's build, passed at 1 GHz; its 900 MHz run was
cut off when that machine was shut down.

What changed
~~~~~~~~~~~~

- The change was asked for after release, so it is made as an ECO. Release
  1.2's RTL, testbench, cases, constraints and flow are unchanged, and
  ``make`` rebuilds release 1.2's database from them. ``eco/eco1/`` holds
  the RTL patch (the vertical filter's shift-and-clamp step takes the
  bounds 4 and 1019 in the same always_ff), the model patch with the new
  case test=edges, and the ECO stage. ``make eco1-copy`` applies the
  patches to a copy in ``build/eco1/src/`` and writes every case again from
  the patched model; 38,799 of 956,780 expected samples change, and no
  stimulus.
- The ECO stage (``make eco1``) works on release 1.2's final database. It
  adds 11 RVT cells per stage behind the old clamp, two detectors on
  x[9:2] and new logic for result[2:0], whose D pins move onto it. The cells
  sit in sites that held fill, which was removed there alone (27 fill
  cells), with every start cell locked and dont_touch. Repair on the new and
  touched nets before detailed routing added nothing, 63 nets were routed
  again with 0 violations, and 23 fill cells refill the opened sites.
  Release 1.2's final stage then writes the GDS, the netlist, the SPEF and
  the views.
- The ECO netlist is proven equal to the patched RTL, and against release
  1.2's final netlist, register by register, it differs at exactly
  result[2:0] of the three stages' vertical filters.
- ``make signoff`` builds both databases and runs all four levels and the
  own checks on both. CI adds lock, design, bench, coverage and mutants at
  ``jimma_scl_eco1``, lock, design and bench at ``jimma_scl_eco1_1ghz``,
  the early check of both ECO levels and the reset check of the patched
  RTL.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are run 19's and release 1.3's run 22's. Timing is at
SS 0.63 V 100 C and FF with 5% OCV and the uncertainty, on extracted
parasitics; TNS was 0 in every mode and corner. The whole table, with
release 1.2 rebuilt in run 22 beside the ECO, is in ``runs/r22_eco1.rst``.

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

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a clean checkout
     - Verdict
   * - 22 (commit 8563f64)
     - ``make signoff SIGNOFF_ARGS=--record``: release 1.2's database and
       the ECO's, the whole sign-off run of all four levels, the project's
       own checks on both databases
     - SIGNOFF PASS at all four levels: release 1.2's with 30 checks passed
       (frozen not applicable) and run 19's figures, the ECO levels with 31
       (frozen, goals and faults among them); own checks pass
   * - 23 (commit 2c8a4f1, run 22's build)
     - ``signoff run signoff/jimma_scl_eco1_1ghz.toml --release``, then the
       same at ``jimma_scl_eco1``
     - at 1 GHz SIGNOFF PASS (32 passed, release true, 36 minutes); the
       900 MHz run was cut off when the machine was shut down, and its
       outcome is lost
   * - 24 (commit 3b0333e, clean checkout, the machine that replaced run 22's)
     - the prerequisites of ``make signoff`` (both databases), ``signoff run
       signoff/jimma_scl_eco1.toml --release``, the same at
       ``jimma_scl_eco1_1ghz``, the own checks of ``make signoff``, ``make
       eco1-handoff``, then the whole sign-off run of ``jimma_scl`` and
       ``jimma_scl_1ghz``
     - SIGNOFF PASS at both ECO levels (32 passed each, release true, 18 and
       20 minutes, record 20 of 20), own checks pass, release 1.2's levels SIGNOFF PASS (31
       passed each, record 20 of 20)
   * - 25 (commit 429cb1a, clean checkout, the same machine)
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--record``, then ``signoff run
       signoff/jimma_scl_eco1.toml --release`` and the same at
       ``jimma_scl_eco1_1ghz``
     - ``make signoff`` exit 0 in 1 hour 37 minutes: all four levels SIGNOFF
       PASS, own checks pass, the record unchanged; SIGNOFF PASS at both ECO
       levels with --release (32 passed each, release true, 21 and 20
       minutes)

Known limits of the evidence, besides release 1.2's and earlier ones below
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO levels run test=edges in place of test=src_reset +seed=2, since
  the bench check takes twelve runs at most; coverage and the mutant scores
  are the same as release 1.2's without it.
- The frozen check does not count fill, so the 27 removed fill cells are
  not listed as its exception; they are in run 22's record.
- Against release 1.2's RTL itself the equivalence checker gave no answer
  with registers free, so the nine unequal points are shown against release
  1.2's final netlist, which is proven equal to that RTL.
- On release 1.2's RTL the new case stops at its first wrong sample, in
  rend0; that the other renditions carry reserved codes too rests on the
  model check of the case.
- No mutant of the draw fell in the new clamp; hand-made mutants of it were
  all caught by test=edges but two that change no output.

Release 1.2
-----------

Release 1.2 of jimma_scl is commit 770c154. It adds a 1 GHz speed grade. One
layout is signed off at two levels, ``jimma_scl`` at 900 MHz with the limits of the requirements
and ``jimma_scl_1ghz`` at 1 GHz, and drops into the top as release 1.1 did:
the outline, macro row, pins, M7 stripes, M8 and M9 straps and the LEF
abstract are unchanged, byte for byte in the abstract and the pin table.
Release 1.1 is commit ea56fed and release 1.0 commit f416166; checking either
out rebuilds it.

Its release runs (``signoff run signoff/LEVEL.toml --release``) gave
SIGNOFF PASS at both levels in run 21, a clean checkout of commit 770c154
that ``make signoff`` rebuilt on a new machine with run 19's figures and
views; run 20 had passed the 900 MHz one before its machine was shut down.

What changed
~~~~~~~~~~~~

- RTL, for the 1 GHz timing budget (about 704 ps of logic a stage): each
  rendition port reads its FIFO on a registered decision into a two-entry
  prefetch buffer, so rendN_ready only selects what the output register and
  the buffer load, while the stall register still samples the pins and the
  ready network stays four registers deep. The horizontal filter's adder
  tree gets a register on its two reduced rows. The added cycle per stage
  raises the rendition FIFOs to 55, 90 and 125 entries, which keeps every
  threshold at 8. These are the only RTL changes since the freeze besides
  release 1.0's x-source fix.
- The testbench takes the source clock's period as a plusarg of its own and
  states its throughput bound as 810 M samples/s, as the lock allowed;
  nothing else in tb/ changed.
- A project fault (``beat_taken_twice``) loads the output register on a
  registered copy of rendN_ready; the bench's stall run catches it at both
  grades.
- The layout is built with ``constraints/func_1ghz.sdc``. The outline is
  now fixed at 104 M7 periods and every signal pin is placed from release
  1.1's pin table (``flow/pins.csv``), since both followed the cell count
  before. Hold is mended only where it fails at the clock tree and on global
  routes, and padded once, in the ECO stage, on extracted wires. The ECO
  stage also repairs the slew of the test controls' nets, which both modes
  hold constant.
- ``constraints/shift.sdc`` times scan_en and test_mode against both clocks,
  and its crossing bounds start at the registers, which clears the 2,858 ps
  max-delay miss that flat shift timing showed with the two pins free.
- ``make signoff`` runs both levels and then the project's own checks; CI
  runs lock, design and bench at both grades; ``make sim`` and ``make
  long-sim`` run both grades, the frame with the source at 2.222 ns.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are run 15's, release 1.2's run 19's (a clean checkout
of commit 62215e2, the same RTL, constraints and flow as the release commit,
which adds records, documents, CI's side-by-side early checks and the model
check's handling of the shift crossing bounds).
The whole table is in ``runs/r19_release_1_2_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 900 MHz
     - Release 1.2, 900 MHz
     - Release 1.2, 1 GHz
   * - Setup at SS, func / shift (ps)
     - +74.3 / +328.5
     - +173.3 / +319.1
     - +62.3 / +319.1
   * - Setup at FF, func / shift (ps)
     - +308.5 / +639.2
     - +373.7 / +638.1
     - +262.7 / +638.1
   * - Hold at FF / SS, both modes (ps)
     - +13.8 / +47.0
     - +14.1 / +46.6
     - +14.1 / +46.6
   * - Power on the workload at TT (mW)
     - 75.84
     - 76.66
     - 84.70
   * - Static IR drop, VDD
     - 0.74%
     - 0.74%
     - 0.82%
   * - Routed wire (um)
     - 454,832
     - 451,330
     - same layout
   * - Placed cells; hold buffers
     - 56,746; 1,759
     - 57,504; 1,909
     - same layout
   * - Starting utilization
     - 52.50%
     - 52.87%
     - same layout

The count of hold buffers is the one target of the job that was missed: the
best of run 17's attempts gave 1,884, and the layout of the release 1,909
(``signoff/pending``). Release 1.1's miss, setup at FF in the functional
mode 2.1 ps under release 1.0's, is gone (+373.7 ps at 900 MHz).

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a clean checkout
     - Verdict
   * - 18 (commit 6d0be2b)
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL at 900 MHz (slew on test_mode's net, two shift
       exceptions that matched no path); the 1 GHz level stopped
   * - 19 (commit 62215e2)
     - ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, the whole
       sign-off run of both levels, the project's own checks
     - SIGNOFF PASS at both levels, 30 checks passed at each; frozen,
       antenna, levels and record not applicable; own checks pass

Known limits of the evidence, besides release 1.1's and 1.0's below
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The encoders' random ready in the locked testbench does not follow +seed,
  so the two stall runs differ only in the source clock's phase.
- The four mutant survivors (23, 28, 29 and 97) are release 1.0's argued
  ones; the six mutants drawn in the new rendition port, FIFO and rate
  matcher were caught. Both levels catch 90% of all and 95% of control
  mutants (run 19).
- The unit areas follow each unit's cell area, so the FIFO column is 2.1 um
  wider than release 1.1's and stage 3 and stage 2 moved west by as much.

Release 1.1
-----------

Release 1.1 of jimma_scl is commit ea56fed. It keeps release 1.0's RTL, outline, macro row, pins
and power grid. It changes how the logic is placed and closed, and what the
top is handed. Release 1.0 is commit f416166; checking it out rebuilds
release 1.0.

What changed
~~~~~~~~~~~~

- Each unit is placed in its own area of the logic band, as the
  specification's floorplan section plans it (``flow/unit_areas.tcl``): the
  ingress in the west column beside the source pins, stage 1 and stage 2
  along the top of the band under their macros, stage 3 over the full band
  height west of the rate matcher, and the three rendition FIFOs in one
  column at the east end, in rendition order beside their pins. Each area
  holds its unit's cell area at the placement's 0.60 target density. The
  placer takes any region as a fence, so the areas hold for global placement
  only. Stage 3 lies mostly under stage 2's last macros, not its own, since
  the FIFO column takes the east end (the specification says why).
- The over-capacity gcell edges over stage 1's first macro are gone at their
  cause: stage 1's logic no longer fills the west column and routes over the
  macro. No gcell edge is over the cut capacity anywhere.
- An eco stage repairs setup (70 ps clear) and hold (10 ps) on the routed
  layout's extracted wires and routes again only the nets it touched, and
  times the shift mode's reset paths against 750 ps there instead of their
  1000 ps bound.
- Where even the clock root leaves a third of the macro row more than 10 ps
  early at FF, its branch gets one more buffer (least lead 60 ps at FF).
- The outputs whose nets also fed gates inside the block (src_ready,
  rend2_sof, rend2_chroma) drive their ports through kept buffers, so the
  top's load no longer changes timing inside the block.
- The LEF abstract has routing layers only: M1 to M6 and M8 obstructed as
  merged shapes except a channel at each edge pin, M7 obstructed except the
  104 reserved stripes, M9 obstructed except over the supply pins
  (``scripts/abstract_lef.py``). It is 33,751 bytes against 6.1 MB. The
  floorplan check reads the committed abstract and fails on an M7
  obstruction over a stripe or a shape on any other layer; two project
  faults show it.
- Timing models of the shift mode at SS and FF (jimma_scl_shift_SS.lib,
  jimma_scl_shift_FF.lib), with scan_en and test_mode free so that the top
  can time them against the 100 MHz shift clock. The model check compares
  both modes.
- No macro position, channel, halo, pin position or the west column
  changed, so no design review of the plan was due; the specification's
  floorplan section now gives the unit areas as built.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are run 11's, release 1.1's run 15's (a clean checkout
of commit 019b407, the same RTL and flow as the release commit). The whole
table is in ``runs/r15_release_1_1_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, func / shift (ps)
     - +69.0 / +278.4
     - +74.3 / +328.5
   * - Setup at FF, func / shift (ps)
     - +310.6 / +608.3
     - +308.5 / +639.2
   * - Hold at FF / SS, both modes (ps)
     - +10.6 / +34.9
     - +13.8 / +47.0
   * - Power on the workload at TT (mW)
     - 76.38
     - 75.84
   * - Routed wire (um)
     - 476,656
     - 454,832
   * - Placed cells; hold buffers
     - 57,705; 721
     - 56,746; 1,759
   * - Gcell edges over the 0.25-cut capacity
     - 73
     - 0
   * - Cells inside their unit's area
     - 2.5% to 45.1%
     - 99.2% to 99.8%
   * - LEF abstract
     - 6.1 MB, implant layers
     - 33.8 kB, routing layers only
   * - Timing models
     - functional mode
     - functional and shift modes, within 0.84 ps

Setup at FF in the functional mode is the one target of the job that was
missed, by 2.1 ps (run 15's record gives the cause).

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a clean checkout
     - Verdict
   * - 15 (commit 019b407)
     - ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, the whole
       sign-off run, the project's own checks
     - SIGNOFF PASS, 30 checks passed; frozen, antenna, levels and record
       not applicable; own checks pass
   * - 16 (commit ea56fed)
     - ``signoff run signoff/jimma_scl.toml --release``, on the build of run
       15
     - SIGNOFF PASS, 31 checks passed, release true; frozen, antenna and
       levels not applicable

The two commits differ only in the run records, the renewed
``runs/signoff.csv`` and the documents. The records are
``runs/r15_release_1_1_signoff.rst`` and ``runs/r16_release.rst``.

Known limits of the evidence, besides release 1.0's below
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- With M6 and M8 obstructed over the whole block, OpenROAD's global router
  gives the open M7 stripes no capacity over the block; its detailed router
  crossed them without violations in a trial top (:doc:`integration`).
- The resolved constraints name other reference registers than sign-off
  picks, and their output hold figures at SS differ from the committed
  constraints' by up to 25 ps either way (:doc:`integration`).
- The unit areas are fences during global placement and nothing after; the
  share of each unit inside its area is counted by the units picture's rule
  for cells with generated names.
- Hold buffers more than doubled (1,759 against 721), most of them on scan
  hops and found on the extracted wires; the power did not rise.

Release 1.0
-----------

Release 1.0 of jimma_scl is commit f416166. It is the block
as chip integration takes it: the frozen RTL, the layout that the flow of
that commit builds from it, and the views of that layout. A clean checkout
builds it with ``make handoff`` and signs it off with ``make signoff``.

Hand-off set
~~~~~~~~~~~~

``make handoff`` writes the set into ``build/handoff/``. The small text views
are also committed in ``views/``, each under a first line that names
``make views``, and every whole sign-off run holds them equal to the ones it
has just built (the rebuilt check).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed in views/
   * - jimma_scl.gds
     - layout, merged with the kit's cells; the fakeram_256x128 cell is empty,
       since the kit has no layout of it
     - no
   * - jimma_scl.lef
     - abstract from the real shapes, the reserved M7 stripes left open
     - yes
   * - jimma_scl_SS.lib, _TT.lib, _FF.lib
     - timing models, each written with its corner alone
     - yes
   * - jimma_scl_pins.csv
     - every pin: name, direction, edge, layer, position and width in um
     - yes
   * - jimma_scl.v
     - netlist with the 30 scan chains
     - no
   * - jimma_scl_SS.spef, _TT.spef, _FF.spef
     - parasitics at each corner
     - no
   * - constraints/func.sdc, shift.sdc
     - constraints by mode, as committed
     - no
   * - constraints/func_resolved.sdc, shift_resolved.sdc
     - the same, with the port budgets resolved on the final layout, so that
       they read without the sign-off command's helper
     - no
   * - timing/model_check.rst
     - each timing model against the flat layout at its corner
     - no

The integration notes (:doc:`integration`) say how the top uses them.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command, in a clean checkout
     - Verdict
   * - 11 (commit 871b06c)
     - ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, the whole
       sign-off run, the project's own checks
     - SIGNOFF PASS, 30 checks passed; frozen, antenna, levels and record
       not applicable
   * - 12 (commit f416166)
     - ``signoff run signoff/jimma_scl.toml --release``, on the build of run
       11
     - SIGNOFF PASS, 31 checks passed, release true; frozen, antenna and
       levels not applicable

The two commits differ only in the run records, the renewed
``runs/signoff.csv`` and the documents. The records are
``runs/r11_clean_signoff.rst`` and ``runs/r12_release.rst``.

Own checks
~~~~~~~~~~

These targets are measured by the project's own scripts, which run after
the whole sign-off run in ``make signoff``. Each has been seen to fail on a
bad input.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Result in run 11
   * - No SLVT cell; RVT at least 30% of cells
     - ``scripts/check_vt.py`` on the synthesized netlist, placed and final
       DEF
     - 0 SLVT; RVT 94.5%, 86.5% and 84.8%
   * - Outline, 52% starting utilization, macro row, pins, M7 reservation
     - ``scripts/check_floorplan.py`` on the floorplan and final DEF
     - 23 of 23 passed; 52.50%; 1,664 of 4,992 M7 tracks (33.3%) free
   * - Scan shift through every chain
     - ``make scan-sim`` on the final netlist
     - SCAN PASS, 30 chains, longest 488 flops
   * - Four-state reset check
     - ``make reset-sim`` (both resets, each alone)
     - all three pass, no unknown at the ports
   * - Four-cycle stall bound
     - RTL assertion in every bench run; a fifth register fires it (project
       fault)
     - never fired in the 12 runs
   * - Timing models against the layout
     - ``make model-check``
     - every figure within 1% or 0.5 ps; largest difference 0.84 ps (0.1%)

Known limits of the evidence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit has no LVS deck and no antenna rules. LVS traces the GDS's metal
  to the cells' pins and extracts no device, and no antenna check is made.
- The DRC deck runs on 103 of the die's 512 windows, drawn by the sign-off
  command; 43,487 markers in 14 rules that stock blocks also break are not
  judged.
- The fakeram_256x128 macro has a typical view only. Paths through it are
  timed with a 10% derate, and power and IR drop are estimates that take the
  macro's power from its Liberty plus 2.0 mW each.
- The equivalence checker proves every netlist equal to the RTL with no x
  allowed. The sign-off's own RTL check still rests 166 of 45,370 compare
  points on 20,000 random cycles.
- A rendition FIFO threshold one entry too high is not caught by any bench
  run, because the worst case that the threshold guards needs more writes in
  a row than the data flow makes (:doc:`verification`, Project faults).
- Five mutant survivors are argued as unobservable at the ports, not killed
  (:doc:`verification`, Mutant survivors).
- The timing models cover the functional mode only, with no scan ports,
  minimum period or pulse-width arcs. Hold inside the transcoder was not
  timed flat.
- A source reset shorter than about three src_clk periods may lose a beat
  offered right after it (:doc:`interface`).
