jimma_scl specification
=======================

jimma_scl is the video scaler of one 2160p60 input channel of the live
transcoder. It reads a 4:2:0 stream from the decoder once and makes three
renditions, 1440p, 1080p and 720p, with three scaler stages in cascade: each
stage reads the previous stage's output. It is hardened flat on ASAP7 with
LVT and RVT cells only (no SLVT mask), with twelve fakeram_256x128 macros as
line buffers. One layout is signed off at two speed grades, 900 MHz and
1 GHz. What is seen at the ports is in :doc:`interface`. This page gives the
structure, the clocking and the floorplan, and derives the main sizes and
margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - 900 MHz grade
     - 1 GHz grade
     - Drives
   * - clk
     - 1.111 ns
     - 1.000 ns
     - everything behind the ingress FIFO's read port
   * - src_clk
     - 2.222 ns (450 MHz)
     - 2.222 ns (450 MHz)
     - the source port and the write side of the ingress FIFO

src_clk is asynchronous to clk at both grades. Each grade is a sign-off level
of its own: ``jimma_scl`` at 900 MHz, with the limits of the requirements, and
``jimma_scl_1ghz`` at 1 GHz. The 1 GHz level keeps the same limits except for
the clk period, 2.22 mW per SRAM in the IR-drop check (the macros are accessed
11% more often), a throughput floor of 0.81 samples per cycle and a power goal
of its own.

There is one layout. It is built, synthesis included, with the 1 GHz
constraints (``constraints/func_1ghz.sdc``), and each level is signed off with
its own functional constraints, ``constraints/func.sdc`` at 900 MHz. The two
files differ only in the clk period and in the budget of the scan ports on
clk, which is 30% of the period (334 and 300 ps). The port budgets stay in
picoseconds, because they describe the neighbours' delays and not a share of
our period, and so do the setup and hold uncertainty (33 and 10 ps) and the
1.0 ns bound on the crossings between the clocks. The shift constraints
(``constraints/shift.sdc``) serve both grades.

There are two modes. In ``func`` the clocks run at their rates, with scan_en
and test_mode at 0. In ``shift`` both clock ports run at 10 ns (100 MHz),
scan_en and test_mode are 1, and the scan chains shift. Every chain stays
inside one clock domain, so no lockup latch is needed.

Each clock has its own active-low reset port, rst_n for clk and src_rst_n for
src_clk. A reset is asserted asynchronously into a two-flop synchronizer
(DFFASRHQNx1, the only flops with an asynchronous clear) and released
synchronously. Two ordinary flops follow that synchronizer, and only their
output drives the synchronous resets, the read gating and the clock-gate
enables. A reset that falls just before an edge can therefore never reach
some bits of a register and miss others. In test_mode both synchronizers are
bypassed, so the resets come straight from the pins.

The write side of the ingress FIFO belongs to src_rst_n. Its reset reaches the
read side through a synchronizer, and the write pointer is cleared one src_clk
cycle after the write side enters reset. The read side is thus in reset
before it can see the cleared pointer, and it leaves reset only after the
cleared pointer has come through. No reset path reaches a port without a
register in between.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
     - Macros
   * - Ingress
     - u_ingress
     - async FIFO of 16 x 25 bits, serializer, line normalizer, configuration
       parser and bus, frame barrier, the last two ready-network registers
     - none
   * - Stage 1
     - u_stage1
     - horizontal filter, vertical filter, line buffer, 3840 to 2560 wide
     - 5
   * - Stage 2
     - u_stage2
     - the same, 2560 to 1920 wide
     - 4
   * - Stage 3
     - u_stage3
     - the same, 1920 to 1280 wide
     - 3
   * - Rate matcher
     - u_rate
     - three rendition FIFOs with their prefetch buffers, the port
       registers and the first two ready-network registers
     - none

The stage is one module, scl_stage, with its macro count and maximum output
width as parameters. Kit cells are only instantiated inside wrappers:
scl_sram (fakeram_256x128), scl_clock_gate (ICGx1), scl_sync (two-flop
synchronizer) and scl_reset_sync.

Stage pipeline
--------------

Inside the core the stream is one sample per cycle, flagged with end of row
and chroma. The stages never stall inside a frame.

