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

# Clock cells have plain names, so their pins are found by name
proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# CLOCK ARRIVALS
# The rising edge at a pin, midway between early and late, in ps by corner
proc clock_arrival {pin} {
    # Reading the property brings the arrivals up to date as far as the pin
    get_property $pin arrival_max_rise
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

# Registers that launch to an output or capture from an input, the ends of
# the scan chains included
proc port_registers {} {
    set found {}
    set inputs [get_ports -filter "direction == input" {m_axi_* vd_* pa_* ahb_* scan_in*}]
    set outputs [get_ports -filter "direction == output" {m_axi_* vd_* pa_* ahb_* irq scan_out*}]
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
# Buffers tried for a trim, from the shortest delay to the longest. A trim
# must not slow a clock edge beyond 50 ps at the slow corner.
set trim_cells {BUFx16f BUFx12f BUFx8 BUFx6f BUFx4 BUFx3 BUFx2}
set max_trim_slew 50.0

proc output_slew {buffer} {
    set pin [get_pins [get_full_name $buffer]/Y]
    get_property $pin arrival_max_rise
    return [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
}

# Delay ahead of the given clock pins, until the registers that follow
# arrive later by shift, within tolerance, at the slow corner. Each buffer is
# tried from the fastest cell to the slowest, and the closest one is kept.
# Further buffers go ahead of the last one. Buffers and their nets take
# different base names, since the numbers appended to each can meet, and a
# Verilog netlist cannot hold a cell and a net of one name (run 007).
proc add_clock_delay {loads registers shift tolerance} {
    global trim_cells max_trim_slew
    set target [expr {[mean_of_pins $registers ss] + $shift}]
    set shortfall $shift
    set added 0
    while {$shortfall > $tolerance && $added < 6} {
        set buffer [insert_buffer -buffer_cell [lindex $trim_cells 0]_ASAP7_75t_L -load_pins $loads \
            -buffer_name clock_trim -net_name clock_trim_net]
        set best_cell [lindex $trim_cells 0]
        set best_error inf
        foreach cell $trim_cells {
            replace_cell $buffer ${cell}_ASAP7_75t_L
            set error [expr {$target - [mean_of_pins $registers ss]}]
            # A weaker cell than this one would only slow the edge further
            if {[output_slew $buffer] > $max_trim_slew} {
                break
            }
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
        set loads [get_pins [get_full_name $buffer]/A]
    }
    return $added
}

proc mean_of_pins {pins corner} {
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        lappend values [dict get [lindex [dict values $arrival] 0] $corner]
    }
    return [mean $values]
}

proc every_nth {items step} {
    set picked {}
    for {set index 0} {$index < [llength $items]} {incr index $step} {
        lappend picked [lindex $items $index]
    }
    return $picked
}

# Buffers of fanout one that only the subtree below a pin uses: those above
# the pin up to the first branch, and the pin's own cell and those below it
# down to the first branch. They are the delay that the tree builder put
# ahead of the subtree to balance it. The repeaters that it put on long
# clock wires (named wire*) and the buffers that sharpen slow edges stay.
proc delay_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
        set inst [[net_driver $net] getInst]
        if {![is_delay_buffer $inst]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    set inst [$iterm getInst]
    while {[llength [set loads [clock_loads $inst]]] == 1} {
        if {[is_delay_buffer $inst]} {
            lappend chain $inst
        }
        set inst [lindex $loads 0]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            break
        }
    }
    return $chain
}

proc remove_clock_buffer {inst} {
    set name [$inst getName]
    remove_buffers [get_cells $name]
    return [expr {[[ord::get_db_block] findInst $name] eq "NULL"}]
}

proc is_delay_buffer {inst} {
    set name [$inst getName]
    return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![regexp {^(wire|clock_sharp)} $name]}]
}

# Cells that a clock cell drives
proc clock_loads {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set iterm [$inst findITerm $output]
    if {$iterm eq "NULL"} {
        return {}
    }
    set net [$iterm getNet]
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}

# Register instances below a clock cell
proc subtree_registers {inst} {
    set found {}
    foreach load [clock_loads $inst] {
        if {[is_register [$load getMaster]]} {
            lappend found [$load getName]
        } elseif {[is_clock_cell [$load getMaster]]} {
            lappend found {*}[subtree_registers $load]
        }
    }
    return $found
}

