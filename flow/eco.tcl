# SESSIONS BY MODE
# A session holds the constraints of one mode, so each mode is repaired in
# an openroad session of its own, started from here in turn: func repairs
# setup and hold, shift then repairs its own hold with the same margin, and
# func is timed once more when shift changed a cell. Every session reads
# the clock gate views that keep their clock arc in scan shift, as sign-off
# does in both modes.
if {![info exists ::env(ECO_SESSION)]} {
    set build_dir $::env(BUILD_DIR)
    exec scripts/clock_gate_liberty $build_dir/liberty --corners SS,FF >@ stdout 2>@ stderr
    file delete $build_dir/reports/eco_slack.rpt $build_dir/5_eco_repaired.odb $build_dir/5_eco_shift.odb
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set script [info script]
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    foreach session {func shift check} {
        if {$session eq "check" && ![file exists $build_dir/5_eco_shift.odb]} {
            break
        }
        set ::env(ECO_SESSION) $session
        exec $openroad -no_init -no_splash -threads $threads -exit $script >@ stdout 2>@ stderr
    }
    if {[file exists $build_dir/5_eco_shift.odb]} {
        file rename -force $build_dir/5_eco_shift.odb $build_dir/5_eco_repaired.odb
    }
    puts [exec cat $build_dir/reports/eco_slack.rpt]
    exit
}
set session $::env(ECO_SESSION)

rename read_liberty kit_read_liberty
proc read_liberty {args} {
    set file [lindex $args end]
    if {[string match *_SEQ_* [file tail $file]]} {
        lset args end $::env(BUILD_DIR)/liberty/[file tail $file]
    }
    kit_read_liberty {*}$args
}

set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/[dict get {func 5_rework.odb shift 5_eco_func.odb check 5_eco_shift.odb} $session]
source flow/setup.tcl
set ::clock_tree_built 1
set mode [expr {$session eq "shift" ? "shift" : "func"}]
set mode_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
read_sdc $mode_sdc
set block [ord::get_db_block]
set stage_start [clock seconds]

# CELL CHOICE
# Setup repair here may swap cells on the paths that still miss to SLVT.
# Run 009's placed design held 3.8% SLVT against the 32% limit, and its
# worst path at global route, the one-cycle credit update, has 725 ps of
# logic against the 635 ps that a stage has. Hold repair takes LVT only.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]

# After the database's own swaps the timer's running worst slack can stay
# stale (a trial on run 012 read -1328.4 ps at SS while the worst path of
# every group met), so the figures come from the worst paths.
proc worst_path_slack {side scene} {
    set worst 1e6
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    return $worst
}

proc negative_slack {side scene} {
    set total 0.0
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$end slack] * 1e12}]
    }
    return $total
}

proc report_mode_slack {label} {
    set out [open $::report_dir/eco_slack.rpt a]
    foreach corner {ss ff} {
        foreach side {max min} {
            set line [format "%s: %s %s %s worst slack %.1f ps, total negative slack %.1f ps" $label $::mode \
                $corner [expr {$side eq "max" ? "setup" : "hold"}] [worst_path_slack $side $corner] \
                [negative_slack $side $corner]]
            puts $out $line
            puts $line
        }
    }
    close $out
}

# EXTRACTED TIMING
# The rework's route session wrote the SPEF after its database, because
# extraction drops the router's patches from the wires in memory.
source flow/port_reference.tcl
array unset ::clock_arrival::chosen
read_spef_and_sdc $build_dir/5_rework.spef $mode_sdc

# PORT REFERENCES
# Sign-off times each corner in a session of its own and takes the register
# nearest its clock's mean at that corner, while this session takes one
# register for both corners. Only port paths differ from sign-off's, by the
# gap between the two registers' early or late arrival. On run 012 that was
# 0.9 ps of hold at FF, 1.6 ps of hold at SS on the scan inputs and 1.5 ps
# of setup at SS, although the midpoint of the register taken here lay
# within 0.2 ps of the gclk mean at both corners.
set out [open $report_dir/eco_slack.rpt a]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    set means [lindex [::clock_arrival::measure $clock] 2]
    set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set offsets {}
    foreach corner {ss ff} {
        lappend offsets [format "%+.2f ps at %s" \
            [expr {([dict get $rising $corner] - [dict get $means $corner]) * 1e12}] $corner]
    }
    puts $out "$session session, $mode port reference of $clock [get_full_name $pin]: [join $offsets {, }] from the mean"
}
close $out

