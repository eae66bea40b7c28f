Integration notes
=================

jimma_scl is hardened flat and handed to the chip as one hard macro of
319.488 x 159.744 um. The transcoder places four copies, one for each
2160p60 input channel. Each copy reads its channel's stream from the decoder
on the source port and feeds the channel's three encoders (1440p, 1080p and
720p) on the rendition ports. No signal runs between the copies, so the top
makes the same connection four times. These notes say what the top must
provide and what it can rely on. Each figure names the run or the layout that
it comes from. The layout that is handed off is that of release 1.1. Run 13
built it as variant I with the flow of commit f322f94
(``runs/r13_placement_by_plan.rst``), and run 15, the sign-off of a clean
checkout of that flow, builds it again. The previous release, 1.0 (commit
f416166), handed off the layout of run 10 (``runs/r10_closure.rst``).

Views
-----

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
   * - Liberty timing models of functional mode, one per corner
     - jimma_scl_SS.lib, jimma_scl_TT.lib, jimma_scl_FF.lib
   * - Liberty timing models of shift mode, at SS and FF
     - jimma_scl_shift_SS.lib, jimma_scl_shift_FF.lib
   * - Netlist, with scan
     - jimma_scl.v
   * - Parasitics, one per corner
     - jimma_scl_SS.spef, jimma_scl_TT.spef, jimma_scl_FF.spef
   * - Constraints by mode, as committed
     - constraints/func.sdc, constraints/shift.sdc
   * - Constraints by mode, as resolved on the final layout
     - constraints/func_resolved.sdc, constraints/shift_resolved.sdc
   * - Pin table: name, direction, edge, layer, centre and width of each pin
     - jimma_scl_pins.csv
   * - Timing models against the layout (``make model-check``)
     - timing/model_check.rst

``views/`` keeps committed copies of the LEF abstract, the five Liberty
models and the pin table, which ``make views`` builds. Sign-off checks that
the copies match the layout, so they are taken again from ``build/handoff/``
after every new layout. The floorplan places every signal pin from
``flow/pins.csv``, the pin table of release 1.1, so both grades and release
1.1 share one pin plan.

Each timing model is written in a session that has only its own corner
loaded, from its mode's constraints without driving cells, so that the fast
model carries fast clock-to-output delays. What the shift models hold is
described under `Timing models against the layout`_.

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

On the layout of release 1.1 (run 13, variant I; rebuilt by run 15) we read
each mode's committed and resolved files in the router on the final
database, with the SPEF of SS and then of FF, so that the helper picked its
register at that corner alone. The two gave the same worst setup and hold
slack in both modes at both corners, except functional setup at FF, which the
resolved file reads 0.61 ps less on a rendition input (308.76 ps against
309.37 ps). Port by port the inputs differ by 0.76 ps at most. The outputs
differ either way, by up to 25.4 ps at SS (the hold of scan_out[16], smaller
in the resolved file) and by up to 7.1 ps at FF. The worst output hold at FF
is 42.8 ps in the resolved file and 39.8 ps in the committed one.

Four copies in the transcoder
-----------------------------

The four copies can share clk and the test controls. src_clk belongs to the
decoder side and may be one clock for all four or one per channel, since every
copy treats it as asynchronous to clk. The port budgets count from the mean
clock arrival at the block's registers, so the top's clock tree must reach a
copy's clock pin earlier than the encoder or decoder registers that talk to
it, by the copy's insertion delay. The copies have the same layout and so the
same insertion delays, and the top balances them as four equal sinks.

.. list-table:: Insertion delay from the clock pin, in ps (Layout column of the model tables below, release 1.1)
   :header-rows: 1

   * - Corner
     - clk, earliest
     - clk, latest
     - src_clk, earliest
     - src_clk, latest
   * - SS, 0.63 V, 100 C
     - 219.4
     - 371.3
     - 104.2
     - 116.7
   * - TT, 0.7 V, 25 C
     - 159.7
     - 266.5
     - 72.0
     - 81.1
   * - FF, 0.77 V, 0 C
     - 124.6
     - 206.9
     - 54.0
     - 61.3

The earliest clk pins are the macros', whose branch leads the registers on
purpose. Most registers sit near the latest figure. On the layout of release
1.1 the mean arrival at the registers is 353 ps for clk and 110 ps for
src_clk at SS, and 196 ps and 58 ps at FF. We measured it in the router on
the final database and its SPEF with the helper's ``mean_clock_arrival``,
which takes each register's arrival midway between early and late. The large
hold times at the inputs in the model tables come from this insertion delay.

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
the layout of release 1.1 the nearest M7 shape of the block (a wire on the
second track beside a stripe) is 0.096 um from it, both in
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