# Delay taken out of a subtree by removing buffers of its delay chain, one at
# a time, while the registers below stay later than wanted by more than the
# tolerance
proc remove_clock_delay {iterm registers shift tolerance} {
    set target [expr {[mean_of_pins $registers ss] + $shift}]
    set removed 0
    foreach buffer [delay_chain $iterm] {
        if {[mean_of_pins $registers ss] - $target < $tolerance || ![remove_clock_buffer $buffer]} {
            break
        }
        incr removed
    }
    return $removed
}

# A port leaf that comes later than late_tolerance after the clock's mean is
# moved earlier by removing single buffers on its path, nearest first, each
# only where the registers below that buffer come late on average as well
proc advance_late_leaves {late_tolerance} {
    set ports [port_registers]
    set arrivals [select_arrivals [register_arrivals] clock gclk]
    set target [dict get [mean_arrival $arrivals] ss]
    set by_name {}
    set leaves {}
    dict for {pin entry} $arrivals {
        set name [get_full_name [$pin instance]]
        dict set by_name [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $entry ss]
        if {[dict exists $ports $name]} {
            dict lappend leaves [dict get $entry net] $pin
        }
    }
    set removed 0
    dict for {net registers} $leaves {
        set cells [clock_path [lindex [$net getITerms] 0]]
        foreach cell $cells {
            if {[mean_of_pins $registers ss] <= $target + $late_tolerance} {
                break
            }
            if {![is_delay_buffer $cell] || [llength [clock_loads $cell]] != 1} {
                continue
            }
            set below {}
            foreach name [subtree_registers $cell] {
                if {[dict exists $by_name $name]} {
                    lappend below [dict get $by_name $name]
                }
            }
            if {[llength $below] > 0 && [mean $below] > $target} {
                incr removed [remove_clock_buffer $cell]
            }
        }
    }
    puts "cts: $removed buffers removed ahead of late port leaves"
}

# Subtrees of gclk, each below a pin that only it uses: the five unit gates,
# and the top of each branch that feeds free-running registers
proc clock_groups {arrivals} {
    global unit_names
    set block [ord::get_db_block]
    set gate_paths {}
    set tops {}
    set members {}
    foreach unit $unit_names {
        set gate [$block findInst clocks.${unit}_gate.gate]
        dict set tops $unit [$gate findITerm CLK]
        dict set members $unit {}
        foreach cell [clock_path [$gate findITerm CLK]] {
            dict set gate_paths [$cell getName] 1
        }
    }
    dict for {pin entry} $arrivals {
        set name [dict get $entry unit]
        if {$name eq "root"} {
            set top [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
            foreach cell [clock_path $top] {
                if {[dict exists $gate_paths [$cell getName]]} {
                    break
                }
                set top [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
            }
            set name "root [[$top getInst] getName]"
            dict set tops $name $top
        }
        dict lappend members $name $pin
    }
    set groups {}
    dict for {name top} $tops {
        dict set groups $name [list pin $top registers [dict get $members $name]]
    }
    return $groups
}

# Cells between a clock pin and the gclk port, nearest first
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return $cells
}

# Each gclk subtree is moved towards the clock's mean arrival at the slow
# corner, and one that holds port registers no further than puts its latest
# port leaf late_tolerance after that mean. Delay is added ahead of the
# subtree, or taken from the buffers that the tree builder put there.
proc balance_groups {late_tolerance tolerance} {
    set ports [port_registers]
    for {set round 1} {$round <= 2} {incr round} {
        set arrivals [select_arrivals [register_arrivals] clock gclk]
        set target [dict get [mean_arrival $arrivals] ss]
        dict for {name group} [clock_groups $arrivals] {
            set registers [dict get $group registers]
            set times {}
            set leaves {}
            foreach pin $registers {
                set entry [dict get $arrivals $pin]
                lappend times [dict get $entry ss]
                if {[dict exists $ports [get_full_name [$pin instance]]]} {
                    dict lappend leaves [dict get $entry net] [dict get $entry ss]
                }
            }
            set group_mean [mean $times]
            set shift [expr {$target - $group_mean}]
            set latest -inf
            dict for {net leaf_times} $leaves {
                set latest [expr {max($latest, [mean $leaf_times])}]
            }
            if {[dict size $leaves] > 0} {
                set shift [expr {min($shift, $target + $late_tolerance - $latest)}]
            }
            set sample [every_nth $registers 16]
            set pin [dict get $group pin]
            set change 0
            if {$shift > $tolerance} {
                set change [add_clock_delay [sta_pin $pin] $sample $shift $tolerance]
            } elseif {$shift < -$tolerance} {
                set change [expr {-[remove_clock_delay $pin $sample $shift $tolerance]}]
            }
            puts [format "cts: round %d %-28s %5d registers at %.1f ps, latest port leaf %.1f, mean %.1f: shift %+.1f ps, %+d buffers" \
                $round $name [llength $registers] $group_mean $latest $target $shift $change]
        }
    }
}

# Port registers that come early against their clock's mean get delay ahead
# of their clock pins, one leaf net at a time. Only the registers move, since
# a net of the upper tree can drive registers and buffers alike. A leaf
# that captures an input is brought only to input_lead before the mean: an
# input's minimum delay of 0 counts from the mean, so a capture clock later
# than the mean at FF must be paid for with hold buffers on the input, and
# in run 009 the R data inputs took up to ten, about 430 ps at SS.
proc balance_port_leaves {clocks tolerance input_lead} {
    set ports [port_registers]
    set capturing {}
    set inputs [get_ports -filter "direction == input" {m_axi_* vd_* pa_* ahb_* scan_in*}]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set capturing [get_full_name [$pin instance]] 1
    }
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
            set leaf_target $target
            foreach pin $registers {
                if {[dict exists $capturing [get_full_name [$pin instance]]]} {
                    set leaf_target [expr {$target - $input_lead}]
                    break
                }
            }
            if {$leaf_target - $leaf_mean > $tolerance} {
                set shift [expr {$leaf_target - $leaf_mean}]
                incr trimmed [add_clock_delay $registers $registers $shift $tolerance]
            }
        }
    }
    puts "cts: $trimmed trim buffers on port leaves, $late port leaves late by over [expr {2 * $tolerance}] ps"
}