# PORT REGISTER SKEW
# Sign-off holds the registers on port paths within 5% of the period
# (44.4 ps) of their clock's mean arrival at every corner. The tree stage
# balances the subtrees on the placement's wire estimate, and in run 010's
# extracted layout the 43 registers below the fetch unit's register gate
# came 44.5 to 49.6 ps after the mean at SS, behind a chain of 19 delay
# buffers that the tree builder had put there (17 ps each at SS, 10 ps at
# FF): three port registers of that subtree missed the band by up to
# 4.9 ps. The delay buffers of such a chain are therefore made faster here,
# on the extracted layout. The arrivals are sign-off's own measure
# (::clock_arrival, which the SDC sources): the rising edge midway between
# early and late, against the mean of the clock's registers at each corner.
source flow/port_registers.tcl

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The buffers of fanout one nearest above a register, from the top of the
# chain down, or nothing: the tree builder's delay buffers, and the tree
# stage's trims and taps
proc delay_chain_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    set chain {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set single [expr {[llength [$net getITerms]] == 2}]
        if {[regexp {^(delaybuf|clock_trim|clock_tap)} [$driver getName]] && $single} {
            set chain [linsert $chain 0 $driver]
        } elseif {[llength $chain] > 0} {
            break
        }
        set net [[clock_input $driver] getNet]
    }
    return $chain
}

proc registers_below {inst} {
    set found {}
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
            lappend found [$load getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            lappend found {*}[registers_below $load]
        }
    }
    return $found
}

# Worst distance from the mean, at either corner, of the named registers
proc worst_of {offsets names} {
    set worst 0.0
    foreach name $names {
        if {[dict exists $offsets $name]} {
            foreach corner {ss ff} {
                set worst [expr {max($worst, abs([dict get $offsets $name $corner]))}]
            }
        }
    }
    return $worst
}

# Each subtree whose port registers miss the limit at some corner, and that
# hangs below a chain of delay buffers, is brought earlier by giving the
# chain's buffers, from the top down, the SLVT cell of the same size, or
# later by giving them the next slower flavour where its worst register is
# early. The flavours share one layout, so the routed wires stay as they
# are. A swap is kept while the subtree's port registers come nearer the
# mean.
proc balance_port_subtrees {clock limit} {
    set block [ord::get_db_block]
    set offsets [port_register_offsets $clock]
    set chains {}
    dict for {inst corners} $offsets {
        if {max(abs([dict get $corners ss]), abs([dict get $corners ff])) <= $limit} {
            continue
        }
        set chain [delay_chain_above [$block findInst $inst]]
        # An early register with no chain above it is held back by its own
        # leaf buffer, which delays the whole leaf
        if {[llength $chain] == 0 && min([dict get $corners ss], [dict get $corners ff]) < -$limit} {
            set driver [driver_inst [[[$block findInst $inst] findITerm CLK] getNet]]
            if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
                set chain [list $driver]
            }
        }
        if {[llength $chain] == 0} {
            puts [format "eco: port register %s at %+.1f ps (ss), %+.1f ps (ff), no delay chain above it" \
                $inst [dict get $corners ss] [dict get $corners ff]]
            continue
        }
        dict set chains [[lindex $chain end] getName] $chain
    }
    dict for {bottom chain} $chains {
        set ports {}
        foreach name [registers_below [lindex $chain end]] {
            if {[dict exists $offsets $name]} {
                lappend ports $name
            }
        }
        set start [worst_of $offsets $ports]
        set worst $start
        set swapped 0
        set early 0
        foreach name $ports {
            foreach corner {ss ff} {
                set offset [dict get $offsets $name $corner]
                if {abs($offset) >= $start} {
                    set early [expr {$offset < 0}]
                }
            }
        }
        foreach inst $chain {
            set master [[$inst getMaster] getName]
            if {$early} {
                if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} flavour]
                        && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} flavour]} {
                    continue
                }
                if {[llength [get_lib_cells -quiet */$flavour]] != [llength [get_lib_cells -quiet */$master]]} {
                    continue
                }
            } elseif {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} flavour]} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $flavour]
            set now [port_register_offsets $clock]
            set moved [worst_of $now $ports]
            if {$moved >= $worst} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                break
            }
            set worst $moved
            set offsets $now
            incr swapped
            if {$worst <= $limit} {
                break
            }
        }
        puts [format "eco: %d port registers below %s, %d delay buffers: %d given %s, worst offset %.1f ps, then %.1f ps" \
            [llength $ports] $bottom [llength $chain] $swapped [expr {$early ? "a slower flavour" : "SLVT"}] \
            $start $worst]
    }
}

# The next faster flavour of a cell, or nothing
proc faster_master {name} {
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
        return $faster
    }
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
        return $faster
    }
    return ""
}

