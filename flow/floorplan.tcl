set stage_input $::env(SYNTH_NETLIST)
source flow/setup.tcl
source flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# SCAN FLOPS
# The flops are swapped before the core is sized, so the starting
# utilization counts the scan flops that will be placed.
scan_swap_flops

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# MACROS BY QUERY
# Each unit's macros are found by master and by the hierarchy name of the
# unit that holds them, and are sorted by name so banks keep their order.
set macro_units {
    reorder    fakeram7_64x256 {(^|\.)(vru_)?rob\.}             4
    list       fakeram7_64x256 {(^|\.)(vru_)?(uvl|list)\.}      2
    queue      fakeram7_128x64 {(^|\.)(vru_)?(srq|queue)\.}     3
    descriptor fakeram7_256x32 {(^|\.)(vru_)?slot\.}            1
}
set placed_macros {}
foreach {unit master pattern count} $macro_units {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master
            && [regexp $pattern [plain_name [$inst getName]]]} {
            lappend found [$inst getName]
        }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] != $count} {
        error "floorplan: $unit expects $count $master, found [llength $found]: $found"
    }
    set macros($unit) $found
    lappend placed_macros {*}$found
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros [$inst getName]] < 0} {
        error "floorplan: macro [$inst getName] belongs to no unit"
    }
}
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [macro_size [lindex $macros(reorder) 0]] ram_width ram_height
lassign [macro_size [lindex $macros(queue) 0]] queue_width queue_height
lassign [macro_size [lindex $macros(descriptor) 0]] descriptor_width descriptor_height

# GRIDS
# Rows are 0.27 um and the macros' M4 pins sit on a 0.048 um track pitch
# from their origin, so a macro edge flush with the core top needs that top
# on a multiple of both (2.16 um).
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set flush_rows 1
while {abs(fmod($flush_rows * $row_height / $m4_pitch + 0.5, 1.0) - 0.5) > 1e-6} {
    incr flush_rows
}
set edge_margin [expr {$flush_rows * $row_height}]   ;# room for the pins' via stacks
set macro_gap [expr {ceil(2.0 / $m4_pitch) * $m4_pitch}]
set halo 2.0
set channel 12.0                               ;# shared pin channel of a mirrored pair

# CORE SIZE
# The outline was frozen with the RTL: a 3:2 core of 684 rows (184.68 x
# 277.02 um) inside a die of 281.34 x 190.08 um, which held the synthesized
# cells, taps and macros at 48% when it was frozen. The starting utilization
# that results from each synthesis is reported, not used to size the core.
set core_rows 684
set aspect 1.5

