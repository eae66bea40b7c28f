# ECO of jimma_scl on the routed layout: hold on extracted wires
#
# The route stage repairs hold on global routes. Detailed routing then took
# the worst hold at FF 2 to 4 ps below what the global routes promised (10.0
# to 8.0 ps, and 12.0 to 7.7 ps with a larger margin, in the trials of run
# 13), on scan hops between clock-gate branches, so hold is repaired once
# more on the extracted wires. Only the nets that the repair touches lose
# their wires and are routed again.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)

tech_read_liberty
read_db $results/route.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
read_modes
source $tech_rc

# The shift mode's reset paths, from rst_n and src_rst_n through the
# synchronizers' bypass into the synchronous resets, keep their 1000 ps bound
# at sign-off. Their sizing is left to chance below it, and their slack went
# from 284 to 202 ps between two layouts of run 13, so this repair aims them
# at 750 ps.
set_mode shift
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_n src_rst_n}]
set_mode func

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc extracted_timing {label} {
    extract_parasitics -ext_model_file $::tech_platform/rcx_patterns.rules
    write_spef $::results/eco.spef
    read_spef $::results/eco.spef
    puts "eco: setup at SS, $label"
    report_checks -path_delay max -scenes SS -format slack_only
    report_tns -max
    puts "eco: hold at FF, $label"
    report_checks -path_delay min -scenes FF -format slack_only
    report_tns -min
    puts "eco: setup at SS and hold at FF in shift mode, $label"
    report_checks -path_delay max -scenes shift_SS -format slack_only
    report_checks -path_delay min -scenes shift_FF -format slack_only
}
extracted_timing "routed"

# what the repair may change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
foreach inst [$block getInsts] {
    set place([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins([$net getName]) [net_pins $net]
    }
}

# setup, then hold
# The global routes of this session give the repairs their guides for the new
# nets. Setup is aimed 70 ps clear on these wires: the worst paths at sign-off
# were the ready network's port paths, which the router's timing reads about
# 5 ps worse than sign-off, while it reads the filters' adder trees about
# 20 ps worse (run 13).
global_route
global_route -start_incremental
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 70
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]

# test control slew
# Both modes hold scan_en and test_mode constant, so no repair has seen the
# slew on their nets, which sign-off checks all the same: test_mode's input
# buffer drove 18 gates spread over 210 um of the band at 417 ps at SS, over
# the 320 ps limit (run 18). With the two pins free for a moment, repair_design
# buffers their nets like any other.
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set before_slew [llength [$block getInsts]]
repair_design
set slew_buffers [expr {[llength [$block getInsts]] - $before_slew}]
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en test_mode}]
}
set_mode func
detailed_placement
global_route -end_incremental
check_placement
global_connect

# touched nets: new, changed in their pins, or on a cell that moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![info exists pins($name)] || $pins($name) ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![info exists place($inst_name)] || $place($inst_name) ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [expr {$after_setup - $before}] cells from setup repair, $hold_buffers hold buffers, $slew_buffers from slew repair, [llength $touched] nets routed again"

detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set violations 0
set report [open $results/eco_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $report
puts "eco: $violations routing rule violations left"
check_placement
check_antennas

write_db $results/eco.odb
write_def $results/eco.def

extracted_timing "after the ECO"
report_design_area
