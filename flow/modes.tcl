# Functional and shift constraints, both timed by every repair
#
# Repair under the functional constraints alone never sees the shift mode's
# own paths, such as rst_n through the reset bypass into the synchronous
# resets, which keep the 1000 ps bound there. The shift mode gets a slow
# scene for setup and a fast one for hold. Reports name their scene, and
# commands without one time the functional mode.
proc read_modes {} {
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    foreach corner {SS FF} {
        define_scene shift_$corner -mode shift \
            -liberty [concat [tech_liberty $corner] [list $::tech_liberty_macro]]
    }
    set_mode func
}
