# Setup is judged at the slow corner and hold at the fast one from here on
set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# CLOCK NETWORK QUERIES
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|ASYNC)} [$master getName]]
}

proc is_clock_cell {master} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]
}

# The unit gate above a clock net, or root for the free-running part
proc unit_of_net {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return root
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[regexp {^clocks\.(\w+)_gate\.gate$} [$inst getName] -> unit]} {
            return $unit
        }
        if {![is_clock_cell [$inst getMaster]]} {
            return none
        }
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return none
}

proc unit_gate_net {unit} {
    set gate [[ord::get_db_block] findInst clocks.${unit}_gate.gate]
    return [[$gate findITerm GCLK] getNet]
}

# Buffers below a net, not through clock gates, that drive register clock pins
proc leaf_drivers {net} {
    set found {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
            set sinks 1
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[leaf_drivers $output]
            }
        }
    }
    if {$sinks} {
        lappend found [[net_driver $net] getInst]
    }
    return $found
}

proc nearest_leaf_driver {net pin} {
    lassign [[$pin getBBox] xCenter] x
    set y [[$pin getBBox] yCenter]
    set best NULL
    foreach driver [leaf_drivers $net] {
        if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "cts: no leaf buffer below [$net getName]"
    }
    return $best
}

# Flops and gates that drive a unit gate's enable, through one level of logic
proc enable_cone {gate} {
    set found {}
    set driver [net_driver [[$gate findITerm ENA] getNet]]
    if {$driver eq "NULL"} {
        return $found
    }
    set inst [$driver getInst]
    lappend found $inst
    if {[is_register [$inst getMaster]]} {
        return $found
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [net_driver [$iterm getNet]]
        if {$source ne "NULL" && [is_register [[$source getInst] getMaster]]} {
            lappend found [$source getInst]
        }
    }
    return $found
}

# A buffer of the leaf's own cell beside the macro's clock pin, fed from the
# leaf's input net. The macro pins lie on the edge that faces away from the
# macro's centre, and the buffer goes just outside the 2 um halo.
proc hang_macro_clock {macro leaf} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin [$macro findITerm clk]
    set name "[string map {\\ "" [ _ ] _ . _} [$macro getName]]_clock"
    set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$pin getBBox]
    set outline [$macro getBBox]
    set offset [expr {round(3.0 * $dbu)}]
    if {[$box xCenter] < [$outline xCenter]} {
        set x [expr {[$outline xMin] - $offset - [[$leaf getMaster] getWidth]}]
    } else {
        set x [expr {[$outline xMax] + $offset}]
    }
    $buffer setLocation $x [$box yCenter]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s hangs on a %s beside %s, fed like %s" [$macro getName] \
        [[$leaf getMaster] getName] [$pin getBBox] [$leaf getName]]
}

# CLOCK ARRIVALS
# The rising edge at a pin, midway between early and late, in ps by corner
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict lappend times $clock $corner [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    set result {}
    dict for {clock corners} $times {
        dict for {corner values} $corners {
            dict set result $clock $corner [expr {([tcl::mathfunc::min {*}$values] \
                + [tcl::mathfunc::max {*}$values]) / 2.0}]
        }
    }
    return $result
}

# Every register clock pin, macros and clock gates aside:
# {pin {clock CLOCK net NET unit UNIT ss PS ff PS}}
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![is_register [$inst getMaster]]} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {[dict size $arrival] != 1} {
            continue
        }
        set clock [lindex [dict keys $arrival] 0]
        set net [[$inst findITerm CLK] getNet]
        set entry [dict create clock $clock net $net unit [unit_of_net $net]]
        dict for {corner time} [dict get $arrival $clock] {
            dict set entry $corner $time
        }
        dict set found $pin $entry
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival at each corner over entries of register_arrivals
proc mean_arrival {arrivals} {
    set result {}
    foreach corner {ss ff} {
        set values {}
        dict for {pin entry} $arrivals {
            lappend values [dict get $entry $corner]
        }
        dict set result $corner [mean $values]
    }
    return $result
}

proc select_arrivals {arrivals key value} {
    return [dict filter $arrivals script {pin entry} {expr {[dict get $entry $key] eq $value}}]
}

