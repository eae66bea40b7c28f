# Routing of jimma_scl: global routes, congestion at the macro row, repair, detailed routes

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)

tech_read_liberty
read_db $results/cts.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
read_modes
source $tech_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# layers
# Signals stay on M2 to M7, and the reserved M7 stripes are obstructions
# from the floorplan. Clock trunks keep to M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global routes
# Without -allow_congestion the router stops with an error on any overflow,
# so detailed routing never starts on a congested route.
# The router writes its report only where some edge is over the cut
# capacity, so an empty one stands for none.
file delete $results/congestion.rpt
global_route -congestion_report_file $results/congestion.rpt -verbose
if {![file exists $results/congestion.rpt]} {
    close [open $results/congestion.rpt w]
}

# congestion at the macro row
# The read buses leave the channels into the top of the logic band, so the
# gcells over the row and those in the band's upper 20 um are counted apart
# from the rest of the core.
set row_bottom [expr {round(1e12)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
}
set mouth_bottom [expr {$row_bottom - round(20.0 * $dbu)}]
set congested {row 0 mouth 0 band 0}
set report [open $results/congestion.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {$y0 * $dbu >= $row_bottom} {
            dict incr congested row
        } elseif {$y1 * $dbu >= $mouth_bottom} {
            dict incr congested mouth
        } else {
            dict incr congested band
        }
    }
}
close $report
set summary [open $results/congestion.txt w]
puts $summary "Global routing congestion of jimma_scl on M2 to M7, capacity cut by 0.25 on each layer"
puts $summary "and the reserved M7 stripes blocked. Gcell edges over their cut capacity:"
puts $summary [format "  over the macro row:                %d" [dict get $congested row]]
puts $summary [format "  in the 20 um of band below the row: %d" [dict get $congested mouth]]
puts $summary [format "  in the rest of the logic band:      %d" [dict get $congested band]]
close $summary
puts "route: congested gcell edges, row [dict get $congested row], mouth [dict get $congested mouth], band [dict get $congested band]"

# timing on global routes
# Repairs here are placed and routed again within one incremental session.
# As at the clock tree, hold is mended only where it fails.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin -0.001
detailed_placement
file delete $results/congestion_repair.rpt
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt
if {![file exists $results/congestion_repair.rpt]} {
    close [open $results/congestion_repair.rpt w]
}
check_placement
global_connect

estimate_parasitics -global_routing
puts "route: setup at SS on global routes"
report_checks -path_delay max -scenes SS -format slack_only
report_tns -max
puts "route: hold at FF on global routes"
report_checks -path_delay min -scenes FF -format slack_only
report_tns -min
puts "route: setup at SS and hold at FF in shift mode"
report_checks -path_delay max -scenes shift_SS -format slack_only
report_checks -path_delay min -scenes shift_FF -format slack_only

# Detailed routing starts only with setup nearly met, 20 ps at most short.
if {[sta::worst_slack_cmd max] < -20e-12} {
    error "setup misses by [expr {-1e12 * [sta::worst_slack_cmd max]}] ps on global routes"
}

# antennas
# ASAP7's technology LEF has no antenna rules, so the check finds nothing to
# repair, and no diode is placed.
check_antennas

# detailed routes
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# last knots
# A few pins between abutting cells can stay shut in after the router's own
# rounds. Each cell that the report names moves four sites east, and the nets
# that this touches are routed again.
proc knotted_instances {report_file} {
    set names {}
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
            set name [string map {\\ {}} $name]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    close $report
    return $names
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 1} {$round <= 3} {incr round} {
    set knots [knotted_instances $results/route_drc.rpt]
    if {![llength $knots]} {
        break
    }
    puts "route: round $round moves [join $knots {, }]"
    global_route -start_incremental
    foreach name $knots {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 4 * $site_width}] $y
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/route_drc.rpt -verbose 1
}
set violations 0
set report [open $results/route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $report
puts "route: $violations routing rule violations left"
check_placement
check_antennas

write_db $results/route.odb
write_def $results/route.def

# timing on extracted wires
extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
puts "route: setup at SS after detailed routing"
report_checks -path_delay max -scenes SS -format slack_only
report_tns -max
puts "route: hold at FF after detailed routing"
report_checks -path_delay min -scenes FF -format slack_only
report_tns -min
puts "route: setup at SS and hold at FF in shift mode"
report_checks -path_delay max -scenes shift_SS -format slack_only
report_checks -path_delay min -scenes shift_FF -format slack_only
report_design_area