The hand-off abstract of release 1.1 is the same file, byte for byte, as the
one written from the layout of run 10, which the trial top read. It holds
only the pins, the stripes and the supply straps, and none of these moved.

.. list-table:: Size of the abstract, layout of release 1.1
   :header-rows: 1

   * - Figure
     - Router's abstract
     - Hand-off abstract
   * - Bytes
     - 5,587,826
     - 33,751
   * - Pins (rectangles)
     - 143 (170)
     - 143 (170)
   * - Obstruction rectangles, M1 to M9
     - 110,647
     - 286
   * - Obstruction rectangles, LVTN, LVTP, RVTN, RVTP
     - 22,243
     - none

.. list-table:: Obstruction rectangles of the hand-off abstract by layer, release 1.1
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

clk (900 MHz) and src_clk (450 MHz) are asynchronous to each other, and the
block has its own synchronizers for every crossing. Port budgets count from
the mean clock arrival at the block's registers: source ports 1,000 ps input
and output delay on src_clk, rendition ports 500 ps input and 440 ps output
delay on clk. Every port is timed with a BUFx2 driver and a 10 fF load.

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

On the workload (one 960 x 540 frame with all renditions on) at TT, 0.70 V, a
copy of release 1.1 takes 75.8 mW in run 15, about 108 mA from
the supply. The twelve SRAM macros account for 54.8 mW of it, counting
what their Liberty states plus the 2.0 mW each that the specification adds,
the registers for 12.7 mW, the clock tree for 6.2 mW and the
other logic for 2.1 mW. The four copies take about 303 mW
together.

.. list-table:: Static IR drop inside the block, run 15, TT 0.70 V, from the M9 pins
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
     - Where
   * - VDD
     - 5.18 mV
     - 0.74%
     - a register of the rend2 FIFO at (316.5, 3.5) um
   * - VSS
     - 3.64 mV
     - 0.52%
     - a clk tree buffer at (313.4, 30.2) um

Both the power and the drop are estimates, because the SRAM has a
typical-only view and its power is what that view states plus 2.0 mW. The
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

.. list-table:: Scan chains, layout of release 1.1
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 28
     - clk
     - 487 or 488 (14,140 in all)
   * - 29
     - src_clk
     - 424

The 14,564 flops shifted end to end in ``make scan-sim`` on the final netlist
of that layout. The four flops of the reset synchronizers with asynchronous
clear have no scan twin and are on no chain. The clock gates take scan_en on
their test enable, so every flop is clocked while shifting. In test_mode both
resets bypass their synchronizers and act from the pins.

``constraints/shift.sdc`` gives every port, scan ports included, 3,000 ps of
input and output delay (30% of the shift period) and 0 ps as the minimum,
from the mean clock arrival at the registers of its clock (src_clk for
scan_in[29], scan_out[29] and the source ports, clk for the rest). So scan_in
must settle within 3.0 ns of the clock edge at those registers and hold until
that edge, and scan_out settles 3.0 ns before the next edge and holds until
it. In functional mode scan_in and scan_out get 30% of their clock's period,
and scan_out follows the last flop of its chain, so it toggles in normal
operation.

Sign-off holds test_mode and scan_en constant in both modes by case analysis,
so it times no path from them. They must settle before the next clock edge,
and the shift models give the top their setup and hold against both clocks.
On the layout of release 1.1, at SS, scan_en reaches its last scan flop or
clock gate 1.49 ns after the pin and test_mode its last register 0.71 ns
after it, so changing them a whole shift period before the next edge is safe.
These are the router's latest arrivals with the shift constraints and both
pins free, from the pin to every SE pin of a scan flop or clock gate and to
every register pin that test_mode reaches. The same measure gives 1.33 ns
and 0.74 ns on the layout of release 1.0.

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
- The DRC deck ran on a sample of 103 of the die's 512 windows in run 15.
  Its 45,980 markers lie in 16 rules that stock blocks break too,
  and were not judged.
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
     - functional
     - ``constraints/func.sdc`` without the driving cells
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
would open. On the layout of release 1.1 we compared jimma_scl_shift_SS with
a model written at SS with both pins held at 1, each timed as in the check
below. The hold and clock-to-output arcs are the same, and the setup arcs of
rst_n and src_rst_n are larger by up to 6.7 ps (src_rst_n to clk), so the
shift model errs on the safe side.

