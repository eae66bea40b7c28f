# Routed picture of the ECO layout, drawn as the release's routed picture
#   RESULTS_DIR=build/eco1/pnr QT_QPA_PLATFORM=offscreen openroad -exit eco/eco1/routed_picture.tcl

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/tools/tech.tcl
tech_read_lef
read_def $::env(RESULTS_DIR)/final.def
file mkdir $root/runs

# cells, macros and upper routing, without supply straps, M1 to M3 and fill
proc routed_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach layer {M1 M2 M3 V1 V2 V3} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    save_image -width 800 $::root/runs/jimma_scl_eco1_routed.png
}
gui::show routed_picture false
