# Final layout of jimma_scl and its hand-off views

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/tools/tech.tcl
set results $::env(RESULTS_DIR)

read_db $results/eco.odb
set block [ord::get_db_block]

# fill
# Every gap in the rows gets a decap or filler cell, and the taps stay. The
# placer matches the fill's implant to its neighbours, so the LVT twin of each
# fill cell is offered too.
set fill_cells {}
foreach cell $tech_fill_cells {
    lappend fill_cells $cell [regsub {_R$} $cell _L]
}
filler_placement $fill_cells
check_placement
global_connect

set fill 0
set taps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        incr fill
    } elseif {$master eq $tech_tap_cell} {
        incr taps
    }
}
puts "final: $fill fill cells, $taps taps"

# routing check with the fill in place
# Decaps carry M1 shapes, so the routed wires are checked against them.
drt::check_drc -output_file $results/final_drc.rpt
set markers 0
set report [open $results/final_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr markers
    }
}
close $report
puts "final: $markers routing rule violations"

# database, layout and netlist
# The netlist leaves out fill and taps, which have no logic.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells [list $tech_tap_cell]] $results/final.v

# abstract
# The reserved M7 stripes are routing obstructions of the block, which the
# abstract would hand on to the top as blocked metal. They are taken off first
# (the database is already written), so that only the real shapes are
# blocked. A bloat factor of 4 still keeps those shapes off the stripes.
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_factor 4 $results/jimma_scl.lef

set abstract [open $results/jimma_scl.lef]
set layer ""
set blocked 0
while {[gets $abstract line] >= 0} {
    regexp {^\s*LAYER (\S+)} $line -> layer
    if {$layer eq "M7" && [regexp {RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> west east]} {
        foreach stripe $stripes {
            if {$west < [lindex $stripe 1] && $east > [lindex $stripe 0]} {
                incr blocked
            }
        }
    }
}
close $abstract
puts "final: abstract has $blocked M7 shapes on the [llength $stripes] reserved stripes"
if {$blocked} {
    error "the abstract blocks reserved M7 tracks"
}

# GDS
# KLayout reads the DEF with the platform's layer map and takes every cell's
# layout from the kit, keeping the cells as instances. The .lyt names its LEF
# files relative to the DEF's folder. The macro has no layout in the kit.
set lyt $results/final.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $tech_platform/KLayout/asap7.lyt --output $lyt \
    --lef-files $tech_lef_tech {*}$tech_lef_cells $tech_lef_macro --reference-dir $results
set ::env(GDS_ALLOW_EMPTY) $tech_macro
exec klayout -zz -rd design_name=jimma_scl -rd in_def=$results/final.def \
    -rd in_files=[join $tech_gds] -rd seal_file= -rd layer_map= \
    -rd tech_file=$lyt -rd out_file=$results/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# timing views and parasitics
# One session a corner and mode: with several corners loaded, the fast view
# would take the slow corner's clock-to-output and hide hold misses at the top.
# The SDCs for the views have no port driving cells, which the timing model
# would count into every arc. The shift views are written for SS and FF with
# scan_en and test_mode free, because under the case analysis that holds them
# at 1 they would have no arcs, and the top times both against the shift clock.
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    set source [open $sdc]
    set target [open $results/views_$mode.sdc w]
    while {[gets $source line] >= 0} {
        if {[string match set_driving_cell* $line]} {
            continue
        }
        if {$mode eq "shift" && [regexp {^set_case_analysis .*\m(scan_en|test_mode)\M} $line]} {
            continue
        }
        puts $target $line
    }
    close $source
    close $target
}

# The functional session of a corner extracts it, and the shift session reads
# its SPEF.
foreach corner $tech_corners {
    foreach mode {func shift} {
        if {$mode eq "shift" && $corner ni {SS FF}} {
            continue
        }
        set ::env(VIEW_CORNER) $corner
        set ::env(VIEW_MODE) $mode
        set ::env(VIEW_SDC) $results/views_$mode.sdc
        exec [info nameofexecutable] -exit -no_init -threads [ord::thread_count] \
            -log $results/views_${mode}_$corner.log $root/flow/views.tcl >@ stdout 2>@ stderr
    }
}