proc build_floorplan {core_height} {
    global block dbu site site_width row_height flush_rows edge_margin aspect
    global macros ram_width ram_height queue_width queue_height
    global descriptor_width descriptor_height macro_gap halo channel
    global core_box rob_box list_box queue_box
    set core_width [expr {$core_height * $aspect}]
    # The bottom margin takes up to seven more rows, so that the core top
    # lands on the flush grid for the north macros.
    set rows [expr {round($core_height / $row_height)}]
    set bottom_rows [expr {$flush_rows + ($flush_rows - ($flush_rows + $rows) % $flush_rows) % $flush_rows}]
    set core_x0 $edge_margin
    set core_y0 [expr {$bottom_rows * $row_height}]
    set core_x1 [expr {$core_x0 + $core_width}]
    set core_y1 [expr {$core_y0 + $core_height}]
    set die_x1 [expr {$core_x1 + $edge_margin}]
    set die_y1 [expr {$core_y1 + $edge_margin}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
        -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
        -site [$site getName]
    set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
    source $::platform/openRoad/make_tracks.tcl

    # Reorder buffer: 2 x 2 against the north edge, left column MY and right
    # column R0 facing the shared channel. Its centre at 38% of the width
    # leaves about a quarter of the core west of it for the fetch logic and
    # the AHB registers.
    set cluster_width [expr {2 * $ram_width + $channel}]
    set rob_x0 [snap_down [expr {$core_x0 + 0.38 * $core_width - $cluster_width / 2}] $site_width]
    set top_y [expr {$core_y1 - $ram_height}]
    set low_y [expr {$top_y - $macro_gap - $ram_height}]
    set right_x [expr {$rob_x0 + $ram_width + $channel}]
    lassign $macros(reorder) bank0 bank1 bank2 bank3
    place_macro -macro_name $bank0 -location [list $rob_x0 $top_y] -orientation MY -exact
    place_macro -macro_name $bank1 -location [list $rob_x0 $low_y] -orientation MY -exact
    place_macro -macro_name $bank2 -location [list $right_x $top_y] -orientation R0 -exact
    place_macro -macro_name $bank3 -location [list $right_x $low_y] -orientation R0 -exact
    set rob_box [list $rob_x0 $low_y [expr {$rob_x0 + $cluster_width}] $core_y1]

    # Unique-vertex list: mirrored pair in the north-east corner
    set list_x1 [expr {$core_x1 - $ram_width}]
    set list_x0 [expr {$list_x1 - $channel - $ram_width}]
    lassign $macros(list) half0 half1
    place_macro -macro_name $half0 -location [list $list_x0 $top_y] -orientation MY -exact
    place_macro -macro_name $half1 -location [list $list_x1 $top_y] -orientation R0 -exact
    set list_box [list $list_x0 $top_y $core_x1 $core_y1]

    # Slot-reference queue: stacked on the east edge below the list, R0 so
    # that the left-edge pins face west to the return crossbar.
    set queue_x [expr {$core_x1 - $queue_width}]
    set queue_y $top_y
    foreach name $macros(queue) {
        set queue_y [expr {$queue_y - $macro_gap - $queue_height}]
        place_macro -macro_name $name -location [list $queue_x $queue_y] -orientation R0 -exact
    }
    set queue_box [list $queue_x $queue_y $core_x1 [expr {$top_y - $macro_gap}]]

    # Descriptor RAM: centre-east beside the slot stage, pins west. At 68% of
    # the width it clears the queue column by about 60 um, and its centre
    # sits just below mid-height, under the list.
    set descriptor_x [snap_down [expr {$core_x0 + 0.68 * $core_width}] $site_width]
    set descriptor_y [snap_down [expr {$core_y0 + 0.45 * $core_height - $descriptor_height / 2}] $::m4_pitch]
    place_macro -macro_name [lindex $macros(descriptor) 0] \
        -location [list $descriptor_x $descriptor_y] -orientation R0 -exact

    # Halos on every macro, rows cut under them, then taps
    set halo_dbu [expr {round($halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {[$inst getHalo] eq "NULL"} {
                odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
            }
        }
    }
    # A 25 um checkerboard puts a tap every 50 um along each row, so every
    # cell is within 25 um of one, under the kit's 30 um.
    tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_R \
        -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $halo -halo_width_y $halo
}

proc area_of {kind} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set is_tap [expr {[$master getType] eq "CORE_WELLTAP"}]
        if {($kind eq "tap") == $is_tap && ![$master isBlock]} {
            set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $total
}

build_floorplan [expr {$core_rows * $row_height}]
set tap_area [area_of tap]

lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
    [um [$die dx]] [um [$die dy]] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
puts [format "floorplan: taps %.1f um2, utilization %.2f%%" $tap_area $utilization]

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the shared pin channels, while
# buffers and hold cells can still be legalized there.
foreach box [list $rob_box $list_box] {
    lassign $box x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2}]
    set half [expr {$channel / 2 - $halo}]
    create_blockage -region [list [expr {$middle - $half}] $y0 [expr {$middle + $half}] $y1] -soft
}

# POWER GRID
source flow/pdn.tcl

# PINS
# Each interface takes the stretch of edge beside the macros or logic that
# it feeds. Regions are in die coordinates.
proc ports_matching {patterns} {
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {[llength $found] == 0} {
            error "floorplan: no port matches $pattern"
        }
        lappend ports {*}$found
    }
    return $ports
}
lassign $rob_box rob_x0 rob_y0 rob_x1 rob_y1
lassign $list_box list_x0 list_y0 list_x1 list_y1
lassign $queue_box queue_x0 queue_y0 queue_x1 queue_y1
# The AHB pins take the lower 40% of the west edge beside the registers in
# the south-west, and clocks, resets and test the stretch above them.
set die_height [um [$die dy]]
set west_split [expr {0.40 * $die_height}]
set_io_pin_constraint -pin_names [ports_matching {m_axi_*}] -region top:$rob_x0-$rob_x1
set_io_pin_constraint -pin_names [ports_matching {vd_*}] -region right:$list_y0-$list_y1
set_io_pin_constraint -pin_names [ports_matching {pa_*}] -region right:$queue_y0-$queue_y1
set_io_pin_constraint -pin_names [ports_matching {ahb_* irq}] -region left:$core_y0-$west_split
set_io_pin_constraint \
    -pin_names [ports_matching {gclk hclk grst_n hrst_n test_mode scan_en scan_in* scan_out*}] \
    -region left:$west_split-[expr {0.85 * $die_height}]

# Pins go where a rough placement puts their logic, and the cells are then
# unplaced again for the placement stage. The density is the placement
# stage's own rule.
set free_area [expr {$core_area - $macro_area}]
set placement_density [expr {min(0.70, ($cell_area + $tap_area) / $free_area + 0.20)}]
global_placement -skip_io -density $placement_density
place_pins -hor_layers {M4 M6} -ver_layers M5
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

# CHECKS AND REPORTS
# The supply enters through bumps on M9, not block pins, so the grid is
# checked for connection without terminals.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
set report [open $report_dir/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" [um [$die dx]] [um [$die dy]]]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report [format "placement_density %.3f" $placement_density]
foreach {unit master pattern count} $macro_units {
    foreach name $macros($unit) {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        puts $report [format "macro %s %s %s %.3f %.3f %.3f %.3f" $unit [plain_name $name] \
            [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
close $report

write_db $build_dir/2_floorplan.odb
