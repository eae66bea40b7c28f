# Power grid of jimma_scl, built at the end of the floorplan stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# Every strap layer alternates VSS and VDD at half its pitch. M8 runs east-west
# like M6 and at the same pitch, so each M8 strap lies centred over the M6 strap
# of its own net and joins it through M7 below. M9 carries the supply pins.
# Offsets are to the strap centres.
set m5_pitch 10.8
set m5_width 0.216
set m6_pitch 5.4
set m6_offset 2.0
set m6_width 0.288
set m8_width 1.6
set m9_pitch 21.6
set m9_width 1.6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch / 2 - $m8_width}] \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# line-buffer macros
# Denser M5 over each macro meets its horizontal M4 supply pins.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
    -orient {R180 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
pdngen -reset

# M6 to M8 joins
# Stacked vias along each M8 strap would put M7 metal on every reserved
# stripe. Instead a short M7 strap, 0.16 um wide and as tall as the M6 strap,
# is placed on the middle track of every second free column, and only these
# get V6 and V7 cuts.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] < 2} {
    error "no reserved M7 stripes in the floorplan"
}
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set join_columns {}
for {set index 0} {$index < [llength $stripes] - 1} {incr index 2} {
    set centre [expr {([lindex $stripes $index 1] + [lindex $stripes [expr {$index + 1}] 0]) / 2}]
    set nearest [lindex $m7_tracks 0]
    foreach track $m7_tracks {
        if {abs($track - $centre) < abs($nearest - $centre)} {
            set nearest $track
        }
    }
    lappend join_columns $nearest
}
set join_half_width [expr {round(0.08 * $dbu)}]

proc strap_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

set joins 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach upper [strap_boxes $net $m8] {
        foreach lower [strap_boxes $net $m6] {
            if {[$lower yMin] < [$upper yMin] || [$lower yMax] > [$upper yMax]} {
                continue
            }
            set west [expr {max([$lower xMin], [$upper xMin]) + $join_half_width}]
            set east [expr {min([$lower xMax], [$upper xMax]) - $join_half_width}]
            foreach x $join_columns {
                if {$x >= $west && $x <= $east} {
                    odb::dbSBox_create $wire $m7 [expr {$x - $join_half_width}] [$lower yMin] \
                        [expr {$x + $join_half_width}] [$lower yMax] STRIPE
                    incr joins
                }
            }
        }
    }
}
puts "pdn: $joins M7 joins between M6 and M8"

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name joins -existing
add_pdn_connect -grid joins -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid joins -layers {M7 M8}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M8 and M9 have no resistance in the platform's set-up.
source $tech_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# nothing on the reserved M7 stripes
set m7_shapes 0
set on_stripes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set shapes {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set origin [lindex [$box getViaXY] 0]
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $m7} {
                        lappend shapes [list [expr {$origin + [$shape xMin]}] [expr {$origin + [$shape xMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend shapes [list [$box xMin] [$box xMax]]
            }
            foreach shape $shapes {
                incr m7_shapes
                foreach stripe $stripes {
                    if {[lindex $shape 0] < [lindex $stripe 1] && [lindex $shape 1] > [lindex $stripe 0]} {
                        incr on_stripes
                        break
                    }
                }
            }
        }
    }
}
puts "pdn: $m7_shapes supply shapes on M7, $on_stripes of them on reserved stripes"
if {$on_stripes} {
    error "$on_stripes supply shapes lie on reserved M7 stripes"
}

write_db $results/pdn.odb
write_def $results/pdn.def
