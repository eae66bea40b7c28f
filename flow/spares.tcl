# Spare cells for metal-only fixes (release 1.4)
#
# After tape-out a functional fix must be made in metal alone, so the base
# layout carries clusters of unconnected cells that such a fix can wire in.
#
#   spares_insert BLOCK   after global placement and scan stitching, ahead of
#                         legal placement (flow/place.tcl)
#   spares_hold_flops     once the clock tree is built (flow/cts.tcl)
#
# Every cluster is found by query on the globally placed design, none by a
# list of instances:
#   - a grid over the logic band, the core under the macro row from the row's
#     west edge to the core's east edge, at most 40 um apart along x and
#     24 um along y, one cluster at the middle of each tile, with the columns
#     close enough that every point of a tile is within the cover distance;
#   - 2 to 4 clusters over the ingress area in the west column, the box of
#     the placed u_ingress cells;
#   - LVT clusters beside the ready network's registers and at the middle of
#     each stage's horizontal sum register, since a metal-only fix cannot
#     change a threshold voltage and those paths have about 60 to 70 ps at
#     1 GHz (design review S3);
#   - one more cluster at any design cell still farther than the cover
#     distance from every RVT cluster (design review S4). The cover distance
#     is 4 um under the 32 um reach, since legal placement and the later
#     stages move cells.
# An RVT cluster holds 24 cells and an LVT cluster 12, and each has one
# tie-low cell (RVT, as the kit's ties are used here) that drives every spare
# input of its cluster, the flops' D, SI, SE and clock pins included. No
# spare output is connected. Names: spare_<cluster>_<cell>_<n>, such as
# spare_b05_nand2_1 (band row 0, column 5); the tie is spare_<cluster>_tie.
#
# The spare gates and ties are dont_touch from insertion, so that repair and
# buffer removal never size, buffer or delete them. The spare flops stay free
# until the clock tree is built, since a dont_touch flop stops the tree
# builder even with its clock pin tied (design review S1); their tied clock
# pin keeps them off the tree. Scan stitching has run before they exist, and
# the chain reorder skips them by name.

