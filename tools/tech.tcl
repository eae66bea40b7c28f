# ASAP7 without SLVT, for synthesis, placement, clock tree, hold and ECO

set tech_platform $::env(FLOW_HOME)/platforms/asap7
set tech_site asap7sc7p5t
set tech_corners {SS TT FF}

# LEF and GDS
set tech_lef_tech $tech_platform/lef/asap7_tech_1x_201209.lef
set tech_lef_cells [list \
    $tech_platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $tech_platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set tech_macro fakeram_256x128
set tech_lef_macro $tech_platform/lef/$tech_macro.lef
set tech_gds [list \
    $tech_platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $tech_platform/gds/asap7sc7p5t_28_L_220121a.gds]
set tech_rc $tech_platform/setRC.tcl

# Liberty of one corner, RVT first
# RVT is named ahead of LVT because the first library sets the units and
# wins where a tool takes the first cell that fits (flops, clock buffers).
proc tech_liberty {corner} {
    set dir $::tech_platform/lib/NLDM
    set files {}
    foreach vt {RVT LVT} {
        lappend files \
            $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# The macro has a typical view only, which every corner reads after the cells.
set tech_liberty_macro $tech_platform/lib/NLDM/$tech_macro.lib

# Cells that no step may use
# SLVT is never read, and the pattern also bars it in a database from elsewhere.
# DFFHQx4, DFFLQx4, the latches and DFFASRHQNx1 have no scan twin. The reset
# synchronizers still instantiate DFFASRHQNx1 by name, which a dont-use leaves in place.
# Flops, scan flops, clock gates and ties are RVT only.
set tech_dont_use {
    *_ASAP7_75t_SL
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L TIE*_ASAP7_75t_L
}

# Synthesis maps to plain flops, which are swapped for SDFH after the floorplan.
set tech_dont_use_synthesis [concat $tech_dont_use {SDF*_ASAP7_75t_*}]

# Cells by role
set tech_port_buffer BUFx2_ASAP7_75t_R
set tech_tie_high {TIEHIx1_ASAP7_75t_R H}
set tech_tie_low {TIELOx1_ASAP7_75t_R L}
set tech_scan_flop SDFHx1_ASAP7_75t_R
set tech_clock_gate ICGx1_ASAP7_75t_R
set tech_cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set tech_cts_root_buffer BUFx12_ASAP7_75t_R
set tech_hold_buffers {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tech_tap_cell TAPCELL_ASAP7_75t_R
set tech_fill_cells {
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}

# Layout sessions: LEF once, before the floorplan
proc tech_read_lef {} {
    read_lef -tech $::tech_lef_tech
    foreach lef [concat $::tech_lef_cells [list $::tech_lef_macro]] {
        read_lef -library $lef
    }
}

# Layout sessions: every corner's Liberty and the dont-use list
proc tech_read_liberty {{corners {}}} {
    if {![llength $corners]} {
        set corners $::tech_corners
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [tech_liberty $corner] [list $::tech_liberty_macro]] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::tech_dont_use
}
