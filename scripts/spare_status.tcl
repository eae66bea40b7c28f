# Spare cells of one saved stage: how many, how many dont_touch, flops apart

set stage $::env(SPARE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set counts {gates 0 gates_kept 0 flops 0 flops_kept 0 clock_on_tie 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set kind [expr {[string match *_sdf_* [$inst getName]] ? "flops" : "gates"}]
    dict incr counts $kind
    if {[$inst isDoNotTouch]} {
        dict incr counts ${kind}_kept
    }
    if {$kind eq "flops"} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [string match spare_*_tie_low [$net getName]]} {
            dict incr counts clock_on_tie
        }
    }
}
puts [format "spares: %-6s gates and ties %d (%d dont_touch), flops %d (%d dont_touch, %d clocked by their tie)" $stage \
    [dict get $counts gates] [dict get $counts gates_kept] [dict get $counts flops] \
    [dict get $counts flops_kept] [dict get $counts clock_on_tie]]
