# Review of a placement before routing: global-route congestion and the worst
# setup paths at SS, on the placed database
#   RESULTS_DIR the folder of place.odb, REVIEW_DIR where the reports go

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set out $::env(REVIEW_DIR)
file mkdir $out

tech_read_liberty SS
read_db $results/place.odb
read_sdc $::env(SDC_FUNC)
source $tech_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global routes as the route stage makes them
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The router writes its report only where some edge is over the cut capacity;
# the verbose table in the log gives the totals either way.
file delete $out/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
if {![file exists $out/congestion.rpt]} {
    puts "review: the router wrote no congestion report, so no edge is over the cut capacity"
    close [open $out/congestion.rpt w]
}

# over-capacity edges over the macro row, below it, and in the rest
set row_bottom [expr {round(1e12)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
}
set mouth_bottom [expr {$row_bottom - round(20.0 * $dbu)}]
set congested {row 0 mouth 0 band 0}
set report [open $out/congestion.rpt]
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
puts "review: edges over the cut capacity: row [dict get $congested row], mouth [dict get $congested mouth], band [dict get $congested band]"

# timing on the global routes, ideal clocks
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -format json > $out/setup_SS.json
write_def $out/place.def
