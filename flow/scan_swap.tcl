# Scan flops: every DFFHQN becomes the SDFH of the same drive and threshold

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net, behind any input buffer
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}
while {[llength [$scan_enable getITerms]] == 1} {
    set load [lindex [$scan_enable getITerms] 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
        break
    }
    set scan_enable [[lindex [lsearch -all -inline -not [[$load getInst] getITerms] $load] 0] getNet]
}

# swap
# The kit has no scan flop with an asynchronous clear, so the reset
# synchronizers' DFFASRHQN flops stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "$master_name has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# what is left unscanned
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]]} {
        continue
    }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        dict incr kept [$master getName]
    }
}
puts "scan: $swapped flops swapped for SDFH, SE on [$scan_enable getName]"
dict for {master count} $kept {
    puts "scan: $count $master left without scan"
    if {![string match DFFASRHQN* $master]} {
        error "$master has no place in a scanned netlist"
    }
}