The models' delay arcs carry no on-chip-variation derate, while their setup
and hold times already hold the block's own. The top must therefore time the
block's instance with its 5% derate, like any other cell. Without it the
latest clock to output comes out 5% short and the earliest 5% long.

``make model-check``, which ``make handoff`` also runs, times each model
against the flat layout at its own corner and in its own mode. Both views are
timed with the mode's constraints: the layout from its database with the
corner's SPEF, and the model as the only cell of a wrapper that has the
block's ports. Every port keeps its BUFx2 driving cell and 10 fF load, and in
shift mode scan_en and test_mode are free in both views, as in the shift
models. Since an arc relates a pin to one clock, the port delays give way to
a zero delay on one clock at a time, and a figure counts only the paths that
this clock launches and captures. Setup, hold and clock to output are
therefore given at the block's pin against the clock's edge at its port, and
not from the registers' mean arrival as in sign-off. The 1000 ps bound on
rst_n and src_rst_n is lifted too, because an arc can't leave out the clock's
latency as that bound does. A reset arc is an ordinary setup time, and the
top times the model's reset pins as such. Insertion delay is given at the
earliest and the latest clock pin of a register or macro, from the clock's
edge at the port and without derate. The earliest clk pin is a macro's, whose
branch leads the registers on purpose.

Setup and hold are the worst over every bit and port of a row. The check
fails when a figure of any port differs by more than 1% or 0.5 ps, when a
figure is found in one view only, when an arc of the model has no figure, and
when a figure falls in no row of the tables. Every figure agrees on the layout
of release 1.1 in both modes. The largest difference is 0.84 ps (0.13%), on
the latest clock to output of scan_out[5] at SS. A copy of jimma_scl_shift_SS
with scan_en's setup arc to clk raised by 20 ps failed the check (model
1367.6 ps, layout 1348.0 ps), and so did a model written at SS with scan_en
and test_mode held at 1, whose figures for those pins were in the layout only.

src_ready, rend2_sof and rend2_chroma each drive their port through a buffer
of their own, which the clock tree stage inserts and keeps. On the first
layout of release 1.1 (run 13, variant G) the net of src_ready also fed the
ingress FIFO's write enable, so the load on src_ready slowed a gate on
src_valid's path. The model is written with every output at its largest
load (92 fF), and it read the setup of src_valid 13 ps later than the layout,
which is timed with 10 fF. Now no output's net feeds the block, so the top's
load on an output no longer changes timing inside it. The setup of src_valid
at SS reads 270.7 ps in the model and 270.9 ps in the layout.

After a new layout the tables below are made again with ``make model-check``
(``build/handoff/timing/model_check.rst``) and replace these.

Made by ``make model-check`` at commit f322f94, on the layout of release 1.1
(run 13, variant I; rebuilt by run 15), written 2026-12-21 04:41 UTC.

.. list-table:: Functional mode, SS, 0.63 V, 100 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 270.7
     - 270.9
     - -0.12 (src_data[18])
   * - Hold, src_* inputs to src_clk (ps)
     - 36.1
     - 35.8
     - +0.25 (src_eof)
   * - Setup, rendN_ready to clk (ps)
     - 159.7
     - 159.7
     - -0.04 (rend1_ready)
   * - Hold, rendN_ready to clk (ps)
     - 272.8
     - 272.7
     - +0.10 (rend1_ready)
   * - Setup, rst_n to clk (ps)
     - -256.6
     - -256.5
     - -0.06
   * - Setup, src_rst_n to src_clk (ps)
     - -23.4
     - -23.3
     - -0.11
   * - Setup, scan_in to clk (ps)
     - -31.0
     - -30.9
     - -0.10 (scan_in[2])
   * - Hold, scan_in to clk (ps)
     - 253.7
     - 253.6
     - +0.14 (scan_in[6])
   * - Setup, scan_in to src_clk (ps)
     - 92.0
     - 92.1
     - -0.11
   * - Hold, scan_in to src_clk (ps)
     - 25.1
     - 24.9
     - +0.23
   * - src_clk to src_ready, latest (ps)
     - 321.5
     - 320.8
     - +0.69
   * - src_clk to src_ready, earliest (ps)
     - 258.9
     - 258.8
     - +0.18
   * - clk to rendition outputs, latest (ps)
     - 625.6
     - 624.9
     - +0.79 (rend2_data[9])
   * - clk to rendition outputs, earliest (ps)
     - 464.9
     - 465.0
     - -0.31 (rend2_valid)
   * - clk to scan_out, latest (ps)
     - 673.7
     - 672.9
     - +0.84 (scan_out[5])
   * - clk to scan_out, earliest (ps)
     - 491.6
     - 491.8
     - -0.32 (scan_out[2])
   * - src_clk to scan_out, latest (ps)
     - 316.2
     - 315.9
     - +0.37
   * - src_clk to scan_out, earliest (ps)
     - 271.0
     - 270.9
     - +0.18
   * - clk pin capacitance (fF)
     - 1.46
     - 1.46
     - +0.00
   * - src_clk pin capacitance (fF)
     - 2.74
     - 2.74
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 219.6
     - 219.4
     - +0.18
   * - clk insertion delay, latest (ps)
     - 371.5
     - 371.3
     - +0.18
   * - src_clk insertion delay, earliest (ps)
     - 104.4
     - 104.2
     - +0.26
   * - src_clk insertion delay, latest (ps)
     - 117.0
     - 116.7
     - +0.30

