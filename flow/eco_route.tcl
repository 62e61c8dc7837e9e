set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/5_eco_repaired.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set stage_start [clock seconds]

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

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# ROUTE
# The repair's nets are routed first among the wires left in place. Run
# 010's incremental route stopped with DRT-1231 in all three attempts, each
# time at a pin of another flop that the repair had not touched, while a
# whole route of the same design completed. When the router stops that way,
# every signal net is routed again from its guides.
set unrouted 0
foreach net [signal_nets] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route"

set_thread_count [env_or ROUTE_THREADS $threads]
for {set attempt 1} {$unrouted > 0} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $report_dir/eco_drc.rpt \
            -droute_end_iter [env_or DR_END_ITER 64] \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt > 1 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output line pin]} {
        error "eco: detailed route failed on attempt $attempt: $message"
    }
    set removed 0
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "eco: the route stopped at $pin without access point, so $removed routed nets are routed again"
}
set_thread_count $threads
write_db $build_dir/5_eco.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
source flow/port_reference.tcl
read_spef_and_sdc $build_dir/5_eco.spef $func_sdc 1
report_corner_slack "after the ECO, extracted" $report_dir/eco_slack.rpt
puts [format "eco: route %d s" [expr {[clock seconds] - $stage_start}]]
