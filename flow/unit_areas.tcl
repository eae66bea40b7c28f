# Unit areas of the logic band, as the specification's floorplan section plans them
#
# Global placement puts each unit's cells into its own area, one region each.
# The placer takes every region as a fence, a guide too: cells outside one
# may not enter it, and legal placement moves them out. The regions therefore
# live for global placement only and are removed before the scan chains,
# legal placement and repair, so that repair buffers go where their nets
# need them and units may spill a little over their edges.

# units, by name
# The netlist is flat: only registers, macros and clock gates keep their
# unit's hierarchical name. Every other cell joins the unit that most of its
# loads belong to, one logic level at a time back from the registers, and
# what feeds no register joins the unit of its drivers. The units picture
# counts cells by the same rule.
set unit_prefixes {
    rend0   u_rate.u_port0.
    rend1   u_rate.u_port1.
    rend2   u_rate.u_port2.
    rate    u_rate.
    ingress u_ingress.
    stage1  u_stage1.
    stage2  u_stage2.
    stage3  u_stage3.
}

proc unit_of_name {name} {
    foreach {unit prefix} $::unit_prefixes {
        if {[string first $prefix $name] == 0} {
            return $unit
        }
    }
    if {[regexp {^u_(core|src)_reset\.} $name] || [regexp {^(clkbuf_|macro_clock_)} $name]} {
        return other
    }
    return ""
}

proc unit_of_port {name} {
    if {[string match src_* $name]} {
        return ingress
    }
    if {[regexp {^rend([012])_} $name -> rendition]} {
        return rend$rendition
    }
    return other
}

# the unit most often named, other only where no unit is
proc unit_vote {units} {
    set best ""
    set best_count 0
    foreach unit $units {
        if {$unit eq "other"} {
            continue
        }
        incr count($unit)
        if {$count($unit) > $best_count} {
            set best $unit
            set best_count $count($unit)
        }
    }
    if {$best eq "" && [llength $units]} {
        return other
    }
    return $best
}

proc unit_loads {inst} {
    upvar #0 unit_label label
    set units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set other [$load getInst]
            if {[$load isInputSignal] && [info exists label($other)] && $label($other) ne ""} {
                lappend units $label($other)
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend units [unit_of_port [$bterm getName]]
            }
        }
    }
    return $units
}

proc unit_drivers {inst {labelled 1}} {
    upvar #0 unit_label label
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set other [$driver getInst]
            if {[$driver isOutputSignal] && [info exists label($other)]} {
                lappend found $other
            }
        }
        if {$labelled} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend found [unit_of_port [$bterm getName]]
                }
            }
        }
    }
    return $found
}

# dict unit -> instances; physical cells (taps, fill) belong to none
proc unit_members {block} {
    upvar #0 unit_label label
    array unset label
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {!([$master isCore] || [$master isBlock]) || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set label($inst) [unit_of_name [$inst getName]]
        if {$label($inst) eq ""} {
            lappend open $inst
        }
    }

    # backward from the registers
    set candidates $open
    while {[llength $candidates]} {
        set found {}
        foreach inst $candidates {
            set unit [unit_vote [unit_loads $inst]]
            if {$unit ne ""} {
                lappend found $inst $unit
            }
        }
        foreach {inst unit} $found {
            set label($inst) $unit
        }
        set next {}
        foreach {inst unit} $found {
            foreach driver [unit_drivers $inst 0] {
                if {$label($driver) eq ""} {
                    lappend next $driver
                }
            }
        }
        set candidates [lsort -unique $next]
    }

    # forward, for what feeds no register
    set open [lmap inst $open {expr {$label($inst) eq "" ? $inst : [continue]}}]
    while {[llength $open]} {
        set found {}
        foreach inst $open {
            set units {}
            foreach driver [unit_drivers $inst] {
                if {[info exists label($driver)]} {
                    lappend units $label($driver)
                } else {
                    lappend units $driver
                }
            }
            set unit [unit_vote [lmap unit $units {expr {$unit eq "" ? [continue] : $unit}}]]
            if {$unit ne ""} {
                lappend found $inst $unit
            }
        }
        if {![llength $found]} {
            break
        }
        foreach {inst unit} $found {
            set label($inst) $unit
        }
        set open [lmap inst $open {expr {$label($inst) eq "" ? $inst : [continue]}}]
    }

    set members [dict create]
    foreach inst [lsort [array names label]] {
        dict lappend members [expr {$label($inst) eq "" ? "other" : $label($inst)}] $inst
    }
    return $members
}

# cell area of a list of instances, macros left out
proc unit_cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    return $area
}

