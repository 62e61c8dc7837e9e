# The detailed router starts from the global route that the global_route
# stage saved in its database, and finds the pins' access points again.
set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/5_1_global.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set stage_start [clock seconds]
if {![grt::have_routes]} {
    error "route: 5_1_global.odb holds no global route"
}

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

# DETAILED ROUTE
# ASAP7 has no antenna rules, so no diodes are inserted. The first pass of
# run 005 took 57 minutes and each later pass about as long again, so
# DR_END_ITER can end the router after a given pass; the violations left
# are then written to route_drc.rpt and counted by sign-off's routing check.
set route_threads [env_or ROUTE_THREADS $threads]
set end_iteration [env_or DR_END_ITER 64]
set_thread_count $route_threads
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $end_iteration \
    -verbose 1
set_thread_count $threads
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $build_dir/5_route.odb

# PARASITICS
# Extraction comes after the database is written, since it drops the
# router's patches from the wires in memory. ASAP7 has one set of
# extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_route.spef
source flow/port_reference.tcl
read_spef_and_sdc $build_dir/5_route.spef $func_sdc 1
report_corner_slack "detailed route, extracted" $report_dir/route_slack.rpt
report_design_area
puts [format "route: stage %d s" [expr {[clock seconds] - $stage_start}]]
