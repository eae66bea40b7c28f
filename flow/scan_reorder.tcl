# Scan chains in clock-leaf order, once the register trees are built
#
# Placement stitched each chain by location, so neighbours in a chain often
# hang on different leaves of the tree, and a shift hop from an early leaf to
# a late one needs hold buffers (about 1,870 of them at FF). Each chain keeps
# its flops and its last flop, and its other flops are put in runs of one
# clock net each, a leaf buffer's or a clock gate's. The runs follow the
# chain's old path, and within a run the old order stands, so the wires stay
# short. Only the hops between runs then see the tree's skew.

set block [ord::get_db_block]

# Spare flops (spare_*) are never part of a chain.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
                && ![string match spare_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc chain_start {bterm} {
    set net [$bterm getNet]
    while {[chain_next $net] eq "NULL"} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            error "scan input [$bterm getName] reaches no scan flop"
        }
        set net [[[lindex $loads 0] getInst] findITerm Y]
        if {$net eq "NULL"} {
            error "scan input [$bterm getName] reaches no scan flop"
        }
        set net [$net getNet]
    }
    return $net
}

set reordered 0
set runs_total 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set head [chain_start $bterm]

    # the chain as stitched
    set chain {}
    set net $head
    while {[set flop [chain_next $net]] ne "NULL"} {
        if {[llength $chain] > 10000} {
            error "scan chain $bit does not end"
        }
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }

    # runs by clock net, in the order of their mean position
    set last [lindex $chain end]
    set runs {}
    set index 0
    foreach flop [lrange $chain 0 end-1] {
        set clock [[[$flop findITerm CLK] getNet] getName]
        dict lappend runs $clock [list $index $flop]
        incr index
    }
    set keyed {}
    dict for {clock members} $runs {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach run [lsort -real -index 0 $keyed] {
        foreach member [lindex $run 1] {
            lappend order [lindex $member 1]
        }
    }
    lappend order $last
    if {[llength $order] != [llength $chain]} {
        error "scan chain $bit lost flops in its new order"
    }

    # stitch again
    set previous $head
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr reordered
        }
        set previous [[$flop findITerm QN] getNet]
    }
    incr runs_total [dict size $runs]
    puts "scan: chain $bit, [llength $chain] flops in [dict size $runs] clock runs"
}
puts "scan: $reordered scan inputs moved, $runs_total clock runs in all chains"
