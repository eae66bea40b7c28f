Integration notes
=================

jimma_scl is hardened flat and handed to the chip as one hard macro of
319.488 x 159.744 um. The transcoder places four copies, one for each
2160p60 input channel. Each copy reads its channel's stream from the decoder
on the source port and feeds the channel's three encoders (1440p, 1080p and
720p) on the rendition ports. No signal runs between the copies, so the top
makes the same connection four times. These notes say what the top must
provide and what it can rely on. Each figure names the run or the layout that
it comes from.

The layout that is handed off is that of release 1.4 (commit e24f021), one
layout for two speed grades, each signed off as a level of its own: 900 MHz
(``jimma_scl``) and 1 GHz (``jimma_scl_1ghz``). Release 1.5 signs it off
again: run 31 rebuilt it from a clean checkout byte for byte (netlists, DEF,
parasitics and every view) and gave SIGNOFF PASS at both levels, 31 checks
each, and the project's own checks passed after it, among them the scan
shift through every chain of the final netlist and the four-state reset
check (``runs/r31_signoff.rst``). Release 1.5 changes one assertion of the
RTL (word_in_time in ``rtl/scl_vfilter.sv``, which no longer fires at 4
horizontal taps on a configuration that is not valid) and nothing that is
synthesized. A top that simulates the block's RTL takes the new assertion
with the new RTL; a top that holds release 1.4's views keeps them.

Release 1.4 is a new layout of the block, with release 1.3's output range
written into the RTL and spare cells for a later metal-only fix (see
`Metal-only ECO`_). Its outline, macros, pins, pin order, M7 stripes and
M8 and M9 straps are those of releases 1.1 to 1.3, so it drops into the
place of any of them, and sign-off requires its abstract and pin table to
equal the committed ones byte for byte. Run 26 records its layout.

Some figures in these notes were taken on release 1.2's layout (commit
770c154, run 19, ``runs/r19_release_1_2_signoff.rst``) and name it; they
have not been taken again on release 1.4's. Release 1.2 was the first
layout of the two grades, built with the 1 GHz constraints (run 17's layout
C, ``runs/r17_one_gigahertz.rst``). Release 1.3 (commit 2c8a4f1) was an ECO
on it that changed only the range of the rendition samples (see
`Release 1.3 (ECO 1)`_). Release 1.1 (commit ea56fed) handed off the layout
of run 13, variant I (``runs/r13_placement_by_plan.rst``), and release 1.0
(commit f416166) that of run 10 (``runs/r10_closure.rst``).

Views
-----

One hand-off set serves both grades. The GDS, the LEF abstract, the
netlist, the parasitics and the Liberty models are the same files at 900 MHz
and at 1 GHz. What differs between the grades is only the clk period with
which the top constrains the block, and with it the scan ports' budget on
clk. Both grades' constraints are handed on.

``make handoff`` builds the hand-off set in ``build/handoff/`` from the final
layout in ``build/pnr/``:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
   * - Layout, merged with the kit's cells
     - jimma_scl.gds
   * - LEF abstract: the pins over merged obstructions on the routing layers
     - jimma_scl.lef
   * - Liberty timing models of functional mode, one per corner, for both
       grades
     - jimma_scl_SS.lib, jimma_scl_TT.lib, jimma_scl_FF.lib
   * - Liberty timing models of shift mode, at SS and FF
     - jimma_scl_shift_SS.lib, jimma_scl_shift_FF.lib
   * - Netlist, with scan
     - jimma_scl.v
   * - Parasitics, one per corner
     - jimma_scl_SS.spef, jimma_scl_TT.spef, jimma_scl_FF.spef
   * - Functional constraints, 900 MHz grade, as committed and as resolved
     - constraints/func.sdc, constraints/func_resolved.sdc
   * - Functional constraints, 1 GHz grade, as committed and as resolved
     - constraints/func_1ghz.sdc, constraints/func_1ghz_resolved.sdc
   * - Shift constraints, both grades, as committed and as resolved
     - constraints/shift.sdc, constraints/shift_resolved.sdc
   * - Pin table: name, direction, edge, layer, centre and width of each pin
     - jimma_scl_pins.csv
   * - Spare table: name, cluster, master, placement origin and orientation
       of each spare cell (from release 1.4)
     - jimma_scl_spares.csv
   * - Timing models against the layout (``make model-check``)
     - timing/model_check.rst

``views/`` keeps committed copies of the LEF abstract, the five Liberty
models, the pin table and, from release 1.4, the spare table, which
``make views`` builds. Sign-off checks that the copies match the layout, so
they are taken again from ``build/handoff/`` after every new layout. The floorplan places every signal pin from
``flow/pins.csv``, the pin table of release 1.1, so both grades and release
1.1 share one pin plan. The abstract and the pin table of release 1.2 are
release 1.1's, byte for byte. The five Liberty models are new.

Each timing model is written in a session that has only its own corner
loaded, from its mode's constraints without driving cells, so that the fast
model carries fast clock-to-output delays. The functional models are written
from the 1 GHz constraints, with which the layout is built. Their setup, hold
and clock-to-output arcs do not depend on the clk period: a model written at
SS from ``constraints/func.sdc`` instead gave the same figures in the check
below, within 0.25 ps on one output (clock to rend0_data[7]) and 0.01 ps on
every other. The top therefore reads the same models at either grade and
sets the clk period of its grade. The models also carry a minimum clk period
(939.4 ps in the SS model), under both grades' periods. What the shift models
hold is described under `Timing models against the layout`_.

The committed constraints take their port budgets from the mean clock arrival
at the block's registers. They get it from ``at_mean_arrival``, a helper of
the sign-off command that they source from ``/opt/signoff/sdc.tcl``, which the
top's integrators won't have. ``scripts/resolve_sdc.tcl`` therefore reads each
mode's constraints on the final layout at all three corners and writes them
out as the timer resolved them. There each port delay names the register
clock pin that it counts from, the one nearest the mean arrival at SS, TT and
FF together, and the file sources nothing. Sign-off picks that register at
each corner alone, so a port's slack can differ from sign-off's. The
difference is largest at the outputs, because the timer gives back the clock
path that an output's own register shares with the named one, and that
depends on which register is named.

