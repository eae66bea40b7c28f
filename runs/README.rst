Runs
====

One row per run that decided something. Timing is at SS 0.63 V 100 C with
5% OCV and the uncertainty, in ps; hold at FF. Area is standard-cell area
without macros, in um2. A record of each run is in the file named in the
first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - r01_first_synthesis
     - 842658b
     - synthesis
     - 0 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 6,697
   * - r02_first_bench
     - 06d4f09
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r03_first_placement
     - 6bd91bb
     - placement
     - +75.0
     - 0
     - \-
     - 0 (trial)
     - \-
     - 8,855
   * - r04_crossings
     - 0825e8e
     - placement
     - +35.0
     - 0
     - \-
     - \-
     - \-
     - 9,210
   * - r05_first_signoff
     - 209ebd5
     - sign-off
     - +60.8
     - 0
     - +7.5
     - 0
     - 0
     - 9,393
   * - r06_second_signoff
     - 6e8b346
     - sign-off
     - +60.8
     - 0
     - +7.5
     - 0
     - 0
     - 9,393
   * - r07_own_checks
     - 5e2c5a1
     - checks on bad inputs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r08_signoff_pass
     - b2fa1b4
     - sign-off, PASS
     - +60.8
     - 0
     - +7.5
     - 0
     - 0
     - 9,393
   * - r09_clean_signoff
     - c763662
     - clean rebuild and sign-off, PASS
     - +60.8
     - 0
     - +7.5
     - 0
     - 0
     - 9,393
   * - r10_closure
     - e749558
     - rebuild, sign-off without the bench, PASS but goals
     - +69.0
     - 0
     - +10.6
     - 0
     - 0
     - 9,374
   * - r11_clean_signoff
     - 871b06c
     - clean rebuild and sign-off, PASS
     - +69.0
     - 0
     - +10.6
     - 0
     - 0
     - 9,374
   * - r12_release
     - f416166
     - release run (--release), PASS
     - +69.0
     - 0
     - +10.6
     - 0
     - 0
     - 9,374
   * - r13_placement_by_plan
     - f322f94
     - unit areas, ten variants to final layout, slack sign-off (kept: I)
     - +74.3
     - 0
     - +13.8
     - 0
     - 0
     - \-
   * - r14_units_signoff
     - 254bb07
     - clean rebuild and sign-off of variant G, PASS
     - +71.7
     - 0
     - +14.0
     - 0
     - 0
     - 9,326
   * - r15_release_1_1_signoff
     - 019b407
     - clean rebuild and sign-off of release 1.1, PASS
     - +74.3
     - 0
     - +13.8
     - 0
     - 0
     - 9,319
   * - r16_release
     - ea56fed
     - release run of release 1.1 (--release), PASS
     - +74.3
     - 0
     - +13.8
     - 0
     - 0
     - 9,319
   * - r17_one_gigahertz
     - 6d0be2b
     - release 1.1's RTL and the new RTL placed at 1 GHz, layouts A to C,
       slack sign-off at 1 GHz (WNS at 1 GHz, layout B)
     - +68.4
     - 0
     - +14.2
     - 0
     - \-
     - \-
   * - r18_first_two_grade_signoff
     - 6d0be2b
     - clean rebuild of layout C, sign-off at 900 MHz FAIL (slew,
       exceptions), 1 GHz stopped (WNS at 900 MHz)
     - +173.3
     - 0
     - +14.1
     - 0
     - 0
     - 9,504
   * - r19_release_1_2_signoff
     - 62215e2
     - clean rebuild and sign-off of release 1.2 at both grades, PASS (WNS
       at 1 GHz; +173.3 at 900 MHz)
     - +62.3
     - 0
     - +14.1
     - 0
     - 0
     - 9,504
   * - r20_release
     - 770c154
     - release run of release 1.2 (--release): 900 MHz PASS; the 1 GHz run
       was cut off by the machine's shutdown (WNS at 900 MHz)
     - +173.3
     - 0
     - +14.1
     - 0
     - 0
     - 9,504
   * - r21_release_rebuild
     - 770c154
     - clean rebuild (``make signoff``) on the new machine, both levels
       PASS, figures equal to run 19's; release runs at both levels PASS
       (WNS at 1 GHz; +173.3 at 900 MHz)
     - +62.3
     - 0
     - +14.1
     - 0
     - 0
     - 9,504
   * - r22_eco1
     - 8563f64
     - ECO 1 on release 1.2's final database, then a clean rebuild and
       sign-off of all four levels (``make signoff``): all four levels PASS, own checks pass (WNS at
       1 GHz on the ECO layout; +173.2 at 900 MHz)
     - +62.2
     - 0
     - +14.1
     - 0
     - 0
     - 9,507
   * - r23_release_1_3
     - 2c8a4f1
     - release runs of release 1.3 (--release) at both ECO levels on run
       22's build: 1 GHz PASS; the 900 MHz run was cut off when the
       machine was shut down (WNS at 1 GHz; +173.2 at 900 MHz)
     - +62.2
     - 0
     - +14.1
     - 0
     - 0
     - 9,507
   * - r24_release_1_3
     - 3b0333e
     - clean checkout on the replacing machine: release runs (--release)
       at both ECO levels PASS, own checks pass, release 1.2's levels PASS with their record (WNS at 1 GHz;
       +173.2 at 900 MHz)
     - +62.2
     - 0
     - +14.1
     - 0
     - 0
     - 9,507
   * - r25_release_1_3
     - 429cb1a
     - clean checkout: ``make signoff --record`` (all four levels PASS, own
       checks pass, record unchanged), then release runs at both ECO levels
       PASS (WNS at 1 GHz; +173.2 at 900 MHz)
     - +62.2
     - 0
     - +14.1
     - 0
     - 0
     - 9,507
   * - r26_release_1_4
     - d136702
     - clean checkout: ``make signoff --record`` of release 1.4's new layout
       with spares, both levels PASS, own checks pass (WNS at 1 GHz;
       +195.4 at 900 MHz)
     - +84.4
     - 0
     - +14.4
     - 0
     - 0
     - 9,682
   * - r27_release_1_4
     - e24f021
     - release runs (--release) of release 1.4 at both levels in run 26's
       checkout: PASS, release true, record unchanged (WNS at 1 GHz;
       +195.4 at 900 MHz)
     - +84.4
     - 0
     - +14.4
     - 0
     - 0
     - 9,682
   * - r28_word_in_time
     - f6abc67
     - fresh clone: ``make signoff`` of the mended assertion on release
       1.4's layout, built again byte for byte; both levels FAIL on the
       checks that can't build the locked bench (WNS at 1 GHz; +195.4 at
       900 MHz)
     - +84.4
     - 0
     - +14.4
     - 0
     - 0
     - 9,682
   * - r29_stand_ins
     - 8b01ec9
     - run 28's checkout: the stand-ins for the pending items, then the
       900 MHz sign-off OPEN; cut off by the machine's shutdown in the
       1 GHz run (WNS at 900 MHz)
     - +195.4
     - 0
     - +14.4
     - 0
     - 0
     - 9,682
   * - r30_signoff
     - 653edcf
     - fresh clone on a new machine: layout byte for byte release 1.4's,
       both levels OPEN on the pending items alone, own checks pass
       (WNS at 1 GHz; +195.4 at 900 MHz)
     - +84.4
     - 0
     - +14.4
     - 0
     - 0
     - 9,682
   * - r31_signoff
     - 6c98bf8
     - fresh clone with the corrected locked bench: ``make signoff``,
       layout byte for byte release 1.4's, SIGNOFF PASS at both levels
       (31 checks each), own checks pass (WNS at 1 GHz; +195.4 at 900 MHz)
     - +84.4
     - 0
     - +14.4
     - 0
     - 0
     - 9,682
   * - r32_release_1_5
     - c92b08c
     - release runs (--release) of release 1.5 at both levels in run 31's
       checkout: PASS, release true, record unchanged; CI 9 passed (WNS at
       1 GHz; +195.4 at 900 MHz)
     - +84.4
     - 0
     - +14.4
     - 0
     - 0
     - 9,682
