# TIMING MODEL OF ONE CORNER
# The main session below runs this file again once for each corner with
# MODEL_CORNER set. With both corners loaded, the fast model would take the
# slow corner's clock-to-output and hide hold misses at the top.
if {[info exists ::env(MODEL_CORNER)]} {
    set model_corner $::env(MODEL_CORNER)
    set ::env(CORNERS) $model_corner
    set stage_input $::env(BUILD_DIR)/6_final.odb
    source flow/setup.tcl

    # write_timing_model counts the ports' driving cell into every arc, so
    # the model is written from the SDC without it.
    rename set_driving_cell ignored_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    source flow/port_reference.tcl
    read_spef_and_sdc $build_dir/6_final.spef $func_sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$model_corner -cell_name $design \
        $build_dir/${design}_$model_corner.lib
    exit
}

# HAND-OFF VIEWS AND LAYOUT PICTURE
# Written from the final database. FINISH_VIEWS_ONLY runs this part alone
# on an existing 6_final.odb.
proc write_views_and_picture {} {
    global build_dir design threads report_dir
    write_sdc -no_timestamp $build_dir/6_final.sdc
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    foreach corner {ss ff} {
        exec env MODEL_CORNER=$corner openroad -no_init -no_splash -threads $threads -exit [info script] \
            >@ stdout 2>@ stderr
    }
    # Supply wiring is hidden so that the signal routing and macros show.
    if {[catch {save_image -resolution 0.25 -display_option {Nets/Power false} \
            -display_option {Nets/Ground false} $report_dir/final.png} message]} {
        puts "finish: save_image failed ($message)"
    }
}
if {[info exists ::env(FINISH_VIEWS_ONLY)]} {
    set ::env(CORNERS) {ss ff}
    set stage_input $::env(BUILD_DIR)/6_final.odb
    source flow/setup.tcl
    set ::clock_tree_built 1
    read_sdc $func_sdc
    write_views_and_picture
    exit
}

set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/5_eco.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]
set stage_start [clock seconds]

# FILL
# Every row is filled, and the taps stay where the floorplan put them. The
# placer wants fillers of each threshold flavour that the rows hold (the
# clock gates are RVT, some logic SLVT), or it stops (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# NET NAMES
# The tree's trim and sharpening buffers share their number with the net
# they drive, and a Verilog netlist cannot hold an instance and a net of one
# name (Verilator stops on it), so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# GDS
# KLayout streams the DEF with the platform's technology file and layer map,
# keeping every cell as an instance of the kit's layout. The fakeram macros
# have no layout in the kit and stay black boxes.
set kit_gds [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]
exec klayout -zz \
    -rd technology=$platform/KLayout/asap7.lyt \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd gds=[join $kit_gds] \
    -rd def=$build_dir/6_final.def \
    -rd top=$design \
    -rd black_boxes=fakeram7_.* \
    -rd output=$build_dir/6_final.gds \
    -r scripts/stream_gds.py >@ stdout 2>@ stderr

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
source flow/port_reference.tcl
read_spef_and_sdc $build_dir/6_final.spef $func_sdc

# TIMING
proc report_corner_slack {label file} {
    set out [open $file a]
    foreach {corner side} {ss max ff min} {
        set scene [sta::find_scene $corner]
        puts $out [format "%s: %s %s worst slack %.1f ps, total negative slack %.1f ps" $label \
            $corner [expr {$side eq "max" ? "setup" : "hold"}] \
            [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    close $out
    puts [exec tail -2 $file]
}
file delete $report_dir/finish_slack.rpt
report_corner_slack "extracted, func" $report_dir/finish_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -scenes ss > $report_dir/finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -scenes ff > $report_dir/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/finish_electrical.rpt
report_design_area

write_views_and_picture
puts [format "finish: stage %d s" [expr {[clock seconds] - $stage_start}]]
