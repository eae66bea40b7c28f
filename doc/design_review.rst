Design review
=============

The plan was reviewed twice before and during the design work, by reading it
against the requirements and working concrete cases through it, once more
when release 1.2 added the 1 GHz grade, again for release 1.3's ECO of the
output code range, and for release 1.4's spare cells and the move of that ECO
into the RTL. Each fault that was shown with a failing case is listed here
with its fix and the test or run that covers it.
Bench runs are named by their plusargs (see :doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hold signal included the frame barrier and also paused the flush
       sequencers, so after eof stage 1 never flushed, the barrier never fell
       and src_ready stayed low for good.
     - high
     - stall (port stalls and FIFO thresholds) pauses the flushes and gates
       the ingress read. The barrier gates the ingress read alone.
     - every run with more than one frame; the workload run ends and prints
       its figure
   * - R2
     - An encoder that waits for valid before raising ready held the source
       for good, because ready low counted as a stall.
     - high
     - The port term is rendN_valid and not rendN_ready, registered at the
       port.
     - test=stalls (encoder that raises ready only after valid); the RTL
       assertion of the four-cycle bound
   * - R3
     - The barrier reached the read enable through two ready-network
       registers, so the slot after eof was still read.
     - medium
     - The barrier acts on the read decision itself, seeing eof at the FIFO
       head.
     - RTL assertion (nothing on the configuration bus or into stage 1
       while the barrier is set); test=config (back-to-back frames and
       packets at full source rate)
   * - R4
     - Packet words landed in live registers, so a source reset in mid-packet
       left a mix of old and new configuration.
     - medium
     - Packet commit rule: word 0 clears every enable, enables apply only
       after an exact-length packet, a source reset and any non-cfg beat
       clear the word count.
     - test=packets (short, long and cut packets, each followed by a frame
       that must give no output); test=src_reset (reset in mid-packet)
   * - R5
     - A packet that disabled a rendition lost the tail of a frame held in
       its FIFO behind a stalled encoder.
     - medium
     - Enables take effect at sof, a disabled rendition's FIFO is not
       written, a port always drains its FIFO.
     - test=disable (each rendition disabled behind a long stall; the middle
       one disabled with the last enabled)
   * - R6
     - One accumulator stepped per output sample, so Cb was sampled at twice
       the step on chroma lines.
     - medium
     - The accumulator steps once per Cb/Cr pair and Cr'j uses Cb'j's phase.
     - every run with chroma rows compares bit-exactly with the model
   * - R7
     - Line-buffer reads and writes of neighbouring groups collided on one
       macro.
     - medium
     - Fixed port order: write priority, a two-entry read-ahead buffer, a
       write register, and an assertion of one access per macro per cycle.
     - RTL assertion; test=fullwidth; test=stalls
   * - R8
     - An asynchronous reset path reached src_ready through the FIFO's clear.
     - medium
     - The FIFO and src_ready belong to src_rst_n, src_ready is a plain
       register, and no reset reaches a port asynchronously.
     - test=src_reset and test=core_reset (mid-traffic, short pulses, a
       transfer in the first cycle after release); src_ready timing in the
       func mode sign-off
   * - R9
     - The per-stage timing budget assumed 100 ps of flop overhead and no
       skew.
     - medium
     - A budget of about 820 ps with each term written down; products in
       carry-save form and one carry-propagate add in the adder tree stage.
     - placed timing at SS with scan flops, clock gates, OCV and
       uncertainty (+75 ps, run 3); sign-off setup at SS (+60.8 ps, run 8)
   * - R10
     - Power joins between M6 and M8 put M7 shapes across the tracks kept for
       the top.
     - medium
     - Reserved stripes carry no block shape. M8 straps lie over pairs of M6
       straps and join them through M7 only in the unreserved two thirds.
     - the floorplan check (no shape on a reserved M7 stripe: 0 of 14,152
       M7 shapes on the final layout), which also fails on an M7
       obstruction of the committed abstract over a stripe
   * - R11
     - The macros' early clock lead shrank at the fast corner, below their
       50 ps hold time.
     - low
     - Macros flipped so that clock and control pins face the logic band;
       lead of at least 45 ps at FF, checked at both corners.
     - the clock tree stage, which measures the lead at SS and FF and stops
       below 45 ps at FF (69.5 ps or more at FF, 131.8 ps or more at SS in run
       10); sign-off hold at FF (+10.6 ps, run 11)
   * - R12
     - Rendition rows are not in the source's Y, Y, C order, so an encoder
       built for that order pairs them wrongly.
     - low
     - Completion order is the specified order, flagged by chroma, with the
       rule in the interface specification.
     - every run compares the row order with the model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset that falls just before a clock edge reaches ordinary flops
       straight from the asynchronous synchronizer, so some bits of a
       register see it and others don't. The ingress read pointer could jump.
     - medium
     - Each reset synchronizer is followed by two ordinary flops, and all
       synchronous resets, read gating and gate enables come from their
       output.
     - sign-off crossings check (reset scheme); test=core_reset and
       test=src_reset
   * - S2
     - A frame that followed a core reset without a new packet entered the
       stages with zero geometry, no stage reported its flush, and the
       barrier stayed set.
     - high
     - While no complete packet is committed, the ingress drops every beat
       that is not a configuration word, so whole frames are discarded and
       the barrier is never set.
     - test=core_reset (a frame with no packet after the reset, then a packet
       and a frame that must match the model)

Speed-grade review
------------------

The plan's 1 GHz grade (release 1.2) was read against the requirements and
the whole plan, with the budgets and limits at the new grade worked through
again. Levels are named by their sign-off names, ``jimma_scl`` at 900 MHz and
``jimma_scl_1ghz`` at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Registering rendN_ready at the pin breaks valid/ready. With ready high
       at edges k and k + 1, beat A is taken at k, but a port that sees only
       the registered ready still shows A, and the encoder takes it again at
       k + 1. Avoiding that means valid every other cycle (0.5 a cycle at
       the port, about 0.82 end to end). Feeding the registered ready to the
       stall register too would make the ready network five deep.
     - high
     - A two-entry prefetch buffer, filled from the FIFO on a registered
       decision that always leaves room for the word in flight. rendN_ready
       drives only the load selects of the output register and the buffer,
       and the stall register, which still samples valid and ready at the
       pin. The network stays four registers deep, and the four-cycle bound
       is checked again, not derived again.
     - every bench run at both levels (test=stalls: random encoder ready and
       an encoder that waits for valid; bit-exact streams at every port);
       the RTL assertion stall_bound; the fault beat_taken_twice
       (``tests/faults/beat_taken_twice.patch``), caught by test=stalls
       +seed=1 at both levels
   * - G2
     - The IR drop at 1 GHz counted the SRAMs at their 900 MHz power. Each is
       accessed 11% more often, about 2.22 mW, so 2.0 mW understates the drop
       along the macro row.
     - medium
     - The 1 GHz level counts 2.22 mW per SRAM. Release 1.1's 0.74% per rail
       gives about 0.86% expected, against 2.5%.
     - sign-off ir at jimma_scl_1ghz, with 2.22 mW per SRAM: 0.82% on VDD
       (5.73 mV), against 0.74% at 900 MHz (run 19)
   * - G3
     - The added latency could leave a threshold of zero. A depth of at least
       LATENCY + 6 allows a threshold of 0, which holds the source for good,
       and the extra adder-tree register adds 1, 2 and 3 cycles to the
       bounds of rend0 to rend2.
     - medium
     - Depths of 55, 90 and 125 for LATENCY of 41, 76 and 111, so every
       threshold stays 8. The elaboration check stays, and the latency table
       is derived and measured again.
     - the elaboration check g_depth_check in ``rtl/scl_rate.sv``;
       test=fill, highest fills 40, 65 and 92 at jimma_scl and 40, 67 and 92
       at jimma_scl_1ghz (sign-off bench runs); the latency table of the
       specification
   * - G4
     - The throughput bound does not carry over to 1 GHz, and the bench
       cannot time the source right. With a 450 MHz source intake is at most
       0.9 samples per 1 ns cycle, and the frame barrier brings a 2160p frame
       to about 0.899. The bench derived src_clk from the clk period, so at
       1 GHz it ran the source at 500 MHz.
     - low
     - The requirement is 810 M samples/s, 0.9 per cycle at 900 MHz and 0.81
       at 1 GHz. The bench takes the source period as +src_period_ns (twice
       the clk period plus 2 ps without it) and checks 810 M samples/s, and
       the 1 GHz level runs every bench run at 1.0 and 2.222 ns.
     - the bench and power checks at jimma_scl_1ghz and its throughput goal
       of 0.81 (test=workload: 0.8968 at 1 GHz, 0.9797 at 900 MHz)
   * - G5
     - The budget understated the flop overhead. The grade's budget took
       130 ps, as the specification's 900 MHz table did, while an RVT scan
       flop costs about 140 ps at SS. 704 ps are left and not 715, so a path
       planned at 710 ps would fail.
     - low
     - A budget of 704 ps with 140 ps for the flop, which the 900 MHz table
       of the specification now takes too (810 ps left there). Both known tight paths got their
       RTL change from the start: the prefetch buffer at the rendition port
       and the reduced-row register in the horizontal filter.
     - placed timing at SS before routing (+52.6 ps on global routes, run
       17); sign-off setup slack at jimma_scl_1ghz (+62.3 ps at SS, run 19)

ECO 1 review
------------

Release 1.3 clamps every sample that a stage sends on to 4 .. 1019 (see
:doc:`interface`) and was made as an ECO on release 1.2's final database. The
ECO's part of the plan was read against the requirements and the rest of the
plan, with cases worked through the clamp, the cascade, the equivalence
proof, the frozen comparison and the physical steps. The ECO's levels were
``jimma_scl_eco1`` at 900 MHz and ``jimma_scl_eco1_1ghz`` at 1 GHz, and the
make targets below belong to release 1.3 (commit 2c8a4f1). Both levels and
the ECO stage were retired with release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Repair after detailed routing was never routed. A buffer or diode
       added on a new detector net at that point reaches fill and the views
       without wires, and the net that it splits keeps its old route. LVS
       and the route check then find opens, and the SPEF misses the nets.
     - high
     - The ECO stage repairs timing, slew and antennas on the new and
       touched nets on the incremental global routes, before detailed
       routing, and does not repair after it. The repair added no cell.
     - sign-off routing, lvs and parasitics at jimma_scl_eco1 and
       jimma_scl_eco1_1ghz
   * - E2
     - The abstract might not come out equal. If its obstructions followed
       the routed wires, the patch's new shapes would change it, and the
       byte-for-byte comparison with release 1.2's would fail.
     - low
     - None needed. The abstract writer (``scripts/abstract_lef.py``)
       takes no shape from the routing, only whole layers less the pin
       channels and the reserved M7 stripes from the floorplan, so an
       unchanged floorplan and pin set give the same file.
     - ``make eco1-views``, which compares the ECO's abstract and pin table
       with ``views/`` by cmp; sign-off rebuilt at both ECO levels
   * - E3
     - The ECO's own steps broke its frozen targets. Removing all fill and
       refilling removes every fill cell of the start, repairing touched
       nets resizes the old clamp's drivers, and copying the resynthesized
       sum-to-result cone replaces or orphans the old clamp's cells. Each
       fails the frozen comparison and the cell-count goal.
     - medium
     - The patch is additions only, after the old clamp, whose cells stay.
       Fill is removed only in the 27 sites that the patch cells take, and
       those fill cells are listed in the ECO's record. The sign-off frozen
       check leaves fill out of its placement item, so their removal is no
       change there, and an exception naming them fails as matching nothing;
       the frozen table therefore lists none. Every start cell is locked and
       dont_touch throughout the ECO stage.
     - sign-off frozen at both ECO levels against release 1.2's final DEF
       (placement, clock tree, pins, pin order and outline), with its
       figures cells_added, cells_removed, cells_moved and nets_rerouted;
       the goals on cells added, removed, moved and resized and on nets
       routed again in
       ``signoff/jimma_scl_eco1.toml`` and
       ``signoff/jimma_scl_eco1_1ghz.toml``
   * - E4
     - The proof against the frozen RTL expected 30 differing registers.
       Codes 0 to 3 become 4 and 1020 to 1023 become 1019 with bits 9 to 3
       unchanged, so only result[2:0] of each stage differs, 9 registers in
       all. A check that expects 30 fails, and one that accepts any subset
       would pass a wrong change to bits 9 to 3.
     - low
     - Exactly the 9 points result[2:0] of u_stageN.u_vfilter (N = 1, 2, 3)
       must differ, and every other point must be proven equal. The patch
       drives those three bits of each stage alone.
     - ``make eco1-equiv-frozen``: the ECO netlist against release 1.2's
       final netlist, register by register, which fails unless exactly
       those 9 points are unequal and every other point is proven equal,
       after ``make equiv-final`` has proven release 1.2's netlist equal to
       its RTL; ``make eco1-equiv-final`` (the ECO netlist equal to the
       patched RTL)

Spare cells and ECO 1 in the RTL
--------------------------------

Release 1.4 is a new base layout of the same block at both grades. The clamp
of ECO 1 is written into the RTL, and clusters of spare cells are placed so
that a later fix can be made in metal alone (see :doc:`specification`,
section Spare cells). The plan's part for this release was read against the
requirements and the whole plan, with cases worked through the flow with the
spares present, through a metal-only fix that uses them, and through the
targets against release 1.3's figures. S1 to S5 are this review's rows and
not the second review's S1 and S2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A dont_touch spare flop stops the clock-tree build. With every spare
       set dont_touch at insertion, the spare scan flops included, the tree
       builder stops on the first of them even though its clock pin is
       tied, so neither grade gets a layout.
     - high
     - Spare gates and their ties are dont_touch from insertion
       (``flow/spares.tcl``, called from ``flow/place.tcl``). The spare
       flops stay free until the tree is built, and ``flow/cts.tcl`` sets
       them dont_touch right after it, once it has seen that each clock pin
       is still on its cluster's tie net.
     - the flow reaching its clock-tree and routed stages at both grades with
       the spares present; run 26, which records the spare flops' status at
       each stage
   * - S2
     - Moving the clamp into ``rtl/`` would fail the lock at the base levels,
       since the sign-off frozen check describes the RTL as frozen by the
       lock.
     - low
     - None needed. The lock holds the limits and the testbench, not the
       RTL, and release 1.2 changed the RTL under the same lock. The limits
       of the two ECO 1 levels leave the lock, since those levels are
       retired.
     - CI's lock check at ``jimma_scl`` and ``jimma_scl_1ghz`` (ci-function
       and ci-function-1ghz) on the landing that takes the clamp into the
       RTL
   * - S3
     - RVT spares cannot carry a fix on the tightest paths at 1 GHz. The
       ready network and each stage's horizontal sum are LVT paths with about
       60 to 70 ps of slack there. A 30 um detour to an RVT spare and back,
       plus one RVT gate at SS, costs about 60 to 80 ps, so a missed term in
       the stall OR could be fixed at 900 MHz only. A metal-only fix cannot
       change a cell's threshold voltage.
     - medium
     - LVT clusters at drive 2 (drive 1 for AOI22 and OAI22, the kit's
       largest) within 10 um of every ready-network register and of the
       middle of each stage's horizontal-sum registers, ten in release 1.4's
       layout. The specification states which paths a metal-only fix can
       reach at 1 GHz and which only at 900 MHz.
     - the spare check's two LVT items (``scripts/check_spares.py``, run by
       check-place in CI and by check-final); the table "Which paths a
       metal-only fix can reach" in the specification
   * - S4
     - The reach rule left out the ingress area and the macro channels. A
       grid of 24 clusters at 40 x 24 um covers the logic band only, so an
       ingress cell in the west column could lie about 100 um from the
       nearest cluster, and cells in the channels were not counted.
     - low
     - Reach is measured from every placed standard cell of the design,
       channel cells included, to the centre of an RVT cluster. Two to four
       clusters go into the ingress area, and insertion adds a cluster at any
       design cell that is still out of reach.
     - the spare check's reach item, which fails on any design cell farther
       than 32 um from an RVT cluster, and its grid item, which fails when a
       band cluster is missing; a project fault that removes one band
       cluster
   * - S5
     - Targets pinned to release 1.3's figures left no room for a new
       layout's spread. The RTL, synthesis, tree and hold repair are all new,
       so the hold-buffer count is a fresh sample and exceeds release 1.3's
       1,909 about as often as not, and a two-sided power band of 1% is
       0.77 mW while the whole tree and hold repair are built again.
     - low
     - One-sided targets: power at most 2% above release 1.3's (78.2 mW at
       900 MHz, 86.4 mW at 1 GHz), wire length at most 2% above (460,468
       um), hold buffers at most 2,000. Setup at SS keeps +50 ps at 1 GHz,
       hold at FF +10 ps, and cycles and throughput stay equal to release
       1.3's.
     - the release goals in ``signoff/jimma_scl.toml`` and
       ``signoff/jimma_scl_1ghz.toml``; the hold-buffer count, which
       sign-off does not measure, and the before-and-after table in the
       record of run 26
