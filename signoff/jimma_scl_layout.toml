# jimma_scl: what both speed grades share, one layout and its checks

[files]
synth = "build/syn/jimma_scl.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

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
# the sum of the two rows is used. The equivalence checker proves the synthesized and the
# final netlists equal to the RTL with registers unpaired.
[[retimed]]
registers = ["u_stage*.u_hfilter.product_carry"]
reason = "synthesis re-encodes the carry rows of the carry-save products; the equivalence checker proves the netlist equal to the RTL"

# hand-off views
[[rebuilt]]
committed = "views/jimma_scl.lef"
built = "build/handoff/jimma_scl.lef"

# the functional models at SS, TT and FF and the shift models at SS and FF,
# paired by file name
[[rebuilt]]
committed = "views/jimma_scl_*.lib"
built = "build/handoff/jimma_scl_*.lib"

[[rebuilt]]
committed = "views/jimma_scl_pins.csv"
built = "build/handoff/jimma_scl_pins.csv"

# the spare cells, for a metal-only ECO
[[rebuilt]]
committed = "views/jimma_scl_spares.csv"
built = "build/handoff/jimma_scl_spares.csv"

# project faults that don't depend on the grade
# The crossing search reads only the netlist, so the faulty RTL is
# synthesized and written as an unplaced DEF in place of the final layout.
# Without scan chains the shift mode has crossings of its own, so only the
# functional mode's item is judged.
[[fault]]
name = "reset_sync_without_ordinary_flops"
patch = "tests/faults/reset_sync_without_ordinary_flops.patch"
build = "make synth netlist-def"
fails = "crossings:unlisted/func"

[[fault]]
name = "scan_chain_ends_on_pointer_synchronizer"
build = "python3 tests/faults/scan_chain_fault.py pointer-sync-end build/pnr/final.def"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/pnr/final.def"
says = "ends on the synchronizer first stage u_ingress.u_fifo.u_"
needs = ["build/pnr/floorplan.def", "build/pnr/final.def"]

[[fault]]
name = "scan_chain_ends_on_reset_synchronizer"
build = "python3 tests/faults/scan_chain_fault.py reset-sync-end build/pnr/final.def"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/pnr/final.def"
says = "ends on the synchronizer first stage u_ingress.u_fifo.u_reset_sync.first"
needs = ["build/pnr/floorplan.def", "build/pnr/final.def"]

[[fault]]
name = "scan_chain_across_two_clocks"
build = "python3 tests/faults/scan_chain_fault.py two-clocks build/pnr/final.def"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/pnr/final.def"
says = "spans clocks ['clk', 'src_clk']"
needs = ["build/pnr/floorplan.def", "build/pnr/final.def"]

[[fault]]
name = "abstract_obstructs_reserved_stripe"
build = "python3 tests/faults/abstract_fault.py stripe views/jimma_scl.lef"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/pnr/final.def --abstract views/jimma_scl.lef"
says = "OBS across a stripe at x"
needs = ["build/pnr/floorplan.def", "build/pnr/final.def"]

[[fault]]
name = "abstract_shape_on_implant"
build = "python3 tests/faults/abstract_fault.py implant views/jimma_scl.lef"
command = "python3 scripts/check_floorplan.py build/pnr/floorplan.def build/pnr/final.def --abstract views/jimma_scl.lef"
says = "on non-routing layer RVTN"
needs = ["build/pnr/floorplan.def", "build/pnr/final.def"]

# the line-buffer word assertion without its exemption after a crowded row
# start, which fires on rows that outlast their input at 4 taps
# (make taps4-sim, the bench with JIMMA_SCL_H_TAPS at 4)
[[fault]]
name = "word_in_time_unconditional"
patch = "tests/faults/word_in_time_unconditional.patch"
command = "make taps4-sim"
says = "line-buffer word missing when its group reached the filter"

# the spare check on a layout with a spare output wired into the design, and
# with one grid cluster taken away
[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/spare_fault.py output-connected build/pnr/final.def"
command = "python3 scripts/check_spares.py build/pnr/final.def"
says = "on eco_spare_b00_inv_0_y"
needs = ["build/pnr/final.def"]

[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/spare_fault.py cluster-removed build/pnr/final.def"
command = "python3 scripts/check_spares.py build/pnr/final.def"
says = "; missing b"
needs = ["build/pnr/final.def"]
