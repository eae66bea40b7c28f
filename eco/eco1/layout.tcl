# ECO 1 on release 1.2's final layout: stage outputs within 4 .. 1019
#
# Each stage's result[2:0] registers take their D pins from new logic behind
# the old clamp, whose output x stays as it is. Two detectors on x[9:2] (all
# zeros, all ones) give 4 or 1019 in the three low bits, since bits 9 to 3
# are equal before and after. Every cell of release 1.2 keeps its place, size
# and pins, and fill is removed only in the sites that a patch cell takes.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/tools/tech.tcl
set start $::env(ECO_START)
set results $::env(RESULTS_DIR)

tech_read_liberty
read_db $start/final.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
read_modes
source $tech_rc

# The 900 MHz constraints are loaded as a mode of their own, for the reports.
read_sdc -mode func_900 $root/constraints/func.sdc
define_scene func_900_SS -mode func_900 -liberty [concat [tech_liberty SS] [list $tech_liberty_macro]]
define_scene func_900_FF -mode func_900 -liberty [concat [tech_liberty FF] [list $tech_liberty_macro]]
set_mode func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc report_patch_paths {label} {
    foreach scene {SS func_900_SS} {
        puts "eco1: setup at $scene through the patch, $label"
        report_checks -path_delay max -scenes $scene -through [get_pins eco1_*/Y] -group_path_count 3 \
            -fields {fanout cap slew} -digits 1
    }
    puts "eco1: hold at FF through the patch, $label"
    report_checks -path_delay min -scenes FF -through [get_pins eco1_*/Y] -fields {fanout cap slew} -digits 1
}

# slack at each stage's result[2:0] registers
proc report_endpoints {label} {
    foreach scene {SS func_900_SS} {
        foreach stage {1 2 3} {
            set slacks {}
            foreach bit {0 1 2} {
                set pin [get_pins "u_stage$stage.u_vfilter.result\[$bit\]\$_DFF_P_/D"]
                set path [lindex [find_timing_paths -to $pin -path_delay max -scenes $scene] 0]
                lappend slacks [format %.1f [get_property $path slack]]
            }
            puts "eco1: setup slack at $scene on stage $stage's result\[0:2\], $label: [join $slacks {, }]"
        }
    }
}

proc report_totals {label} {
    foreach scene {SS func_900_SS shift_SS} {
        puts "eco1: setup at $scene, $label"
        report_checks -path_delay max -scenes $scene -format slack_only
    }
    foreach scene {FF func_900_FF shift_FF} {
        puts "eco1: hold at $scene, $label"
        report_checks -path_delay min -scenes $scene -format slack_only
    }
}

# release 1.2 as signed off
# The parasitics are those that the final stage extracted and handed off.
read_spef $start/jimma_scl_SS.spef
report_totals "release 1.2"
report_endpoints "release 1.2"

# start state: every cell's place and status, every net's pins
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
    set status([$inst getName]) [$inst getPlacementStatus]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins([$net getName]) [net_pins $net]
    }
}
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend start_nets $net
    }
}

# rows and their occupants
# Every site of release 1.2 holds a cell, a tap or fill. A row's spans are
# kept as {x0 x1 kind instance}, where kind is fill, cell or open.
set fill_cells {}
foreach cell $tech_fill_cells {
    lappend fill_cells $cell [regsub {_R$} $cell _L]
}
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach row $rows {
    lassign [$row getOrigin] x y
    set row_of($y) $row
    set spans($y) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![info exists spans($y)]} {
        continue
    }
    set kind cell
    if {[$master getName] in $fill_cells} {
        set kind fill
    }
    lappend spans($y) [list $x [expr {$x + [$master getWidth]}] $kind $inst]
}
foreach y [array names spans] {
    set spans($y) [lsort -integer -index 0 $spans($y)]
}

