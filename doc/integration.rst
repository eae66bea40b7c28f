Integration notes
=================

jimma_scl is hardened flat and handed to the chip as one macro. The
transcoder places four copies, one per 2160p60 input channel. These notes say
what the top must provide and what it can rely on.

Views
-----

``make final`` writes the hand-off views into ``build/pnr/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, merged with the kit's cells
     - final.gds
   * - LEF abstract, from the real shapes
     - jimma_scl.lef
   * - Liberty timing models, one per corner (SS, TT, FF)
     - jimma_scl_SS.lib, jimma_scl_TT.lib, jimma_scl_FF.lib
   * - Netlist, with scan
     - final.v
   * - Parasitics, one per corner
     - jimma_scl_SS.spef, jimma_scl_TT.spef, jimma_scl_FF.spef
   * - Constraints by mode
     - constraints/func.sdc, constraints/shift.sdc
   * - Pin order
     - flow/pin_order.tcl

Each timing model is written in a session that has only its own corner
loaded, from constraints without driving cells, so that the fast model
carries fast clock-to-output delays.

Pins and routing
----------------

The source port is on the west edge, the three rendition ports on the east
edge in order from the north (rend0, rend1, rend2), and clk, rst_n, the scan
and test ports on the south edge. src_clk and src_rst_n sit at the west end of
the south edge. Signal pins are on the layers that the pin order script
gives, and no block signal uses a layer above M7.

A third of the M7 tracks over the block is kept free for the top's nets: the
middle 16 tracks of every 48, in stripes 0.992 um wide on a 3.072 um period
from the die's west edge. The abstract shows them open. M8 and M9 carry the
block's power; the top connects VDD and VSS to the block's M9 straps, which
are its supply pins.

Clocks and resets
-----------------

clk (900 MHz) and src_clk (450 MHz) are asynchronous to each other, and the
block has its own synchronizers for every crossing. Each reset is asserted
asynchronously and released through a synchronizer in the block, so the top
needs no reset synchronizer of its own, but each reset pin must be glitch
free. Port budgets count from the mean clock arrival at the block's
registers: source ports 1,000 ps input and output delay on src_clk,
rendition ports 500 ps input and 440 ps output delay on clk.

In test mode (test_mode and scan_en at 1, both clocks at 100 MHz) the reset
synchronizers are bypassed and the macros' chip enables are held low. There
are 30 scan chains, scan_in[i] to scan_out[i]; chain 29 is on src_clk and all
others on clk.

Power
-----

Static IR drop inside the block is held to 2.5% of the supply at the power
corner, measured from the block's M9 pins. The top's own grid drop adds to
this, so the chip budget must leave room for both. The SRAM power in that
figure is 2.0 mW per macro.

Timing models against the layout
--------------------------------

``make model-check``, which ``make handoff`` also runs, times each Liberty
model against the flat layout at its own corner. Both are timed with
``constraints/func.sdc``: the layout from its database with the corner's SPEF,
and the model as the only cell of a wrapper that has the block's ports. Every
port keeps its BUFx2 driving cell and 10 fF load. Here the port delays count
from the clock's edge at the clock port, as a Liberty arc does, and not from
the registers' mean arrival as in sign-off. Setup and hold are the worst over
every bit and port of a row, taken at the block's pin. Insertion delay is
given at the earliest and the latest clock pin of a register or macro, from
the clock's edge at the port and without derate. The earliest clk pin is a
macro's, whose branch leads the registers on purpose. The check fails when a
figure of any port differs by more than 1% or 0.5 ps. All 468 figures agree,
and the largest difference is 1.25 ps (0.3%), on the latest clock to output of
rend1_valid at TT.

The models' delay arcs carry no on-chip-variation derate, while their setup
and hold times already hold the block's own. The top must therefore time the
block's instance with its 5% derate, like any other cell. Without it the
latest clock to output comes out 5% short and the earliest 5% long (419.8 ps
against 440.3 ps for src_ready at SS).

The hold times at the inputs are large because the clk tree inside the block
is up to 370 ps long at SS (the latest insertion delay). The top's clock tree
must allow for the insertion delay, so that the block's clock pin is reached
that much before the top's own registers, as the port budgets assume.

After a new layout the tables below are made again with ``make model-check``
(``build/handoff/timing/model_check.rst``) and replace these.

Made by ``make model-check`` at commit 8d96c06, on the final layout written 2026-12-20 18:40 UTC.

