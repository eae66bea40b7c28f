Run 13: the units placed by plan
================================

Release 1.0 placed the whole netlist in one global placement. Its units
picture showed the ingress below stage 1, stage 1's logic filling the west
column up to the die's top edge and routing east over its macro 0 (73 gcell
edges over the 0.25-cut capacity, all over the macro row), and the first
rendition FIFO between stage 2 and stage 3. This run gave each unit its
planned area (``flow/unit_areas.tcl``) and tried seven variants, A to G, on
the same netlist (synthesis of commit 7d27b49's RTL), each from the same
floorplan. Placements were judged with ``make place-review`` (the router's
global routes with the flow's layers and cut, the ten worst setup paths at SS
on those routes, ideal clocks) before any was routed. Timing in the tables is
the router's unless it says sign-off; sign-off figures come from ``signoff
run --only`` of the slack group (and of power for D) on the final layout.

What the placer honours
-----------------------

A first probe gave stage 1's registers one region, once as a fence
(INCLUSIVE) and once as a guide (SUGGESTED). Global placement kept 3,428 of
3,433 members inside in both cases, and legal placement then moved every
non-member out of the region, again in both cases; repair buffers added
after global placement belonged to no region (5 of 2,707 did) and were moved
out too. The placer takes a guide as a fence. The nearest means that it
honours as a guide is therefore a region for global placement only: the flow
creates the areas, places, and removes them before the scan chains, legal
placement and repair, which may then move cells over the edges.

Variants
--------

.. list-table:: Placement review, same script on each placed layout
   :header-rows: 1

   * - Variant
     - Global-route wire (um)
     - Edges over the cut capacity
     - Setup WNS at SS (ps)
     - Units inside their areas
   * - Release 1.0 (one global placement)
     - 596,254
     - 104, all over the macro row
     - +63.7
     - \-
   * - A: areas, timing- and routability-driven pass
     - 657,373
     - 0
     - +54.6
     - 97.0 to 99.5%
   * - B: A, with the reset synchronizers held in stage 2's and the
       ingress area
     - 663,966
     - 0
     - +50.7
     - 97.0 to 99.5%
   * - C: B, then an incremental pass without areas
     - \-
     - \-
     - \-
     - 24.4 to 68.1%
   * - D: B, with the area pass routability-driven only
     - 567,065
     - 0
     - +48.6
     - 99.1 to 99.8%

A put 10% more wire down than release 1.0. Half-perimeter wire by the units
of each net's pins showed where: nets between the rate matcher and cells of
no unit grew from 2.9 to 38.4 mm, and those of stage 1 and stage 2 with such
cells by 6.5 and 11.0 mm. Their drivers were the scan_en tree (992 buffers
traced back to one root at the south pins), whose buffers timing-driven global
placement inserts as it goes. They belong to no area, and with the areas in
place the placer spread them over the empty lower band, up to 280 um from
their loads. Holding the reset synchronizers (B) changed nothing, since the
tree was not theirs. A second, incremental pass without areas (C) took the
buffers to their loads but moved the units out of their areas: the placer
loosens the placement again before it spreads. D places the areas without
timing-driven buffering; repair_design and repair_timing after it buffer each
net where its loads are. D has 4.9% less wire than release 1.0, and no
over-capacity edge anywhere.

.. list-table:: Variants routed, from D's placement
   :header-rows: 1

   * - Variant
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
     - Hold buffers
   * - A, router after detailed routing
     - +39.8
     - +6.8
     - \-
     - \-
   * - D, sign-off
     - +68.6
     - +7.2
     - +31.7
     - 1,074
   * - E: D with 12 ps hold margin on global routes, router
     - +50.5
     - +7.7
     - \-
     - \-
   * - F: D with the ECO stage (hold, 10 ps on extracted wires) and the
       macro lead trimmed, sign-off
     - +64.7
     - +14.0
     - +46.2
     - 1,786
   * - G: F with setup repair 70 ps clear in the ECO, sign-off
     - +71.7
     - +14.0
     - +46.2
     - 1,786

D's power on the workload at TT was 75.82 mW (sign-off), against 76.38 mW in
release 1.0.

Hold. D's worst hold at FF, 7.2 ps at sign-off, was a scan hop between two
configuration words behind different clock gates. The route stage repairs hold
on global routes with 8 ps in hand; the router read 10.0 ps there and 8.0 ps
after detailed routing. A 12 ps margin (E) read 12.0 ps on global routes and
7.7 ps after detailed routing, so the loss comes from the detailed wires and a
larger margin on the global routes does not cure it. The new eco stage
extracts the routed wires, repairs hold with 10 ps in hand (788 buffers in
G), and routes again only the nets that it touched (1,682 in G), with no
routing rule violation left.

Hold at SS. D's worst hold at SS, 31.7 ps, was macro read data into the bank
register. The macro lead at FF was 74 ps against the 60 ps aimed: the tap
search found no register net within 100 um of the west and middle trunk
buffers better than the root, and 160 um found none either. Where even the
root leaves a third of the row more than 10 ps early at FF, its branch now
gets one more buffer. The least lead is 60.0 ps at FF and 123 ps at SS, and
hold at SS rose to 46.2 ps.

Setup. F's worst setup at sign-off, 64.7 ps, was the ready network: from
rend1_ready to u_rate.u_port1.rend_data[4], 15 levels after the port, with the
capture flop's clock 53 ps before the mean arrival that the 500 ps input
budget counts from. The router read it at 59.9 ps, but the horizontal
filters' adder trees at 46 to 54 ps, which sign-off reads about 20 ps better.
The ECO therefore repairs setup first, 70 ps clear on the extracted wires:
it resized 120 cells (96 up, 23 to LVT, 1 down), the router's worst rose
from 47.6 to 64.7 ps and sign-off's to 71.7 ps.

The model check. On G, every model figure agreed with the flat layout within
0.5 ps but one: the setup of src_valid against src_clk, 284.3 ps in the model
and 271.2 ps in the layout at SS (204.0 and 197.4 at TT, 164.5 and 159.8 at
FF). The worst path from src_valid ran through a NAND2 whose other input was
src_ready's own net: the net that drives the output port also fed the
ingress FIFO's write enable. The timer keeps one slew per pin, so the load on
src_ready set the slew behind that gate and slowed src_valid's path. The
layout was timed with the constraints' 10 fF on src_ready; the model writer
takes every output at its largest load (92 fF) and reads 13 ps more. With
91 fF on src_ready the flat figure was 284.4 ps, and with that gate's arc
cut both views agreed within 0.01 ps. The model was right about the block:
a top with a heavier load on src_ready slows a path inside it. The clock tree
stage now gives each output whose net also feeds the block a kept buffer
that drives the port alone (src_ready, rend2_sof and rend2_chroma).

.. list-table:: The output buffers, from D's placement, sign-off
   :header-rows: 1

   * - Variant
     - Setup at SS, func (ps)
     - Setup at SS, shift (ps)
     - Setup at FF, func (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
     - Model check
   * - G
     - +71.7
     - +283.7
     - +310.0
     - +14.0
     - +46.2
     - src_valid setup 13.0 ps over
   * - H: G with the three output buffers
     - +72.3
     - +201.5
     - +308.8
     - +13.8
     - +47.0
     - passes
   * - I: H with the shift reset paths aimed at 750 ps in the ECO
     - +74.3
     - +328.5
     - +308.5
     - +13.8
     - +47.0
     - passes
   * - J: I with setup aimed 80 ps clear in the ECO
     - +71.9
     - +327.4
     - +309.5
     - +13.8
     - +47.0
     - passes

H's worst shift path was rst_n through the reset bypass into the synchronous
resets of stage 1's horizontal filter, 757 ps against its 1000 ps bound:
repair had left an INVx1 driving 13 loads (202 ps slew) and a NAND2xp5
driving 12 on it, where G's tree had larger cells. Nothing aims repair at a
path that meets its bound by 200 ps, so the sizing of these paths is left to
chance. The ECO now times the shift mode's reset paths against 750 ps
instead of 1000 ps, which gave them 70 ps in hand there (I).

Setup at FF in the functional mode stays 1 to 2 ps under release 1.0's
310.6 ps in every variant. Its worst paths are the ready network's port
paths, whose slack at FF is set by the 500 ps input budget against the
capture flops' early clock. A setup margin in the ECO applies to every
corner, and at SS these paths already met 70 ps; aiming at 80 ps (J) moved
FF by 1 ps and cost 2.4 ps at SS, so the ECO keeps 70 ps.

I is the layout of release 1.1. Its figures against release 1.0 are in run
15, the whole sign-off of a clean checkout. Run 14 was the same whole
sign-off of G, before the model check's miss was traced.
