# jimma_scl ECO 1: what both speed grades share, the ECO layout on release
# 1.2's final database and its checks

[files]
synth = "build/eco1/syn/jimma_scl.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# release 1.2's final layout, kept but for the patch
# The patch cells sit in sites that held fill, which was removed there and
# only there (build/eco1/pnr/removed_fill.txt). The check's placement item
# leaves fill out, so that removal is no change to it, and an exception
# naming those cells fails as matching nothing. None is listed.
[frozen]
start = "build/pnr/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "ECO 1 adds 33 patch cells in sites that held fill; every cell of release 1.2 keeps its place"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously into its synchronizer only"

[[crossing]]
scheme = "reset"
from = ["src_rst_n"]
to = ["u_src_reset.u_first", "u_src_reset.u_second"]
modes = ["func"]
reason = "source reset pin, asserted asynchronously into its synchronizer only"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.read_gray", "u_ingress.u_fifo.write_gray"]
reason = "Gray-coded pointers of the ingress FIFO, one bit changes per step"

[[crossing]]
scheme = "reset"
from = ["u_src_reset.fourth"]
reason = "the write side's reset reaches the read side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.storage"]
reason = "FIFO words are read only below the synchronized write pointer, after they were written"

# Synthesis keeps every register, but it re-encodes the carry rows of the
# horizontal filter's carry-save products, whose low bits never carry; only
# the sum of the two rows is used. The equivalence checker proves the
# synthesized and the final netlists equal to the RTL with registers unpaired.
[[retimed]]
registers = ["u_stage*.u_hfilter.product_carry"]
reason = "synthesis re-encodes the carry rows of the carry-save products; the equivalence checker proves the netlist equal to the RTL"

# hand-off views of the ECO layout
# The abstract and the pin table must equal release 1.2's, since pins,
# outline and stripe openings are kept; the timing models are the ECO's own.
[[rebuilt]]
committed = "views/jimma_scl.lef"
built = "build/eco1/handoff/jimma_scl.lef"

[[rebuilt]]
committed = "views/eco1/jimma_scl_*.lib"
built = "build/eco1/handoff/jimma_scl_*.lib"

[[rebuilt]]
committed = "views/jimma_scl_pins.csv"
built = "build/eco1/handoff/jimma_scl_pins.csv"

# project faults that don't depend on the grade, planted in release 1.2's
# sources and carried into the copy by its build
[[fault]]
name = "reset_sync_without_ordinary_flops"
patch = "tests/faults/reset_sync_without_ordinary_flops.patch"
build = "make eco1-synth eco1-netlist-def"
fails = "crossings:unlisted/func"

[[fault]]
name = "scan_chain_ends_on_pointer_synchronizer"
build = "python3 tests/faults/scan_chain_fault.py pointer-sync-end build/eco1/pnr/final.def"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/eco1/pnr/final.def"
says = "ends on the synchronizer first stage u_ingress.u_fifo.u_"
needs = ["build/pnr/floorplan.def", "build/eco1/pnr/final.def"]

[[fault]]
name = "scan_chain_ends_on_reset_synchronizer"
build = "python3 tests/faults/scan_chain_fault.py reset-sync-end build/eco1/pnr/final.def"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/eco1/pnr/final.def"
says = "ends on the synchronizer first stage u_ingress.u_fifo.u_reset_sync.first"
needs = ["build/pnr/floorplan.def", "build/eco1/pnr/final.def"]

[[fault]]
name = "scan_chain_across_two_clocks"
build = "python3 tests/faults/scan_chain_fault.py two-clocks build/eco1/pnr/final.def"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/eco1/pnr/final.def"
says = "spans clocks ['clk', 'src_clk']"
needs = ["build/pnr/floorplan.def", "build/eco1/pnr/final.def"]

[[fault]]
name = "abstract_obstructs_reserved_stripe"
build = "python3 tests/faults/abstract_fault.py stripe views/jimma_scl.lef"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/eco1/pnr/final.def --abstract views/jimma_scl.lef"
says = "OBS across a stripe at x"
needs = ["build/pnr/floorplan.def", "build/eco1/pnr/final.def"]

[[fault]]
name = "abstract_shape_on_implant"
build = "python3 tests/faults/abstract_fault.py implant views/jimma_scl.lef"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/eco1/pnr/final.def --abstract views/jimma_scl.lef"
says = "on non-routing layer RVTN"
needs = ["build/pnr/floorplan.def", "build/eco1/pnr/final.def"]