# The tree builder puts each macro on the tree of its unit's clock gates,
# ahead of the unit's registers. Each macro is brought to lead its unit's
# registers by the given time, with delay added ahead of its clock pin or
# taken from the buffers of fanout one above it. An early macro clock gives
# the write data hold and the read data setup, and costs only the write
# data's short paths. In run 009 the worst hold paths after the tree ended
# at the write data pins of a reorder-buffer bank 18 ps later than its unit.
proc balance_macros {lead tolerance} {
    set arrivals [select_arrivals [register_arrivals] clock gclk]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set unit [unit_of_net [[$inst findITerm clk] getNet]]
        set target [expr {[dict get [mean_arrival [select_arrivals $arrivals unit $unit]] ss] - $lead}]
        set arrival [mean_of_pins $pin ss]
        set change 0
        if {$target - $arrival > $tolerance} {
            set change [add_clock_delay $pin $pin [expr {$target - $arrival}] $tolerance]
        } elseif {$arrival - $target > $tolerance} {
            set change [expr {-[remove_clock_delay [$inst findITerm clk] $pin [expr {$target - $arrival}] $tolerance]}]
        }
        puts [format "cts: %s on the %s tree at %.1f ps (ss) against %.1f, %+d buffers" \
            [$inst getName] $unit $arrival $target $change]
    }
}

