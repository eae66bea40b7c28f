# Picture of the placed layout for the README
#   QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with RESULTS_DIR set

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
tech_read_lef
read_def $::env(RESULTS_DIR)/place.def
file mkdir $root/runs

# cells, macros and reserved M7 stripes, without the supply straps
proc layout_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1600 $::root/runs/jimma_scl_placed.png
}
gui::show layout_picture false
