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
# must not slow a clock edge beyond 40 ps at its output at the slow corner,
# since the first trim drives a whole leaf net, 30 registers of it in the
# trials on run 012, whose pins took 65 ps behind a BUFx8 at 50 ps.
set trim_cells {BUFx16f BUFx8 BUFx6f BUFx4 BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set max_trim_slew 40.0
# A trim ahead of a leaf buffer drives that buffer alone, whose own output
# edge stays sharp, so it may be slower
set max_trim_input_slew 90.0
# The furthest that a register clock pin may lie from its net's driver, in
# um, and the slowest edge that the placement estimate may give a register
# clock pin at the slow corner, in ps (see WIDE AND SLOW LEAF NETS)
set far_limit 24.0
set leaf_slew_limit 52.0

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
    global trim_cells max_trim_slew max_trim_input_slew
    set target [expr {[mean_of_pins $registers ss] + $shift}]
    set slew_limit $max_trim_slew
    if {[llength $loads] == 1 && ![is_register [[sta::sta_to_db_inst [[lindex $loads 0] instance]] getMaster]]} {
        set slew_limit $max_trim_input_slew
    }
    set shortfall $shift
    set added 0
    while {$shortfall > $tolerance && $added < 6} {
        # The trim stands among its loads, so that the leaf's long wire, if
        # any, lies ahead of it on a net of one pin. Run 014's resizer put
        # one 55 um from the six registers that it drove, which sign-off
        # read at 64.5 ps of slew at TT.
        set places {}
        foreach pin $loads {
            lappend places [iterm_place [sta::sta_to_db_pin $pin]]
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set location [lmap value [centre_of $places] {expr {double($value) / $dbu}}]
        set buffer [insert_buffer -buffer_cell [lindex $trim_cells 0]_ASAP7_75t_L -load_pins $loads \
            -location $location -buffer_name clock_trim -net_name clock_trim_net]
        set best_cell [lindex $trim_cells 0]
        set best_error inf
        foreach cell $trim_cells {
            replace_cell $buffer ${cell}_ASAP7_75t_L
            set error [expr {$target - [mean_of_pins $registers ss]}]
            # A weaker cell than this one would only slow the edge further
            if {[output_slew $buffer] > $slew_limit} {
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
        set slew_limit $max_trim_input_slew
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
    return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![regexp {^(wire|clock_sharp|clock_split|clock_pin_clone|always_on_branch)} $name]}]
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
proc balance_port_leaves {clocks trigger tolerance input_lead} {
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
            if {$leaf_target - $leaf_mean > $trigger} {
                set shift [expr {$leaf_target - $leaf_mean}]
                incr trimmed [add_clock_delay [trim_point $registers] $registers $shift $tolerance]
            }
        }
    }
    puts "cts: $trimmed trim buffers on port leaves, $late port leaves late by over [expr {2 * $tolerance}] ps"
}

# Where a port leaf's trim goes. A leaf buffer that drives only the leaf's
# registers takes the trim ahead of its input, on a net of one pin, where
# one slow cell gives the delay that a chain of fast ones gave at the
# registers: run 014's 149 delay cells were mostly BUFx16f in chains of up
# to six, since a weaker cell driving 30 registers broke the 40 ps edge
# limit. Elsewhere the trim drives the registers.
proc trim_point {registers} {
    set net [[sta::sta_to_db_pin [lindex $registers 0]] getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == [llength $registers] + 1} {
        return [get_pins [[$driver getInst] getName]/A]
    }
    return $registers
}

# A slow leaf net first gets a BUFx24 as its driver, which adds no stage.
# Only a net still slow then gets a second buffer for its slow pins, since
# that buffer makes those pins later than the rest of the leaf (in the
# trial, seven R capture registers 53 ps after the clock's mean).
proc slow_clock_nets {limit} {
    set slow {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        get_property $pin arrival_max_rise
        if {[[lindex [$pin vertices] 0] slew rise max] * 1e12 > $limit} {
            dict lappend slow [get_full_name [$pin net]] $pin
        }
    }
    return $slow
}

proc strengthen_clock_drivers {limit} {
    set upsized 0
    dict for {net pins} [slow_clock_nets $limit] {
        set driver [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[string match clock_trim* [$inst getName]]} {
            continue
        }
        # A small leaf gate drives its registers itself (ICGx2 for up to
        # four), and a split's BUFx24 clone loads it further: the tree
        # trial of this stage left one ICGx2 net slow through four rounds.
        if {[regexp {^ICGx[123]_} [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
            incr upsized
            continue
        }
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
            $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
            incr upsized
        }
    }
    puts "cts: $upsized drivers of slow leaf nets take a BUFx24 or an ICGx4"
}

# WIDE AND SLOW LEAF NETS
# A leaf net is split where its edge at a register clock pin is slower than
# the limit at the slow corner, or where a pin lies further than far_limit
# from the net's driver. The placement estimate gives every pin of a net the
# driver's slew, since it carries no wire slew to the pins: in run 014 the
# tree stage read 14.1 ps at SS on a BUFx24 net of 15 pins up to 61 um from
# it, which sign-off's extraction read at 100.2 ps at TT against its 60 ps
# limit. In that run every register clock net whose pins lay within 30 um
# of its driver stayed under 58 ps at TT, and the nets beyond 30 um reached
# 68, 64 and 100 ps, so the distance is judged here beside the slew. Run 018
# still reached 66 ps at SS (63.6 at TT) on a net of 28 pins up to 27 um
# away, estimated at 53 ps, so both limits keep a margin for the wire.
proc clock_sink_nets {} {
    set nets {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The loads of a net, each as {x y iterm}, and the furthest Manhattan
# distance of one from the driver, in um
proc net_spread {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [net_driver $net]
    lassign [iterm_place $driver] driver_x driver_y
    set places {}
    set far 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [iterm_place $iterm] x y
        lappend places [list $x $y $iterm]
        set far [expr {max($far, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
    }
    return [list $places $far]
}

proc wide_or_slow_clock_nets {limit far_limit} {
    set found {}
    dict for {name pins} [slow_clock_nets $limit] {
        dict set found $name slow
    }
    dict for {name net} [clock_sink_nets] {
        if {[net_driver $net] eq "NULL" || [dict exists $found $name]} {
            continue
        }
        lassign [net_spread $net] places far
        if {[llength $places] > 1 && $far > $far_limit} {
            dict set found $name wide
        }
    }
    return $found
}

# The bounding box centre of some places, and the furthest Manhattan
# distance from it to a corner, in database units
proc box_of {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0 + $y1 - $y0) / 2}]]
}

# Splits the loads into two runs along the net's wider spread, at the cut
# that leaves the smaller of the two runs' reaches from their own centres
# as small as it can be, so that a net whose pins lie in two clusters on
# either side of its driver is cut between them. Run 014's split took the
# half furthest from the driver by distance alone, which took pins on both
# sides and put its BUFx24 between them, 57 um from each.
proc best_cut {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $places]
    set best_cost inf
    set best_index 1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set first [lindex [box_of [lrange $sorted 0 [expr {$index - 1}]]] 2]
        set second [lindex [box_of [lrange $sorted $index end]] 2]
        # the larger reach first, the sum to break ties
        set cost [expr {max($first, $second) * 4.0 + $first + $second}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_index $index
        }
    }
    return [list [lrange $sorted 0 [expr {$best_index - 1}]] [lrange $sorted $best_index end]]
}

