# Pin order of jimma_scl, read before place_pins once the macros are placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# bottom of the macro row, the top of the logic band
set band_top $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] / double($dbu))}]
    }
}

# source port, west, around the foot of the ingress column
set source_pins {src_clk src_rst_n src_valid src_ready src_sof src_eol src_eof src_chroma src_cfg}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend source_pins "src_data\[$bit\]"
}
set_io_pin_constraint -pin_names $source_pins -group -order \
    -region [format "left:%.3f-%.3f" [expr {$band_top - 30.0}] [expr {$band_top + 30.0}]]

# rendition ports, east, rend0 northmost, within the height of the logic band
set slice [expr {($band_top - 4.0) / 3.0}]
foreach rendition {0 1 2} {
    set pins [list rend${rendition}_valid rend${rendition}_ready rend${rendition}_sof \
        rend${rendition}_eol rend${rendition}_eof rend${rendition}_chroma]
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend pins "rend${rendition}_data\[$bit\]"
    }
    set top [expr {$band_top - 2.0 - $rendition * $slice}]
    set_io_pin_constraint -pin_names $pins -group -order \
        -region [format "right:%.3f-%.3f" [expr {$top - $slice}] $top]
}

# core clock, reset and test controls, south, near the middle
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names {test_mode rst_n clk scan_en} -group -order \
    -region [format "bottom:%.3f-%.3f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]]

# scan chains, south, one slot a chain from west to east
# The src_clk chain takes the highest bit and the slot at the west end, under
# the ingress. The clk chains follow in bit order.
set chains [llength [get_ports {scan_in[*]}]]
set slot [expr {($die_width - 4.0) / $chains}]
for {set bit 0} {$bit < $chains} {incr bit} {
    set position [expr {($bit + 1) % $chains}]
    set west [expr {2.0 + $position * $slot}]
    set_io_pin_constraint -pin_names [list "scan_in\[$bit\]" "scan_out\[$bit\]"] -group -order \
        -region [format "bottom:%.3f-%.3f" $west [expr {$west + $slot}]]
}
