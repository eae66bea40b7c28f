# Port timing of the final layout, or of its timing model, at one corner in one mode

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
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
# The shift mode's crossing bounds start at each clock's registers, and the
# model has none: read as they are, they would bound every path into the
# clock, and its latest outputs would lose their capturing clock. Both views
# read the constraints without them, since a figure here counts only paths
# that one clock launches and captures.
set sdc $::env(PORT_SDC)
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {all_registers}]
if {[llength $kept] != [llength $lines]} {
    set sdc [file rootname $output].sdc
    set copy [open $sdc w]
    puts $copy [join $kept \n]
    close $copy
}
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
    read_spef $results/jimma_scl_$corner.spef
}

# The shift models are written with scan_en and test_mode free, so that they
# have arcs for both pins, and both views are timed that way here.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
} elseif {$mode ne "func"} {
    error "PORT_MODE must be func or shift, not $mode"
}

# port delays for the arcs
# A Liberty arc is a plain setup, hold or clock to output against one clock.
# So the constraints' port delays give way to a zero delay on one clock at a
# time, and a figure counts only the paths that this clock launches and
# captures. The 1000 ps bound on the resets is lifted, because an arc can't
# leave out the clock's latency as that bound does.
set clocks {clk src_clk}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
unset_path_exceptions -setup -from [get_ports {rst_n src_rst_n}]

set rows {}
proc row {quantity port clock value} {
    lappend ::rows [format "%s,%s,%s,%.3f" $quantity $port $clock $value]
}

# paths that the clock launches and captures
proc same_clock {clock ends} {
    lmap end $ends {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        if {$launch eq "" || $capture eq "" || [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
            continue
        }
        set end
    }
}

foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    # inputs: setup and hold at the pin, against the clock's edge at its port
    foreach port $inputs {
        set name [get_full_name $port]
        set late [same_clock $clock [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]]
        set early [same_clock $clock [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min]]
        if {[llength $late]} {
            set setup -1e9
            foreach end $late {
                set start [lindex [get_property $end points] 0]
                set setup [expr {max($setup, $period - [get_property $start arrival] - [get_property $end slack])}]
            }
            row setup $name $clock $setup
        }
        if {[llength $early]} {
            set hold -1e9
            foreach end $early {
                set start [lindex [get_property $end points] 0]
                set hold [expr {max($hold, [get_property $start arrival] - [get_property $end slack])}]
            }
            row hold $name $clock $hold
        }
    }

    # outputs: clock to output, latest and earliest
    foreach port $outputs {
        set name [get_full_name $port]
        foreach {quantity side} {clock_to_output_max max clock_to_output_min min} {
            set ends [same_clock $clock [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side]]
            if {[llength $ends]} {
                set arrivals [lmap end $ends {get_property $end arrival}]
                row $quantity $name $clock [tcl::mathfunc::$side {*}$arrivals]
            }
        }
    }
}

# clock pins: load and insertion delay
# Insertion delay is read without derates, as the model gives it, from the
# earliest to the latest clock pin of a register or macro.
foreach clock $clocks {
    row capacitance $clock $clock [get_property [get_nets -of_objects [get_ports $clock]] capacitance]
}
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
foreach clock $clocks {
    with_output_to_variable text {
        report_clock_latency -clock $clock -include_internal_latency -digits 3
    }
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> earliest latest]} {
        error "no latency of $clock in:\n$text"
    }
    row insertion_min $clock $clock $earliest
    row insertion_max $clock $clock $latest
}

set file [open $output w]
puts $file "quantity,port,clock,$view"
puts $file [join $rows \n]
close $file
puts "port timing: $view in $mode at $corner, [llength $rows] figures in $output"
