# The rework stage (flow/rework.tcl) and the ECO both end here: each names
# its edited database and the routed one that this session writes, with
# its extraction beside it.
set ::env(CORNERS) {ss ff}
set route_input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "5_eco_repaired"}]
set route_output [expr {[info exists ::env(ECO_ROUTE_OUTPUT)] ? $::env(ECO_ROUTE_OUTPUT) : "5_eco"}]
set slack_report [expr {$route_output eq "5_eco" ? "eco_slack.rpt" : "${route_output}_slack.rpt"}]
set stage_input $::env(BUILD_DIR)/$route_input.odb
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
# The edits' nets are routed among the wires left in place. Run 010's
# incremental route stopped with DRT-1231 in all three attempts, each time
# at a pin of another flop that the edit had not touched, while a whole
# route of the same design completed. When the router stops that way, the
# nets on every pin of the named cell lose their wires too and the route is
# tried again, up to four times; only then is every signal net routed again
# from its guides.
# With ECO_ROUTE_WHOLE set, every signal net loses its wires first and the
# whole design is routed from its guides, as the route stage routes it. The
# rework of run 021 first routed only its 100 touched nets among the wires
# left in place: the router's passes went over the whole die all the same,
# about 20 minutes each at 44 GB, left 3,390 violations after the second
# and stopped at DRT-1231 in the third, while the whole route of run 020
# ended clean after seven passes in 88 minutes.
if {[env_or ECO_ROUTE_WHOLE 0]} {
    set removed 0
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "eco: every signal net routed again from its guides, $removed wires removed"
}
set unrouted 0
foreach net [signal_nets] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route"

set_thread_count [env_or ROUTE_THREADS $threads]
set whole 0
for {set attempt 1} {$unrouted > 0} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $report_dir/${route_output}_drc.rpt \
            -drc_report_iter_step 1 \
            -droute_end_iter [env_or DR_END_ITER 64] \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$whole || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output line pin]} {
        error "eco: detailed route failed on attempt $attempt: $message"
    }
    set removed 0
    set inst NULL
    if {$attempt <= 4} {
        # The router prints the database name; the bare and the escaped
        # forms of its brackets are tried as well.
        set name [regsub {/[^/]*$} $pin {}]
        foreach form [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
            set inst [$block findInst $form]
            if {$inst ne "NULL"} {
                break
            }
        }
    }
    if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        puts "eco: the route stopped at $pin without access point, so the $removed routed nets of [$inst getName] are routed again"
    } else {
        foreach net [signal_nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        set whole 1
        puts "eco: the route stopped at $pin without access point again, so $removed routed nets are routed again"
    }
}
set_thread_count $threads
write_db $build_dir/$route_output.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$route_output.spef
source flow/port_reference.tcl
read_spef_and_sdc $build_dir/$route_output.spef $func_sdc 1
report_corner_slack "$route_output, extracted" $report_dir/$slack_report
puts [format "eco: route %d s" [expr {[clock seconds] - $stage_start}]]
