# Worst paths of the final layout at one corner and mode, as JSON

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set corner $::env(PATHS_CORNER)
set sdc $::env(PATHS_SDC)
set count $::env(PATHS_COUNT)
set output $::env(PATHS_OUT)

tech_read_liberty $corner
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef $results/jimma_scl_$corner.spef

foreach side {min max} {
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
        -fields {fanout cap slew} -format json > $output.$side.json
}
report_tns -min
report_tns -max
report_worst_slack -min
report_worst_slack -max
