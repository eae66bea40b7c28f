# Timing view and parasitics of the final layout at one corner in one mode

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

tech_read_liberty $corner
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# parasitics
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
    write_spef $results/jimma_scl_$corner.spef
}
read_spef $results/jimma_scl_$corner.spef

# timing at this corner
# Only the functional session reports slack. In the shift session scan_en and
# test_mode are free, so their port budgets against clk alone would show misses
# that sign-off, with both held at 1, never times.
if {$mode eq "func"} {
    puts "views: $corner setup"
    report_checks -path_delay max -format slack_only
    report_tns -max
    puts "views: $corner hold"
    report_checks -path_delay min -format slack_only
    report_tns -min
}
report_clock_latency

# functional models keep the release's names
set name jimma_scl_$corner
if {$mode ne "func"} {
    set name jimma_scl_${mode}_$corner
}
write_timing_model -corner $corner -library_name $name $results/$name.lib