namespace eval spares {
    variable pitch_x 40.0
    variable pitch_y 24.0
    variable reach 32.0
    variable cover [expr {32.0 - 4.0}]
    variable lvt_near 6.0
    variable ingress_min 2
    variable ingress_max 4
    # kind, master, count
    variable rvt_mix {
        inv   INVx1_ASAP7_75t_R     4
        buf   BUFx2_ASAP7_75t_R     2
        nand2 NAND2xp5_ASAP7_75t_R  4
        nor2  NOR2xp33_ASAP7_75t_R  4
        aoi22 AOI22xp5_ASAP7_75t_R  2
        oai22 OAI22xp5_ASAP7_75t_R  2
        xor2  XOR2xp5_ASAP7_75t_R   2
        ao21  AO21x1_ASAP7_75t_R    2
        sdf   SDFHx1_ASAP7_75t_R    2
    }
    # drive 2 where the kit has it; AOI22 and OAI22 end at drive 1
    variable lvt_mix {
        inv   INVx2_ASAP7_75t_L     2
        buf   BUFx2_ASAP7_75t_L     2
        nand2 NAND2x2_ASAP7_75t_L   2
        nor2  NOR2x2_ASAP7_75t_L    2
        aoi22 AOI22x1_ASAP7_75t_L   1
        oai22 OAI22x1_ASAP7_75t_L   1
        xor2  XOR2x2_ASAP7_75t_L    1
        ao21  AO21x2_ASAP7_75t_L    1
    }
    variable tie TIELOx1_ASAP7_75t_R
    # the ready network: port stall registers, the mid-die register, the OR
    # register and the read enable; and each stage's horizontal sum
    variable ready_pattern {^u_rate\.u_port[0-9]+\.port_stall|^u_rate\.stall_mid\\?\[|^u_ingress\.stall\$|^u_ingress\.read_enable\$}
    variable sum_pattern {^(u_stage[0-9]+)\.u_hfilter\.reduced_sum\\?\[}
    # centres in um: name -> {x y vt}
    variable clusters {}
}

proc spares::is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# standard cells of the design: not a macro, not a spare, not fill or tap
proc spares::design_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [spares::is_spare $inst]} {
            continue
        }
        if {[$master getType] ne "CORE"} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

proc spares::centre {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc spares::nearest {x y vt} {
    variable clusters
    set best 1e9
    dict for {name cluster} $clusters {
        lassign $cluster cx cy cvt
        if {$vt ne "" && $cvt ne $vt} {
            continue
        }
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
    }
    return $best
}

# one cluster: its cells in rows of one site row each around the centre,
# which legal placement then moves to free sites nearby
proc spares::cluster {block name x y vt} {
    variable clusters
    variable rvt_mix
    variable lvt_mix
    variable tie
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set mix [expr {$vt eq "R" ? $rvt_mix : $lvt_mix}]

    set tie_inst [odb::dbInst_create $block [$db findMaster $tie] spare_${name}_tie]
    set tie_net [odb::dbNet_create $block spare_${name}_tie_low]
    [$tie_inst findITerm L] connect $tie_net
    set cells [list $tie_inst]
    foreach {kind master count} $mix {
        set lib_master [$db findMaster $master]
        if {$lib_master eq "NULL"} {
            error "spares: no master $master"
        }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $lib_master spare_${name}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }
    }

    # four rows of cells, each row centred on the cluster's centre
    set per_row [expr {int(ceil([llength $cells] / 4.0))}]
    set y0 [expr {round($y * $dbu) - 2 * $row_height}]
    for {set row 0} {$row * $per_row < [llength $cells]} {incr row} {
        set members [lrange $cells [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set left [expr {round($x * $dbu) - $width / 2}]
        foreach inst $members {
            $inst setLocation $left [expr {$y0 + $row * $row_height}]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
    }
    dict set clusters $name [list $x $y $vt]
    return $cells
}

proc spares::insert {block} {
    variable pitch_x
    variable pitch_y
    variable cover
    variable lvt_near
    variable ingress_min
    variable ingress_max
    variable ready_pattern
    variable sum_pattern
    variable clusters
    set clusters {}
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # the logic band: under the macro row, from its west edge to the core's east edge
    set row_bottom 1e12
    set row_west 1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set row_bottom [expr {min($row_bottom, [$box yMin])}]
            set row_west [expr {min($row_west, [$box xMin])}]
        }
    }
    if {$row_bottom == 1e12} {
        error "spares: no macro row"
    }
    set bx0 [expr {$row_west / double($dbu)}]
    set bx1 [expr {[$core xMax] / double($dbu)}]
    set by0 [expr {[$core yMin] / double($dbu)}]
    set by1 [expr {$row_bottom / double($dbu)}]
    # Columns are also close enough that a tile's corner lies within the
    # cover distance of its centre.
    set ny [expr {int(ceil(($by1 - $by0) / $pitch_y))}]
    set step_y [expr {($by1 - $by0) / $ny}]
    set nx [expr {int(ceil(max(($bx1 - $bx0) / $pitch_x, ($bx1 - $bx0) / (2.0 * $cover - $step_y))))}]
    set step_x [expr {($bx1 - $bx0) / $nx}]
    if {$nx > 10 || $ny > 10} {
        error "spares: a grid of $ny x $nx needs two digits for a row or column in the cluster names"
    }
    set spare_cells {}
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set name [format b%d%d [expr {$j}] $i]
            lappend spare_cells {*}[spares::cluster $block $name \
                [expr {$bx0 + ($i + 0.5) * $step_x}] [expr {$by0 + ($j + 0.5) * $step_y}] R]
        }
    }
    puts [format "spares: band %.1f .. %.1f x %.1f .. %.1f um, %d x %d clusters %.1f x %.1f um apart" \
        $bx0 $bx1 $by0 $by1 $nx $ny $step_x $step_y]

