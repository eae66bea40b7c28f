# Floorplan of jimma_scl: outline, macro row, pins, M7 reservation, scan flops, taps

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
file mkdir $results

# netlist
tech_read_lef
tech_read_liberty SS
read_verilog $::env(SYNTH_NETLIST)
link_design jimma_scl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Swapped before the outline is sized, so that the 52% holds the cells that
# are really placed.
source $root/flow/scan_swap.tcl

# area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 12} {
    error "expected 12 line-buffer macros, found [llength $macros]"
}

# outline
# The die is a 2:1 rectangle whose width is a whole number of M7 reservation
# periods, so the stripes below take exactly a third of the tracks. The core
# keeps the same margin on every side but the top (see below).
# The outline was sized from the first synthesis at 52% and frozen at 104
# periods (319.488 um). Both speed grades keep it, so that the block drops
# into the top unchanged; the utilization it gives is reported below.
set margin 2.16
set m7 [[ord::get_db_tech] findLayer M7]
set m7_period_tracks 48
set m7_period [expr {[$m7 getPitch] * $m7_period_tracks / double($dbu)}]
set m7_periods 104
set die_width [expr {$m7_periods * $m7_period}]
set die_height [expr {$die_width / 2.0}]

# The macros stand flush with the core's top edge, and their pins, which are
# too small for the router to reach off track, must then lie on M4 tracks.
# Turned R180 or MX, a pin lies as far below the core's top as it lies above
# the macro's own bottom. The core's top comes down a row at a time until the
# pins are on track.
set macro_master [[lindex $macros 0] getMaster]
set pin_box [[$macro_master findMTerm clk] getBBox]
set pin_below_top [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4 [[ord::get_db_tech] findLayer M4]
set core_top [expr {$die_height - $margin}]
for {set rows_down 0} {1} {incr rows_down} {
    initialize_floorplan -site $tech_site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$die_width - $margin}] $core_top]
    source $tech_platform/openRoad/make_tracks.tcl
    set pin_y [expr {[[$block getCoreArea] yMax] - $pin_below_top}]
    if {$pin_y in [[$block findTrackGrid $m4] getGridY]} {
        break
    }
    if {$rows_down == 8} {
        error "no core height puts the macro pins on M4 tracks"
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_top [expr {double([[$block getCoreArea] yMax] - $row_height) / $dbu}]
}
puts "floorplan: core top $rows_down rows down for the macro pins"

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
    $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $core_llx $core_lly]
puts [format "floorplan: utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# macro row
# Stage 1's five macros, stage 2's four and stage 3's three stand west to east
# in bank order, ending flush with the core's north-east corner. Each pair faces
# one channel: the left macro turned R180 and the right one mirrored MX, so both
# pin edges face the channel and the clock and address pins come to the bottom.
set channel 12.0
set pair_gap 2.0
set halo 2.0
proc macro_order {inst} {
    set name [$inst getName]
    if {![regexp {u_stage([123])(.*)$} $name -> stage rest]} {
        error "macro $name is in no stage"
    }
    return [concat $stage [regexp -all -inline {[0-9]+} $rest]]
}
proc compare_macros {a b} {
    foreach x [macro_order $a] y [macro_order $b] {
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return 0
}
set macros [lsort -command compare_macros $macros]

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {6 * $pair_width + 5 * $pair_gap}]
set row_x [expr {$core_urx - $row_width}]
set row_y [expr {$core_ury - $macro_height}]
set ingress_column [expr {$row_x - $core_llx}]
puts [format "floorplan: macro row %.3f um from x %.3f, ingress column %.3f um, channel %.3f um" \
    $row_width $row_x $ingress_column $channel]
if {$ingress_column < 15.0} {
    error "the macro row leaves only $ingress_column um for the ingress column"
}

set index 0
foreach inst $macros {
    set pair [expr {$index / 2}]
    set x [expr {$row_x + $pair * ($pair_width + $pair_gap)}]
    if {$index % 2} {
        set x [expr {$x + $macro_width + $channel}]
        set orientation MX
    } else {
        set orientation R180
    }
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set keep_out [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
    puts [format "floorplan: %-50s %-5s at (%.3f, %.3f)" [$inst getName] $orientation $x $row_y]
    incr index
}

# channels and the gaps between pairs
# A hard blockage over the whole row, channels included, keeps cells out of
# them. They are left to the macros' data wires.
create_blockage -region [list [expr {$row_x - $halo}] [expr {$row_y - $halo}] $core_urx $core_ury]

# pins
# Every signal pin stands where release 1.1 placed it, so that both grades
# drop into the top's channels unchanged. Pins on the east and west edges are
# M4 and those on the south edge M5, each 0.084 um deep into the die.
set pin_depth 0.084
set pin_table [open $root/flow/pins.csv]
set placed_pins 0
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line]} {
        continue
    }
    lassign [split $line ,] name direction edge layer x y width
    if {$edge in {E W}} {
        set size [list $pin_depth $width]
    } else {
        set size [list $width $pin_depth]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr placed_pins
}
close $pin_table
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$placed_pins != $signal_pins} {
    error "flow/pins.csv places $placed_pins pins, the netlist has $signal_pins"
}

# M7 reservation for the top
# Each period of 48 M7 tracks gives its middle 16 to the top. The obstruction
# covers exactly the wire width of those tracks, so the block can still use
# the track next to it.
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set periods [expr {[llength $m7_tracks] / $m7_period_tracks}]
set stripe_tracks [expr {$m7_period_tracks / 3}]
for {set period 0} {$period < $periods} {incr period} {
    set low [expr {$period * $m7_period_tracks + $stripe_tracks}]
    set high [expr {$low + $stripe_tracks - 1}]
    odb::dbObstruction_create $block $m7 \
        [expr {[lindex $m7_tracks $low] - $m7_half_width}] 0 \
        [expr {[lindex $m7_tracks $high] + $m7_half_width}] [expr {round($die_height * $dbu)}]
}
puts [format "floorplan: M7 %d of %d tracks reserved in %d stripes of %d, period %.3f um" \
    [expr {$periods * $stripe_tracks}] [llength $m7_tracks] $periods $stripe_tracks $m7_period]

# taps
# Row pieces under 14 um, such as those in the channels, would get no tap, so
# they are removed.
tapcell -distance 25 -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

write_db $results/floorplan.odb
write_def $results/floorplan.def

# power grid
source $root/flow/pdn.tcl