The horizontal filter keeps H_TAPS samples per component (Y, Cb and Cr). A
phase accumulator with a 16-bit fraction steps once per output position, and
on a chroma row once per Cb/Cr pair. Its top four fraction bits pick one of 16
phases, which are stored as eight mirror-symmetric sets. The window and the
selected set are registered before the multipliers. Each product is kept in
carry-save form, as a sum row and a carry row. The adder tree reduces the
products' rows and the rounding constant to two rows again, and these reduced
rows are registered ahead of the one carry-propagate add. The coefficient
mux, the multipliers, the adder tree, the final add and the clamp therefore
each end in a register. The reduced-row register came with the 1 GHz grade
and adds one cycle to every stage. H_TAPS is the sizing parameter, planned at
6 and allowed from 4 to 8.

The vertical filter has 4 taps and the same 16-phase, 8-set table. Its line
buffer stores, for each group of four output columns, the three earlier rows
in one 120-bit word. For each group the filter reads one word, computes up to
four outputs with the current row, and writes the word back shifted by one
row. That is one read and one write every four samples, which a single-port
macro can serve. The port order is fixed (see :doc:`interface`): a write has
priority, the next group's word is read ahead into a two-entry buffer, and a
write that meets a read waits at most two cycles in a write register. Luma and
chroma groups have their own address ranges. A bank mux selects the read bus
of the addressed macro and is registered before the filter. The macros' chip
enable is held low in test_mode. Each row's first sample reopens the buffer,
so a row is served once the row before has met its words, which the sixteen
idle cycles between rows give. Under a configuration that is not valid, a
row whose outputs outlast its input is ended at the next row's first sample,
which can follow its eol by 5 cycles (at 4 or 5 taps), inside the filter's
6-cycle pipeline. Such a crowded start takes the words of the row before and
delays its own first words, which then feed only output that is not
specified. The assertion word_in_time holds every word in time except in the
12 cycles after a crowded start.

.. list-table:: Line-buffer words (2 x W_out / 4)
   :header-rows: 1

   * - Stage
     - Maximum output width
     - Words needed
     - Macros
     - Words available
   * - 1
     - 2560
     - 1280
     - 5
     - 1280
   * - 2
     - 1920
     - 960
     - 4
     - 1024
   * - 3
     - 1280
     - 640
     - 3
     - 768

At the top of a frame the word read for row 0 is replaced by three copies of
the current row, so the previous frame's words are never read. At the bottom
each stage runs a flush from its line buffer after its last input row.

The vertical filter's shift-and-clamp step writes the samples that the stage
sends on, to its rendition and to the next stage. From release 1.3 it holds
them within 4 .. 1019, luma and chroma alike, because codes 0 to 3 and 1020
to 1023 are timing references on the serial digital interface of the monitor
outputs that the renditions also feed (ITU-R BT.1120, the data format
section). Releases up to 1.2 clamp to 0 .. 1023, and the horizontal filter's
internal clamp stays there. Codes 0 to 3 share bits 9 to 3 with 4
(0000000100), and 1020 to 1023 share them with 1019 (1111111011), so only
result[2:0] of each stage can change, and no cycle does. Release 1.3 made
the change as an ECO on release 1.2's layout, with 11 cells per stage that
followed the old clamp (see :doc:`integration`). The worst of the new paths
ran from sum[13] to result[1] in stage 2 through three of them (ones_upper,
above and bit1). On the ECO layout's global routes at SS it kept 443.3 ps
of setup slack at 1 GHz (run 22), against 682 to 725 ps at the same endpoints in
release 1.2. From release 1.4 the bounds 4 and 1019 are written in the
shift-and-clamp step of ``rtl/scl_vfilter.sv`` itself, and synthesis builds
the clamp with the rest of the stage.

Ingress, configuration and the frame barrier
--------------------------------------------

The ingress FIFO crosses from src_clk to clk with Gray-coded pointers. The
core reads at most one beat every two cycles and the serializer issues one
sample a cycle, which matches the two-sample source at 450 MHz. The line
normalizer gives stage 1 exactly src_width samples per line and leaves at
least sixteen idle cycles after each line, which covers the horizontal filter's
right-edge tail. Every stage keeps that gap between its own output rows.