proc half_cut {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $places]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc centre_of {places} {
    set x 0
    set y 0
    foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# A cell is placed with its output pin near the given point
proc place_driver {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# A slow leaf net's driver first becomes a BUFx24 (not a trim, whose cell
# sets its delay). A single slow pin, a macro's at the end of a tap's long
# wire, then gets a BUFx24 beside it. A net that is wide only because its
# buffer stands off to one side gets the buffer moved to the centre of its
# pins. Otherwise the run of pins further from the driver moves to a clone
# at the centre of that run, driven from the driver's own input so that it
# gains no stage, and a buffer driving the rest moves to their centre. The
# clone is a BUFx24, or the trim's own cell on a trim's net; a gate's clone
# hangs on the gate's output. A buffer below the slow pins instead left
# seven R capture registers 53 ps after the mean in the release build's
# tree. Nets are checked again after each round, since a run can still be
# wide.
proc sharpen_clock_pins {limit far_limit {label tree}} {
    strengthen_clock_drivers $limit
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    global sharpen_count
    if {![info exists sharpen_count]} {
        set sharpen_count 0
    }
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set nets [wide_or_slow_clock_nets $limit $far_limit]
        if {[dict size $nets] == 0} {
            break
        }
        set singles 0
        set splits 0
        set moves 0
        dict for {name reason} $nets {
            set leaf_net [$block findNet $name]
            set driver [[net_driver $leaf_net] getInst]
            set master [$driver getMaster]
            set is_gate [string match ICG* [$master getName]]
            lassign [net_spread $leaf_net] places far
            lassign [box_of $places] box_x box_y reach
            if {$reason eq "wide" && !$is_gate && $reach <= 0.9 * $far_limit * $dbu} {
                place_driver $driver $box_x $box_y
                incr moves
                continue
            }
            incr sharpen_count
            set count $sharpen_count
            if {[llength $places] < 2} {
                set iterm [lindex $places 0 2]
                set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clock_sharp_$count]
                set buffer_net [odb::dbNet_create $block clock_sharp_net_$count]
                $buffer_net setSigType CLOCK
                $iterm disconnect
                [$buffer findITerm A] connect $leaf_net
                [$buffer findITerm Y] connect $buffer_net
                $iterm connect $buffer_net
                place_driver $buffer [lindex $places 0 0] [lindex $places 0 1]
                incr singles
                continue
            }
            # A slow net within reach is cut in two halves of equal count
            # along its wider spread, and a wide one at its best cut.
            if {$reason eq "slow" && $reach <= $far_limit * $dbu} {
                lassign [half_cut $places] first second
            } else {
                lassign [best_cut $places] first second
            }
            lassign [iterm_place [net_driver $leaf_net]] driver_x driver_y
            lassign [centre_of $first] x1 y1
            lassign [centre_of $second] x2 y2
            if {abs($x1 - $driver_x) + abs($y1 - $driver_y) > abs($x2 - $driver_x) + abs($y2 - $driver_y)} {
                set moved $first
                set kept $second
            } else {
                set moved $second
                set kept $first
            }
            set input_net [expr {$is_gate ? $leaf_net : [[$driver findITerm A] getNet]}]
            set clone_master [expr {[string match clock_trim* [$driver getName]] ? $master : [$db findMaster BUFx24_ASAP7_75t_L]}]
            set clone [odb::dbInst_create $block $clone_master clock_split_$count]
            set clone_net [odb::dbNet_create $block clock_split_net_$count]
            $clone_net setSigType CLOCK
            foreach place $moved {
                set iterm [lindex $place 2]
                $iterm disconnect
                $iterm connect $clone_net
            }
            [$clone findITerm A] connect $input_net
            [$clone findITerm Y] connect $clone_net
            lassign [box_of $moved] x y
            place_driver $clone $x $y
            if {!$is_gate} {
                lassign [box_of $kept] x y
                place_driver $driver $x $y
            }
            incr splits
            puts [format "cts: %s net %s, %d pins up to %.1f um from its driver: %d move to a %s beside them" \
                $reason $name [llength $places] $far [llength $moved] [$clone_master getName]]
        }
        puts "cts: $label round $round, $splits leaf nets split, $moves buffers moved to the centre of their pins, $singles single clock pins get a BUFx24 beside them"
    }
    detailed_placement
    estimate_parasitics -placement
    set left [wide_or_slow_clock_nets $limit $far_limit]
    puts "cts: $label, [dict size $left] clock nets still wide or slow after legalization: [dict keys $left]"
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

# LEAF GATES BY THEIR LOADS
# A leaf gate of 16 registers or fewer drives them itself, on a cell sized
# for its load, and its net loses the buffers that the tree builder gives
# it below. The builder gave each such net a root and a leaf buffer (368
# buffers over 184 nets of at most eight registers in run 012), two levels
# of delay and power for a few flops that sit together.
set db [ord::get_db]
set small_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^clocks\.\w+_gate\.gate$} [$inst getName]]} {
        continue
    }
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads > 16} {
        continue
    }
    $inst swapMaster [$db findMaster [expr {$loads > 4 ? "ICGx4_ASAP7_75t_R" : "ICGx2_ASAP7_75t_R"}]]
    lappend small_gates $inst
}