.. list-table:: SS, 0.63 V, 100 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 237.7
     - 237.7
     - -0.07 (src_data[5])
   * - Hold, src_* inputs to src_clk (ps)
     - 71.4
     - 71.3
     - +0.14 (src_eof)
   * - Setup, rendN_ready to clk (ps)
     - 167.6
     - 168.2
     - -0.59 (rend2_ready)
   * - Hold, rendN_ready to clk (ps)
     - 255.8
     - 255.1
     - +0.77 (rend2_ready)
   * - src_clk to src_ready, latest (ps)
     - 440.8
     - 440.3
     - +0.51
   * - src_clk to src_ready, earliest (ps)
     - 374.6
     - 374.7
     - -0.09
   * - clk to rendition outputs, latest (ps)
     - 716.7
     - 715.9
     - +1.19 (rend1_valid)
   * - clk to rendition outputs, earliest (ps)
     - 492.6
     - 492.4
     - +0.52 (rend0_sof)
   * - clk pin capacitance (fF)
     - 5.74
     - 5.74
     - +0.00
   * - src_clk pin capacitance (fF)
     - 1.45
     - 1.45
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 206.6
     - 205.9
     - +0.69
   * - clk insertion delay, latest (ps)
     - 369.5
     - 368.7
     - +0.79
   * - src_clk insertion delay, earliest (ps)
     - 144.0
     - 143.8
     - +0.20
   * - src_clk insertion delay, latest (ps)
     - 156.0
     - 155.8
     - +0.20

.. list-table:: TT, 0.7 V, 25 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 172.4
     - 172.5
     - -0.05 (src_data[8])
   * - Hold, src_* inputs to src_clk (ps)
     - 57.1
     - 57.0
     - +0.10 (src_data[15])
   * - Setup, rendN_ready to clk (ps)
     - 116.3
     - 117.0
     - -0.64 (rend2_ready)
   * - Hold, rendN_ready to clk (ps)
     - 188.5
     - 187.7
     - +0.78 (rend2_ready)
   * - src_clk to src_ready, latest (ps)
     - 298.7
     - 298.2
     - +0.48
   * - src_clk to src_ready, earliest (ps)
     - 256.1
     - 256.1
     - +0.01
   * - clk to rendition outputs, latest (ps)
     - 493.3
     - 492.3
     - +1.25 (rend1_valid)
   * - clk to rendition outputs, earliest (ps)
     - 341.6
     - 341.4
     - +0.55 (rend0_sof)
   * - clk pin capacitance (fF)
     - 5.83
     - 5.83
     - +0.00
   * - src_clk pin capacitance (fF)
     - 1.54
     - 1.54
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 144.2
     - 143.4
     - +0.74
   * - clk insertion delay, latest (ps)
     - 258.3
     - 257.5
     - +0.80
   * - src_clk insertion delay, earliest (ps)
     - 102.4
     - 102.2
     - +0.15
   * - src_clk insertion delay, latest (ps)
     - 110.6
     - 110.4
     - +0.15

.. list-table:: FF, 0.77 V, 0 C
   :header-rows: 1

   * - Figure
     - Model
     - Layout
     - Largest difference
   * - Setup, src_* inputs to src_clk (ps)
     - 138.3
     - 138.3
     - -0.06 (src_data[10])
   * - Hold, src_* inputs to src_clk (ps)
     - 50.8
     - 50.7
     - +0.10 (src_data[10])
   * - Setup, rendN_ready to clk (ps)
     - 96.2
     - 96.9
     - -0.73 (rend1_ready)
   * - Hold, rendN_ready to clk (ps)
     - 151.4
     - 150.5
     - +0.90 (rend2_ready)
   * - src_clk to src_ready, latest (ps)
     - 218.9
     - 218.6
     - +0.34
   * - src_clk to src_ready, earliest (ps)
     - 188.7
     - 188.7
     - -0.01
   * - clk to rendition outputs, latest (ps)
     - 369.2
     - 368.2
     - +1.20 (rend1_valid)
   * - clk to rendition outputs, earliest (ps)
     - 255.4
     - 254.8
     - +0.77 (rend1_data[5])
   * - clk pin capacitance (fF)
     - 5.96
     - 5.96
     - +0.00
   * - src_clk pin capacitance (fF)
     - 1.67
     - 1.67
     - +0.00
   * - clk insertion delay, earliest (ps)
     - 109.5
     - 108.7
     - +0.82
   * - clk insertion delay, latest (ps)
     - 196.1
     - 195.2
     - +0.90
   * - src_clk insertion delay, earliest (ps)
     - 78.8
     - 78.7
     - +0.13
   * - src_clk insertion delay, latest (ps)
     - 85.1
     - 84.9
     - +0.14
