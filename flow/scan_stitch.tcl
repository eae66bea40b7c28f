# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set max_chain 500

# drivers and buffers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL" || [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            set next [single_input $inst]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# register that drives a data pin, through buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        set next [single_input $inst]
        if {$next eq "NULL"} {
            return NULL
        }
        set net [$next getNet]
    }
    return NULL
}

# net that a port reaches through its buffer
proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# clock domain of every register
set domain {}
set registers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        continue
    }
    dict set domain $inst [clock_root $clock_pin]
    lappend registers $inst
}

# scan flops by domain, and the first stages of synchronizers
set flops {}
set first_stage {}
foreach inst $registers {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [dict get $domain $inst]
    if {$clock ni {clk src_clk}} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
    set source [data_source [$inst findITerm D]]
    if {$source ne "NULL" && [dict get $domain $source] ne $clock} {
        dict set first_stage $inst 1
    }
}
puts "scan: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops src_clk]] src_clk flops,\
    [dict size $first_stage] synchronizer first stages"

# chain counts
# The src_clk chains take the highest port bits, as the constraints expect.
set chains 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
        incr chains
    }
}
set source_chains [expr {max(1, ([llength [dict get $flops src_clk]] + $max_chain - 1) / $max_chain)}]
set core_chains [expr {$chains - $source_chains}]
if {$core_chains < 1 || [llength [dict get $flops clk]] > $core_chains * $max_chain} {
    error "$chains scan chains cannot hold the flops at $max_chain a chain"
}

# order by location
# A domain's flops are cut into strips of equal count from west to east. Each
# chain climbs the west half of its strip and comes down the east half, so it
# starts and ends near the scan pins on the south edge.
proc x_of {inst} {
    return [lindex [$inst getLocation] 0]
}
proc y_of {inst} {
    return [lindex [$inst getLocation] 1]
}
proc by_x {a b} {
    return [expr {[x_of $a] - [x_of $b]}]
}
proc by_y {a b} {
    return [expr {[y_of $a] - [y_of $b]}]
}
proc strips {insts count} {
    set insts [lsort -command by_x $insts]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $insts] / $count}]
        set last [expr {($index + 1) * [llength $insts] / $count - 1}]
        set strip [lrange $insts $first $last]
        set middle [expr {[llength $strip] / 2}]
        set up [lsort -command by_y [lrange $strip 0 [expr {$middle - 1}]]]
        set down [lsort -decreasing -command by_y [lrange $strip $middle end]]
        lappend result [concat $up $down]
    }
    return $result
}

# port bits by position on the south edge
proc port_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [[$bterm getBBox] xMin]
}
set core_bits {}
for {set bit 0} {$bit < $core_chains} {incr bit} {
    lappend core_bits [list $bit [port_x "scan_in\[$bit\]"]]
}
set core_bits [lmap pair [lsort -integer -index 1 $core_bits] {lindex $pair 0}]
set plan {}
foreach bit $core_bits chain [strips [dict get $flops clk] $core_chains] {
    lappend plan $bit $chain
}
set source_bits {}
for {set bit $core_chains} {$bit < $chains} {incr bit} {
    lappend source_bits $bit
}
foreach bit $source_bits chain [strips [dict get $flops src_clk] $source_chains] {
    lappend plan $bit $chain
}

# stitch
set longest 0
foreach {bit chain} $plan {
    # A chain must not end on a synchronizer's first stage, so the last flop
    # that is not one moves to the end.
    if {[dict exists $first_stage [lindex $chain end]]} {
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stage [lindex $chain $index]]} {
                break
            }
        }
        if {$index < 0} {
            error "chain $bit holds only synchronizer first stages"
        }
        set last [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $last]]
    }

    set previous [port_net [$block findBTerm "scan_in\[$bit\]"]]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_link_[$flop getId]"]
        }
        set previous [$output getNet]
    }

    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set out_driver [driver_of [$out_port getNet]]
    # The port keeps the buffer that synthesis put in front of it (BUF or HB).
    if {$out_driver ne "NULL" && [regexp {^(BUF|HB)} [[[$out_driver getInst] getMaster] getName]]} {
        [[$out_driver getInst] findITerm A] connect $previous
    } else {
        $out_port disconnect
        $out_port connect $previous
    }
    set longest [expr {max($longest, [llength $chain])}]
    puts "scan: chain $bit, [dict get $domain [lindex $chain 0]], [llength $chain] flops"
}
puts "scan: $chains chains, longest $longest flops"

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