# CLOCK TREE
# Each gated net is built on its own, without the builder's latency
# balancing, which padded the shallow subtrees with 261 BUFx12f delay
# buffers in run 012. The subtrees are balanced below by where they hang.
# Leaf clusters of up to 24 registers within 35 um on BUFx16f. The router
# takes leaf nets as signals, on M2 and M3, and run 018's clusters of up to
# 30 within 45 um reached 66 ps at SS on their furthest pins, 13 to 32 ps
# over the placement estimate, whose pins all get the driver's slew.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 35 \
    -sink_clustering_buffer BUFx16f_ASAP7_75t_L \
    -no_insertion_delay \
    -dont_use_dummy_load \
    -repair_clock_nets
set tree_time [expr {[clock seconds] - $stage_start}]

set small_buffers {}
foreach gate $small_gates {
    foreach load [clock_loads $gate] {
        if {[regexp {^BUF} [[$load getMaster] getName]]} {
            lappend small_buffers [$load getName]
            foreach inner [clock_loads $load] {
                if {[regexp {^BUF} [[$inner getMaster] getName]]} {
                    lappend small_buffers [$inner getName]
                }
            }
        }
    }
}
# Each buffer's loads move to its input net, since remove_buffers strips
# every buffer of the design when one name fails to match.
foreach name $small_buffers {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "cts: [llength $small_gates] leaf gates of 16 registers or fewer drive their registers directly, [llength $small_buffers] buffers removed"
detailed_placement

# UNIT DRIVERS
# Each unit gate drives one BUFx24, placed at the centre of the gate's
# loads, ahead of the unit's tree.
foreach unit $unit_names {
    set net [[[$block findInst clocks.${unit}_gate.gate] findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
        -buffer_name ${unit}_unit_clock -net_name ${unit}_unit_clock_net]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
}
detailed_placement

# LEAF GATES BY DEPTH
# The builder hangs every leaf gate at a leaf of its unit's tree, so the
# registers of a gate with a deep subtree of its own arrive latest. Each
# leaf gate of more than 16 registers is hung higher on its unit's tree, as
# far as its subtree is deep, and each macro higher still, so that the
# subtrees are balanced by where they start and not by delay.
proc enable_slack {gate} {
    set ends [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max -scenes ss]
    if {[llength $ends] == 0} {
        return inf
    }
    return [get_property [lindex $ends 0] slack]
}

proc clock_buffers_without_loads {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}

set hang_margin 40.0
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
# The target is the mean arrival of the registers that hang on the unit
# trees themselves, which is the leaf level of those trees.
set values {}
foreach unit $unit_names {
    set gate [$block findInst clocks.${unit}_gate.gate]
    foreach name [subtree_registers $gate] {
        set clock_net [[[$block findInst $name] findITerm CLK] getNet]
        set head [[net_driver $clock_net] getInst]
        while {[regexp {^BUF} [[$head getMaster] getName]]} {
            set head [[net_driver [[$head findITerm A] getNet]] getInst]
        }
        if {$head eq $gate} {
            lappend values [dict get [lindex [dict values [clock_arrival [get_pins $name/CLK]]] 0] ss]
        }
    }
}
set target [mean $values]
puts [format "cts: %d registers on the unit trees themselves, mean arrival %.1f ps at SS" [llength $values] $target]
# Each clock pin below is given the net of its unit's tree whose arrival
# brings its sample registers nearest the target, from its own leaf net up
# to the unit driver's net. A pin hung above its leaf is driven by a tap
# buffer of its own, placed at the driver of the net it hangs on, so that
# the upper nets keep the load that the builder sized them for. The arrival
# after a move is taken as that of the new net's driver input plus the tap,
# which the timing of the tree as built gives for every candidate at once.
set tap_delay 25.0
proc pin_arrival {pin} {
    return [dict get [lindex [dict values [clock_arrival $pin]] 0] ss]
}

proc climb_nets {clock_pin sample target} {
    global tap_delay
    set now [mean_of_pins $sample ss]
    set here [pin_arrival [sta_pin $clock_pin]]
    set nets [list [$clock_pin getNet]]
    set best 0
    set best_error [expr {abs($now - $target)}]
    foreach cell [clock_path $clock_pin] {
        if {![regexp {^BUF} [[$cell getMaster] getName]] || [regexp {_unit_clock} [$cell getName]]} {
            break
        }
        set input [$cell findITerm A]
        lappend nets [$input getNet]
        set predicted [expr {$now - $here + [pin_arrival [sta_pin $input]] + $tap_delay}]
        if {abs($predicted - $target) < $best_error} {
            set best [expr {[llength $nets] - 1}]
            set best_error [expr {abs($predicted - $target)}]
        }
    }
    return [list $nets $best]
}

proc hang_on {clock_pin net} {
    set current [$clock_pin getNet]
    set driver [net_driver $current]
    if {$driver ne "NULL" && [regexp {^clock_tap} [[$driver getInst] getName]]} {
        set tap [$driver getInst]
        set current [[$tap findITerm A] getNet]
        if {$current eq $net} {
            return
        }
        set tap_net [$clock_pin getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
    }
    if {$current eq $net} {
        return
    }
    $clock_pin disconnect
    $clock_pin connect $net
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] == 0} {
        return
    }
    # The tap is made in the database, since the resizer's insert_buffer
    # stops on the estimated parasitics here (EST-0104).
    global tap_count
    incr tap_count
    set block [ord::get_db_block]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_tap_$tap_count]
    set tap_net [odb::dbNet_create $block clock_tap_net_$tap_count]
    $tap_net setSigType CLOCK
    $clock_pin disconnect
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $clock_pin connect $tap_net
    lassign [[[net_driver $net] getInst] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
}
set tap_count 0

# A gate whose registers include port registers is hung to come
# port_offset later than the leaf level, where the clock's mean ends after
# the balance steps (442 to 470 ps against a leaf level of 425 ps in the
# trials on run 012's placement).
set port_offset 35.0
set ports [port_registers]
set climbs {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^clocks\.} [$inst getName]]} {
        continue
    }
    set unit [unit_of_net [[$inst findITerm CLK] getNet]]
    set registers [subtree_registers $inst]
    if {[lsearch -exact $unit_names $unit] < 0 || [llength $registers] <= 16} {
        continue
    }
    set sample {}
    foreach name [every_nth $registers 8] {
        lappend sample [get_pins $name/CLK]
    }
    set goal $target
    foreach name $registers {
        if {[dict exists $ports [string map {\\ ""} $name]] || [dict exists $ports $name]} {
            set goal [expr {$target + $port_offset}]
            break
        }
    }
    lassign [climb_nets [$inst findITerm CLK] $sample $goal] nets level
    dict set climbs [$inst getName] [list $inst $nets $level $sample]
}