# A flavour counts only where both corners' Liberty has it, as the old cell
proc timed_alike {old new} {
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
        return 0
    }
    return [expr {[llength [get_lib_cells -quiet */$new]] == [llength [get_lib_cells -quiet */$old]]}]
}

# Cells above a register's clock pin, from its leaf driver up to the clock
# port
proc clock_path_above {inst} {
    set found {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_inst $net]
        if {$driver eq "NULL"} {
            break
        }
        lappend found $driver
        set net [[clock_input $driver] getNet]
    }
    return $found
}

# A late port register with no delay chain above it is brought earlier by
# a faster flavour on a cell of its clock path, from its leaf driver up,
# where that brings the worst port register of the clock nearer its mean.
# In run 020 the R capture registers below one leaf buffer came 50.7 ps
# after the mean at SS, behind 71 um of wire from the buffer above, with no
# delay chain for the step above to speed up. A cell above the leaf moves
# other registers too, so each swap is judged on every port register.
proc advance_late_port_registers {clock limit} {
    set block [ord::get_db_block]
    set offsets [port_register_offsets $clock]
    set latest [latest_port_register $offsets]
    set earliest [earliest_port_register $offsets]
    set swapped 0
    set tried {}
    for {set round 1} {$round <= 16} {incr round} {
        lassign $latest offset name corner
        if {$offset <= $limit} {
            break
        }
        set improved 0
        foreach inst [lrange [clock_path_above [$block findInst $name]] 0 5] {
            set master [[$inst getMaster] getName]
            set flavour [faster_master $master]
            if {$flavour eq "" || [dict exists $tried [$inst getName]] || ![timed_alike $master $flavour]} {
                continue
            }
            dict set tried [$inst getName] 1
            $inst swapMaster [[ord::get_db] findMaster $flavour]
            set now [port_register_offsets $clock]
            set moved [latest_port_register $now]
            set early [earliest_port_register $now]
            # The swap stands where the latest register comes earlier and
            # the earliest stays inside the limit or no earlier than it was.
            if {[lindex $moved 0] >= $offset
                    || ([lindex $early 0] < -$limit && [lindex $early 0] < [lindex $earliest 0] - 0.5)} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            puts [format "eco: %s from %s to %s: latest port register %+.1f ps (%s at %s), was %+.1f ps (%s); earliest %+.1f ps" \
                [$inst getName] $master $flavour {*}$moved $offset $name [lindex $early 0]]
            set offsets $now
            set latest $moved
            set earliest $early
            incr swapped
            set improved 1
            break
        }
        if {!$improved} {
            break
        }
    }
    puts [format "eco: %d clock cells above late port registers given a faster flavour, latest %+.1f ps (%s at %s)" \
        $swapped {*}$latest]
    return $swapped
}

# The band the port register steps aim for: the specification's 30 ps,
# less 1 ps for the gap between this session's timing and sign-off's.
# Run 021's first ECO aimed at 35 ps and left the port registers at
# 36.7 ps, inside sign-off's 44.4 ps but outside the specification.
set port_late [env_or ECO_PORT_LATE 29.0]
set repair 1
set repair_setup 0
if {$session eq "func"} {
    set port_worst [worst_port_offset [port_register_offsets gclk]]
    puts [format "eco: gclk port registers up to %.1f ps from the mean (%s at %s)" {*}$port_worst]

    report_mode_slack "routed, extracted"
    set setup_slack [expr {min([worst_path_slack max ss], [worst_path_slack max ff]) * 1e-12}]
    set hold_slack [expr {min([worst_path_slack min ss], [worst_path_slack min ff]) * 1e-12}]
    set slew_misses [sta::max_slew_violation_count]
    puts "eco: $slew_misses pins over their slew limit"

    # A routed database that meets every check goes on unchanged. Setup
    # that misses by more than the ECO's reach is left to changes ahead of
    # routing, since each round of repair and rerouting costs about 45
    # minutes here and far from closing gains little, but hold and slew are
    # still repaired. The reach is 100 ps: in run 021 the reworked layout
    # missed by 68.7 ps on 75 write data registers of the reorder buffer,
    # all behind one always-on register's select net, whose shared cells,
    # about 630 ps at SS at the LVT flavour, the SLVT flavour can shorten
    # by more than that.
    if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && abs([lindex $port_worst 0]) <= $port_late} {
        puts "eco: no setup, hold, slew or port register skew violation in func, nothing to repair"
        set repair 0
    }
    set eco_setup_reach [expr {[env_or ECO_SETUP_REACH 100] * 1e-12}]
    set repair_setup [expr {$repair && $setup_slack < 0 && $setup_slack >= -$eco_setup_reach}]
    if {$setup_slack < -$eco_setup_reach} {
        puts [format "eco: setup %.1f ps lies beyond the ECO's reach of -%.0f ps, only hold and slew are repaired" \
            [expr {$setup_slack * 1e12}] [expr {$eco_setup_reach * 1e12}]]
    }

    # PORT REGISTERS
    # The tree is edited ahead of the repair, which then sees the new
    # arrivals. The swapped buffers keep their place and wires.
    if {abs([lindex $port_worst 0]) > $port_late} {
        balance_port_subtrees gclk $port_late
        advance_late_port_registers gclk $port_late
        set port_worst [worst_port_offset [port_register_offsets gclk]]
        puts [format "eco: gclk port registers up to %.1f ps from the mean (%s at %s) after the tree edit" {*}$port_worst]
    }
}