# Register clock pins whose edge is slower than the limit at the slow
# corner get a buffer of their own, placed among them, on each such net.
# These are the long leaf nets of the free-running registers, which lie
# spread over the core beside the logic that they serve. At 60 ps at the
# slow corner a pin stays well inside the 60 ps limit at typical.
proc sharpen_clock_pins {limit} {
    set slow {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        get_property $pin arrival_max_rise
        if {[[lindex [$pin vertices] 0] slew rise max] * 1e12 > $limit} {
            dict lappend slow [get_full_name [$pin net]] $pin
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {net pins} $slow {
        set x 0
        set y 0
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
            -buffer_name clock_sharp -net_name clock_sharp_net]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        puts [format "cts: %d clock pins on %s get a buffer of their own" [llength $pins] $net]
    }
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
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            set unit [unit_of_net [[$inst findITerm clk] getNet]]
            set means [mean_arrival [select_arrivals $arrivals unit $unit]]
            set arrival [lindex [dict values [clock_arrival $pin]] 0]
            puts $out [format "macro %s %s ss %.1f (unit mean %.1f) ff %.1f (unit mean %.1f) ps" \
                [$inst getName] $unit [dict get $arrival ss] [dict get $means ss] \
                [dict get $arrival ff] [dict get $means ff]]
        }
    }
    set worst 0.0
    set worst_pin ""
    dict for {pin entry} $arrivals {
        set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $out [format "clock pin slew worst %.1f ps (ss) at %s" $worst $worst_pin]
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
# The tree and hold repair take LVT cells only.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# UNIT GATES BY THEIR UNITS
# Each unit gate is placed at the centre of the registers below it, so that
# its subtree starts among its loads and the long wires of the tree are
# shared above the gates. With the gates beside the gclk pin (run 008) the
# out subtree crossed the core from the west edge, every other subtree was
# padded to its depth, and the mean insertion came to 617.6 ps at SS.
set unit_names {fetch front sort back out}
foreach unit $unit_names {
    set gate [$block findInst clocks.${unit}_gate.gate]
    if {$gate eq "NULL"} {
        error "cts: no unit gate clocks.${unit}_gate.gate"
    }
    set registers [subtree_registers $gate]
    if {[llength $registers] == 0} {
        error "cts: the $unit gate clocks no register"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach name $registers {
        lassign [[$block findInst $name] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $gate setLocation [expr {round($sum_x / [llength $registers])}] [expr {round($sum_y / [llength $registers])}]
    $gate setPlacementStatus PLACED
}

# ENABLE FLOPS BY THE GATES
# Each unit gate's enable comes from a flop of its own, which is placed
# beside the gate and stays on a leaf of the tree. Its data input then has
# the whole cycle from the unit's logic, and the short path to the gate has
# the cycle less the insertion below the gate. In run 008 the enable flops
# sat by their logic across the core from the gates, and the out and back
# gates' enables missed by 94 ps after the tree. A trial of run 009 that
# clocked these flops from the gates' own clock nets gave the back gate's
# request, which follows a descriptor RAM read, 390 ps less than a cycle.
foreach unit $unit_names {
    set gate [$block findInst clocks.${unit}_gate.gate]
    set driver [net_driver [[$gate findITerm ENA] getNet]]
    set cells {}
    # The kit's scan flops have an inverted output only, so an inverter can
    # stand between the flop and the gate.
    if {$driver ne "NULL" && [regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
        lappend cells [$driver getInst]
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![is_register [[$driver getInst] getMaster]]} {
        error "cts: the $unit gate's enable does not come from a flop"
    }
    set flop [$driver getInst]
    lappend cells $flop
    lassign [$gate getLocation] x y
    set x [expr {$x + [[$gate getMaster] getWidth]}]
    foreach cell $cells {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
}
detailed_placement
foreach unit $unit_names {
    set gate [$block findInst clocks.${unit}_gate.gate]
    $gate setPlacementStatus FIRM
    lassign [$gate getLocation] x y
    puts [format "cts: %s gate at %.2f %.2f um" $unit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# CLOCK TREE
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
set tree_time [expr {[clock seconds] - $stage_start}]

detailed_placement

# TREE BALANCE
# The tree builder balances the unit subtrees against each other only
# roughly, and the port registers must sit within 30 ps of their clock's
# mean arrival at every corner. Each subtree is moved as a whole first, and
# slow clock edges are sharpened. Port registers that still come late then
# lose delay buffers on their path, and those that come early get delay
# ahead of their clock pins. The macros are brought 25 ps ahead of their
# unit's mean last.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_tree $report_dir/cts_tree_built.rpt
balance_groups 15.0 8.0
sharpen_clock_pins 60.0
advance_late_leaves 15.0
balance_port_leaves {gclk hclk} 10.0 15.0
balance_macros 25.0 8.0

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
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -scenes ss > $report_dir/cts_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -scenes ff > $report_dir/cts_hold_before.rpt
write_db $build_dir/4_1_cts_tree.odb

# Only the worst path is worked on here, since a full setup pass on the
# placement's wire estimate took 21 minutes for 6,333 endpoints and gained
# 90 ps. Endpoint repair waits for the global route's parasitics. Hold takes
# 10 ps of margin for the fast corner's shift after extraction.
# Setup repair may swap the cells of a missing path to SLVT, as at global
# route, while the tree and hold repair keep to LVT. Run 009 repaired its
# tree with LVT alone and held 3.8% SLVT after placement, against 32%.
set slvt_logic {}
foreach cell [get_lib_cells *_ASAP7_75t_SL] {
    if {![regexp {x1p|xp|^SDF|^ICG|^DFFHQx4} [$cell name]]} {
        lappend slvt_logic $cell
    }
}
unset_dont_use $slvt_logic
repair_timing -setup -repair_tns 0 -skip_last_gasp -verbose
set_dont_use $slvt_logic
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
