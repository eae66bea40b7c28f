# Placement of jimma_scl: global placement, scan chains, legal placement, repair

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)

tech_read_liberty SS
read_db $results/pdn.odb
read_sdc $::env(SDC_FUNC)
source $tech_rc
set_routing_layers -signal M2-M7

# global placement
global_placement -timing_driven -routability_driven -density 0.60

# scan chains
source $root/flow/scan_stitch.tcl

# legal placement and electrical repair
detailed_placement
estimate_parasitics -placement
repair_design
report_worst_slack -max

# setup repair, ideal clocks
# The scan flops, their chain loads and the placed wires leave the synthesized
# netlist well short of the period at the slow corner, so setup is repaired
# once here, ahead of the clock tree.
repair_timing -setup
detailed_placement
check_placement
global_connect
source $root/flow/check_placed.tcl

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
foreach clock {clk src_clk} {
    report_checks -path_delay max -to [get_clocks $clock] -format full_clock_expanded
}
report_design_area

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