# REPAIR WITHOUT NEW WIRES
# Run 012's ECO inserted 1,004 hold buffers and touched 2,595 nets. Its
# incremental route stopped with DRT-1231 at two flops that the repair had
# not touched, the same two as in run 010's second attempt, and the whole
# signal route from the guides that followed in the same session ended with
# 1,295 violations, most of them M2 spacing between clock wires and the
# rails. The ECO therefore only gives cells another flavour of the same
# layout: setup takes faster ones on each missing endpoint's worst path,
# hold slower ones on the cells in front of each missing
# endpoint, and the port registers as above. The routed wires stay as they
# are, and this session's timing is the extracted timing that sign-off
# repeats. The margins are release 1.1's targets, 10 ps of setup at SS and
# 2 ps of hold at every corner, each with 2 ps more, since sign-off picks
# its port reference register one corner at a time (up to 1.6 ps apart).
set setup_margin [env_or ECO_SETUP_MARGIN 12]
set hold_margin [env_or ECO_HOLD_MARGIN 4]

# A hold swap may spend setup down to this floor, below the setup margin:
# with the floor at the setup margin of 12 ps, release 1.1's first ECO left
# hold at -1.3 ps in func and -5.7 ps in shift at FF.
set hold_setup_floor [env_or ECO_HOLD_SETUP_FLOOR 3]

proc master_sizes {} {
    set sizes {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set sizes [$inst getName] [[$inst getMaster] getName]
    }
    return $sizes
}

proc same_layout {a b} {
    set ma [[ord::get_db] findMaster $a]
    set mb [[ord::get_db] findMaster $b]
    return [expr {[$ma getWidth] == [$mb getWidth] && [$ma getHeight] == [$mb getHeight]
        && [regsub {_ASAP7_75t_(R|L|SL)$} $a {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $b {}]}]
}

# The next slower flavour of a cell, or nothing
proc slower_master {name} {
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
        return $slower
    }
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
        return $slower
    }
    return ""
}

proc driver_of_iterm {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    return [driver_inst $net]
}

# A cell that drives a clock net, which a data path may cross where a clock
# is also data; its flavour stays, since the timing through it that the
# swaps check covers data paths only.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [regexp {^(clkbuf|delaybuf|clock_|clkload)} [$inst getName]]
}

# The cell that drives an endpoint, a register's pin or an output port
proc endpoint_driver {pin} {
    if {[$pin is_top_level_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            return NULL
        }
        return [driver_inst [$bterm getNet]]
    }
    return [driver_of_iterm [sta::sta_to_db_pin $pin]]
}

# Cells in front of an endpoint, nearest first: the driver of its net and,
# through cells of one input, the drivers before it, up to a register, a
# macro or a gate of several inputs, which is the last one taken
proc cells_before {pin count} {
    set found {}
    set inst [endpoint_driver $pin]
    while {$inst ne "NULL" && [llength $found] < $count} {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG|TIE)} $master]} {
            break
        }
        lappend found $inst
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set inst [driver_of_iterm [lindex $inputs 0]]
    }
    return $found
}

proc pin_slack {pin side} {
    set value [get_property $pin slack_$side]
    return [expr {[string is double -strict $value] ? $value : 1e6}]
}