# MACROS AHEAD OF THEIR UNITS
# Each macro is hung where it leads the target by macro_lead. The fakeram
# inputs need about 50 ps of hold at every corner, and an early macro clock
# gives it to them without hold buffers, while the read data gains the
# same time. It costs the setup of the macro's inputs, which start from
# registers beside the macro.
set macro_lead 70.0
set macro_climbs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    lassign [climb_nets [$inst findITerm clk] [list $pin] [expr {$target - $macro_lead}]] nets level
    dict set macro_climbs [$inst getName] [list $inst $nets $level]
}

# Gates of 200 registers or more take an ICGx4 wherever they hang.
dict for {name climb} $climbs {
    lassign $climb inst nets level
    hang_on [$inst findITerm CLK] [lindex $nets $level]
    if {[llength [subtree_registers $inst]] >= 200} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
    }
}
dict for {name climb} $macro_climbs {
    lassign $climb inst nets level
    hang_on [$inst findITerm clk] [lindex $nets $level]
}

# A gate whose enable keeps less than hang_margin of setup slack steps back
# one net towards its leaf, since the enable loses what the gate gains.
for {set round 1} {$round <= 4} {incr round} {
    set stepped 0
    dict for {name climb} $climbs {
        lassign $climb inst nets level sample
        if {$level == 0 || [enable_slack $inst] >= $hang_margin} {
            continue
        }
        incr level -1
        hang_on [$inst findITerm CLK] [lindex $nets $level]
        dict set climbs $name [list $inst $nets $level $sample]
        incr stepped
    }
    puts "cts: round $round, $stepped leaf gates step back for their enables"
    if {$stepped == 0} {
        break
    }
}
dict for {name climb} $climbs {
    lassign $climb inst nets level sample
    puts [format "cts: %s, %d registers, %d nets up, at %.1f ps against %.1f" $name [llength [subtree_registers $inst]] \
        $level [mean_of_pins $sample ss] $target]
}
dict for {name climb} $macro_climbs {
    lassign $climb inst nets level
    puts [format "cts: %s %d nets up, at %.1f ps against %.1f" $name $level \
        [pin_arrival [get_pins [$inst getName]/clk]] [expr {$target - $macro_lead}]]
}
puts "cts: [clock_buffers_without_loads] clock buffers left without loads removed"
detailed_placement

