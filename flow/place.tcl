set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
set block [ord::get_db_block]
read_sdc $func_sdc

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CELL CHOICE
# Repair takes LVT cells only: SLVT is left to synthesis and later timing
# repair, which must hold it under 32% of the cells, and RVT is not in the
# mix. The rest are the platform's exclusions.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# GLOBAL PLACEMENT
# Cells are padded by two sites a side, and the target density sits 8 points
# above their padded share of the free area, so the cells spread over the
# whole core. With a target 20 points above the unpadded share, run 007's
# cells filled about two thirds of the free core, and most of run 006's
# detailed-route violations were M2 end-of-line spacing between the pins
# of neighbouring cells.
set global_padding 2
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set padded_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
    } else {
        set padded_area [expr {$padded_area + ($width + 2 * $global_padding * $site_width) * $height}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placement_density [expr {min(0.70, $padded_area / ($core_area - $macro_area) + 0.08)}]
puts [format "place: padded cells %.1f um2, target density %.3f" $padded_area $placement_density]
global_placement -timing_driven -routability_driven -density $placement_density \
    -pad_left $global_padding -pad_right $global_padding

# SCAN CHAINS
scan_stitch_chains $report_dir/scan_chains.txt

# ELECTRICAL REPAIR
# Repair passes over nets that case analysis holds constant, and the func
# mode holds scan_en and test_mode at 0, so the scan enable would drive every
# flop from its port alone. The case is lifted for buffering and repair, and
# set again as the func mode has it before timing.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 $test_ports
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers, ties and scan cells added in this stage get their supplies
global_connect

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/place_electrical.rpt

# The Tcl API gives seconds
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# Failing endpoints by unit, from the endpoints' hierarchy names, with the
# start of each unit's worst path
proc unit_of {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[$pin is_top_level_port]} {
        return "port:[regsub {\[[0-9]+\]$} $name {}]"
    }
    set parts [lrange [split [string map {\\ ""} [get_full_name [$pin instance]]] .] 0 end-1]
    if {[llength $parts] == 0} {
        return "top"
    }
    return [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 1] .] ""]
}

# A path's pins run from its endpoint back to the clock source, so the
# launching register or input is the last one that is not clock network.
proc path_start {path} {
    foreach pin [lreverse [$path pins]] {
        if {[$pin is_top_level_port]} {
            if {[lsearch -exact {gclk hclk} [get_full_name $pin]] < 0} {
                return $pin
            }
        } elseif {[regexp {^(SDF|DFF|ASYNC|fakeram)} [get_property [$pin instance] ref_name]]} {
            return $pin
        }
    }
    return [lindex [$path pins] end]
}

set worst_of {}
set count_of {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set unit [unit_of [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    dict incr count_of $unit
    if {![dict exists $worst_of $unit] || $slack < [lindex [dict get $worst_of $unit] 0]} {
        dict set worst_of $unit [list $slack [unit_of [path_start [$path_end path]]] [$path_end pin]]
    }
}
file delete -force $report_dir/place_units.rpt
dict for {unit entry} $worst_of {
    report_checks -path_delay max -to [lindex $entry 2] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report_dir/place_units.rpt
}

# UTILIZATION AND VT
set cells 0
set placed_area 0.0
set tap_area 0.0
set vt_count [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]

set report [open $report_dir/place.rpt w]
puts $report [format "setup_wns_ps %.1f" [expr {min(0.0, $worst)}]]
puts $report [format "setup_worst_slack_ps %.1f" $worst]
puts $report [format "setup_tns_ps %.1f" $total]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" [expr {$placed_area - $tap_area}]]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
dict for {vt count} $vt_count {
    puts $report [format "vt_%s_cells %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report "# failing setup endpoints by unit: worst slack (ps), endpoints, start of the worst path"
foreach unit [lsort [dict keys $worst_of]] {
    lassign [dict get $worst_of $unit] unit_worst start
    puts $report [format "unit %-24s %8.1f %6d  from %s" $unit $unit_worst [dict get $count_of $unit] $start]
}
close $report
puts [format "place: worst setup slack %.1f ps, TNS %.1f ps, utilization %.2f%%" $worst $total $utilization]

write_db $build_dir/3_place.odb

# LAYOUT PICTURE
# Supply and signal wiring is hidden so that the cells and macros show.
if {[catch {save_image -resolution 0.25 -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} $report_dir/place.png} message]} {
    puts "place: save_image failed ($message)"
}