# Cells on an endpoint's worst hold path, nearest first: from the driver
# of its net back through the input of least hold slack, up to a register
# or a macro. In run 020 the sort stage's key_out[511] kept -0.3 ps at FF
# behind an AO21 already at the slowest flavour, while the NOR2 in front of
# it, which cells_before does not pass, had a slower one.
proc hold_path_cells {pin count} {
    set found {}
    set inst [endpoint_driver $pin]
    while {$inst ne "NULL" && [llength $found] < $count} {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG|TIE)} $master]} {
            break
        }
        lappend found $inst
        set worst ""
        set worst_slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set slack [pin_slack [get_pins [$inst getName]/[[$iterm getMTerm] getName]] min]
            if {$slack < $worst_slack} {
                set worst $iterm
                set worst_slack $slack
            }
        }
        if {$worst eq ""} {
            break
        }
        set inst [driver_of_iterm $worst]
    }
    return $found
}

# The scan flop that launches an endpoint's worst hold path, or NULL. A
# register fed straight from a neighbour's output has no cell in front to
# slow, and run 021 kept four scan inputs at -2.6 ps at FF so after the
# ECO; the launching flop's own slower flavour lengthens its clock to
# output. Reset synchronizers (DFFHQN) keep theirs.
proc hold_path_launch {pin} {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return NULL
    }
    # The path's pins run from the endpoint back to the clock port: the
    # first cell met that is not a gate is where the path starts.
    foreach path_pin [lrange [[[lindex $ends 0] path] pins] 1 end] {
        if {[$path_pin is_top_level_port]} {
            return NULL
        }
        set cell [sta::sta_to_db_inst [$path_pin instance]]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isBlock] || [regexp {^(DFF|ASYNC|ICG)} $master]} {
            return NULL
        }
        if {[regexp {^SDF} $master]} {
            return $cell
        }
    }
    return NULL
}

proc end_pin {end} {
    if {[catch {$end pin} pin]} {
        set pin [[$end vertex] pin]
    }
    return $pin
}

proc hold_slack {pin} {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
}

proc setup_through {inst} {
    set outputs [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"]
    if {![llength $outputs]} {
        return -1e6
    }
    set ends [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
}

# Func setup through a cell after a swap that the shift session makes:
# the func session's figure plus the change that this session sees
proc func_setup_kept {inst before after setup_margin} {
    if {![info exists ::func_setup]} {
        return 1
    }
    set name [$inst getName]
    if {![dict exists $::func_setup $name]} {
        return 0
    }
    return [expr {[dict get $::func_setup $name] + $after - $before >= $setup_margin}]
}

# Each endpoint under the hold margin gets slower flavours on the cells in
# front of it, and last on the scan flop that launches its worst hold
# path, while its hold slack rises and the setup slack through each cell
# stays at or over the setup margin.
proc repair_hold_by_flavour {hold_margin setup_margin} {
    set swapped 0
    for {set round 1} {$round <= 10} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max [expr {$hold_margin * 1e-12 / [sta::time_ui_sta 1.0]}]]
        if {![llength $ends]} {
            break
        }
        # Path ends do not outlive a change to the design, so their pins
        # are taken first.
        set pins {}
        foreach end $ends {
            lappend pins [end_pin $end]
        }
        set count [llength $ends]
        set progress 0
        foreach pin $pins {
            set slack [hold_slack $pin]
            set candidates {}
            foreach inst [concat [cells_before $pin 8] [hold_path_cells $pin 8] [hold_path_launch $pin]] {
                if {$inst ne "NULL"} {
                    dict set candidates [$inst getName] $inst
                }
            }
            foreach inst [dict values $candidates] {
                if {$slack >= $hold_margin} {
                    break
                }
                if {[drives_clock $inst]} {
                    continue
                }
                set old [[$inst getMaster] getName]
                set new [slower_master $old]
                if {$new eq "" || ![timed_alike $old $new]} {
                    continue
                }
                set through [setup_through $inst]
                $inst swapMaster [[ord::get_db] findMaster $new]
                set now [hold_slack $pin]
                set after [setup_through $inst]
                if {$now <= $slack || $after < $setup_margin || ![func_setup_kept $inst $through $after $setup_margin]} {
                    $inst swapMaster [[ord::get_db] findMaster $old]
                    continue
                }
                set slack $now
                incr swapped
                set progress 1
            }
        }
        puts [format "eco: hold round %d, %d endpoints under %.0f ps, %d cells slower so far" \
            $round $count $hold_margin $swapped]
        if {!$progress} {
            break
        }
    }
    return $swapped
}


proc setup_slack {pin} {
    set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
}