.. list-table:: Functional mode, TT, 0.7 V, 25 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 197.4
     - 197.6
     - -0.18 (src_valid)
   * - Hold, src_* inputs to src_clk (ps)
     - 32.3
     - 32.0
     - +0.32 (src_data[18])
   * - Setup, rendN_ready to clk (ps)
     - 115.0
     - 115.1
     - -0.04 (rend2_ready)
   * - Hold, rendN_ready to clk (ps)
     - 201.0
     - 201.0
     - +0.07 (rend1_ready)
   * - Setup, rst_n to clk (ps)
     - -178.5
     - -178.4
     - -0.07
   * - Setup, src_rst_n to src_clk (ps)
     - -9.4
     - -9.2
     - -0.17
   * - Setup, scan_in to clk (ps)
     - -33.5
     - -33.5
     - -0.06 (scan_in[2])
   * - Hold, scan_in to clk (ps)
     - 192.3
     - 192.2
     - +0.10 (scan_in[2])
   * - Setup, scan_in to src_clk (ps)
     - 68.1
     - 68.3
     - -0.17
   * - Hold, scan_in to src_clk (ps)
     - 23.8
     - 23.5
     - +0.31
   * - src_clk to src_ready, latest (ps)
     - 214.0
     - 213.5
     - +0.43
   * - src_clk to src_ready, earliest (ps)
     - 176.3
     - 176.0
     - +0.22
   * - clk to rendition outputs, latest (ps)
     - 430.3
     - 430.0
     - +0.59 (rend2_data[0])
   * - clk to rendition outputs, earliest (ps)
     - 328.8
     - 328.8
     - -0.28 (rend2_valid)
   * - clk to scan_out, latest (ps)
     - 467.0
     - 466.5
     - +0.64 (scan_out[17])
   * - clk to scan_out, earliest (ps)
     - 343.1
     - 343.0
     - -0.22 (scan_out[20])
   * - src_clk to scan_out, latest (ps)
     - 210.6
     - 210.2
     - +0.43
   * - src_clk to scan_out, earliest (ps)
     - 181.7
     - 181.5
     - +0.22
   * - clk pin capacitance (fF)
     - 1.54
     - 1.54
     - +0.00
   * - src_clk pin capacitance (fF)
     - 2.82
     - 2.82
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 159.8
     - 159.7
     - +0.14
   * - clk insertion delay, latest (ps)
     - 266.6
     - 266.5
     - +0.13
   * - src_clk insertion delay, earliest (ps)
     - 72.3
     - 72.0
     - +0.28
   * - src_clk insertion delay, latest (ps)
     - 81.5
     - 81.1
     - +0.35

