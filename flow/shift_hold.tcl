# The functional constraints cut the scan inputs, so hold from scan_in to
# each chain's first flop is repaired here under the shift constraints,
# after the tree and ahead of global route. Run 006 missed it by 42 ps at SS.
set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $shift_sdc
set stage_start [clock seconds]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}]

proc report_hold {label file} {
    set out [open $file a]
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        puts $out [format "%s: %s shift hold worst slack %.1f ps, total negative slack %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    close $out
    puts [exec tail -2 $file]
}

# REPAIR MARGIN ON THE SCAN INPUTS
# The kit's clock-gate views leave scan shift with more hold slack than the
# sign-off timing finds: on run 006's final database they gave 73 ps more at
# SS. The scan inputs are therefore repaired here against a minimum input
# delay 100 ps earlier than the shift constraints give. The other shift
# paths keep the constraints as they are.
set_input_delay {*}[at_mean_arrival gclk] -min -100 $chain_inputs
set_input_delay {*}[at_mean_arrival hclk] -min -100 [get_ports {scan_in[15]}]

# HOLD IN SHIFT
# Both corners are repaired, since the skew between a scan input's
# reference and a chain's first flop grows at SS. The margin covers the
# change from the placement's wire estimate to the routed wires.
estimate_parasitics -placement
file delete $report_dir/shift_hold.rpt
report_hold "after the tree" $report_dir/shift_hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes {ss ff} > $report_dir/shift_hold_before.rpt
repair_timing -hold -hold_margin 20 -max_buffer_percent 5 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_hold "repaired" $report_dir/shift_hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes {ss ff} > $report_dir/shift_hold_after.rpt
puts [format "shift_hold: stage %d s" [expr {[clock seconds] - $stage_start}]]

write_db $build_dir/4_2_shift_hold.odb