proc hold_through {inst} {
    set outputs [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"]
    if {![llength $outputs]} {
        return -1e6
    }
    set ends [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
}

# Cells on an endpoint's worst setup path, nearest first: from the driver of
# its net back through the input of least setup slack, up to a register or
# a macro
proc setup_path_cells {pin count} {
    set found {}
    set inst [endpoint_driver $pin]
    while {$inst ne "NULL" && [llength $found] < $count} {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG|TIE)} $master]} {
            break
        }
        lappend found $inst
        set worst ""
        set worst_slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set slack [pin_slack [get_pins [$inst getName]/[[$iterm getMTerm] getName]] max]
            if {$slack < $worst_slack} {
                set worst $iterm
                set worst_slack $slack
            }
        }
        if {$worst eq ""} {
            break
        }
        set inst [driver_of_iterm $worst]
    }
    return $found
}

# Each endpoint under the setup margin gets faster flavours on the cells of
# its worst path while its setup slack rises and the hold slack through
# each cell stays at or over the hold margin. The resizer's own Vt swap is
# not used: its timing updates route the nets that it touches again in the
# global router, which destroys their wires (run 012: 29 nets for ten
# swaps).
proc repair_setup_by_flavour {setup_margin hold_margin} {
    set swapped 0
    for {set round 1} {$round <= 10} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max [expr {$setup_margin * 1e-12 / [sta::time_ui_sta 1.0]}]]
        if {![llength $ends]} {
            break
        }
        set pins {}
        foreach end $ends {
            lappend pins [end_pin $end]
        }
        set count [llength $ends]
        set progress 0
        foreach pin $pins {
            set slack [setup_slack $pin]
            foreach inst [setup_path_cells $pin 40] {
                if {$slack >= $setup_margin} {
                    break
                }
                if {[drives_clock $inst]} {
                    continue
                }
                set old [[$inst getMaster] getName]
                set new [faster_master $old]
                if {$new eq "" || ![timed_alike $old $new]} {
                    continue
                }
                $inst swapMaster [[ord::get_db] findMaster $new]
                set now [setup_slack $pin]
                if {$now <= $slack || [hold_through $inst] < $hold_margin} {
                    $inst swapMaster [[ord::get_db] findMaster $old]
                    continue
                }
                set slack $now
                incr swapped
                set progress 1
            }
        }
        puts [format "eco: setup round %d, %d endpoints under %.0f ps, %d cells faster so far" \
            $round $count $setup_margin $swapped]
        if {!$progress} {
            break
        }
    }
    return $swapped
}

# FUNC SETUP FOR THE SHIFT SESSION
# The shift session can't time func, so this session leaves the func setup
# slack through each cell that could take a slower flavour. A shift swap
# must keep that slack, less the change that shift itself sees, at or over
# the setup margin, and the func session that follows checks the result.
proc write_func_setup {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[slower_master [[$inst getMaster] getName]] eq "" || [drives_clock $inst]} {
            continue
        }
        set worst 1e6
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"] {
            set worst [expr {min($worst, [pin_slack $pin max])}]
        }
        puts $out [list [$inst getName] [expr {$worst >= 1e6 ? 1e6 : [sta::time_ui_sta $worst] * 1e12}]]
    }
    close $out
}

proc read_func_setup {file} {
    set slacks {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set slacks {*}$line
    }
    close $in
    return $slacks
}

# Every changed cell must keep its layout, since no wire is routed again.
proc check_layout_kept {before_masters} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before_masters $name]} {
            error "eco: the repair added cell $name, which would need new wires"
        }
        set old [dict get $before_masters $name]
        set new [[$inst getMaster] getName]
        if {$old ne $new} {
            if {![same_layout $old $new]} {
                error "eco: $name went from $old to $new, another layout"
            }
            incr changed
        }
    }
    if {[llength [[ord::get_db_block] getInsts]] != [dict size $before_masters]} {
        error "eco: the repair removed cells"
    }
    set unwired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
                && [$net getWire] eq "NULL"} {
            incr unwired
        }
    }
    if {$unwired > 0} {
        error "eco: $unwired nets lost their wires"
    }
    return $changed
}

# A net over its slew limit gets the faster flavour of its driver, of the
# same layout. In release 1.1's first routed layout one BUFx10 drove 142
# loads at 454 ps against 320, since the global route's setup repair had
# removed the buffers of its branches.
proc repair_slew_by_flavour {} {
    set file $::build_dir/reports/eco_slew.rpt
    report_check_types -max_slew -violators > $file
    set handle [open $file]
    set drivers {}
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 0} {
            continue
        }
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_inst $net]
        if {$driver ne "NULL"} {
            dict set drivers [$driver getName] $driver
        }
    }
    close $handle
    set swapped 0
    dict for {name inst} $drivers {
        if {[drives_clock $inst]} {
            continue
        }
        set old [[$inst getMaster] getName]
        set new [faster_master $old]
        if {$new ne "" && [timed_alike $old $new]} {
            $inst swapMaster [[ord::get_db] findMaster $new]
            incr swapped
        }
    }
    puts "eco: [dict size $drivers] drivers of nets over their slew limit, $swapped given a faster flavour, [sta::max_slew_violation_count] pins over their limit after"
    return $swapped
}