.. list-table:: Functional mode, FF, 0.77 V, 0 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 161.6
     - 161.8
     - -0.21 (src_eof)
   * - Hold, src_* inputs to src_clk (ps)
     - 31.9
     - 31.6
     - +0.30 (src_data[12])
   * - Setup, rendN_ready to clk (ps)
     - 90.6
     - 90.7
     - -0.04 (rend1_ready)
   * - Hold, rendN_ready to clk (ps)
     - 160.7
     - 160.6
     - +0.07 (rend0_ready)
   * - Setup, rst_n to clk (ps)
     - -130.0
     - -130.0
     - -0.05
   * - Setup, src_rst_n to src_clk (ps)
     - 1.9
     - 2.1
     - -0.21
   * - Setup, scan_in to clk (ps)
     - -30.1
     - -30.0
     - -0.05 (scan_in[6])
   * - Hold, scan_in to clk (ps)
     - 158.3
     - 158.2
     - +0.09 (scan_in[6])
   * - Setup, scan_in to src_clk (ps)
     - 54.6
     - 54.8
     - -0.21
   * - Hold, scan_in to src_clk (ps)
     - 24.2
     - 23.9
     - +0.30
   * - src_clk to src_ready, latest (ps)
     - 154.2
     - 153.8
     - +0.40
   * - src_clk to src_ready, earliest (ps)
     - 129.5
     - 129.2
     - +0.27
   * - clk to rendition outputs, latest (ps)
     - 319.8
     - 319.5
     - +0.38 (rend0_data[4])
   * - clk to rendition outputs, earliest (ps)
     - 249.1
     - 249.1
     - -0.23 (rend2_valid)
   * - clk to scan_out, latest (ps)
     - 349.3
     - 349.0
     - +0.41 (scan_out[5])
   * - clk to scan_out, earliest (ps)
     - 257.5
     - 257.6
     - -0.17 (scan_out[20])
   * - src_clk to scan_out, latest (ps)
     - 151.4
     - 151.0
     - +0.41
   * - src_clk to scan_out, earliest (ps)
     - 131.1
     - 130.9
     - +0.27
   * - clk pin capacitance (fF)
     - 1.67
     - 1.67
     - +0.00
   * - src_clk pin capacitance (fF)
     - 2.96
     - 2.96
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 124.7
     - 124.6
     - +0.11
   * - clk insertion delay, latest (ps)
     - 207.0
     - 206.9
     - +0.12
   * - src_clk insertion delay, earliest (ps)
     - 54.3
     - 54.0
     - +0.29
   * - src_clk insertion delay, latest (ps)
     - 61.6
     - 61.3
     - +0.33

.. list-table:: Shift mode, SS, 0.63 V, 100 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 270.7
     - 270.9
     - -0.11 (src_data[15])
   * - Hold, src_* inputs to src_clk (ps)
     - 36.1
     - 35.8
     - +0.25 (src_eof)
   * - Setup, rendN_ready to clk (ps)
     - 159.7
     - 159.7
     - -0.04 (rend1_ready)
   * - Hold, rendN_ready to clk (ps)
     - 272.8
     - 272.7
     - +0.08 (rend0_ready)
   * - Setup, rst_n to clk (ps)
     - 377.7
     - 377.7
     - +0.01
   * - Setup, src_rst_n to src_clk (ps)
     - 99.7
     - 99.8
     - -0.11
   * - Setup, src_rst_n to clk (ps)
     - -113.8
     - -113.8
     - -0.04
   * - Setup, scan_en to clk (ps)
     - 1347.6
     - 1348.0
     - -0.36
   * - Hold, scan_en to clk (ps)
     - 305.7
     - 305.5
     - +0.23
   * - Setup, scan_en to src_clk (ps)
     - 772.7
     - 773.1
     - -0.44
   * - Hold, scan_en to src_clk (ps)
     - -149.8
     - -150.2
     - +0.36
   * - Setup, test_mode to clk (ps)
     - 432.2
     - 432.2
     - -0.04
   * - Hold, test_mode to clk (ps)
     - 259.3
     - 259.2
     - +0.11
   * - Setup, test_mode to src_clk (ps)
     - 231.5
     - 231.6
     - -0.12
   * - Hold, test_mode to src_clk (ps)
     - -31.4
     - -31.6
     - +0.22
   * - Setup, scan_in to clk (ps)
     - -31.0
     - -30.9
     - -0.10 (scan_in[2])
   * - Hold, scan_in to clk (ps)
     - 253.7
     - 253.6
     - +0.14 (scan_in[6])
   * - Setup, scan_in to src_clk (ps)
     - 92.0
     - 92.1
     - -0.11
   * - Hold, scan_in to src_clk (ps)
     - 25.1
     - 24.9
     - +0.23
   * - src_clk to src_ready, latest (ps)
     - 321.5
     - 320.8
     - +0.68
   * - src_clk to src_ready, earliest (ps)
     - 258.9
     - 258.8
     - +0.18
   * - clk to rendition outputs, latest (ps)
     - 625.6
     - 624.9
     - +0.79 (rend2_data[9])
   * - clk to rendition outputs, earliest (ps)
     - 464.9
     - 465.0
     - -0.31 (rend2_valid)
   * - clk to scan_out, latest (ps)
     - 673.7
     - 672.9
     - +0.84 (scan_out[5])
   * - clk to scan_out, earliest (ps)
     - 491.6
     - 491.8
     - -0.32 (scan_out[2])
   * - src_clk to scan_out, latest (ps)
     - 316.2
     - 315.9
     - +0.37
   * - src_clk to scan_out, earliest (ps)
     - 271.0
     - 270.9
     - +0.18
   * - clk pin capacitance (fF)
     - 1.46
     - 1.46
     - +0.00
   * - src_clk pin capacitance (fF)
     - 2.74
     - 2.74
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 219.6
     - 219.4
     - +0.18
   * - clk insertion delay, latest (ps)
     - 371.5
     - 371.3
     - +0.18
   * - src_clk insertion delay, earliest (ps)
     - 104.4
     - 104.2
     - +0.26
   * - src_clk insertion delay, latest (ps)
     - 117.0
     - 116.7
     - +0.30