On the layout of release 1.2 we read each mode's committed and resolved files
in the router on the final database, with the SPEF of SS and then of FF, so
that the helper picked its register at that corner alone. For the functional
mode these were the 1 GHz files, ``constraints/func_1ghz.sdc`` and its
resolved copy, with which the layout is built. The 900 MHz files gave the
same difference on every port at both corners. In shift mode the committed
and the resolved file gave the same worst setup and hold slack at both
corners, and in functional mode the same worst hold. Functional setup differs
on a rendition input: the resolved file reads 0.11 ps less at SS (57.84 ps
against 57.95 ps, rend2_ready) and 0.06 ps more at FF (260.53 ps against
260.47 ps, rend0_ready). Port by port the inputs differ by 0.11 ps at most at
either corner. The outputs differ by up to 7.9 ps at SS (rend0_data[7]),
nearly all smaller in the resolved file, and either way by up to 4.7 ps at FF
(the hold of scan_out[29]). The worst output hold at FF is 55.6 ps in the
resolved file (rend2_data[3]) and 56.1 ps in the committed one
(rend2_eol).

Four copies in the transcoder
-----------------------------

The four copies can share clk and the test controls. src_clk belongs to the
decoder side and may be one clock for all four or one per channel, since every
copy treats it as asynchronous to clk. The port budgets count from the mean
clock arrival at the block's registers, so the top's clock tree must reach a
copy's clock pin earlier than the encoder or decoder registers that talk to
it, by the copy's insertion delay. The copies have the same layout and so the
same insertion delays, and the top balances them as four equal sinks.

.. list-table:: Insertion delay from the clock pin, in ps (Layout column of the model tables below, release 1.2)
   :header-rows: 1

   * - Corner
     - clk, earliest
     - clk, latest
     - src_clk, earliest
     - src_clk, latest
   * - SS, 0.63 V, 100 C
     - 202.3
     - 360.6
     - 102.6
     - 114.3
   * - TT, 0.7 V, 25 C
     - 151.8
     - 257.7
     - 71.2
     - 79.2
   * - FF, 0.77 V, 0 C
     - 121.5
     - 200.1
     - 53.6
     - 59.7

The insertion delays are the same at both grades, because the clock period
does not enter them. The earliest clk pins are the macros', whose branch
leads the registers on purpose. Most registers sit near the latest figure. On
the layout of release 1.2 the mean arrival at the registers is 341 ps for clk
and 109 ps for src_clk at SS, and 190 ps and 57 ps at FF. We measured it in
the router on the final database and its SPEF with the helper's
``mean_clock_arrival``, which takes each register's arrival midway between
early and late. The large hold times at the inputs in the model tables come
from this insertion delay.

Placement on the top's grid
---------------------------

The block's track grid is the kit's, counted from the lower-left corner of its
die. M7 runs north-south with a pitch of 0.064 um, its first track 0.016 um
from the west edge, 4,992 tracks in all. The top keeps the middle 16 of every
48 tracks (``flow/floorplan.tcl``), which makes 104 reserved stripes, each
from 1.024 um to 2.016 um into its 3.072 um period, counted from the west
edge. No shape of the block lies on a stripe, and the abstract shows them
open. The block's own signals use the other two thirds.

The block's tracks, and with them the stripes, lie on the top's tracks when
its lower-left corner is placed as below. This assumes that the top sets up
the kit's tracks from its own origin.

.. list-table::
   :header-rows: 1

   * - Orientation
     - x of the lower-left corner
     - y of the lower-left corner
   * - R0
     - a multiple of 0.192 um
     - a multiple of 0.048 um
   * - MX (mirrored north to south)
     - a multiple of 0.192 um
     - 0.024 um plus a multiple of 0.048 um
   * - MY, R180
     - not allowed
     - not allowed

A multiple of the M7 pitch (0.064 um) puts the M7 tracks on the top's. The
south pins are on M5 tracks (pitch 0.048 um), so x must also be a multiple of
0.048 um, which makes 0.192 um, or three M7 pitches. The east and west pins
are on M4 tracks (pitch 0.048 um), which fix y. In MX the pin tracks lie half
a pitch the other way, hence the 0.024 um. MX also moves the macro row to the
south and the clock, reset and test pins to the north edge, and rend2 becomes
the northmost rendition port. MY and R180 put the source port on the east
edge. They would need x at 0.032 um plus a multiple of 0.064 um for M7 but
0.024 um plus a multiple of 0.048 um for the M5 pins, and no x is both.
Copies placed at the same x share their stripe columns, so a top net can run
straight over all of them.

Pins and routing
----------------

Every signal pin is 0.024 um wide and lies on a track of its layer. The pin
table gives each pin's position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - From the south: src_clk (y = 42.7 um), src_rst_n (43.0 um), src_valid,
       src_ready, src_sof, src_eol, src_eof, src_chroma, src_cfg, then
       src_data[0] to src_data[19] (49.5 um)
   * - East
     - M4
     - rend0 northmost, then rend1 and rend2. Each group from the north:
       rendN_data[9] to rendN_data[0], rendN_chroma, rendN_eof, rendN_eol,
       rendN_sof, rendN_ready, rendN_valid
   * - South
     - M5
     - test_mode, rst_n, clk and scan_en side by side near the middle. Each
       scan_in[i] next to its scan_out[i], the chains in order from west to
       east with chain 29 westmost
   * - Supply
     - M9
     - 14 VDD and 15 VSS straps, 1.6 um wide, alternating every 10.8 um over
       the height of the core (2.151 um to 156.609 um)

No block signal uses a layer above M7. The top's own nets cross the block on
the reserved M7 stripes only, since M8 and M9 carry the block's power. The top
connects VDD and VSS to the block's M9 straps, which are its supply pins.

The abstract
------------

The abstract (``views/jimma_scl.lef``) has the pins as the router placed them
and, for the rest, only what the top may not use. Every routing layer from M1
to M9 is obstructed over the whole die, except where the top needs to reach a
pin or cross the block. There are no shapes on cut, implant or well layers.
``scripts/abstract_lef.py`` writes it in ``make views``, from the router's own
abstract and the floorplan's M7 blockages.

.. list-table::
   :header-rows: 1

   * - Layer
     - Left open to the top
   * - M1, M2, M3, M6, M8
     - nothing
   * - M4
     - a channel at each west and east pin
   * - M5
     - a channel at each south pin
   * - M7
     - the 104 reserved stripes, each widened by 0.072 um on both sides
   * - M9
     - a full-height column over each supply pin, 1.0 um wider than the pin
       on both sides
   * - Pad
     - everything (not obstructed)

Each gap is the kit's spacing from a wire to a wide shape, because the
technology LEF sets USEMINSPACING OBS OFF and the top's router then spaces
its wires from an obstruction by the obstruction's own width. That is
0.072 um on M4, M5 and M7 and 1.0 um on M9 beside a strap longer than 1.8 um.
The margin at each stripe lets the top use the outer tracks of the stripe. On
the layout of release 1.2 the nearest M7 shapes of the block (wires on the
second track beside a stripe) are 0.096 um from it, both in
``build/pnr/final.def`` and in the GDS, so the margin hides no metal.

