# Port timing of the final layout, or of its timing model, at one corner

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set corner $::env(PORT_CORNER)
set view $::env(PORT_VIEW)
set output $::env(PORT_OUTPUT)

# design
# The model is linked in a wrapper of the same ports, so that both views are
# timed with the same constraints and measured by the same code.
if {$view eq "flat"} {
    tech_read_liberty $corner
    read_db $results/final.odb
} elseif {$view eq "model"} {
    foreach lib [tech_liberty $corner] {
        read_liberty $lib
    }
    read_liberty $::env(PORT_LIBERTY)

    set netlist [open $results/final.v]
    set names {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend names $name
            lappend declarations "  $direction $range$name;"
        } elseif {[llength $names] && [string trim $line] ne ""} {
            break
        }
    }
    close $netlist
    if {![llength $names]} {
        error "no ports found in $results/final.v"
    }
    set wrapper [file rootname $output].v
    set file [open $wrapper w]
    puts $file "module jimma_scl_model ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  jimma_scl u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design jimma_scl_model
} else {
    error "PORT_VIEW must be flat or model, not $view"
}

# constraints
# The clock tree is not declared built while the constraints are read, so the
# port delays count from the clock's edge at its port, as the model's arcs do,
# and not from the registers' mean arrival.
# The model's delay arcs carry no derate, so the constraints' own stay on, as
# the top would time it.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
    read_spef $results/jimma_scl_$corner.spef
}

set rows {}
proc row {quantity port value} {
    lappend ::rows [format "%s,%s,%.3f" $quantity $port $value]
}

# inputs: setup and hold at the pin, against the clock's edge at its port
set inputs {
    src_clk {src_valid src_data[*] src_sof src_eol src_eof src_chroma src_cfg}
    clk {rend0_ready rend1_ready rend2_ready}
}
foreach {clock patterns} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set late [find_timing_paths -from $port -path_delay max]
        set early [find_timing_paths -from $port -path_delay min]
        if {![llength $late] || ![llength $early]} {
            error "$name has no timed path"
        }
        set setup -1e9
        foreach end $late {
            set start [lindex [get_property $end points] 0]
            set setup [expr {max($setup, $period - [get_property $start arrival] - [get_property $end slack])}]
        }
        set hold -1e9
        foreach end $early {
            set start [lindex [get_property $end points] 0]
            set hold [expr {max($hold, [get_property $start arrival] - [get_property $end slack])}]
        }
        row setup $name $setup
        row hold $name $hold
    }
}

# outputs: clock to output, latest and earliest
set outputs {src_ready rend*_valid rend*_data[*] rend*_sof rend*_eol rend*_eof rend*_chroma}
foreach port [get_ports $outputs] {
    set name [get_full_name $port]
    foreach {quantity side} {clock_to_output_max max clock_to_output_min min} {
        set ends [find_timing_paths -to $port -path_delay $side]
        if {![llength $ends]} {
            error "$name has no timed path"
        }
        set arrivals [lmap end $ends {get_property $end arrival}]
        row $quantity $name [tcl::mathfunc::$side {*}$arrivals]
    }
}

# clock pins: load and insertion delay
# Insertion delay is read without derates, as the model gives it, from the
# earliest to the latest clock pin of a register or macro.
foreach clock {clk src_clk} {
    row capacitance $clock [get_property [get_nets -of_objects [get_ports $clock]] capacitance]
}
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
foreach clock {clk src_clk} {
    with_output_to_variable text {
        report_clock_latency -clock $clock -include_internal_latency -digits 3
    }
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> earliest latest]} {
        error "no latency of $clock in:\n$text"
    }
    row insertion_min $clock $earliest
    row insertion_max $clock $latest
}

set file [open $output w]
puts $file "quantity,port,$view"
puts $file [join $rows \n]
close $file
puts "port timing: $view at $corner, [llength $rows] figures in $output"