    # the ingress area: the box of the placed ingress cells, split along its
    # longer side
    set ix0 1e12; set iy0 1e12; set ix1 -1e12; set iy1 -1e12
    set found 0
    foreach inst [$block getInsts] {
        if {[string match u_ingress.* [$inst getName]]} {
            lassign [spares::centre $inst] cx cy
            set ix0 [expr {min($ix0, $cx)}]; set ix1 [expr {max($ix1, $cx)}]
            set iy0 [expr {min($iy0, $cy)}]; set iy1 [expr {max($iy1, $cy)}]
            incr found
        }
    }
    if {!$found} {
        error "spares: no ingress cells"
    }
    set count [expr {int(ceil(($ix1 - $ix0) / $pitch_x) * ceil(($iy1 - $iy0) / $pitch_y))}]
    set count [expr {max($ingress_min, min($ingress_max, $count))}]
    for {set k 0} {$k < $count} {incr k} {
        if {$ix1 - $ix0 >= $iy1 - $iy0} {
            set x [expr {$ix0 + ($k + 0.5) * ($ix1 - $ix0) / $count}]
            set y [expr {($iy0 + $iy1) / 2.0}]
        } else {
            set x [expr {($ix0 + $ix1) / 2.0}]
            set y [expr {$iy0 + ($k + 0.5) * ($iy1 - $iy0) / $count}]
        }
        lappend spare_cells {*}[spares::cluster $block i$k $x $y R]
    }
    puts [format "spares: ingress %.1f .. %.1f x %.1f .. %.1f um, %d clusters" $ix0 $ix1 $iy0 $iy1 $count]

    # LVT clusters: one beside each ready-network register that has none
    # within lvt_near, and one at the middle of each stage's horizontal sum
    set ready {}
    set sums {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp $ready_pattern $name]} {
            lappend ready [list $name {*}[spares::centre $inst]]
        } elseif {[regexp $sum_pattern $name -> stage]} {
            dict lappend sums $stage [spares::centre $inst]
        }
    }
    if {[llength $ready] < 8} {
        error "spares: [llength $ready] ready-network registers found, 8 expected"
    }
    if {[dict size $sums] != 3} {
        error "spares: horizontal sums of [dict size $sums] stages found, 3 expected"
    }
    set lvt 0
    foreach register [lsort -index 0 $ready] {
        lassign $register name x y
        if {[spares::nearest $x $y L] > $lvt_near} {
            lappend spare_cells {*}[spares::cluster $block v$lvt $x $y L]
            puts [format "spares: LVT cluster v%d at %.1f %.1f beside %s" $lvt $x $y $name]
            incr lvt
        }
    }
    foreach stage [lsort [dict keys $sums]] {
        set sx 0.0; set sy 0.0
        set points [dict get $sums $stage]
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        set x [expr {$sx / [llength $points]}]
        set y [expr {$sy / [llength $points]}]
        lappend spare_cells {*}[spares::cluster $block v$lvt $x $y L]
        puts [format "spares: LVT cluster v%d at %.1f %.1f, the middle of %s's %d sum registers" \
            $lvt $x $y $stage [llength $points]]
        incr lvt
    }

    # cover: a cluster at each design cell still out of reach
    set extra 0
    foreach inst [spares::design_cells $block] {
        lassign [spares::centre $inst] x y
        if {[spares::nearest $x $y R] > $cover} {
            lappend spare_cells {*}[spares::cluster $block x$extra $x $y R]
            puts [format "spares: cluster x%d at %.1f %.1f for %s" $extra $x $y [$inst getName]]
            incr extra
        }
    }

    # dont_touch: the gates and ties now, the flops once the tree is built
    set gates {}
    foreach inst $spare_cells {
        if {![string match *_sdf_* [$inst getName]]} {
            lappend gates [$inst getName]
        }
    }
    set_dont_touch [get_cells $gates]
    foreach net [$block getNets] {
        if {[string match spare_*_tie_low [$net getName]]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
    puts "spares: [dict size $clusters] clusters ($lvt LVT, $extra for cover), [llength $spare_cells] cells,\
        [llength $gates] gates and ties dont_touch, [expr {[llength $spare_cells] - [llength $gates]}] flops free"
}

proc spares::hold_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_sdf_* [$inst getName]]} {
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL" || ![string match spare_*_tie_low [$clock getName]]} {
                error "spares: [$inst getName] clock pin is not on its tie net"
            }
            lappend flops [$inst getName]
        }
    }
    if {![llength $flops]} {
        error "spares: no spare flops"
    }
    set_dont_touch [get_cells $flops]
    puts "spares: [llength $flops] spare flops dont_touch after the clock tree"
}