The top reaches a signal pin from outside the die, along the pin's track and
on its layer. The channel is 0.168 um wide (the 0.024 um pin and 0.072 um on
either side) and runs 0.168 um into the die: the 0.084 um pin, 0.012 um for
the end of a wire that stops on the pin's inner edge, and 0.072 um of
spacing ahead of that end. A wire end anywhere on the pin is therefore legal.
In a trial top in OpenROAD the router took seven nets onto pins on the west,
east and south edges with no violation. With the channels cut at the plain
minimum spacing (0.024 um) instead, its detailed router found no access point
for clk.

The top's grid meets the supply pins on M9. Each of the top's M9 straps that
crosses the block lies exactly on a block pin of its own net, 1.6 um wide,
and runs on over the die from edge to edge. Over the block the top's M9
straps must therefore follow the block's pins, VDD and VSS alternating every
10.8 um, from the pin table or the abstract, and nothing else of the top may
use M9 or M8 there. A strap wider than the pin would come closer than 1.0 um
to the obstruction. Pad is not obstructed, so the pins can also be reached
from above through V9.

The top's nets cross the block on M7 from the north edge to the south edge.
M6 and M8 are obstructed over the whole block, so a top net cannot change
layer inside it. OpenROAD's detailed router, given the abstract's M7
obstructions alone, took two top nets straight across on the outer and on
an inner track of a stripe with no violation. Its global router, however,
counts a layer of a block as blocked wherever the layers above and below are
both obstructed, so with the whole abstract it gives the stripes no capacity
at all. A top that is routed with OpenROAD cannot use the stripes until that
is resolved. Another router's handling of the stripes must be checked at the
top.

The hand-off abstract of release 1.2 is the same file, byte for byte, as
release 1.1's and as the one written from the layout of run 10, which the
trial top read. It holds only the pins, the stripes and the supply straps,
and none of these moved. The router's own abstract changes with every layout.

.. list-table:: Size of the abstract, layout of release 1.2
   :header-rows: 1

   * - Figure
     - Router's abstract
     - Hand-off abstract
   * - Bytes
     - 5,540,052
     - 33,751
   * - Pins (rectangles)
     - 143 (170)
     - 143 (170)
   * - Obstruction rectangles, M1 to M9
     - 114,532
     - 286
   * - Obstruction rectangles, LVTN, LVTP, RVTN, RVTP
     - 17,080
     - none

.. list-table:: Obstruction rectangles of the hand-off abstract by layer, releases 1.1 and 1.2
   :header-rows: 1

   * - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8
     - M9
   * - 1
     - 1
     - 1
     - 80
     - 66
     - 1
     - 105
     - 1
     - 30

``make check-place`` and ``make check-final`` read the committed abstract
with ``scripts/check_floorplan.py``. They fail on any shape on a layer that is
not a routing layer of the technology LEF, on any M7 shape over a reserved
stripe of the floorplan, and on any line of the abstract that they cannot
read.

Clocks and resets
-----------------

clk runs at 900 MHz or at 1 GHz, by grade, and src_clk at 450 MHz at both.
The two are asynchronous to each other, and the block has its own
synchronizers for every crossing. Port budgets count from the mean clock
arrival at the block's registers and are the same number of picoseconds at
both grades, because they stand for the neighbours' delays: source ports
1,000 ps input and output delay on src_clk, rendition ports 500 ps input and
440 ps output delay on clk. Only the scan ports follow the period, with 30%
of their clock's. Every port is timed with a BUFx2 driver and a 10 fF load.

.. list-table:: Functional mode by grade
   :header-rows: 1

   * - Figure
     - 900 MHz grade
     - 1 GHz grade
   * - clk period
     - 1.111 ns
     - 1.000 ns
   * - src_clk period
     - 2.222 ns
     - 2.222 ns
   * - Constraints
     - constraints/func.sdc
     - constraints/func_1ghz.sdc
   * - Scan ports on clk, input or output delay
     - 334 ps
     - 300 ps
   * - scan_in[29] and scan_out[29] on src_clk, input or output delay
     - 667 ps
     - 667 ps

Both resets are active low. Each is asserted asynchronously and released
through a synchronizer in the block, so the top needs no reset synchronizer
of its own, but each reset pin must be glitch free. Every register apart from
the synchronizers has a synchronous reset or none, so each clock must run
while its reset is asserted. At power-up both resets are asserted together
and may be released in either order. After rst_n every rendition stays
disabled until the decoder has sent a complete configuration packet.

What each reset alone does at the ports, from which clock edge each port
counts as in reset, and when it takes a transfer again, is specified in the
section Resets of the interface specification (jimma_scl interface). In short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - At the ports
   * - rst_n
     - the stages, rendition FIFOs and ports, and the configuration
     - no rendition port asserts valid, and a frame in progress ends without
       its eof. src_ready falls only when the ingress FIFO fills.
   * - src_rst_n
     - the ingress FIFO, the source port and the packet parser's word count
     - src_ready falls, beats in flight are lost, and each enabled rendition
       still ends its frame with eof. The configuration is kept unless a
       packet was cut.

Power and IR drop
-----------------

Run 31 measured a copy's power on the workload (one 960 x 540 frame with all
renditions on) at TT, 0.70 V, in the sign-off of each grade's level, on
release 1.4's layout. The supply current is the power over 0.70 V. The
twelve SRAM macros count what their Liberty states plus what the
specification adds for each, 2.0 mW at 900 MHz and 2.22 mW at 1 GHz, since
the macros are accessed 11% more often at 1 GHz. The locked limits of the
1 GHz level hold a copy to 88.5 mW, and the project's goal to 86.4 mW. The
shares below add up the sign-off's power of each instance: the clock tree is
the clock buffers and clock gates, and the registers are the flops.

.. list-table:: Power on the workload, run 31, TT 0.70 V
   :header-rows: 1

   * - Figure
     - 900 MHz grade
     - 1 GHz grade
   * - Power of one copy (mW)
     - 76.8
     - 84.9
   * - of it the SRAM macros (mW)
     - 54.8
     - 60.7
   * - of it the registers (mW)
     - 13.3
     - 14.6
   * - of it the clock tree (mW)
     - 6.2
     - 6.9
   * - of it the other logic (mW)
     - 2.5
     - 2.6
   * - Supply current of one copy (mA)
     - 109.8
     - 121.3
   * - Four copies, power (mW)
     - 307.3
     - 339.5
   * - Four copies, supply current (mA)
     - 439
     - 485

At both grades the worst VDD drop is at the easternmost macro, and the worst
VSS drop at a clk tree buffer in the middle of the block.