# Registers that launch to an output or capture from an input of each clock
proc port_registers {} {
    set found {}
    set inputs [get_ports -filter "direction == input" {m_axi_* vd_* pa_* ahb_*}]
    set outputs [get_ports -filter "direction == output" {m_axi_* vd_* pa_* ahb_* irq}]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set found [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return $found
}

# DELAY TRIMS
# Buffers tried for a trim, from the shortest delay to the longest
set trim_cells {BUFx16f BUFx12f BUFx8 BUFx6f BUFx4 BUFx3 BUFx2}

# Delay ahead of the given loads of a net, until the registers that follow
# arrive within tolerance of target at the slow corner. Each buffer is tried
# from the fastest cell to the slowest, and the closest one is kept.
proc add_clock_delay {net loads registers target tolerance} {
    global trim_cells
    set shortfall [expr {$target - [mean_of_pins $registers ss]}]
    set added 0
    while {$shortfall > $tolerance && $added < 4} {
        if {$loads eq ""} {
            set buffer [insert_buffer -buffer_cell [lindex $trim_cells 0]_ASAP7_75t_L -net $net \
                -buffer_name clock_trim -net_name clock_trim]
        } else {
            set buffer [insert_buffer -buffer_cell [lindex $trim_cells 0]_ASAP7_75t_L -load_pins $loads \
                -buffer_name clock_trim -net_name clock_trim]
        }
        set best_cell [lindex $trim_cells 0]
        set best_error inf
        foreach cell $trim_cells {
            replace_cell $buffer ${cell}_ASAP7_75t_L
            set error [expr {$target - [mean_of_pins $registers ss]}]
            if {abs($error) < $best_error} {
                set best_error [expr {abs($error)}]
                set best_cell $cell
                set shortfall $error
            }
            if {$error < $tolerance} {
                break
            }
        }
        replace_cell $buffer ${best_cell}_ASAP7_75t_L
        set db_buffer [sta::sta_to_db_inst $buffer]
        [[$db_buffer findITerm A] getNet] setSigType CLOCK
        [[$db_buffer findITerm Y] getNet] setSigType CLOCK
        incr added
        if {$loads eq ""} {
            set net [get_nets [[[$db_buffer findITerm A] getNet] getName]]
        } else {
            set net [get_nets [[[$db_buffer findITerm Y] getNet] getName]]
            set loads [get_pins [get_full_name $buffer]/A]
        }
    }
    return $added
}

proc mean_of_pins {pins corner} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        lappend values [dict get [lindex [dict values $arrival] 0] $corner]
    }
    return [mean $values]
}

# Each unit subtree whose registers come early gets delay ahead of its gate,
# up to the latest subtree's mean at the slow corner
proc balance_units {units tolerance} {
    set arrivals [select_arrivals [register_arrivals] clock gclk]
    set target -inf
    foreach unit $units {
        set means($unit) [mean_arrival [select_arrivals $arrivals unit $unit]]
        set target [expr {max($target, [dict get $means($unit) ss])}]
    }
    foreach unit $units {
        set registers [dict keys [select_arrivals $arrivals unit $unit]]
        set gate_pin [get_pins clocks.${unit}_gate.gate/CLK]
        set added [add_clock_delay {} $gate_pin $registers $target $tolerance]
        puts [format "cts: %s subtree at %.1f ps (ss), %d buffers ahead of its gate for %.1f ps" \
            $unit [dict get $means($unit) ss] $added $target]
    }
}

# Leaf nets that hold port registers and come early against their clock's
# mean get delay on the whole leaf
proc balance_port_leaves {clocks tolerance} {
    set ports [port_registers]
    set arrivals [register_arrivals]
    set trimmed 0
    set late 0
    foreach clock $clocks {
        set mine [select_arrivals $arrivals clock $clock]
        set target [dict get [mean_arrival $mine] ss]
        set leaves {}
        dict for {pin entry} $mine {
            if {[dict exists $ports [get_full_name [$pin instance]]]} {
                dict set leaves [dict get $entry net] 1
            }
        }
        foreach net [dict keys $leaves] {
            set registers [dict keys [select_arrivals $mine net $net]]
            set leaf_mean [mean_of_pins $registers ss]
            if {$leaf_mean > $target + 2 * $tolerance} {
                incr late
            }
            if {$target - $leaf_mean > $tolerance} {
                incr trimmed [add_clock_delay [get_nets [$net getName]] {} $registers $target $tolerance]
            }
        }
    }
    puts "cts: $trimmed trim buffers on port leaves, $late port leaves late by over [expr {2 * $tolerance}] ps"
}

