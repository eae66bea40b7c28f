# Setup slack of the line-buffer macros' pins at one corner, by pin group

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set corner $::env(PATHS_CORNER)

tech_read_liberty $corner
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $results/jimma_scl_$corner.spef

set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
puts "macro pins: [llength $macros] macros at $corner"
foreach group {addr_in ce_in we_in wd_in} {
    set pins {}
    foreach macro $macros {
        lappend pins {*}[get_pins [get_full_name $macro]/$group*]
    }
    set path [find_timing_paths -to $pins -path_delay max]
    set hold_path [find_timing_paths -to $pins -path_delay min]
    puts [format "macro pins: %-8s into the macros, setup %7.1f ps, hold %7.1f ps" $group \
        [get_property $path slack] [get_property $hold_path slack]]
}
set pins {}
foreach macro $macros {
    lappend pins {*}[get_pins [get_full_name $macro]/rd_out*]
}
set path [find_timing_paths -from $pins -path_delay max]
set hold_path [find_timing_paths -from $pins -path_delay min]
puts [format "macro pins: %-8s out of the macros, setup %7.1f ps, hold %7.1f ps" rd_out \
    [get_property $path slack] [get_property $hold_path slack]]
report_checks -from $pins -path_delay max -format full_clock_expanded
foreach macro $macros {
    set name [get_full_name $macro]
    set path [find_timing_paths -from [get_pins $name/rd_out*] -path_delay max]
    set in_path [find_timing_paths -to [concat [get_pins $name/addr_in*] [get_pins $name/wd_in*] [get_pins $name/we_in] [get_pins $name/ce_in]] -path_delay max]
    puts [format "macro pins: %-52s read %7.1f ps, inputs %7.1f ps" $name \
        [get_property $path slack] [get_property $in_path slack]]
}
