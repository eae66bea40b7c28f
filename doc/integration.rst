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
