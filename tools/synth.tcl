# gatesyn script: jimma_scl, flat, at the slow corner
#   gatesyn tools/synth.tcl OUT                      the design, with stages for eqcheck
#   gatesyn tools/synth.tcl OUT MODULE [NAME=VALUE]  one module alone, for its size

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl

set out [file normalize [lindex $argv 0]]
set top [lindex $argv 1]
if {$top eq ""} {
    set top jimma_scl
}
set parameters [lrange $argv 2 end]
set sources [lsort [glob $root/rtl/*.sv]]
file mkdir $out

# libraries, macro last
read_liberty -dont_use $tech_dont_use_synthesis {*}[tech_liberty SS]
read_liberty $tech_liberty_macro
read_lef $tech_lef_tech {*}$tech_lef_cells $tech_lef_macro

# registers as written
# Keep and same-polarity let the RTL check pair every register by name, and
# kept constant or twin registers still exist for scan and for that check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tech_tie_high -low $tech_tie_low
set_thread_count 4

set rtl_options [list -top $top]
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$sources

# constraints
if {$top eq "jimma_scl"} {
    # the layout's functional constraints, as the Makefile exports them
    set sdc $root/constraints/func.sdc
    if {[info exists ::env(SDC_FUNC)]} {
        set sdc [file normalize $::env(SDC_FUNC)]
    }
    read_sdc -read_dir /opt/signoff $sdc
} else {
    # A module alone, for its size: ports at a fifth of the clk period, and
    # src_clk paths bounded as in the design.
    create_clock -name clk -period 1111 [get_ports clk]
    set clock_ports [get_ports clk]
    if {[llength [get_ports -quiet src_clk]]} {
        create_clock -name src_clk -period 2222 [get_ports src_clk]
        set clock_ports [get_ports {clk src_clk}]
        set_max_delay 1000 -from [get_clocks clk] -to [get_clocks src_clk]
        set_max_delay 1000 -from [get_clocks src_clk] -to [get_clocks clk]
    }
    set_clock_uncertainty -setup 33 [all_clocks]
    set_input_delay -clock clk 222 [delete_from_list [all_inputs] $clock_ports]
    set_output_delay -clock clk 222 [all_outputs]
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}

# build
if {$top eq "jimma_scl"} {
    file delete -force $out/stages
    synthesize -stages $out/stages
} else {
    synthesize
}

# results
report_results > $out/$top.results.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_cell_usage > $out/$top.cells.txt
report_checks -path_count 50 -format end > $out/$top.endpoints.txt
report_checks -path_count 5 > $out/$top.paths.txt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