# The nearest place for a cell of this width that holds only fill or open
# sites, by the distance of its centre from the anchor.
proc find_place {anchor_x anchor_y width} {
    global spans row_height
    set best {}
    set best_cost {}
    foreach y [array names spans] {
        set dy [expr {abs($y + $row_height / 2 - $anchor_y)}]
        if {$dy > 20 * $row_height} {
            continue
        }
        set list $spans($y)
        set count [llength $list]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $list $i] x0 x1 kind
            if {$kind eq "cell"} {
                continue
            }
            set dx [expr {abs($x0 + $width / 2 - $anchor_x)}]
            set cost [expr {$dx + $dy}]
            if {$best_cost ne "" && $cost >= $best_cost} {
                continue
            }
            # the run of fill and open sites from x0 must reach x0 + width
            set end $x0
            for {set j $i} {$j < $count && $end < $x0 + $width} {incr j} {
                lassign [lindex $list $j] y0 y1 ykind
                if {$ykind eq "cell" || $y0 != $end} {
                    break
                }
                set end $y1
            }
            if {$end >= $x0 + $width} {
                set best [list $x0 $y]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Takes the sites from x0 for the cell: fill there is removed, and what is
# left of it stays open for refill.
set removed_fill {}
proc take_place {inst x0 y} {
    global spans row_of removed_fill
    set width [[$inst getMaster] getWidth]
    set kept {}
    foreach span $spans($y) {
        lassign $span s0 s1 kind other
        if {$s1 <= $x0 || $s0 >= $x0 + $width} {
            lappend kept $span
            continue
        }
        if {$kind eq "cell"} {
            error "eco1: [$inst getName] would overlap [$other getName]"
        }
        if {$kind eq "fill"} {
            lappend removed_fill [$other getName]
            odb::dbInst_destroy $other
        }
        if {$s0 < $x0} {
            lappend kept [list $s0 $x0 open {}]
        }
        if {$s1 > $x0 + $width} {
            lappend kept [list [expr {$x0 + $width}] $s1 open {}]
        }
    }
    lappend kept [list $x0 [expr {$x0 + $width}] cell $inst]
    set spans($y) [lsort -integer -index 0 $kept]
    $inst setOrient [$row_of($y) getOrient]
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# patch logic of one stage
# below is x[9:2] all zeros and above x[9:2] all ones. Then
#   result[2] = below | (x[2] & ~above)
#   result[1] = above | (x[1] & ~below), and result[0] likewise from x[0].
# Each cell is placed beside its loads, the last stage first: the bit cells
# beside their registers, the detectors beside the bit cells.
set patch_cells {}
set patch_nets {}
set touched_nets {}

proc patch_cell {name master connections} {
    global block patch_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend patch_cells $inst
    return $inst
}

proc patch_net {name} {
    global block patch_nets
    set net [odb::dbNet_create $block $name]
    lappend patch_nets $net
    return $net
}

foreach stage {1 2 3} {
    set prefix eco1_stage${stage}
    for {set bit 0} {$bit < 10} {incr bit} {
        set flop($bit) [$block findInst "u_stage$stage.u_vfilter.result\[$bit\]\$_DFF_P_"]
        set clamp($bit) [[$flop($bit) findITerm D] getNet]
        if {$clamp($bit) eq "NULL"} {
            error "eco1: no D net on result\[$bit\] of stage $stage"
        }
    }
    foreach bit {2 3 4 5 6 7 8 9} {
        lappend touched_nets $clamp($bit)
    }

    foreach name {zeros_upper zeros_lower ones_upper ones_lower below not_below above not_above} {
        set node($name) [patch_net ${prefix}_${name}_output]
    }
    foreach bit {0 1 2} {
        set next($bit) [patch_net "${prefix}_result_next\[$bit\]"]
    }

    # the three bits, each in place of the old D net at its register
    foreach bit {0 1 2} {
        set d [$flop($bit) findITerm D]
        $d disconnect
        $d connect $next($bit)
        lappend touched_nets $clamp($bit)
    }
    set cells {}
    lappend cells [patch_cell ${prefix}_bit2 AO21x1_ASAP7_75t_R \
        [list A1 $clamp(2) A2 $node(not_above) B $node(below) Y $next(2)]]
    lappend cells [patch_cell ${prefix}_bit1 AO21x1_ASAP7_75t_R \
        [list A1 $clamp(1) A2 $node(not_below) B $node(above) Y $next(1)]]
    lappend cells [patch_cell ${prefix}_bit0 AO21x1_ASAP7_75t_R \
        [list A1 $clamp(0) A2 $node(not_below) B $node(above) Y $next(0)]]

    # detectors on x[9:2]
    lappend cells [patch_cell ${prefix}_below AND2x2_ASAP7_75t_R \
        [list A $node(zeros_upper) B $node(zeros_lower) Y $node(below)]]
    lappend cells [patch_cell ${prefix}_not_below NAND2xp33_ASAP7_75t_R \
        [list A $node(zeros_upper) B $node(zeros_lower) Y $node(not_below)]]
    lappend cells [patch_cell ${prefix}_above NOR2xp33_ASAP7_75t_R \
        [list A $node(ones_upper) B $node(ones_lower) Y $node(above)]]
    lappend cells [patch_cell ${prefix}_not_above OR2x2_ASAP7_75t_R \
        [list A $node(ones_upper) B $node(ones_lower) Y $node(not_above)]]
    lappend cells [patch_cell ${prefix}_zeros_upper NOR4xp25_ASAP7_75t_R \
        [list A $clamp(9) B $clamp(8) C $clamp(7) D $clamp(6) Y $node(zeros_upper)]]
    lappend cells [patch_cell ${prefix}_zeros_lower NOR4xp25_ASAP7_75t_R \
        [list A $clamp(5) B $clamp(4) C $clamp(3) D $clamp(2) Y $node(zeros_lower)]]
    lappend cells [patch_cell ${prefix}_ones_upper NAND4xp25_ASAP7_75t_R \
        [list A $clamp(9) B $clamp(8) C $clamp(7) D $clamp(6) Y $node(ones_upper)]]
    lappend cells [patch_cell ${prefix}_ones_lower NAND4xp25_ASAP7_75t_R \
        [list A $clamp(5) B $clamp(4) C $clamp(3) D $clamp(2) Y $node(ones_lower)]]

    # places, loads first: a cell's anchor is the centre of its loads that
    # are placed, and of the drivers of its inputs
    foreach inst $cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net_of [$iterm getNet]
            if {$net_of eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net_of getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                if {[[$other getInst] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                    continue
                }
                if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                    lappend points [pin_point $other]
                }
            }
        }
        lassign [centre $points] anchor_x anchor_y
        set width [[$inst getMaster] getWidth]
        set place [find_place $anchor_x $anchor_y $width]
        if {![llength $place]} {
            error "eco1: no free sites near [$inst getName]"
        }
        take_place $inst {*}$place
        lassign [$inst getLocation] px py
        puts [format "eco1: %s %s at (%.3f, %.3f), %.2f um from its anchor" [$inst getName] \
            [[$inst getMaster] getName] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
            [expr {(abs($px + $width / 2 - $anchor_x) + abs($py + $row_height / 2 - $anchor_y)) / double($dbu)}]]
    }
}
global_connect
puts "eco1: [llength $patch_cells] patch cells, [llength $patch_nets] new nets, [llength $removed_fill] fill cells removed"
set report [open $results/removed_fill.txt w]
puts $report [join [lsort $removed_fill] \n]
close $report

# legal places with every start cell locked
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status($name)]} {
        $inst setPlacementStatus $status($name)
    }
}

