# Clock trees of jimma_scl: register trees, early macro branches, repair

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)

tech_read_liberty
read_db $results/place.odb
read_sdc $::env(SDC_FUNC)
source $tech_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# input port buffers
# Timing repair can fold an input's buffer into the gate behind it, at
# placement or in any later repair. Every input but the clocks therefore
# drives one buffer, its own or a new one, held by dont_touch.
set port_buffers {}
foreach port [all_inputs -no_clocks] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} {
        continue
    }
    set first [get_cells -of_objects [lindex $loads 0]]
    if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects $first] is_buffer]} {
        lappend port_buffers [get_full_name $first]
    } else {
        set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]
        lappend port_buffers [get_full_name [insert_buffer -net [get_full_name [get_nets -of_objects $port]] \
            -buffer_cell $tech_port_buffer -buffer_name port_buffer_$name -net_name port_$name]]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] input ports each drive one kept buffer"

# output port buffers
# An output whose net also feeds gates inside the block lets the top's load
# slow those gates. src_ready's net fed the ingress FIFO's write enable, so
# src_valid's setup depended on the load on src_ready, and the timing model,
# which takes every output at its largest load, read it 13 ps later than the
# layout at SS (run 13). Each such output therefore gets a kept buffer that
# drives the port alone; its driver keeps the gates inside.
set output_buffers {}
set port_master [[ord::get_db] findMaster $tech_port_buffer]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set inside [odb::dbNet_create $block port_$name]
    foreach iterm [concat $driver $loads] {
        $iterm disconnect
        $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend output_buffers [$buffer getName]
}
if {[llength $output_buffers]} {
    set_dont_touch [get_cells $output_buffers]
}
detailed_placement
puts "cts: [llength $output_buffers] outputs that also feed the block get a kept buffer: [join $output_buffers {, }]"

# test control trees
# Both modes hold scan_en and test_mode constant, so timing repair sees no
# slew on their nets and may shrink or remove the buffers that placement
# built for them. The trees are kept as placed.
set control_buffers {}
foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
                continue
            }
            lappend control_buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set_dont_touch [get_cells $control_buffers]
puts "cts: [llength $control_buffers] buffers of scan_en and test_mode kept"

# line-buffer macros off the clock
# Left on the net, the macros would get a tree of their own that the builder
# balances against nothing. Their clock pins are taken off here and get a
# branch of their own afterwards, built for their lead.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set clock_net [[[lindex $macros 0] findITerm clk] getNet]
foreach macro $macros {
    if {[[$macro findITerm clk] getNet] ne $clock_net} {
        error "[$macro getName] is not clocked by [$clock_net getName]"
    }
    [$macro findITerm clk] disconnect
}

# register trees
# clk fans out from its south-middle pin and src_clk from its west pin.
clock_tree_synthesis -buf_list $tech_cts_buffers -root_buf $tech_cts_root_buffer \
    -max_skew 25 -max_sink_slew 55
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port budgets against the built tree, in both modes
set ::clock_tree_built 1
source $root/flow/modes.tcl
read_modes
estimate_parasitics -placement

# scan chains by clock leaf
source $root/flow/scan_reorder.tcl

# early macro branches
# The macros get a small tree of their own from the root buffer's net: one
# buffer for each third of the row, and one for each macro at the mouth of its
# channel, because a macro clock pin loads 25 fF. That is two levels of
# buffer against the register tree's seven, which gives the largest lead.
proc add_clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    # The net takes its own name, since a netlist reader refuses a cell and a
    # net of the same name.
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

proc macro_clock_x {macro} {
    lassign [[$macro findITerm clk] getAvgXY] found x y
    return $x
}
set macros [lsort -command {apply {{a b} {expr {[macro_clock_x $a] - [macro_clock_x $b]}}}} $macros]

set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
set branch_master [[ord::get_db] findMaster [lindex $tech_cts_buffers end]]
set row_bottom [[[lindex $macros 0] getBBox] yMin]
set mouth_y [expr {$row_bottom - 4.0 * $dbu}]
set trunk_y [expr {$row_bottom - 8.0 * $dbu}]

set pairs {}
foreach {west east} $macros {
    lappend pairs [list $west $east [expr {([macro_clock_x $west] + [macro_clock_x $east]) / 2.0}]]
}
set branches {}
set sides {}
foreach side {west middle east} first {0 2 4} {
    set group [lrange $pairs $first [expr {$first + 1}]]
    set centre [expr {([lindex $group 0 2] + [lindex $group end 2]) / 2.0}]
    set side_net [add_clock_buffer macro_clock_$side $branch_master $root_net $centre $trunk_y]
    foreach pair $group {
        lassign $pair west east mouth_x
        foreach macro [list $west $east] offset {-2.0 2.0} {
            set name macro_clock_[llength $branches]
            set net [add_clock_buffer $name $branch_master $side_net [expr {$mouth_x + $offset * $dbu}] $mouth_y]
            [$macro findITerm clk] connect $net
            lappend branches $name
            dict lappend sides $side $macro
        }
    }
}
lappend branches macro_clock_west macro_clock_middle macro_clock_east
global_connect
detailed_placement
estimate_parasitics -placement

