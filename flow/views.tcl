# Timing view and parasitics of the final layout at one corner

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

tech_read_liberty $corner
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# parasitics
extract_parasitics -ext_model_file $tech_platform/rcx_patterns.rules
write_spef $results/jimma_scl_$corner.spef
read_spef $results/jimma_scl_$corner.spef

# timing at this corner
puts "views: $corner setup"
report_checks -path_delay max -format slack_only
report_tns -max
puts "views: $corner hold"
report_checks -path_delay min -format slack_only
report_tns -min
report_clock_latency

write_timing_model -corner $corner -library_name jimma_scl_$corner $results/jimma_scl_$corner.lib