# repair of the new and touched nets only
# Every start cell, and every start net that kept its pins, is dont_touch, so
# that repair can size or buffer only the patch.
proc keep_start {value} {
    global block status start_nets touched_nets
    foreach inst [$block getInsts] {
        if {[info exists status([$inst getName])]} {
            $inst setDoNotTouch $value
        }
    }
    foreach net $start_nets {
        if {$net ni $touched_nets} {
            $net setDoNotTouch $value
        }
    }
}
keep_start 1

global_route
estimate_parasitics -global_routing
report_patch_paths "placed, on global routes"
report_endpoints "placed, on global routes"
report_totals "placed, on global routes"

global_route -start_incremental
set before [llength [$block getInsts]]
repair_design
set after_design [llength [$block getInsts]]
repair_timing -setup
set after_setup [llength [$block getInsts]]
repair_timing -hold
set after_hold [llength [$block getInsts]]
puts "eco1: repair added [expr {$after_design - $before}] cells for slew and load, [expr {$after_setup - $after_design}] for setup, [expr {$after_hold - $after_setup}] for hold"
detailed_placement
check_placement
global_route -end_incremental
keep_start 0
check_antennas

# nets whose pins changed lose their wires
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[info exists pins($name)] && $pins($name) eq [net_pins $net]} {
        continue
    }
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: [llength $rerouted] nets new or with changed pins, routed again"

detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set violations 0
set report [open $results/eco_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $report
puts "eco1: $violations routing rule violations left"

# refill the opened sites
filler_placement -prefix ECO1_FILL_ $fill_cells
check_placement
global_connect
set refill 0
foreach inst [$block getInsts] {
    if {[string match ECO1_FILL_* [$inst getName]]} {
        incr refill
    }
}
puts "eco1: $refill fill cells in the opened sites"

# extracted timing
extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_patch_paths "routed, extracted"
report_endpoints "routed, extracted"
report_totals "routed, extracted"
check_antennas

write_db $results/eco.odb
write_def $results/eco.def
