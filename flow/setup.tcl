# PLATFORM FILES
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $platform/lib/NLDM/$master.lib
}

# STAGE SETTINGS
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set design grunion_vru
set build_dir [env_or BUILD_DIR build/grunion_vru]
set log_dir $build_dir/logs
set report_dir $build_dir/reports
file mkdir $log_dir $report_dir
set func_sdc [env_or FUNC_SDC constraints/func.sdc]
set shift_sdc [env_or SHIFT_SDC constraints/shift.sdc]
set threads [env_or THREADS 4]
set_thread_count $threads

# LIBRARIES BY CORNER
# The fakeram views exist at one typical corner only, so both corners read
# the same macro Liberty and the SDC derates those instances.
set lib_dir $platform/lib/NLDM
set lib_names {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
    SIMPLE_%s_%s_nldm_211120.lib.gz
}
foreach {corner tag} {ss SS ff FF} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach name $lib_names {
            lappend libs $lib_dir/asap7sc7p5t_[format $name $vt $tag]
        }
    }
    dict set corner_libs $corner [concat $libs $macro_libs]
}
set corners [env_or CORNERS ss]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [dict get $corner_libs $corners] {
        read_liberty $lib
    }
}

# DESIGN
# Every stage names its input before sourcing this file: the first stage
# starts from the synthesized netlist, the others from the previous database.
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design
}

# PLACEMENT PADDING
# Legalization in every stage keeps a free site on each side of a cell, so
# that neighbouring pins leave room for their M2 access.
set_placement_padding -global -left 1 -right 1

# RC SETTINGS
source $platform/setRC.tcl

# The platform's clock wire figure (51 mohm/um) is a long-wire average; the
# trunk will route on M5 and upward, so the clock estimate takes M5's RC.
set_wire_rc -clock -layer M5

# M8 and M9 carry no RC in the platform, which stops power analysis
# (PSM-0021). The values are the extraction rules' per-micron resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7, so M8 and M9 carry the grid only.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_only_layers {M8 M9}
# The netlist stage has no tracks until its floorplan is made, and the
# router settings need them.
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
}
