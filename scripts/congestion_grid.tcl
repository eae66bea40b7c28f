# Global-route usage and capacity of every gcell, for the congestion picture
#   openroad -exit scripts/congestion_grid.tcl
#   with PICTURE_DEF the layout and PICTURE_GRID the table to write

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
tech_read_lef
read_def $::env(PICTURE_DEF)
tech_read_liberty SS
read_sdc $::env(SDC_FUNC)

# The routed wires are taken off, so that the global router starts from the
# placement alone, as it did in the flow.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# global routes with the flow's layers and capacity cut
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose

# table
# One line per layer, gcell row and kind: the layer's tracks, the tracks in
# use (blocked ones included), and the tracks blocked with no net routed.
proc write_grid {table kind} {
    set grid [[ord::get_db_block] getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [[ord::get_db_tech] findLayer $name]
        set direction [string tolower [$layer getDirection]]
        for {set y 0} {$y < $rows} {incr y} {
            set values {}
            for {set x 0} {$x < $columns} {incr x} {
                if {$kind eq "capacity"} {
                    lappend values [expr {int([$grid getCapacity $layer $x $y])}]
                } else {
                    lappend values [expr {int([$grid getUsage $layer $x $y])}]
                }
            }
            puts $table "$name $direction $y $kind $values"
        }
    }
}

set grid [$block getGCellGrid]
set table [open $::env(PICTURE_GRID) w]
puts $table "dbu [$block getDbUnitsPerMicron] step [lindex [$grid getGridX] 1] columns [llength [$grid getGridX]] rows [llength [$grid getGridY]]"
write_grid $table capacity
write_grid $table usage

# The same grid with every net left out gives the blocked tracks: macros,
# supply straps, the reserved M7 stripes and the capacity cut.
foreach net [$block getNets] {
    $net setSpecial
}
global_route -allow_congestion
write_grid $table blocked
close $table
