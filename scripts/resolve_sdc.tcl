# One mode's constraints as the timer resolves them on the final layout

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)
set mode $::env(RESOLVE_MODE)
set sdc $::env(RESOLVE_SDC)
set output $::env(RESOLVE_OUTPUT)

# final layout at every corner
tech_read_liberty
read_db $results/final.odb
foreach corner $tech_corners {
    read_spef -corner $corner $results/jimma_scl_$corner.spef
}

# constraints
# With the tree declared built, each port delay takes as its reference the
# register clock pin nearest the mean arrival at all three corners together.
set ::clock_tree_built 1
read_sdc $sdc
set written [file rootname $output].written
write_sdc -no_timestamp -digits 4 $written

# copy for the top
# The driving cell loses its library name, which is the slow corner's, so that
# the file reads at any corner. The macro derates come once per corner's
# library and are kept once.
set source [open $written]
set target [open $output w]
puts $target "# jimma_scl $mode constraints as resolved on the final layout by make handoff, with the port delays' reference pins written out"
set derates {}
set port_delays 0
set unreferenced {}
while {[gets $source line] >= 0} {
    if {[string match "# generated-by:*" $line]} {
        continue
    }
    regsub { -library \S+} $line {} line
    if {[string match set_timing_derate* $line]} {
        if {$line in $derates} {
            continue
        }
        lappend derates $line
    }
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{(\S+)\}\]$} $line -> direction port]} {
        incr port_delays
        if {![string match "* -reference_pin *" $line]} {
            lappend unreferenced $port
        }
    }
    puts $target $line
}
close $source
close $target
file delete $written

# Every port delay of the SDCs counts from the mean arrival, so one without a
# reference pin means the helper did not resolve it.
if {!$port_delays || [llength $unreferenced]} {
    file delete $output
    error "$mode: [llength $unreferenced] of $port_delays port delays have no reference pin: [lrange [lsort -unique $unreferenced] 0 9]"
}
puts "resolve_sdc: $mode, $port_delays port delays, each with its reference pin, in $output"
