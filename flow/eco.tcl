set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/5_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set stage_start [clock seconds]

# CELL CHOICE
# Setup repair here may swap cells on the paths that still miss to SLVT.
# Run 009's placed design held 3.8% SLVT against the 32% limit, and its
# worst path at global route, the one-cycle credit update, has 725 ps of
# logic against the 635 ps that a stage has. Hold repair takes LVT only.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]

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

# EXTRACTED TIMING
# The route stage wrote the SPEF after its database, because extraction
# drops the router's patches from the wires in memory.
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_route.spef
}
file delete $report_dir/eco_slack.rpt
report_corner_slack "routed, extracted" $report_dir/eco_slack.rpt
set setup_slack [sta::worst_slack_scene [sta::find_scene ss] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene ff] min]
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit"

# A routed database that meets every check goes on unchanged. Setup that
# misses by more than the ECO's reach is left to changes ahead of routing,
# since each round of repair and rerouting costs about 45 minutes here and
# far from closing gains little, but hold and slew are still repaired.
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0} {
    puts "eco: no setup, hold or slew violation, nothing to repair"
    write_db $build_dir/5_eco.odb
    return
}
set eco_setup_reach [expr {[env_or ECO_SETUP_REACH 50] * 1e-12}]
set repair_setup [expr {$setup_slack < 0 && $setup_slack >= -$eco_setup_reach}]
if {$setup_slack < -$eco_setup_reach} {
    puts [format "eco: setup %.1f ps lies beyond the ECO's reach of -%.0f ps, only hold and slew are repaired" \
        [expr {$setup_slack * 1e12}] [expr {$eco_setup_reach * 1e12}]]
}

# REPAIR
# Only new and resized cells may move: the rest are locked through
# legalization. Each cell's master and place and each net's pin count are
# kept, so that the nets that the repair touched can be found afterwards.
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_pins {}
foreach net [$block getNets] {
    dict set before_pins [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {$repair_setup} {
    repair_timing -setup -repair_tns [env_or SETUP_REPAIR_TNS 20] \
        -skip_last_gasp -verbose
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed, moved or went to a new cell are
# removed, so that the router routes them afresh.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]
            && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
set rewired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect

# ROUTE
# The router stops with DRT-1231 when it rips up a routed net whose pin has
# lost its access point beside the new cells (run 010, on the scan enable
# pin of a flop that the repair did not touch). Pin access is therefore run
# first, and every net with a pin left without a preferred access point is
# routed afresh. A pin that the router still names is handled the same way
# and the route repeated, at most three times.
proc remove_wires {nets} {
    set removed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    return $removed
}

set route_threads [env_or ROUTE_THREADS $threads]
set_thread_count $route_threads
pin_access
set unreachable {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
                && [llength [$iterm getPrefAccessPoints]] == 0} {
            dict set unreachable [$net getName] $net
        }
    }
}
puts "eco: [dict size $unreachable] nets with a pin without access point, [remove_wires [dict values $unreachable]] wires removed"

for {set attempt 1} {1} {incr attempt} {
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
    set nets {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] == 0 || $attempt >= 3} {
        error "eco: detailed route failed on attempt $attempt: $message"
    }
    puts "eco: attempt $attempt stopped at [llength $nets] pins without access point, [remove_wires $nets] wires removed"
}
set_thread_count $threads

write_db $build_dir/5_eco.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_eco.spef
}
report_corner_slack "after the ECO, extracted" $report_dir/eco_slack.rpt
puts [format "eco: stage %d s" [expr {[clock seconds] - $stage_start}]]
