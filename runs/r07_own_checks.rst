Run 7: the project's own checks on bad inputs
=============================================

Each check that the project writes was run once on a deliberately broken
input, to see it fail. The broken copies were made in build folders and are
not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - check_vt.py
     - a DEF with SLVT cells; a netlist with 0% RVT; a missing file
     - failed each time
   * - check_floorplan.py
     - a macro turned N; a rend0 pin moved south; an M7 join moved onto a
       reserved stripe; no BLOCKAGES section; a broken chain; a signal wire
       on M8; no NETS section; a missing file
     - failed each time
   * - flow/check_placed.tcl
     - one cell's VDD pin taken off its net; a macro moved to the die
       corner and unfixed
     - failed each time ("1 supply pins are on no net", "macro ... is not
       fixed")
   * - scan_shift_tb
     - one chain link cut; two chains joined (928 flops); one flop skipped
     - SCAN FAIL each time
   * - reset_x_tb
     - rend_valid without its reset; the FIFO write pointer without its
       reset
     - failed in the domain concerned, passed in the other
   * - RTL assertions
     - one more ready-network register (four-cycle bound); cfg beats read
       during the barrier; line-buffer write priority removed; a rendition
       FIFO smaller than its in-flight bound
     - the assertion concerned fired each time

Two rules of check_floorplan.py were never made to fail on their own: a
chain that ends on a synchronizer's first stage, and a chain that spans two
clocks (the scan shift bench does catch a chain on the wrong clock).