# lead
# The lead is set at FF, where it is least, because there the register tree's
# cells shrink and the branch's wires do not. Each third's buffer moves its
# input from the root to the register tree's net within 100 um whose arrival,
# with 0.25 ps a micron for the wire to it, brings the lead nearest 60 ps, so
# that the lead follows the register tree from one netlist to the next. The
# lead at SS comes out at about twice that.
proc mid_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set lead_target 60.0
set tap_reach [expr {100.0 * $dbu}]
set tap_wire [expr {0.25 / $dbu}]
set register_mean [mean_clock_arrival clk FF]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech_cts_buffers || [$inst getName] in $branches} {
        continue
    }
    set arrival [mid_arrival [get_pins [$inst getName]/Y] FF]
    if {$arrival ne ""} {
        lappend taps [list $inst $arrival]
    }
}
dict for {side side_macros} $sides {
    set buffer [$block findInst macro_clock_$side]
    set source [mid_arrival [get_pins macro_clock_$side/A] FF]
    set branch 0.0
    foreach macro $side_macros {
        set branch [expr {$branch + [mid_arrival [get_pins [$macro getName]/clk] FF] - $source}]
    }
    set need [expr {$register_mean - $lead_target - $branch / [llength $side_macros]}]
    set best $root_buffer
    set best_arrival $source
    lassign [$buffer getLocation] x y
    foreach tap $taps {
        lassign $tap inst arrival
        lassign [$inst getLocation] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $tap_reach} {
            continue
        }
        set arrival [expr {$arrival + $tap_wire * $distance}]
        if {abs($arrival - $need) < abs($best_arrival - $need)} {
            set best $inst
            set best_arrival $arrival
        }
    }
    set tap_net [[$best findITerm Y] getNet]
    # Where even the best tap leaves the third's macros more than 10 ps early
    # at FF, about one branch buffer's delay, one more buffer goes in front of
    # its own, so that the lead does not eat hold on the read paths for
    # nothing. With the units placed by plan (run 13) no register net lay
    # within reach of the west and middle thirds, and the root gave them
    # 74 ps.
    if {$need - $best_arrival > 10.0} {
        set tap_net [add_clock_buffer macro_clock_${side}_delay $branch_master $tap_net \
            [expr {$x + [[$buffer getMaster] getWidth] / 2.0}] [expr {$y - 2.0 * $dbu}]]
        lappend branches macro_clock_${side}_delay
        puts [format "cts: macro_clock_%s %.1f ps early at FF, one more buffer" $side [expr {$need - $best_arrival}]]
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    puts "cts: macro_clock_$side from [$best getName]"
}
set_dont_touch [get_cells $branches]
estimate_parasitics -placement

# lead of each macro over the register mean, at SS and FF
proc report_macro_lead {macros} {
    set worst {}
    foreach corner {SS FF} {
        set mean [mean_clock_arrival clk $corner]
        set least 1e9
        foreach macro $macros {
            set arrival [mid_arrival [get_pins [$macro getName]/clk] $corner]
            if {$arrival eq ""} {
                error "[$macro getName] gets no clk edge"
            }
            set lead [expr {$mean - $arrival}]
            set least [expr {min($least, $lead)}]
            puts [format "cts: %-50s %s clock %6.1f ps, lead %6.1f ps" [$macro getName] $corner $arrival $lead]
        }
        puts [format "cts: register mean at %s %.1f ps, least macro lead %.1f ps" $corner $mean $least]
        dict set worst $corner $least
    }
    return $worst
}
set lead [report_macro_lead $macros]

# spare flops
# The tree is built, so the spare flops, free until now because a dont_touch
# flop stops the tree builder, are kept from here on like the other spares.
source $root/flow/spares.tcl
spares::hold_flops $block

# setup at SS, hold at FF
# Every corner is loaded, so each repair works on its worst one. Hold is only
# mended where it fails: with a margin of 0 or more the repair also pads every
# endpoint that meets hold narrowly, and the ECO stage pads them again on the
# extracted wires, to 10 ps (run 17).
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 10
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin -0.001
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
check_placement
global_connect

# results
estimate_parasitics -placement
report_cts
foreach corner {SS TT FF} {
    puts "cts: clock latency and skew at $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}
set lead [report_macro_lead $macros]
if {[dict get $lead FF] < 45.0} {
    error "the macros lead the registers by only [dict get $lead FF] ps at FF"
}
puts "cts: setup at SS"
report_checks -path_delay max -scenes SS -format slack_only
report_tns -max
puts "cts: hold at FF"
report_checks -path_delay min -scenes FF -format slack_only
report_tns -min
puts "cts: setup at SS and hold at FF in shift mode"
report_checks -path_delay max -scenes shift_SS -format slack_only
report_checks -path_delay min -scenes shift_FF -format slack_only
puts "cts: $hold_buffers hold buffers, [expr {$after_setup - $before}] cells from setup repair"
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