# ALWAYS-ON REGISTERS
# The free-running gclk registers hang on the trunk among the unit gates,
# about 250 ps ahead of the gated registers. They are gathered under one
# buffer beside the trunk's root, so that one delay chain ahead of it can
# bring them all to the clock's mean. Each leaf net of the trunk keeps a
# buffer of its own for its always-on registers.
set root_net [[[$block findBTerm gclk] getNet] getName]
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![is_register [$inst getMaster]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[unit_of_net $net] ne "root" || [llength [clock_arrival $pin]] == 0} {
        continue
    }
    # A register behind a leaf gate that hangs on the trunk is gated, and
    # must keep its gate. Run 014 moved the gclk side of the command queue
    # off such a gate, and its final netlist failed the RTL proof.
    set gated 0
    foreach cell [clock_path [$inst findITerm CLK]] {
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated} {
        continue
    }
    if {[dict keys [clock_arrival $pin]] ne "gclk"} {
        continue
    }
    dict lappend groups [$net getName] $pin
}
set trunk_root [[lindex [clock_path [[$block findInst clocks.fetch_gate.gate] findITerm CLK]] end] getName]
set always_on_net [odb::dbNet_create $block always_on_clock_net]
$always_on_net setSigType CLOCK
set always_on [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] always_on_clock]
[$always_on findITerm A] connect [[[$block findInst $trunk_root] findITerm Y] getNet]
[$always_on findITerm Y] connect $always_on_net
lassign [[$block findInst $trunk_root] getLocation] x y
$always_on setLocation $x $y
$always_on setPlacementStatus PLACED
set count 0
set index 0
set group_buffers {}
dict for {net pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
        incr sum_x $px
        incr sum_y $py
    }
    incr index
    set group_net [odb::dbNet_create $block always_on_group_net_$index]
    $group_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] always_on_group_$index]
    [$buffer findITerm A] connect $always_on_net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $group_net
        incr count
    }
    lappend group_buffers $buffer
}
puts "cts: $count always-on gclk registers in $index groups below always_on_clock, beside $trunk_root"

