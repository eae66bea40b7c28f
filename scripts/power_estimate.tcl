# Power and static IR drop of the final layout on a workload's activity at TT,
# the project's own estimate
#
# It stands in for sign-off's power and IR checks, which can't build the locked
# bench on a netlist (signoff/pending). The activity is the SAIF of the
# workload run on the final netlist (make power-estimate); the parasitics are
# the final layout's TT extraction.
#
# Environment: RESULTS_DIR (final.odb, jimma_scl_TT.spef), POWER_SAIF,
# POWER_SCOPE (the netlist's instance path in the SAIF), POWER_SDC (the
# level's functional constraints), POWER_OUTPUT (file stem of the reports),
# POWER_MACRO_MW (the limits' [power] macro_mw, which is added to each SRAM
# macro instance on top of its Liberty power, in the total and in the IR
# solve).
# The last lines of the log give "power_mw N" and "ir_drop_percent N"; a
# figure that can't be read stops the script with an error.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set sdc $::env(POWER_SDC)
set output $::env(POWER_OUTPUT)
set macro_mw $::env(POWER_MACRO_MW)
# the TT corner's supply
set volts 0.70

tech_read_liberty TT
read_db $results/final.odb
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $results/jimma_scl_TT.spef
read_saif -scope $scope $saif

# power by group; the total is the last figure of the Total row, in W
report_power > $output.power.rpt
set total_w ""
set macro_w ""
set file [open $output.power.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        set total_w $total
    }
    if {[regexp {^\s*Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        set macro_w $total
    }
}
close $file
if {![string is double -strict $total_w] || ![string is double -strict $macro_w]} {
    error "no Total or Macro row read from $output.power.rpt"
}
set macro_cells [get_cells -hierarchical -filter "ref_name == $tech_macro"]
set macros [llength $macro_cells]
if {!$macros} {
    error "no $tech_macro instance found"
}
set design_w [expr {$total_w + $macros * $macro_mw / 1000.0}]

# each macro's Liberty power, to which the IR solve adds macro_mw
report_power -instances $macro_cells > $output.macros.rpt
set macro_power {}
set file [open $output.macros.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
        lappend macro_power $name $total
    }
}
close $file
if {[llength $macro_power] != 2 * $macros} {
    error "read [expr {[llength $macro_power] / 2}] of $macros macros from $output.macros.rpt"
}

# static IR drop on VDD, with the supply held at the block's M9 pins; the
# worst figure is the lowest voltage at any instance's VDD pin
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach {name total} $macro_power {
    set_pdnsim_inst_power -inst $name -power [expr {$total + $macro_mw / 1000.0}]
}
analyze_power_grid -net VDD -voltage_file $output.ir_vdd.rpt -error_file $output.ir_vdd_errors.rpt
set worst_v ""
set pins 0
set file [open $output.ir_vdd.rpt]
gets $file header
if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "unexpected header in $output.ir_vdd.rpt: $header"
}
while {[gets $file line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} {
        error "unread line in $output.ir_vdd.rpt: $line"
    }
    incr pins
    if {$worst_v eq "" || $value < $worst_v} {
        set worst_v $value
    }
}
close $file
if {!$pins} {
    error "no instance voltage in $output.ir_vdd.rpt"
}

puts "report total [format %.2f [expr {$total_w * 1000.0}]] mW, of which the macro group [format %.2f [expr {$macro_w * 1000.0}]] mW"
puts "power_mw [format %.2f [expr {$design_w * 1000.0}]] (the report's total and $macro_mw mW added to each of $macros macros)"
puts "ir_drop_percent [format %.2f [expr {($volts - $worst_v) / $volts * 100.0}]] (lowest of $pins VDD pins, [format %.4f $worst_v] V)"
