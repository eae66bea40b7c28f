# Placement of jimma_scl: global placement, scan chains, legal placement, repair

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)

tech_read_liberty SS
read_db $results/pdn.odb
read_sdc $::env(SDC_FUNC)
source $tech_rc
set_routing_layers -signal M2-M7

# global placement, each unit in its area
# Timing-driven placement buffers nets as it goes, and the new buffers belong
# to no region, so it scatters them over the empty part of the band, far from
# their loads: the scan_en tree spanned up to 280 um and wire grew by 10%.
# This pass therefore only places and makes room for routes; the repairs below
# buffer each net where its loads are.
set density 0.60
source $root/flow/unit_areas.tcl
set block [ord::get_db_block]
set unit_members [unit_members $block]
set unit_areas [unit_plan $block $unit_members $density 2.0]
unit_regions_create $block $unit_members $unit_areas
global_placement -routability_driven -density $density
unit_report $block $unit_areas $results/unit_areas_global.txt
unit_regions_remove $block

# scan chains
source $root/flow/scan_stitch.tcl

# spare cells, after the chains, legalized with the rest below
source $root/flow/spares.tcl
spares::insert $block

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

unit_report $block $unit_areas $results/unit_areas.txt
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