# ALWAYS-ON BRANCHES
# Each group buffer gets a driver of its own beside always_on_clock, so that
# always_on_clock drives short wires only. In run 019's first tree it drove
# every group's wire, 105 fF, and the furthest group buffer took 126 ps,
# which left reuse.last_accepted 79.5 ps after the clock's mean.
set branch 0
foreach buffer $group_buffers {
    incr branch
    set branch_net [odb::dbNet_create $block always_on_branch_net_$branch]
    $branch_net setSigType CLOCK
    set branch_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] always_on_branch_$branch]
    [$branch_buffer findITerm A] connect $always_on_net
    [$branch_buffer findITerm Y] connect $branch_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $branch_net
    $branch_buffer setLocation $x $y
    $branch_buffer setPlacementStatus PLACED
}
puts "cts: $branch always-on groups driven by a branch buffer each"
puts "cts: [clock_buffers_without_loads] clock buffers left without loads removed"
detailed_placement

# LONG CLOCK WIRES
# Taps and group buffers can drive long wires, which get repeaters. The
# estimate is made again first, since the resizer stops on one that the
# edits above left behind (EST-0104).
estimate_parasitics -placement
repair_clock_nets

# TREE BALANCE
# Each unit's subtree and the always-on group are moved as a whole towards
# the clock's mean, with delay ahead of the subtree or by taking out a
# buffer of fanout one, and slow clock edges are sharpened. Port registers
# that still come late then lose buffers on their path, and a port leaf
# more than 30 ps early (35 ps for one that captures an input) gets delay
# ahead of its clock pins, to within 15 ps. That keeps the port registers
# inside sign-off's band of 44.4 ps with few delay cells, where trimming
# every leaf more than 10 or 20 ps early took 132 and 118 of them in the
# trials on run 012's placement. The clock pin slews are checked once more
# at the end, since the trims drive leaf nets of their own.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_tree $report_dir/cts_tree_built.rpt
balance_groups 15.0 8.0
sharpen_clock_pins $leaf_slew_limit $far_limit
advance_late_leaves 15.0
balance_port_leaves {gclk hclk} 30.0 15.0 5.0
sharpen_clock_pins $leaf_slew_limit $far_limit trims