# MACRO INPUT HOLD BY THE CLOCKS
# A macro input under the hold margin after the swaps, whose cells in front
# have no slower flavour, is helped by an earlier macro clock: the cells
# above the macro's clock pin, nearest first, take the faster flavour of
# the same layout. Where that is not enough, the register that launches the
# worst path into the macro is clocked later, by the next slower flavour on
# the cells above its clock pin, nearest first. In run 021 ten write data
# inputs of the slot-reference queue's spill macros kept -4.4 to -2.5 ps at
# FF, each behind a flop and an inverter at the slowest flavour. A clock
# cell moves every register and macro below it, so a swap stands only where
# the macro's worst input hold rises, setup into the macro stays at or over
# the floor, setup everywhere stays at or over its worst before the swap
# or the floor, hold at every other endpoint stays at or over its worst
# before the swap or the margin, and the port registers stay within the
# ECO's band or no further out than before.
proc macro_pins_hold {inst} {
    set ends [find_timing_paths -path_delay min -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
        -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
}

proc macro_pins_setup {inst} {
    set ends [find_timing_paths -path_delay max -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
        -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
}

# The register that launches the worst hold path into a macro, or NULL
proc macro_hold_launch {inst} {
    set ends [find_timing_paths -path_delay min -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return NULL
    }
    # The path's pins run from the endpoint back to the clock port: the
    # first cell met that is not a gate is where the path starts.
    foreach pin [lrange [[[lindex $ends 0] path] pins] 1 end] {
        if {[$pin is_top_level_port]} {
            return NULL
        }
        set cell [sta::sta_to_db_inst [$pin instance]]
        if {[[$cell getMaster] isBlock]} {
            return NULL
        }
        if {[regexp {^(SDF|DFF|ASYNC)} [[$cell getMaster] getName]]} {
            return $cell
        }
    }
    return NULL
}

# Worst hold slack at endpoints other than the named instance's pins, no
# higher than the margin
proc other_hold {name hold_margin} {
    set worst $hold_margin
    foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max [expr {$hold_margin * 1e-12 / [sta::time_ui_sta 1.0]}]] {
        set pin [end_pin $end]
        if {![$pin is_top_level_port] && [[sta::sta_to_db_inst [$pin instance]] getName] eq $name} {
            continue
        }
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    return $worst
}

proc clock_cells_up {net count} {
    set cells {}
    while {$net ne "NULL" && [llength $cells] < $count && [llength [$net getBTerms]] == 0} {
        set driver [driver_inst $net]
        if {$driver eq "NULL"} {
            break
        }
        lappend cells $driver
        set net [[clock_input $driver] getNet]
    }
    return $cells
}

proc repair_macro_hold_by_clock {hold_margin setup_floor port_limit} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin * 1e-12 / [sta::time_ui_sta 1.0]}]]
    set macros {}
    foreach end $ends {
        set pin [end_pin $end]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] $inst
        }
    }
    set swapped 0
    dict for {name inst} $macros {
        set hold [macro_pins_hold $inst]
        set start $hold
        if {$hold >= $hold_margin} {
            puts [format "eco: %s, input hold %.1f ps after the earlier macros' clock swaps" $name $hold]
            continue
        }
        set trials {}
        foreach cell [clock_cells_up [[$inst findITerm clk] getNet] 4] {
            lappend trials [list $cell faster]
        }
        set launch [macro_hold_launch $inst]
        if {$launch ne "NULL"} {
            foreach cell [clock_cells_up [[$launch findITerm CLK] getNet] 2] {
                lappend trials [list $cell slower]
            }
        }
        foreach trial $trials {
            if {$hold >= $hold_margin} {
                break
            }
            lassign $trial cell way
            set master [[$cell getMaster] getName]
            set flavour [expr {$way eq "faster" ? [faster_master $master] : [slower_master $master]}]
            if {$flavour eq "" || ![timed_alike $master $flavour]} {
                continue
            }
            set others [other_hold $name $hold_margin]
            set setup_all [expr {min([worst_path_slack max ss], [worst_path_slack max ff])}]
            set port [expr {abs([lindex [worst_port_offset [port_register_offsets gclk]] 0])}]
            $cell swapMaster [[ord::get_db] findMaster $flavour]
            set now [macro_pins_hold $inst]
            set setup [macro_pins_setup $inst]
            set others_now [other_hold $name $hold_margin]
            set setup_all_now [expr {min([worst_path_slack max ss], [worst_path_slack max ff])}]
            set port_now [expr {abs([lindex [worst_port_offset [port_register_offsets gclk]] 0])}]
            # "No worse" allows 0.05 ps, the timer's rounding between two
            # updates of the same timing.
            set kept [expr {$now > $hold + 0.05 && $setup >= $setup_floor
                && $others_now >= min($others, $hold_margin) - 0.05
                && $setup_all_now >= min($setup_all, $setup_floor) - 0.05
                && $port_now <= max($port, $port_limit) + 0.05}]
            puts [format "eco: %s, %s %s to %s: input hold %.1f to %.1f ps, setup into it %.1f ps, other hold %.1f to %.1f ps, setup %.1f to %.1f ps, port registers %.1f to %.1f ps, %s" \
                $name [$cell getName] $master $flavour $hold $now $setup $others $others_now \
                $setup_all $setup_all_now $port $port_now [expr {$kept ? "kept" : "undone"}]]
            if {!$kept} {
                $cell swapMaster [[ord::get_db] findMaster $master]
                continue
            }
            set hold $now
            incr swapped
        }
        puts [format "eco: %s, input hold %.1f to %.1f ps by the clocks" $name $start $hold]
    }
    return $swapped
}

