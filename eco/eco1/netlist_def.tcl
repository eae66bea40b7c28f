# Unplaced DEF of the copy's synthesized netlist, in place of the ECO layout

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/tools/tech.tcl

tech_read_lef
read_verilog build/eco1/syn/jimma_scl.v
link_design jimma_scl

# The DEF is written beside the old one and renamed over it, so that a link
# from a copy of the project to the real build folder is never written through.
file mkdir build/eco1/pnr
write_def build/eco1/pnr/final.def.fault
file rename -force build/eco1/pnr/final.def.fault build/eco1/pnr/final.def