detailed_placement
estimate_parasitics -placement
report_tree $report_dir/cts_tree.rpt

# SCAN ORDER BY LEAF NET
# The chains were stitched at placement by clock gate and place, before the
# tree existed, so neighbours in a chain often sit on different leaf nets of
# one gate, and each such shift needs hold buffers (764 in run 012, every
# one of them between two leaf nets). Within each run of a chain under one
# gate, the flops are now taken leaf net by leaf net, in the order in which
# the nets first appear. A chain keeps its flops, its first flop and its
# last, which must not be a synchronizer's first stage. The new order is
# written beside the placement's, which the floorplan check reads.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^BUF} $master]} {
            set found [scan_successor [[$inst findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

proc scan_head {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [[net_driver $net] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc scan_order_by_leaf {report final_report} {
    set block [ord::get_db_block]
    set chains {}
    set index 0
    while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
        set chain {}
        set inst [scan_successor [$bterm getNet]]
        while {$inst ne "NULL"} {
            lappend chain $inst
            set inst [scan_successor [[$inst findITerm QN] getNet]]
        }
        dict set chains $index $chain
        incr index
    }
    set moved 0
    set out [open $final_report w]
    puts $out "# chain position instance clock"
    puts $out "# SDFH has QN only, so each flop inverts the shifted bit; position 0 is loaded from scan_in\[chain\]."
    dict for {index chain} $chains {
        set first [lindex $chain 0]
        set last [lindex $chain end]
        set order [list $first]
        set run {}
        set run_head ""
        foreach inst [concat [lrange $chain 1 end-1] [list NULL]] {
            set head [expr {$inst eq "NULL" ? "" : [scan_head $inst]}]
            if {$head ne $run_head && [llength $run] > 0} {
                set by_leaf {}
                foreach member $run {
                    dict lappend by_leaf [[[$member findITerm CLK] getNet] getName] $member
                }
                foreach members [dict values $by_leaf] {
                    lappend order {*}$members
                }
                set run {}
            }
            set run_head $head
            if {$inst ne "NULL"} {
                lappend run $inst
            }
        }
        if {[llength $chain] > 1} {
            lappend order $last
        }
        for {set position 1} {$position < [llength $order]} {incr position} {
            set inst [lindex $order $position]
            set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
            set pin [$inst findITerm SI]
            if {[$pin getNet] ne $source} {
                $pin disconnect
                $pin connect $source
                incr moved
            }
        }
        set clock [expr {$index == 15 ? "hclk" : "gclk"}]
        set position 0
        foreach inst $order {
            puts $out "$index $position [string map {\\ ""} [$inst getName]] $clock"
            incr position
        }
    }
    set old [open $report r]
    foreach line [split [read $old] "\n"] {
        if {[string match "# reset*" $line] || [string match "none *" $line]} {
            puts $out $line
        }
    }
    close $old
    close $out

    # Buffers that only fed a moved scan input
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    puts "cts: $moved scan inputs moved to order the chains by leaf net, $removed buffers left without loads removed"
}

scan_order_by_leaf $report_dir/scan_chains.txt $report_dir/scan_chains_final.txt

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