.. list-table:: Static IR drop inside the block, run 31, TT 0.70 V, from the M9 pins
   :header-rows: 1

   * - Grade
     - Rail
     - Worst drop
     - Share of the supply
     - Where
   * - 900 MHz
     - VDD
     - 5.18 mV
     - 0.74%
     - stage 3's line-buffer macro 2 at (308.9, 114.7) um
   * - 900 MHz
     - VSS
     - 3.46 mV
     - 0.49%
     - a clk tree buffer at (150.5, 68.6) um
   * - 1 GHz
     - VDD
     - 5.73 mV
     - 0.82%
     - stage 3's line-buffer macro 2 at (308.9, 114.7) um
   * - 1 GHz
     - VSS
     - 3.84 mV
     - 0.55%
     - a clk tree buffer at (150.5, 68.6) um

Both the power and the drop are estimates, because the SRAM has a typical-only
view and its power is what that view states plus the 2.0 or 2.22 mW above. The
activity comes from a simulation without cell delays, which leaves glitch
power out. The drop was taken with ideal supplies on the block's M9 pin
shapes. The specification holds the block to 2.5% per rail from those pins
down. The drop of the top's own grid down to the pins adds to the block's, so
the chip's budget must hold the sum.

Test
----

In test mode the top drives both clocks at 100 MHz (10 ns), holds test_mode
and scan_en at 1 and rst_n and src_rst_n released, and shifts the 30 chains
from scan_in[i] to scan_out[i]. Every chain stays inside one clock domain, so
the clocks need no relation to each other.

.. list-table:: Scan chains, layout of release 1.2
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 28
     - clk
     - 498 or 499 (14,461 in all)
   * - 29
     - src_clk
     - 424

The 14,885 flops shifted end to end in ``make scan-sim`` on the final netlist
of that layout (SCAN PASS). The four flops of the reset synchronizers with
asynchronous clear have no scan twin and are on no chain. The clock gates take
scan_en on their test enable, so every flop is clocked while shifting. In
test_mode both resets bypass their synchronizers and act from the pins.

``constraints/shift.sdc`` gives every port, scan ports included, 3,000 ps of
input and output delay (30% of the shift period) and 0 ps as the minimum,
from the mean clock arrival at the registers of its clock (src_clk for
scan_in[29], scan_out[29] and the source ports, clk for the rest). scan_en
and test_mode reach the registers of both clocks, so they get this budget
against each. So scan_in must settle within 3.0 ns of the clock edge at those
registers and hold until that edge, and scan_out settles 3.0 ns before the
next edge and holds until it. In functional mode scan_in and scan_out get 30%
of their clock's period (334 ps at 900 MHz and 300 ps at 1 GHz on clk, 667 ps
on src_clk), and scan_out follows the last flop of its chain, so it toggles
in normal operation.

Sign-off holds test_mode and scan_en constant in both modes by case analysis,
so it times no path from them. They must settle before the next clock edge,
and the shift models give the top their setup and hold against both clocks.
The 1000 ps bounds on the crossings between clk and src_clk start at the
registers of each clock, so they do not cover the two pins. With the pins
free, as in the shift models, a flop sees the other clock's budget on them as
an ordinary path of the 10 ns shift clock and not as a crossing, with its
setup checked. Hold is checked against the flop's own clock only, because
the shift constraints check no hold between the clocks. Bounded from the
clocks instead, the other clock's budget fell under the crossing bound, and
with the pins free it missed the bound by 2,858 ps on release 1.1's layout.

We timed both pins on the layout of release 1.2 with
``constraints/shift_resolved.sdc``, the final database and each corner's
SPEF, with both pins free. Every figure is met. The worst setup comes from
the budget on clk in every row, since clk reaches its registers later than
src_clk reaches its own (mean arrival 341 ps against 109 ps at SS). For the
src_clk flops that is the other clock's budget, timed as an ordinary 10 ns
path. The committed ``constraints/shift.sdc`` gives the same figures within
0.11 ps.

.. list-table:: Worst slack from scan_en and test_mode in shift mode, pins free, layout of release 1.2 (ps)
   :header-rows: 1

   * - From
     - To the flops of
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - scan_en
     - clk
     - 5,490.7
     - 21.3
     - 6,260.2
     - 4.1
   * - scan_en
     - src_clk
     - 5,837.7
     - 258.1
     - 6,397.3
     - 132.0
   * - test_mode
     - clk
     - 6,207.7
     - 76.4
     - 6,562.8
     - 36.1
   * - test_mode
     - src_clk
     - 6,353.5
     - 181.0
     - 6,632.6
     - 82.7

The least margin is the hold of scan_en at the clk flops at FF, so scan_en
must not change before the clock edge at the registers, as its 0 ps minimum
delay says. On the layout of release 1.2, at SS, scan_en reaches its last
scan flop or clock gate 1.23 ns after the pin and test_mode its last register
0.68 ns after it, so changing them a whole shift period before the next edge
is safe. These are the router's latest arrivals with the shift constraints
and both pins free, from the pin to every SE pin of a scan flop or clock gate
(15,029) and to every register or macro pin that test_mode reaches. The same
measure gave 1.49 ns and 0.71 ns on the layout of release 1.1, and 1.33 ns
and 0.74 ns on that of release 1.0.

test_mode holds the chip enable of every line-buffer macro low
(``rtl/scl_sram.sv``, used by ``rtl/scl_linebuf.sv``), so in test mode the
macros are neither read nor written, and their read data must be taken as
unknown, as the simulation model makes it. The macros are on no chain and
scan does not test them. The block has no memory test of its own.

Not checked
-----------

- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and found no short or open, but extracted no device.
- The kit has no antenna rules, so antennas were not checked.
- The DRC deck ran on a sample of 103 of the die's 512 windows in run 19, at
  each level. Its 45,963 markers lie in 15 rules that stock blocks break
  too, and were not judged.
- The SRAM has a typical-only Liberty view. Its delays get 10% of derate
  either way at every corner, and the power and IR drop above rest on it.
- The kit has no layout of fakeram_256x128, so its cell is empty in
  jimma_scl.gds. DRC and LVS took each macro as its LEF pins. The chip needs
  the real SRAM layout in its place.
- The shift models exist at SS and FF only, the corners at which sign-off
  times the shift mode.
- Capture, with test_mode at 1 and scan_en at 0, is not a timed mode.

Timing models against the layout
--------------------------------

Each Liberty model is one cell, jimma_scl, with the block's ports. The top
reads the functional models in its functional scenes and the shift models in
its shift scenes at SS and FF, so that the block's instance is timed by the
model of the mode at hand.