.. list-table:: Shift mode, FF, 0.77 V, 0 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 161.6
     - 161.8
     - -0.22 (src_eof)
   * - Hold, src_* inputs to src_clk (ps)
     - 31.9
     - 31.6
     - +0.30 (src_data[12])
   * - Setup, rendN_ready to clk (ps)
     - 90.6
     - 90.7
     - -0.04 (rend1_ready)
   * - Hold, rendN_ready to clk (ps)
     - 160.7
     - 160.6
     - +0.08 (rend1_ready)
   * - Setup, rst_n to clk (ps)
     - 211.1
     - 211.2
     - -0.05
   * - Setup, src_rst_n to src_clk (ps)
     - 63.8
     - 64.0
     - -0.20
   * - Setup, src_rst_n to clk (ps)
     - -65.3
     - -65.2
     - -0.03
   * - Setup, scan_en to clk (ps)
     - 629.2
     - 629.5
     - -0.31
   * - Hold, scan_en to clk (ps)
     - 180.9
     - 180.7
     - +0.16
   * - Setup, scan_en to src_clk (ps)
     - 379.3
     - 379.7
     - -0.34
   * - Hold, scan_en to src_clk (ps)
     - -74.7
     - -75.1
     - +0.39
   * - Setup, test_mode to clk (ps)
     - 232.4
     - 232.5
     - -0.04
   * - Hold, test_mode to clk (ps)
     - 156.6
     - 156.6
     - +0.08
   * - Setup, test_mode to src_clk (ps)
     - 136.7
     - 136.9
     - -0.21
   * - Hold, test_mode to src_clk (ps)
     - -9.1
     - -9.4
     - +0.30
   * - Setup, scan_in to clk (ps)
     - -30.1
     - -30.0
     - -0.05 (scan_in[6])
   * - Hold, scan_in to clk (ps)
     - 158.3
     - 158.2
     - +0.09 (scan_in[6])
   * - Setup, scan_in to src_clk (ps)
     - 54.6
     - 54.8
     - -0.21
   * - Hold, scan_in to src_clk (ps)
     - 24.2
     - 23.9
     - +0.30
   * - src_clk to src_ready, latest (ps)
     - 154.2
     - 153.8
     - +0.40
   * - src_clk to src_ready, earliest (ps)
     - 129.5
     - 129.2
     - +0.27
   * - clk to rendition outputs, latest (ps)
     - 319.8
     - 319.5
     - +0.38 (rend0_data[4])
   * - clk to rendition outputs, earliest (ps)
     - 249.1
     - 249.1
     - -0.23 (rend2_valid)
   * - clk to scan_out, latest (ps)
     - 349.3
     - 349.0
     - +0.41 (scan_out[5])
   * - clk to scan_out, earliest (ps)
     - 257.5
     - 257.6
     - -0.17 (scan_out[20])
   * - src_clk to scan_out, latest (ps)
     - 151.4
     - 151.0
     - +0.41
   * - src_clk to scan_out, earliest (ps)
     - 131.1
     - 130.9
     - +0.27
   * - clk pin capacitance (fF)
     - 1.67
     - 1.67
     - +0.00
   * - src_clk pin capacitance (fF)
     - 2.96
     - 2.96
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 124.7
     - 124.6
     - +0.11
   * - clk insertion delay, latest (ps)
     - 207.0
     - 206.9
     - +0.12
   * - src_clk insertion delay, earliest (ps)
     - 54.3
     - 54.0
     - +0.29
   * - src_clk insertion delay, latest (ps)
     - 61.6
     - 61.3
     - +0.33