Configuration packets are written straight into the stages' registers over a
pipelined configuration bus. The frame barrier makes this safe: after a frame
ends, the ingress reads nothing until all three stages report that their
flush has finished, and only then reads the next packet or frame. There is one
copy of every table and no shadow set. The barrier acts on the read decision
itself and not through the ready network.

Rate matching and the ready network
-----------------------------------

The ingress FIFO's read enable is the only point of backpressure. It is held
by stall, the OR of a stall at any rendition port (valid high and ready low,
registered at the port) and any rendition FIFO at or above its threshold.
stall also pauses the stages' flush sequencers. The ready network is four
registers deep from the rendN_ready pins to the read enable: the port
register at the east edge, a register at mid-die, the OR register beside the
ingress and the read-enable register. A stall therefore stops the reads within
four clk cycles, which an RTL assertion checks.

Rendition port
~~~~~~~~~~~~~~

Each port has an input register, its FIFO, a two-entry prefetch buffer, the
output register and the port stall register. rendN_ready may arrive 500 ps
after the clock edge (the port's input budget). At 1 GHz that leaves too
little of the cycle for release 1.1's port, in which rendN_ready decided the
FIFO read and the output register loaded the word read (15 levels). The FIFO
is therefore read on a decision registered one edge ahead, and the word read
either goes straight to the output register or waits in the buffer. A read is
decided only when the buffer and the word being read now hold at most one
word together, so the buffer has room for the word in flight even if the
encoder takes nothing. rendN_ready then only selects what the output
register and the buffer load. The output register loads whenever it is empty
or its beat is taken, with the older buffered word, or with the word being
read if the buffer is empty. The port stall register still samples
rendN_valid and rendN_ready at the pins, so the ready network keeps its four
registers.

.. list-table:: Registers of one rendition port
   :header-rows: 1
   :widths: 24 10 66

   * - Register
     - Bits
     - Next value
   * - write, write_data
     - 1 + 14
     - the stage's sample and flags, written while the rendition is enabled
   * - FIFO storage and count
     - DEPTH x 14
     - written by the input register, read by read_pending
   * - read_pending
     - 1
     - a word is readable at the next edge, and buffer_count + read_pending
       is at most 1
   * - buffer[0], buffer[1]
     - 2 x 14
     - the words read ahead, entry 0 the older; a word read while the output
       register takes one moves up behind it
   * - buffer_count
     - 2
     - words in the buffer, 0 to 2
   * - rend_valid, rend_data and flags
     - 1 + 14
     - loaded when rend_valid is low or rendN_ready is high; valid is high
       after an edge at which a word was buffered or being read, or the beat
       was not taken
   * - port_stall
     - 1
     - rend_valid and not rendN_ready, or the FIFO at its threshold

The FIFO reports a word readable at the next edge, counting the write and the
read at this one (``readable`` in ``scl_rend_fifo.sv``). A word written into
the empty FIFO of an idle port therefore reaches rendN_valid at the next
edge, as it did before the buffer, which was checked in every bench run at
both grades. A beat
is taken at every edge with rendN_valid and rendN_ready high, never twice, and
an encoder that is always ready gets one word per cycle. Assertions check that
the buffer never holds more than two words and that the FIFO is never read
while empty.

FIFO depths
~~~~~~~~~~~

Each rendition FIFO must absorb everything in flight when stall rises. Its
depth is the latency from an ingress FIFO read to that FIFO's write, plus the
four ready-network cycles, plus two.

The latency is counted in cycles from an ingress FIFO read to the write into
rendition FIFO N of any sample of that beat, or of a sample that the beat
releases. It is derived from the pipeline: three cycles from the read to the
beat's last sample into stage 1, at most 35 cycles per stage from a row's last
sample to its last output, and one cycle into the rate matcher. The 35 cycles
were 34 before the horizontal filter's reduced-row register. LATENCY is the
derived figure plus two. A FIFO takes at most LATENCY + 5 writes after its
threshold is crossed (four ready-network cycles and the second sample of the
last beat), so its threshold is DEPTH - (LATENCY + 6). The depths are set so
that every threshold is 8, and an elaboration check in ``scl_rate.sv`` stops
a depth that leaves a threshold below 1.

.. list-table:: Rendition FIFOs (14 bits: sample, sof, eol, eof, chroma)
   :header-rows: 1

   * - Rendition
     - Measured
     - Derived
     - LATENCY
     - DEPTH
     - Threshold
   * - 0
     - 38
     - 39
     - 41
     - 55
     - 8
   * - 1
     - 64
     - 74
     - 76
     - 90
     - 8
   * - 2
     - 90
     - 109
     - 111
     - 125
     - 8

The measured figures come from the simulator, with a copy of the testbench
that forced the stall register high for 250 cycles at random points of all
twelve bench runs and took the cycles from the last ingress read before each
stop to the last write into each FIFO during it. More than half of the stops
were made right after the read of a line's last beat, which releases the
longest tail. The earlier measurement stopped the reads at random points
only. A stop counts only if the ingress was reading a frame up to it (its last
read at most two cycles earlier), because during a flush or across a reset
the writes would be charged to an old read. About 3,600 stops at 900 MHz and
2,500 at 1 GHz (src_clk at 2.222 ns) gave the same figures at both grades,
and the same probe on release 1.1's RTL gives that release's 37, 62 and 87.

A frame end is the one case that takes longer. The vertical filter holds a
row's last sample until another emitting row starts or the frame is over. At
a frame end that needs no flush rows, the flush sequencer's two waits of 16
cycles, which stall does not pause, release it. In test=config a stop right
after an eof beat saw that sample reach rend0 61 cycles after the read, and
stage 2's row that it completed reach rend1 95 cycles after it. The bound
counts samples, and every sample in flight sits in one pipeline register, so
the held row-end samples that a frame end releases while stall is high are
inside it too. The most writes seen after a forced stall, counted from the
edge at which it holds the reads, were 39, 64 and 83 at 900 MHz and 39, 64
and 82 at 1 GHz, below LATENCY + 5 (46, 81 and 116). test=fill gave the most
for rend1 and rend2, because its steps of 1.0 keep a sample in nearly every
pipeline register. The 30, 39 and 35 given here before were taken before
test=fill existed.

Timing budget
-------------

The budget of one pipeline stage is worked out the same way at both grades,
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Every term but one is a
fixed number of picoseconds and adds up to 261 ps. The late derate on the data
path is 5% of the logic itself, so the logic left is (period - 261) / 1.05:

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - 900 MHz
     - 1 GHz
   * - clk period
     - 1,111
     - 1,000
   * - setup uncertainty
     - -33
     - -33
   * - RVT scan flop (SDFHx1): clock to QN (about 105) and setup (about 35)
     - -140
     - -140
   * - clock skew at the leaves
     - -30
     - -30
   * - late derate on the data path, 5% of the logic
     - -40
     - -35
   * - derate on the non-common clock path (5% of about 300 ps insertion,
       both sides)
     - -30
     - -30
   * - wire allowance after placement
     - -28
     - -28
   * - left for logic
     - 810
     - 704

Up to release 1.1 the 900 MHz budget took 130 ps for the flop (clock to QN
about 100, setup about 30) and left 820 ps. That was low for a flop that stays
RVT. For clock and data slews of 20 to 40 ps and loads of 3 to 6 fF the
kit's SS library gives SDFHx1 95 to 125 ps from clock to QN and 27 to 37 ps
of setup, and the first review (R9) had counted 135 to 145 ps. Both columns
now take 140 ps, so the 900 MHz column loses 10 ps.

A path's delay does not depend on the period, so at 1 GHz every single-cycle
path in clk has exactly 111 ps less slack than at 900 MHz. The logic budget
shrinks by only 106 ps, because the derate shrinks with the logic. Release 1.1
met 900 MHz with +74.3 ps, and its two known tight paths were within about
10 ps of that, both already on LVT. Each got an RTL change for the 1 GHz
grade: the rendition port reads its FIFO on a registered decision, so
rendN_ready drives only the load selects of the output register and the
buffer, and the horizontal adder tree ends in the reduced-row register ahead
of the final add.

A 10 x 10 product with its carry-propagate add takes about 800 ps at SS with
LVT cells, so each product is kept in carry-save form. The horizontal filter's
one carry-propagate add has its own stage after the reduced rows, and the
coefficient mux, the multipliers and the clamp have theirs. Macro read data
(218 ps clock to output, derated 10% because the macro has a typical view
only) reaches a register right after the bank mux. Crossings between clk and
src_clk are bounded by set_max_delay of 1.0 ns with no hold check, which is
still within one clk period at 1 GHz, and there are no multicycle or false
paths inside one clock.

The macros' clock branch leads the register tree. The lead is set at FF,
where the fakeram needs 50 ps of hold on every input, aiming at 60 ps with a
floor of 45 ps there; it then comes out at about twice that at SS. Each third
of the row takes its branch from the register tree's net within 100 um that
brings its lead nearest the aim. Where even the clock root leaves a third
more than 10 ps early at FF, its branch gets one more buffer. A lead moves
setup slack from the inputs (address, write data, write and chip enable) to
the read data, and hold slack the other way, picosecond for picosecond. On
the final layout both sides keep many times the block's worst slack. The
worst slack over the twelve macros, from the router's timing of the release
1.1 layout (run 13, variant G) with the functional constraints:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - Macro lead over the register mean (west, middle and east thirds)
     - 147, 130, 123
     - 80, 66, 60
   * - Setup, address into the macros
     - 522.5
     - 790.3
   * - Setup, write data
     - 375.5
     - 722.0
   * - Setup, write enable / chip enable
     - 573.0 / 588.1
     - 815.5 / 812.2
   * - Setup, read data out of the macros
     - 664.9
     - 745.0
   * - Hold, inputs of the macros (worst pin group)
     - 162.6
     - 44.9
   * - Hold, read data
     - 58.4
     - 117.2

With the units placed by plan no register net lay within reach of the west
and middle thirds, so all three take the root and one more buffer each. The
west third still leads by 80 ps at FF, since one buffer was all that the rule
adds. Release 1.0's leads were 132 and 185 ps at SS (70 and 91 ps at FF),
and its tightest macro path was stage 1's fifth macro's write data (275 ps);
here it is 376 ps, and the read data's hold at SS rose from 36.0 to 58.4 ps.

Scan and threshold voltage
--------------------------

Full scan is inserted after synthesis. The flops are swapped for SDFHx1 after
the floorplan, and the chains are stitched by location after the first global
placement. The chain count is the flop count of the first 8-tap synthesis
(13,094) over 450, rounded up: 30 chains. Chain 29, the last, holds the
src_clk flops alone. Once the register trees are built, each chain is put
in runs of one clock net (a leaf buffer's or a clock gate's) along its old
path, and keeps its flops and its last flop. A shift hop inside a run sees
no skew, so only the hops between runs can need a hold buffer. Stitched by
location alone, 1,866 of the block's 1,942 hold buffers sat on scan inputs,
where a hop ran from an early leaf to a late one (24 to 34 ps of skew at FF).

Hold is repaired at FF with 8 ps in hand, at the tree and again on the
global routes, and once more with 10 ps in hand on the extracted wires of
the routed layout (the eco stage), which then routes again only the nets
that it touched. The margin covers two differences that the block's own
timing does not see. The sign-off extraction reads hold about 1 ps worse than
the router's (7.5 against 8.5 ps on the layout of run 9), and a copy timed
inside the transcoder can see its clock pin with the top's slew and a few
picoseconds more on-chip variation than the block alone. The last repair is
on the extracted wires because detailed routing took the worst hold at FF 2
to 4 ps below what the global routes promised once the units were placed by
plan (run 13). Most of the padding lands on scan hops between runs, between
clock-gate branches and on short paths near the margin: 421 buffers at the
tree, 570 on the global routes and 766 in the eco stage of release 1.1 (run
15). The
eco stage also repairs setup, 70 ps clear on the extracted wires, ahead of
hold.

The four DFFASRHQNx1 flops of the reset synchronizers
have no scan twin and stay out of the chains, and no chain ends on a
synchronizer's first stage. The clock gates are ICGx1 with SE on scan_en, and
scan_en has its own buffer tree.

One technology file builds every cell list (synthesis, placement, clock tree,
hold and ECO) from LVT and RVT libraries, and no SLVT library is read. Flops,
clock gates and ties are RVT, and RVT is named first so that it is the
default. Only the critical datapath takes LVT.

Floorplan
---------

The core is sized from the first placed netlist at 52% starting utilization,
counting standard cells (after the scan swap) and macros over the core area.
With 8,710 um2 of cells and 16,854 um2 of macros that is 49,120 um2, which a
2:1 outline gives as about 314 x 157 um. The die width is then rounded up to a
whole number of M7 reservation periods (below) and the core keeps a 2.16 um
margin on every side, except that its top edge is lowered by whole rows
until the pins of the flush macros lie on M4 tracks, which the router needs
to reach them (three rows here):

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 319.488 x 159.744 um (51,036 um2)
   * - Core
     - 315.144 x 154.44 um at (2.16, 2.16), 48,671 um2
   * - Utilization at the floorplan
     - 52.52%
   * - Macro row
     - 282.64 um wide, tops flush with the core top, 84 um high
   * - Channels
     - six of 12.0 um, one per face-to-face pair, 2.0 um between pairs
   * - Ingress column
     - 32.5 um at the west end of the row
   * - Logic band
     - about 68 um high below the row and its 2 um halo, the full core
       width

The twelve macros stand in one row along the north edge, grouped by stage in
data-flow order from west to east: stage 1's five, stage 2's four, stage 3's
three, each stage in bank order. They form face-to-face pairs, the west macro
of a pair in R180 and the east one in MX, so both pin edges face the pair's
channel and the clock, address and control pins sit at the lower end, next to
the logic band. Read data comes out at the far end of the channel, 47 to 84 um
up, which costs about 50 ps on paths with over 500 ps to spare. A pair may
hold macros of two stages (stage 1's fifth and stage 2's first, for example),
since the counts are odd.

The logic band runs west to east in data-flow order. Global placement puts
each unit into an area of its own (``flow/unit_areas.tcl``), sized from the
unit's own cell area at the placement's target density of 0.60:

- the ingress in the west column, beside the source pins and centred on them;
- stage 1 along the top of the band, from the west column to the channel that
  it shares with stage 2, under all five of its macros;
- stage 2 along the top of the band from that channel, as deep as its area
  needs;
- stage 3 over the full height of the band, west of the rate matcher;
- the rate matcher's three rendition FIFOs in one column at the east end,
  over the full height of the band and stacked in rendition order, rend0 at
  the top, each beside its own pins.

The clk reset synchronizer is held in stage 2's area, at the middle of the
band, so that the buffer tree of the synchronous resets grows from the
centre; the src_clk one sits in the ingress area.

The plan had stage 3 under its own three macros. At 0.60 the FIFO column is
51.7 um wide at the band's full 68.4 um, which leaves 12.5 um under stage 3's
macros west of it, so stage 3 lies mostly under stage 2's last two macros
and stage 3's first (x from 213.6 to 265.6 um). Its read and write buses
reach its other two macros' channel over the FIFO column. The areas follow
the units' cell areas, so release 1.2's larger FIFOs and prefetch buffers
widened the FIFO column by 2.1 um against release 1.1 (49.6 um) and moved
stage 3 and stage 2 west by the same.

.. list-table:: Unit areas of the 1.2 layout (um, lower left to upper right)
   :header-rows: 1

   * - Unit
     - Area
     - Cells at placement
   * - Ingress
     - (2.16, 37.58) to (32.66, 54.60)
     - 1,923
   * - Stage 1
     - (32.66, 40.50) to (152.26, 70.60)
     - 13,720
   * - Stage 2
     - (152.26, 12.45) to (213.61, 70.60)
     - 13,271
   * - Stage 3
     - (213.61, 2.16) to (265.57, 70.60)
     - 13,212
   * - rend0 FIFO
     - (265.57, 56.10) to (317.30, 70.60)
     - 2,708
   * - rend1 FIFO
     - (265.57, 33.26) to (317.30, 56.10)
     - 4,221
   * - rend2 FIFO
     - (265.57, 2.16) to (317.30, 33.26)
     - 5,663

The placer takes any region as a fence, a guide as well: cells of the region
stay inside and others are kept out. The areas therefore hold for global
placement only, which is routability-driven but not timing-driven, because
the buffers that timing-driven placement adds as it goes belong to no area
and ended up far from their loads. Legal placement and every repair after it
move cells freely, so a unit may spill a little over its edges. The netlist
is flat, and only registers, macros and clock gates keep their unit's name;
every other cell joins the unit that most of its loads belong to, as the
units picture counts them.

Pins follow the pin order script: the source port on the west edge, the
rendition ports on the east edge with rend0 northmost, and clk, rst_n, the
test and scan ports on the south edge, clk near the middle. src_clk and
src_rst_n sit on the west edge with the source pins.

Routing and the power grid
--------------------------

Signals route on M1 to M7. A third of the M7 tracks is kept free over the
whole block for the top's own nets: the middle 16 of every 48 tracks, 104
stripes of 0.992 um at a 3.072 um period, 1,664 of 4,992 tracks. Each stripe
is an M7 routing blockage, and no shape of the block, power included, lies on
one. The LEF abstract obstructs M7 everywhere but on the stripes, so they show
open to the top.

The grid has M1 and M2 followpin rails, M5 straps (0.216 um, VDD and VSS
alternating every 5.4 um) and M6 straps (0.288 um, alternating every 2.7 um),
M8 straps of 1.6 um over each M6 strap of the same net, and M9 straps of
1.6 um alternating every 10.8 um, which are the supply pins. M6 and M8 both
run east-west, so each M8 strap joins the M6 strap below it through short M7
straps placed only between the reserved stripes, 2,709 of them. The macros get
their own M5 grid joined to their M4 supply pins. Vias between M6 and M7 use a
0.078 um cut pitch and between M8 and M9 0.114 um, as the kit's spacing rules
need.

Static IR drop is held to 2.5% per rail at the power corner, with 2.0 mW added
for each SRAM at 900 MHz and 2.22 mW at 1 GHz. The block takes the whole 2.5% from its M9 pins down; the drop
of the chip grid above the block adds to it and must be budgeted by the top.

Spare cells
-----------

From release 1.4 the layout carries spare cells, so that a functional fix
after tape-out can be made in the metal layers alone. A spare is a cell of
the kit with every input tied low and no output connected. The spares come
in clusters, each with one tie-low cell that drives every input of the
cluster, the scan flops' D, SI, SE and clock pins included.
``flow/spares.tcl`` finds every place by query on the globally placed design,
inserts the clusters after scan stitching, and leaves them to legal
placement with the rest of the cells.

There are four kinds of cluster:

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 10 20

   * - Kind
     - Name
     - Where
     - Cells
     - Release 1.4
   * - Band grid
     - b<row><column>
     - at the middle of each tile of a grid over the logic band, from the
       macro row's west edge to the core's east edge, tiles at most 40 um
       wide and 24 um high
     - RVT
     - 27, 3 rows of 9, 31.4 x 23.5 um apart
   * - Ingress
     - i<n>
     - spread along the longer side of the box of the placed ingress cells
       in the west column, two to four clusters
     - RVT
     - 2
   * - LVT
     - v<n>
     - at each ready-network register that has no LVT cluster within 6 um,
       and at the middle of each stage's horizontal-sum registers
       (reduced_sum)
     - LVT
     - 10, 7 at the ready network and 3 at the sums
   * - Cover
     - x<n>
     - at any design cell still more than 28 um from every RVT cluster once
       the others are placed
     - RVT
     - 1, in the south-west corner below the ingress area

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Function
     - RVT cluster
     - LVT cluster
   * - Inverter
     - 4 INVx1
     - 2 INVx2
   * - Buffer
     - 2 BUFx2
     - 2 BUFx2
   * - NAND2
     - 4 NAND2xp5
     - 2 NAND2x2
   * - NOR2
     - 4 NOR2xp33
     - 2 NOR2x2
   * - AOI22
     - 2 AOI22xp5
     - 1 AOI22x1
   * - OAI22
     - 2 OAI22xp5
     - 1 OAI22x1
   * - XOR2
     - 2 XOR2xp5
     - 1 XOR2x2
   * - AO21
     - 2 AO21x1
     - 1 AO21x2
   * - Scan flop
     - 2 SDFHx1
     - none
   * - Tie-low
     - 1 TIELOx1 (RVT)
     - 1 TIELOx1 (RVT)
   * - Cells in all
     - 25
     - 13

An RVT cluster is enough for the usual small fixes: a missed term, an
inverted condition, an extra pipeline bit or a mux. The LVT cells are at
drive 2, apart from AOI22 and OAI22, which the kit has at drive 1 at most.
The LVT clusters hold no flop. The ready network cannot take another
register anyway, since its four-cycle bound fixes its depth, and a fix that
needs a register elsewhere takes one from an RVT cluster. The placement of
release 1.4's layout (run 26) has 40 clusters and 880 spares, 760 RVT and
120 LVT, which is about 1.6% of the placed standard cells, against a first
estimate of about 1.2%. The band has 27 clusters rather than the 24 that the
40 um pitch alone would give, because the columns are set close enough that
a tile's corners lie within 28 um of its centre.

The rules that the spare check (``scripts/check_spares.py``) holds on the
placed and the final layout are these:

- every placed standard cell of the design, the cells in the macro channels
  and the west column included, lies within 32 um (Manhattan) of the centre
  of an RVT cluster;
- the band grid has no gap, and neighbouring clusters are at most 40 um
  apart along x and 24 um along y;
- each of the eight ready-network registers (the three port stall
  registers, the three bits of the mid-die register, the OR register and
  the read enable) and the middle of each stage's horizontal-sum registers
  lie within 10 um of an LVT cluster;
- every spare input is on its own cluster's tie net, which its tie alone
  drives, and no spare output is on a net;
- no spare is on a scan chain.

Insertion aims at 28 um so that legal placement and the later repairs can
move cells by up to 4 um without breaking the 32 um reach.

Each spare is named ``spare_<cluster>_<kind>_<n>``, such as
``spare_b05_nand2_1``, where the kind is the function in lower case (inv,
buf, nand2, nor2, aoi22, oai22, xor2, ao21, sdf). The tie is
``spare_<cluster>_tie`` and drives the net ``spare_<cluster>_tie_low``.

The spare gates, the ties and the tie nets are dont_touch from insertion, so
that repair and buffer removal never size, buffer or delete them. The spare
flops are left free until the clock tree is built, because the tree builder
stops on a dont_touch flop even when its clock pin is tied. They are set
dont_touch right after the tree. Scan stitching has run before the spares
exist, and the chain reorder after the tree skips every cell named
``spare_*``, so no chain passes through a spare and the chain lengths are
those of the design alone. The clock tree never takes a spare flop as a sink,
because its clock pin is on the tie net. The project's own figures of cells,
flops, scan chains and the RVT share count the design's cells and leave the
spares apart. The spare check reports the spares on their own.

A fix on a path takes the net to a spare and back, so its cost is the
detour plus the gate. The design review (row S3 of its release 1.4 section)
puts a detour of about 30 um to an RVT spare and back, plus one RVT gate at
SS, at about 60 to 80 ps. That figure is the review's estimate and has not
been measured on release 1.4's layout. At 900 MHz every path in clk has
111 ps more slack than at 1 GHz, and release 1.3's worst setup slack at SS
there was +173 ps, so any path can take that cost at 900 MHz. At 1 GHz the
ready network and the horizontal sums lie within about 10 ps of the block's
worst slack, which was +62.2 ps in release 1.3. A detour to an RVT spare
would use up their 60 to 70 ps, so they have LVT clusters of their own
within 10 um. What an LVT gate at drive 2 within 10 um costs has not been
measured either.

.. list-table:: Which paths a metal-only fix can reach
   :header-rows: 1
   :widths: 40 30 30

   * - Paths
     - At 1 GHz
     - At 900 MHz
   * - The ready network (stall OR, port stall, read enable) and each
       stage's horizontal sum
     - through the LVT clusters beside them only
     - through any spare within reach
   * - Other paths with at least about 80 ps of setup slack at SS at 1 GHz
     - through RVT spares within 32 um
     - through any spare within reach
   * - Paths with less than that
     - not reachable
     - through any spare within reach

Which of these rows a given path falls in is read from the timing of the
layout that the fix goes onto, at SS and at the grade that must be kept.