.. list-table::
   :header-rows: 1

   * - Libraries
     - Mode
     - Written from
   * - jimma_scl_SS, jimma_scl_TT, jimma_scl_FF
     - functional, both grades
     - ``constraints/func_1ghz.sdc`` without the driving cells
   * - jimma_scl_shift_SS, jimma_scl_shift_FF
     - shift
     - ``constraints/shift.sdc`` without the driving cells and without the
       case analysis on scan_en and test_mode

In functional mode scan_en and test_mode are held at 0, so the functional
models have no arcs for them. Sign-off holds both at 1 in shift mode, and a
model written that way would have no arcs for them either. The shift models
are therefore written with both pins free. They hold a setup and a hold arc
from scan_en and from test_mode to each clock, because scan_en reaches the
scan flops and clock gates of both domains, and test_mode the reset bypasses
and the macro enables. The top can then time scan_en and test_mode against
the 100 MHz shift clock, and scan_in and scan_out as in the functional
models. A top that holds the two pins constant in its own shift mode, as our
sign-off does, leaves those arcs untimed. In shift mode the reset bypass also
takes src_rst_n into the clk domain, so src_rst_n has a setup arc to each
clock there.

With the pins free, a shift model also keeps the paths that only a 0 on them
would open. On the layout of release 1.2 we compared jimma_scl_shift_SS with
a model written at SS with both pins held at 1, each timed as in the check
below. The hold and clock-to-output arcs are the same, and the setup arcs of
rst_n and src_rst_n are larger by up to 13.6 ps (src_rst_n to clk, 6.6 ps
to src_clk and 1.5 ps for rst_n), so the shift model errs on the safe side.
On release 1.1's layout the most was 6.7 ps.

The models' delay arcs carry no on-chip-variation derate, while their setup
and hold times already hold the block's own. The top must therefore time the
block's instance with its 5% derate, like any other cell. Without it the
latest clock to output comes out 5% short and the earliest 5% long.

``make model-check``, which ``make handoff`` also runs, times each model
against the flat layout at its own corner and in its own mode. Both views are
timed with the mode's constraints, ``constraints/func_1ghz.sdc`` in functional
mode: the layout from its database with the corner's SPEF, and the model as
the only cell of a wrapper that has the block's ports. Every port keeps its
BUFx2 driving cell and 10 fF load, and in shift mode scan_en and test_mode are
free in both views, as in the shift models. Since an arc relates a pin to one
clock, the port delays give way to a zero delay on one clock at a time, and a
figure counts only the paths that this clock launches and captures. Setup,
hold and clock to output are therefore given at the block's pin against the
clock's edge at its port, and not from the registers' mean arrival as in
sign-off. The 1000 ps bound on rst_n and src_rst_n is lifted too, because an
arc can't leave out the clock's latency as that bound does. A reset arc is an
ordinary setup time, and the top times the model's reset pins as such.
Insertion delay is given at the earliest and the latest clock pin of a
register or macro, from the clock's edge at the port and without derate. The
earliest clk pin is a macro's, whose branch leads the registers on purpose.

Setup and hold are the worst over every bit and port of a row. The check fails
when a figure of any port differs from the layout by more than 1% and by more
than 0.5 ps, when a figure is found in one view only, when an arc of the model
has no figure, and when a figure falls in no row of the tables. Every figure
agrees on the layout of release 1.4 in both modes, and the largest
difference in the tables below is 0.96 ps, on the latest clock to output of
scan_out[19]. On the layout of release 1.2 the largest difference was
0.84 ps (0.15%), on the latest clock to output of scan_out[28] at SS. Of the
1,408 figures behind the five tables, 156 differ by more than 0.5 ps, all of
them latest clock-to-output figures at SS and TT, and none by more than 0.20%.
Another 69 differ by more than 1%, all by 0.27 ps or less, on figures of 12 to
27 ps: holds of the source inputs and scan_in[29] to src_clk, and the setup of
src_rst_n at FF. The largest share is 1.37%, on the setup of src_rst_n to
src_clk in functional mode at FF. A copy of jimma_scl_shift_SS with
scan_en's setup arc to clk raised by 20 ps failed the check (model 1147.4 ps,
layout 1127.6 ps), and so did a model written at SS with scan_en and test_mode
held at 1, whose figures for those pins were in the layout only.

Every output whose net also feeds gates inside the block drives its port
through a buffer of its own, which the clock tree stage inserts and keeps.
On the first layout of release 1.1 (run 13, variant G) the net of src_ready
also fed the ingress FIFO's write enable, so the load on src_ready slowed a
gate on src_valid's path. The model is written with every output at its
largest load (92 fF), and it read the setup of src_valid 13 ps later than
the layout, which is timed with 10 fF. On the layout of release 1.2 the stage
gave 46 outputs such a buffer, src_ready and all 45 rendition outputs,
against three in release 1.1 (src_ready, rend2_sof and rend2_chroma). No
output's net feeds the block, so the top's load on an output does not change
timing inside it. The setup of src_valid at SS reads 281.8 ps in both views
(281.76 ps in the model, 281.83 ps in the layout).

The crossing bounds of ``constraints/shift.sdc`` start at the registers of
each clock. The model's wrapper has no registers, so read as they are the
bounds would cover every path into their clock, and the model's latest paths
to the outputs would become max-delay paths with no capturing clock. The
model check therefore reads the constraints without those two lines in both
views (``scripts/port_timing.tcl``). A figure counts only the paths that one
clock launches and captures, which the bounds do not touch in the layout, and
the layout's figures are the same with and without them.

After a new layout the tables below are made again with ``make model-check``
(``build/handoff/timing/model_check.rst``) and replace these.

Made by ``make model-check`` at commit e24f021, on release 1.4's layout as the work tree built it, which
run 26 rebuilt equal (its views and spare table compared by sign-off).

