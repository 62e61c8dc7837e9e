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
source flow/port_reference.tcl
read_spef_and_sdc $build_dir/5_route.spef $func_sdc 1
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
    write_db $build_dir/5_eco_repaired.odb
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

# The route after the repair may have to route every net again, which
# moves slack by a few picoseconds, so setup and hold keep 10 ps of margin.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {$repair_setup} {
    repair_timing -setup -setup_margin 10 -repair_tns [env_or SETUP_REPAIR_TNS 20] \
        -skip_last_gasp -verbose
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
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

# The nets that the repair touched are routed in a session of their own
# (flow/eco_route.tcl), which holds no parasitics.
write_db $build_dir/5_eco_repaired.odb
puts [format "eco: repair %d s" [expr {[clock seconds] - $stage_start}]]