# the plan
# The logic band runs west to east in data-flow order. Each area holds its
# unit's cell area at the placement's target density:
#   ingress  the west column beside the macro row, centred on the source pins
#   rend0-2  the rate matcher's FIFOs, one column at the east end, full band
#            height, stacked in rendition order with rend0 at the top like
#            their pins
#   stage3   full band height, west of the rate matcher
#   stage2   the band's top, from the channel that it shares with stage 1 to
#            stage 3's area
#   stage1   the band's top, from the west column to stage 2's area, under
#            all five of its macros
# Areas are returned as unit -> {x0 y0 x1 y1} in um.
proc unit_plan {block members density halo} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_llx [expr {[$core xMin] / double($dbu)}]
    set core_lly [expr {[$core yMin] / double($dbu)}]
    set core_urx [expr {[$core xMax] / double($dbu)}]
    set band_top Inf
    set row_west Inf
    set stage_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
        set row_west [expr {min($row_west, [$box xMin] / double($dbu) - $halo)}]
        regexp {^u_stage([123])\.} [$inst getName] -> stage
        dict lappend stage_macros $stage [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
    set band_height [expr {$band_top - $core_lly}]
    foreach unit {ingress stage1 stage2 stage3 rend0 rend1 rend2} {
        if {![dict exists $members $unit]} {
            error "unit $unit has no cells"
        }
        set need($unit) [expr {[unit_cell_area [dict get $members $unit]] / $density}]
    }
    set plan [dict create]

    # rate matcher
    set rate_width [expr {($need(rend0) + $need(rend1) + $need(rend2)) / $band_height}]
    set rate_west [expr {$core_urx - $rate_width}]
    set top $band_top
    foreach unit {rend0 rend1 rend2} {
        set bottom [expr {$top - $need($unit) / $rate_width}]
        dict set plan $unit [list $rate_west $bottom $core_urx $top]
        set top $bottom
    }

    # stage 3
    set stage3_west [expr {$rate_west - $need(stage3) / $band_height}]
    dict set plan stage3 [list $stage3_west $core_lly $rate_west $band_top]

    # stage 2 from the middle of the channel before its first macro
    set stage1_east [lindex [lsort -real -index 1 [dict get $stage_macros 1]] end 1]
    set stage2_west [lindex [lsort -real -index 0 [dict get $stage_macros 2]] 0 0]
    set boundary [expr {($stage1_east + $stage2_west) / 2.0}]
    foreach {unit west east} [list stage2 $boundary $stage3_west stage1 $row_west $boundary] {
        set depth [expr {$need($unit) / ($east - $west)}]
        if {$depth > $band_height} {
            error [format "%s needs %.1f um of the band's %.1f um" $unit $depth $band_height]
        }
        dict set plan $unit [list $west [expr {$band_top - $depth}] $east $band_top]
    }

    # ingress
    set sum 0.0
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[string match src_* [$bterm getName]]} {
            set box [$bterm getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr pins
        }
    }
    set column [expr {$row_west - $core_llx}]
    set depth [expr {$need(ingress) / $column}]
    set bottom [expr {max($core_lly, $sum / $pins - $depth / 2.0)}]
    dict set plan ingress [list $core_llx $bottom $row_west [expr {$bottom + $depth}]]
    return $plan
}

# reset synchronizers
# Each drives the synchronous resets of its whole clock domain through a
# buffer tree. Left to itself, global placement puts the clk synchronizer in
# the empty part of the band, and the tree then spans up to 280 um, so it is
# held in stage 2's area at the middle of the band, and the src_clk one in
# the ingress area.
set unit_anchors {
    u_core_reset. stage2
    u_src_reset.  ingress
}

# one region a unit, for global placement
proc unit_regions_create {block members plan} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {prefix unit} $::unit_anchors {
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] == 0} {
                dict lappend members $unit $inst
            }
        }
    }
    dict for {unit box} $plan {
        set region [odb::dbRegion_create $block area_$unit]
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        foreach inst [dict get $members $unit] {
            if {![[$inst getMaster] isBlock]} {
                $region addInst $inst
            }
        }
    }
}

proc unit_regions_remove {block} {
    foreach region [$block getRegions] {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
}

# cells of each unit whose centre lies inside its area
# Members are found again, since repair adds and removes cells.
proc unit_report {block plan file} {
    set dbu [$block getDbUnitsPerMicron]
    set members [unit_members $block]
    set out [open $file w]
    puts $out "# unit x0 y0 x1 y1 cells inside (um), written by flow/unit_areas.tcl"
    dict for {unit box} $plan {
        lassign $box x0 y0 x1 y1
        set cells 0
        set inside 0
        foreach inst [dict get $members $unit] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            incr cells
            set b [$inst getBBox]
            set x [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}]
            set y [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}]
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr inside
            }
        }
        set line [format "%-8s %8.3f %8.3f %8.3f %8.3f %6d %6d" $unit $x0 $y0 $x1 $y1 $cells $inside]
        puts $out $line
        puts [format "units: %s  %5.1f%% inside" $line [expr {100.0 * $inside / max($cells, 1)}]]
    }
    close $out
}