.. list-table:: Functional mode, SS, 0.63 V, 100 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 252.0
     - 252.2
     - -0.21 (src_valid)
   * - Hold, src_* inputs to src_clk (ps)
     - 43.9
     - 43.6
     - +0.31 (src_data[10])
   * - Setup, rendN_ready to clk (ps)
     - 41.8
     - 41.9
     - -0.05 (rend0_ready)
   * - Hold, rendN_ready to clk (ps)
     - 256.2
     - 256.1
     - +0.10 (rend1_ready)
   * - Setup, rst_n to clk (ps)
     - -238.6
     - -238.6
     - -0.03
   * - Setup, src_rst_n to src_clk (ps)
     - -59.1
     - -59.0
     - -0.19
   * - Setup, scan_in to clk (ps)
     - -71.6
     - -71.5
     - -0.06 (scan_in[14])
   * - Hold, scan_in to clk (ps)
     - 263.5
     - 263.3
     - +0.13 (scan_in[13])
   * - Setup, scan_in to src_clk (ps)
     - 90.1
     - 90.2
     - -0.19
   * - Hold, scan_in to src_clk (ps)
     - 24.5
     - 24.2
     - +0.31
   * - src_clk to src_ready, latest (ps)
     - 322.9
     - 322.2
     - +0.72
   * - src_clk to src_ready, earliest (ps)
     - 257.2
     - 256.9
     - +0.26
   * - clk to rendition outputs, latest (ps)
     - 648.0
     - 647.3
     - +0.80 (rend1_chroma)
   * - clk to rendition outputs, earliest (ps)
     - 454.6
     - 454.5
     - -0.26 (rend1_valid)
   * - clk to scan_out, latest (ps)
     - 642.7
     - 641.9
     - +0.96 (scan_out[19])
   * - clk to scan_out, earliest (ps)
     - 477.1
     - 477.1
     - -0.31 (scan_out[8])
   * - src_clk to scan_out, latest (ps)
     - 324.1
     - 323.4
     - +0.73
   * - src_clk to scan_out, earliest (ps)
     - 273.0
     - 272.9
     - +0.11
   * - clk pin capacitance (fF)
     - 1.34
     - 1.34
     - +0.00
   * - src_clk pin capacitance (fF)
     - 3.03
     - 3.03
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 209.1
     - 208.9
     - +0.19
   * - clk insertion delay, latest (ps)
     - 371.1
     - 370.9
     - +0.20
   * - src_clk insertion delay, earliest (ps)
     - 106.1
     - 105.8
     - +0.35
   * - src_clk insertion delay, latest (ps)
     - 117.4
     - 117.0
     - +0.38

.. list-table:: Functional mode, TT, 0.7 V, 25 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 181.7
     - 182.0
     - -0.29 (src_valid)
   * - Hold, src_* inputs to src_clk (ps)
     - 31.8
     - 31.5
     - +0.38 (src_data[18])
   * - Setup, rendN_ready to clk (ps)
     - 26.6
     - 26.6
     - -0.05 (rend0_ready)
   * - Hold, rendN_ready to clk (ps)
     - 193.7
     - 193.6
     - +0.09 (rend1_ready)
   * - Setup, rst_n to clk (ps)
     - -168.0
     - -168.0
     - -0.04
   * - Setup, src_rst_n to src_clk (ps)
     - -33.2
     - -32.9
     - -0.28
   * - Setup, scan_in to clk (ps)
     - -61.3
     - -61.3
     - -0.05 (scan_in[1])
   * - Hold, scan_in to clk (ps)
     - 199.5
     - 199.4
     - +0.10 (scan_in[0])
   * - Setup, scan_in to src_clk (ps)
     - 68.1
     - 68.4
     - -0.28
   * - Hold, scan_in to src_clk (ps)
     - 24.1
     - 23.7
     - +0.37
   * - src_clk to src_ready, latest (ps)
     - 214.6
     - 214.2
     - +0.48
   * - src_clk to src_ready, earliest (ps)
     - 175.5
     - 175.1
     - +0.33
   * - clk to rendition outputs, latest (ps)
     - 446.6
     - 446.3
     - +0.64 (rend2_data[1])
   * - clk to rendition outputs, earliest (ps)
     - 325.1
     - 324.9
     - -0.14 (rend0_data[7])
   * - clk to scan_out, latest (ps)
     - 447.3
     - 446.7
     - +0.69 (scan_out[0])
   * - clk to scan_out, earliest (ps)
     - 336.7
     - 336.7
     - -0.20 (scan_out[13])
   * - src_clk to scan_out, latest (ps)
     - 216.2
     - 215.7
     - +0.51
   * - src_clk to scan_out, earliest (ps)
     - 184.7
     - 184.5
     - +0.21
   * - clk pin capacitance (fF)
     - 1.42
     - 1.42
     - +0.00
   * - src_clk pin capacitance (fF)
     - 3.12
     - 3.12
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 158.7
     - 158.6
     - +0.15
   * - clk insertion delay, latest (ps)
     - 268.1
     - 267.9
     - +0.15
   * - src_clk insertion delay, earliest (ps)
     - 73.5
     - 73.1
     - +0.40
   * - src_clk insertion delay, latest (ps)
     - 81.0
     - 80.6
     - +0.41

.. list-table:: Functional mode, FF, 0.77 V, 0 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 146.2
     - 146.5
     - -0.29 (src_data[12])
   * - Hold, src_* inputs to src_clk (ps)
     - 31.0
     - 30.7
     - +0.37 (src_valid)
   * - Setup, rendN_ready to clk (ps)
     - 21.7
     - 21.7
     - -0.04 (rend0_ready)
   * - Hold, rendN_ready to clk (ps)
     - 158.1
     - 158.0
     - +0.08 (rend1_ready)
   * - Setup, rst_n to clk (ps)
     - -123.0
     - -123.0
     - -0.04
   * - Setup, src_rst_n to src_clk (ps)
     - -15.5
     - -15.2
     - -0.29
   * - Setup, scan_in to clk (ps)
     - -48.5
     - -48.5
     - -0.05 (scan_in[14])
   * - Hold, scan_in to clk (ps)
     - 164.5
     - 164.4
     - +0.09 (scan_in[15])
   * - Setup, scan_in to src_clk (ps)
     - 54.7
     - 55.0
     - -0.29
   * - Hold, scan_in to src_clk (ps)
     - 25.5
     - 25.1
     - +0.36
   * - src_clk to src_ready, latest (ps)
     - 154.9
     - 154.4
     - +0.45
   * - src_clk to src_ready, earliest (ps)
     - 129.3
     - 128.9
     - +0.35
   * - clk to rendition outputs, latest (ps)
     - 332.2
     - 332.0
     - +0.36 (rend2_data[1])
   * - clk to rendition outputs, earliest (ps)
     - 249.6
     - 249.5
     - -0.12 (rend0_data[2])
   * - clk to scan_out, latest (ps)
     - 335.2
     - 334.8
     - +0.43 (scan_out[6])
   * - clk to scan_out, earliest (ps)
     - 256.4
     - 256.4
     - -0.15 (scan_out[19])
   * - src_clk to scan_out, latest (ps)
     - 155.6
     - 155.1
     - +0.49
   * - src_clk to scan_out, earliest (ps)
     - 134.2
     - 133.9
     - +0.26
   * - clk pin capacitance (fF)
     - 1.55
     - 1.55
     - +0.00
   * - src_clk pin capacitance (fF)
     - 3.25
     - 3.25
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 128.1
     - 128.0
     - +0.12
   * - clk insertion delay, latest (ps)
     - 209.2
     - 209.1
     - +0.13
   * - src_clk insertion delay, earliest (ps)
     - 55.1
     - 54.8
     - +0.37
   * - src_clk insertion delay, latest (ps)
     - 61.0
     - 60.6
     - +0.40

