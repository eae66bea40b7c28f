# Pictures of the placed and the routed layout for the README
#   QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
#   with RESULTS_DIR set and PICTURE_STAGE place or final

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set stage $::env(PICTURE_STAGE)
tech_read_lef
read_def $::env(RESULTS_DIR)/$stage.def
file mkdir $root/runs

# cells, macros and reserved M7 stripes, without the supply straps
# The routed picture leaves out M1 to M3 and the fill, so that the upper
# routing over the macro row and its channels can be seen.
proc layout_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$::stage eq "place"} {
        save_image -width 1000 $::root/runs/jimma_scl_placed.png
        return
    }
    foreach layer {M1 M2 M3 V1 V2 V3} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    save_image -width 800 $::root/runs/jimma_scl_routed.png
}
gui::show layout_picture false