# TREE REPORT
# Register arrivals by clock and unit, the port registers' spread around
# their clock's mean, and the worst slew at a register clock pin
proc report_tree {file} {
    set arrivals [register_arrivals]
    set ports [port_registers]
    set out [open $file w]
    foreach clock {gclk hclk} {
        set mine [select_arrivals $arrivals clock $clock]
        set means [mean_arrival $mine]
        foreach corner {ss ff} {
            set all {}
            set spread {}
            dict for {pin entry} $mine {
                set time [dict get $entry $corner]
                lappend all $time
                dict lappend by_unit [dict get $entry unit] $time
                if {[dict exists $ports [get_full_name [$pin instance]]]} {
                    lappend spread [expr {$time - [dict get $means $corner]}]
                }
            }
            puts $out [format "latency %s %s registers %d mean %.1f min %.1f max %.1f ps" $clock $corner \
                [llength $all] [dict get $means $corner] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
            dict for {unit times} $by_unit {
                puts $out [format "unit %s %s %-6s registers %5d mean %.1f min %.1f max %.1f ps" $clock $corner \
                    $unit [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            }
            unset by_unit
            if {[llength $spread] > 0} {
                puts $out [format "port registers %s %s count %d from mean %+.1f to %+.1f ps" $clock $corner \
                    [llength $spread] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
            }
        }
    }
    set worst 0.0
    dict for {pin entry} $arrivals {
        set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
        set worst [expr {max($worst, $slew)}]
    }
    puts $out [format "clock pin slew worst %.1f ps (ss)" $worst]
    close $out
    puts [exec cat $file]
}

# SLACK REPORT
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

# CELL CHOICE
# As in placement: repair takes LVT cells only.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# UNIT GATES AT THE ROOT
# The five unit gates stand in a column beside the gclk pin, two rows apart,
# with the flops and gates that drive their enables next to them.
set unit_names {fetch front sort back out}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_box [[lindex [[$block findBTerm gclk] getBPins] 0] getBBox]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gate_x [expr {[$core xMin] + round(1.0 * $dbu)}]
set index 0
foreach unit $unit_names {
    set gate [$block findInst clocks.${unit}_gate.gate]
    if {$gate eq "NULL"} {
        error "cts: no unit gate clocks.${unit}_gate.gate"
    }
    set y [expr {$root_y + ($index - 2) * 2 * $row_height}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    foreach driver [enable_cone $gate] {
        $driver setLocation [expr {$gate_x + round(3.0 * $dbu)}] $y
    }
    incr index
}
detailed_placement
foreach unit $unit_names {
    set gate [$block findInst clocks.${unit}_gate.gate]
    $gate setPlacementStatus FIRM
    lassign [$gate getLocation] x y
    puts [format "cts: %s gate at %.2f %.2f um" $unit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their unit's registers. Their clock pins are taken off before
# the tree is built and hung on their unit's register tree afterwards.
set macro_units {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set unit [unit_of_net [$pin getNet]]
    if {[lsearch -exact $unit_names $unit] < 0} {
        error "cts: macro [$inst getName] is clocked outside the unit gates ($unit)"
    }
    dict set macro_units [$inst getName] $unit
    $pin disconnect
}

# CLOCK TREE
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
set tree_time [expr {[clock seconds] - $stage_start}]

# MACRO CLOCK BRANCHES
dict for {name unit} $macro_units {
    set macro [$block findInst $name]
    hang_macro_clock $macro [nearest_leaf_driver [unit_gate_net $unit] [$macro findITerm clk]]
}
detailed_placement

# TREE BALANCE
# The tree builder balances the unit subtrees against each other only
# roughly, and the port registers must sit within 30 ps of their clock's
# mean arrival at every corner. Subtrees that come early get delay ahead of
# their unit gate, and port registers that still come early get delay on
# their leaf net.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_tree $report_dir/cts_tree_built.rpt
balance_units $unit_names 8.0
balance_port_leaves {gclk hclk} 10.0
detailed_placement
estimate_parasitics -placement
report_tree $report_dir/cts_tree.rpt

# TIMING AFTER THE TREE
# The SDC is read again so that the port delays follow the built tree.
# scan_en is left free during repair so that shift paths get their hold
# fixed in the same pass, and the sign-off modes hold it by case analysis.
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
file delete $report_dir/cts_slack.rpt
report_corner_slack "before repair" $report_dir/cts_slack.rpt

# Setup first, then hold with 10 ps of margin for the fast corner's shift
# after extraction
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_corner_slack "after repair" $report_dir/cts_slack.rpt
report_cts -out_file $report_dir/cts.rpt
report_clock_skew >> $report_dir/cts.rpt
report_tree $report_dir/cts_tree_final.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -scenes ss > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -scenes ff > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/cts_electrical.rpt
puts [format "cts: tree %d s, stage %d s" $tree_time [expr {[clock seconds] - $stage_start}]]

write_db $build_dir/4_cts.odb