.. list-table:: Shift mode, SS, 0.63 V, 100 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 252.0
     - 252.2
     - -0.21 (src_valid)
   * - Hold, src_* inputs to src_clk (ps)
     - 43.9
     - 43.6
     - +0.31 (src_data[10])
   * - Setup, rendN_ready to clk (ps)
     - 41.8
     - 41.9
     - -0.05 (rend0_ready)
   * - Hold, rendN_ready to clk (ps)
     - 256.2
     - 256.1
     - +0.10 (rend1_ready)
   * - Setup, rst_n to clk (ps)
     - 311.3
     - 311.3
     - -0.02
   * - Setup, src_rst_n to src_clk (ps)
     - 101.1
     - 101.3
     - -0.19
   * - Setup, src_rst_n to clk (ps)
     - -144.3
     - -144.2
     - -0.05
   * - Setup, scan_en to clk (ps)
     - 1174.6
     - 1174.7
     - -0.05
   * - Hold, scan_en to clk (ps)
     - 284.6
     - 284.5
     - +0.13
   * - Setup, scan_en to src_clk (ps)
     - 723.6
     - 723.8
     - -0.20
   * - Hold, scan_en to src_clk (ps)
     - -224.8
     - -225.1
     - +0.31
   * - Setup, test_mode to clk (ps)
     - 340.6
     - 340.6
     - -0.04
   * - Hold, test_mode to clk (ps)
     - 232.1
     - 232.0
     - +0.10
   * - Setup, test_mode to src_clk (ps)
     - 205.7
     - 205.9
     - -0.20
   * - Hold, test_mode to src_clk (ps)
     - -23.2
     - -23.5
     - +0.29
   * - Setup, scan_in to clk (ps)
     - -71.6
     - -71.5
     - -0.06 (scan_in[22])
   * - Hold, scan_in to clk (ps)
     - 263.5
     - 263.3
     - +0.13 (scan_in[13])
   * - Setup, scan_in to src_clk (ps)
     - 90.1
     - 90.2
     - -0.19
   * - Hold, scan_in to src_clk (ps)
     - 24.5
     - 24.2
     - +0.31
   * - src_clk to src_ready, latest (ps)
     - 322.9
     - 322.2
     - +0.72
   * - src_clk to src_ready, earliest (ps)
     - 257.2
     - 256.9
     - +0.26
   * - clk to rendition outputs, latest (ps)
     - 648.0
     - 647.3
     - +0.80 (rend1_chroma)
   * - clk to rendition outputs, earliest (ps)
     - 454.6
     - 454.5
     - -0.26 (rend1_valid)
   * - clk to scan_out, latest (ps)
     - 642.7
     - 641.9
     - +0.96 (scan_out[19])
   * - clk to scan_out, earliest (ps)
     - 477.1
     - 477.1
     - -0.31 (scan_out[8])
   * - src_clk to scan_out, latest (ps)
     - 324.1
     - 323.4
     - +0.73
   * - src_clk to scan_out, earliest (ps)
     - 273.0
     - 272.9
     - +0.11
   * - clk pin capacitance (fF)
     - 1.34
     - 1.34
     - +0.00
   * - src_clk pin capacitance (fF)
     - 3.03
     - 3.03
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 209.1
     - 208.9
     - +0.19
   * - clk insertion delay, latest (ps)
     - 371.1
     - 370.9
     - +0.20
   * - src_clk insertion delay, earliest (ps)
     - 106.1
     - 105.8
     - +0.35
   * - src_clk insertion delay, latest (ps)
     - 117.4
     - 117.0
     - +0.38

.. list-table:: Shift mode, FF, 0.77 V, 0 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 146.2
     - 146.5
     - -0.29 (src_data[1])
   * - Hold, src_* inputs to src_clk (ps)
     - 31.0
     - 30.7
     - +0.37 (src_valid)
   * - Setup, rendN_ready to clk (ps)
     - 21.7
     - 21.7
     - -0.04 (rend0_ready)
   * - Hold, rendN_ready to clk (ps)
     - 158.1
     - 158.0
     - +0.08 (rend1_ready)
   * - Setup, rst_n to clk (ps)
     - 169.1
     - 169.2
     - -0.04
   * - Setup, src_rst_n to src_clk (ps)
     - 64.2
     - 64.5
     - -0.29
   * - Setup, src_rst_n to clk (ps)
     - -78.6
     - -78.5
     - -0.04
   * - Setup, scan_en to clk (ps)
     - 522.7
     - 522.8
     - -0.05
   * - Hold, scan_en to clk (ps)
     - 171.0
     - 170.9
     - +0.09
   * - Setup, scan_en to src_clk (ps)
     - 354.7
     - 355.0
     - -0.29
   * - Hold, scan_en to src_clk (ps)
     - -107.5
     - -107.9
     - +0.37
   * - Setup, test_mode to clk (ps)
     - 182.6
     - 182.6
     - -0.05
   * - Hold, test_mode to clk (ps)
     - 146.3
     - 146.3
     - +0.09
   * - Setup, test_mode to src_clk (ps)
     - 124.2
     - 124.5
     - -0.29
   * - Hold, test_mode to src_clk (ps)
     - -4.3
     - -4.7
     - +0.37
   * - Setup, scan_in to clk (ps)
     - -48.6
     - -48.5
     - -0.05 (scan_in[14])
   * - Hold, scan_in to clk (ps)
     - 164.5
     - 164.4
     - +0.09 (scan_in[15])
   * - Setup, scan_in to src_clk (ps)
     - 54.7
     - 55.0
     - -0.29
   * - Hold, scan_in to src_clk (ps)
     - 25.5
     - 25.1
     - +0.36
   * - src_clk to src_ready, latest (ps)
     - 154.9
     - 154.4
     - +0.45
   * - src_clk to src_ready, earliest (ps)
     - 129.3
     - 128.9
     - +0.35
   * - clk to rendition outputs, latest (ps)
     - 332.2
     - 332.0
     - +0.36 (rend2_data[1])
   * - clk to rendition outputs, earliest (ps)
     - 249.6
     - 249.5
     - -0.12 (rend0_data[2])
   * - clk to scan_out, latest (ps)
     - 335.2
     - 334.8
     - +0.43 (scan_out[6])
   * - clk to scan_out, earliest (ps)
     - 256.4
     - 256.4
     - -0.15 (scan_out[19])
   * - src_clk to scan_out, latest (ps)
     - 155.6
     - 155.1
     - +0.49
   * - src_clk to scan_out, earliest (ps)
     - 134.2
     - 133.9
     - +0.26
   * - clk pin capacitance (fF)
     - 1.55
     - 1.55
     - +0.00
   * - src_clk pin capacitance (fF)
     - 3.25
     - 3.25
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 128.1
     - 128.0
     - +0.12
   * - clk insertion delay, latest (ps)
     - 209.2
     - 209.1
     - +0.13
   * - src_clk insertion delay, earliest (ps)
     - 55.1
     - 54.8
     - +0.37
   * - src_clk insertion delay, latest (ps)
     - 61.0
     - 60.6
     - +0.40