# FUNC REPAIR
# Only the database's own swap is used, outside the resizer and the global
# router, so that every wire stays.
if {$session eq "func"} {
    set before_masters [master_sizes]
    set faster 0
    if {$repair_setup} {
        set faster [repair_setup_by_flavour $setup_margin $hold_margin]
    }
    puts "eco: $faster cells given a faster flavour for setup"
    set slowed 0
    if {$repair} {
        set slowed [repair_hold_by_flavour $hold_margin $hold_setup_floor]
    }
    puts "eco: $slowed cells given a slower flavour for hold in func"
    if {$repair} {
        set clock_swaps [repair_macro_hold_by_clock $hold_margin $hold_setup_floor $port_late]
        puts "eco: $clock_swaps clock cells above macros and their launching registers changed flavour for macro input hold"
        if {$clock_swaps > 0} {
            set slowed [repair_hold_by_flavour $hold_margin $hold_setup_floor]
            puts "eco: $slowed cells given a slower flavour for hold in func, after the clock swaps"
        }
    }
    repair_slew_by_flavour
    puts "eco: [check_layout_kept $before_masters] cells changed flavour, no wire changed"

    report_mode_slack "after the func swaps"
    set setup_after [expr {min([worst_path_slack max ss], [worst_path_slack max ff])}]
    if {$setup_after < min(0.0, $setup_slack * 1e12)} {
        report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
        error "eco: the swaps left setup worse than the routed database's"
    }
    write_func_setup $build_dir/5_eco_func_setup.txt
    set out [open $build_dir/5_eco_func_setup.txt a]
    puts $out [list {} $setup_after]
    close $out
    write_db $build_dir/5_eco_func.odb
}

# SHIFT REPAIR
# Scan shift has paths that func cuts (scan_in to the first flop of each
# chain) and its own port references, so its hold is repaired here with
# the func session's margin. Slower flavours only lengthen paths, so func
# hold can only gain.
if {$session eq "shift"} {
    report_mode_slack "after the func swaps"
    set ::func_setup [read_func_setup $build_dir/5_eco_func_setup.txt]
    set before_masters [master_sizes]
    set slowed [repair_hold_by_flavour $hold_margin $hold_setup_floor]
    puts "eco: $slowed cells given a slower flavour for hold in shift"
    puts "eco: [check_layout_kept $before_masters] cells changed flavour, no wire changed"
    if {$slowed > 0} {
        report_mode_slack "after the shift swaps"
        write_db $build_dir/5_eco_shift.odb
    } else {
        file copy -force $build_dir/5_eco_func.odb $build_dir/5_eco_repaired.odb
    }
}

# FUNC AFTER THE SHIFT SWAPS
if {$session eq "check"} {
    report_mode_slack "after the shift swaps"
    set floor [dict get [read_func_setup $build_dir/5_eco_func_setup.txt] {}]
    if {min([worst_path_slack max ss], [worst_path_slack max ff]) < min(0.0, $floor)} {
        report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
        error "eco: the shift swaps left func setup worse than the func session's"
    }
}

# flow/eco_route.tcl routes any net left without wires, in a session of
# its own that holds no parasitics; after this repair there is none.
puts [format "eco: %s session %d s" $session [expr {[clock seconds] - $stage_start}]]