Metal-only ECO
--------------

From release 1.4 the layout carries clusters of spare cells, so that a
functional fix after tape-out changes only the metal and via layers. The
specification (section Spare cells) says where the clusters are, what each
holds and which paths a fix can reach at each grade.
``views/jimma_scl_spares.csv`` lists every spare with its cluster, master,
placement origin (x and y in um) and orientation. ``make views`` generates
it from the final layout (``scripts/spare_table.py``), and the rebuilt check
of sign-off compares it with the layout, so it is committed again with every
new layout, like the abstract and the pin table.

Every input of a spare is on its cluster's tie-low net,
``spare_<cluster>_tie_low``, and no output is connected. A fix that uses a
spare disconnects the inputs that it needs from the tie net, wires them and
the output to the design's nets in metal, and leaves the other inputs of
that cell on the tie, so that no input floats. The tie and the spares that
the fix does not use stay as they are. No cell is added, moved or resized,
so the base layers stay those of release 1.4.

The spare flops (two SDFHx1 in each RVT cluster) have D, SI, SE and the
clock pin on the tie net. The tied clock pin keeps them off the clock tree,
and no scan chain passes through them. A fix that uses one must disconnect
its clock pin from the tie and wire it to the clk net, from a leaf of the
tree near the cluster, and then check the skew and hold that the added load
brings. SE and SI can stay on the tie, so the flop stays out of the chains.
The flop has no reset, so a register that must clear needs a gate on D, the
way the design's synchronous resets are built.

The ready network and each stage's horizontal sum are the tightest paths at
1 GHz. A fix there at 1 GHz uses the LVT clusters placed beside them, since
a detour to an RVT cluster would use up their slack. Other paths use the RVT
clusters within 32 um, and at 1 GHz only where they have about 80 ps of
setup slack at SS or more. The timing of a fix is read on its own layout at
the grade that the copy must keep.

Release 1.3 (ECO 1)
-------------------

Release 1.3 holds every rendition sample within 4 .. 1019 instead of
0 .. 1023, for the reason given with the vertical filter in
:doc:`interface`, and so does every later release. Nothing else that the top
sees changed. The pins, their order, the outline, the M7 stripes and the M8
and M9 straps were release 1.2's, and no port, flag, cycle, latency or
configuration field changed. A release 1.3 copy therefore took the place of a
release 1.2 copy with no change to the top's floorplan, routing or
constraints. The top's own tests and any model of the block that it
simulates must follow the new range.

The change was made as an ECO on release 1.2's final database. The ECO
added 33 cells, 11 in each stage's vertical filter and all RVT, in sites that
held fill, and the registers of result[2:0] in each stage took their D inputs
from them. Every cell of release 1.2 stayed locked in its place during the
ECO, and no flop was added, so the clock tree and the scan chains were
release 1.2's. The 33 new nets and the 30 whose pins changed were routed
again. Those cells took base layers, which is why release 1.4 lays the
block out anew with spare cells.

In release 1.3, ``make eco1-handoff`` built the ECO's hand-off set in
``build/eco1/handoff/`` from the ECO layout in ``build/eco1/pnr/``. It held
the same files as the set of release 1.2 (see `Views`_), with the same
constraints and the model check against the ECO layout
(``timing/model_check.rst``), in which every model agreed with the flat ECO
layout within 0.84 ps at its corner and in its mode (run 22's build, made at
commit 2c8a4f1), as release 1.2's did. The GDS, the netlist, the parasitics
and the timing models were the ECO's own. The abstract and the pin table were
release 1.2's. ``make eco1-views`` compared them with
``views/jimma_scl.lef`` and ``views/jimma_scl_pins.csv`` by cmp and stopped
on any difference, and the rebuilt check of the ECO levels compared them
again. The ECO's timing models were committed in ``views/eco1/``.

``scripts/compare_models.py views views/eco1 NAME ...`` compared the ECO's
models with release 1.2's arc by arc. Every table was in both sets:

.. list-table:: Timing models of release 1.3 against release 1.2
   :header-rows: 1

   * - Model
     - Tables in both
     - Tables in one set only
     - Tables that differ
     - Largest difference (ps)
   * - jimma_scl_SS
     - 558
     - 0
     - 151
     - 0.01
   * - jimma_scl_TT
     - 558
     - 0
     - 148
     - 0.01
   * - jimma_scl_FF
     - 558
     - 0
     - 135
     - 0.01
   * - jimma_scl_shift_SS
     - 578
     - 0
     - 157
     - 0.01
   * - jimma_scl_shift_FF
     - 578
     - 0
     - 139
     - 0.01

Every table that differed belonged to an arc of clk: clock to output, setup
and hold at the rendition and scan ports (and at the reset and test inputs
in the shift models), and the minimum clk period in the TT, FF and shift FF
models. No src_clk arc changed. A delay or constraint table differed by
0.01 ps, the last digit that the models print, and the minimum period by
0.006 ps or less (656.697 against 656.691 ps at TT), so either set timed a
copy the same. Besides the tables, only the area attribute of each model
changed, by 2.712 um2.

In release 1.3, release 1.2's set stayed checkable beside the ECO's. Its
sources, constraints and flow were unchanged, so ``make handoff`` still built
its database in ``build/pnr/`` and its set in ``build/handoff/``, and its
committed views stayed in ``views/``. ``make signoff`` signed off both of its
levels and then the ECO's, ``jimma_scl_eco1`` at 900 MHz and
``jimma_scl_eco1_1ghz`` at 1 GHz, which had the limits of ``jimma_scl`` and
``jimma_scl_1ghz`` and a frozen table against release 1.2's final DEF.
Release 1.4 retired the ECO stage, ``eco/eco1/``, ``views/eco1/`` and both
ECO levels. Release 1.3 is rebuilt from its own commit, 2c8a4f1.
