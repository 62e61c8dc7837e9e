# REWORK OF THE ROUTED LAYOUT
# Edits that need new wires, made on the routed database ahead of the ECO's
# flavour swaps: hold buffers taken off inputs that hold too much, and nets
# over their slew limit buffered. Only the nets that an edit touches lose
# their wires; flow/eco_route.tcl routes them in a session of its own, and
# the ECO then starts from that layout and its extraction.
#
# In run 020 the R data inputs' hold buffers were chosen on the tree stage's
# wire estimate, and on the extracted layout m_axi_rdata[135] held 125 ps
# of hold at FF behind eight of them, while its setup at SS missed by
# 86.5 ps: each BUFx2 took 20 to 31 ps at FF and 26 to 63 ps at SS, about
# twice the estimate. 30 inputs missed setup that way. One net,
# driven by a BUFx10 to 84 loads, reached 333.6 ps of slew at FF against
# 320, which no flavour of its driver reaches.
set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/5_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source flow/port_reference.tcl
read_spef_and_sdc $build_dir/5_route.spef $func_sdc
set block [ord::get_db_block]
set stage_start [clock seconds]
file delete $report_dir/rework.rpt

# An input keeps its hold buffers until its setup at SS reaches
# setup_target; a buffer comes off only where hold at every corner then
# stays at or over hold_floor. The timer gives a net whose loads moved no
# wire until it is routed, so it reads hold low and setup high by that
# wire's delay. The floor keeps hold for the routed wire, and the target
# leaves the ECO's setup margin of 12 ps plus that wire.
set setup_target [env_or REWORK_SETUP_TARGET 40]
set hold_floor [env_or REWORK_HOLD_FLOOR 15]

proc report_line {line} {
    set out [open $::report_dir/rework.rpt a]
    puts $out $line
    close $out
    puts "rework: $line"
}

proc report_corner_slack {label} {
    foreach {corner side} {ss max ff max ss min ff min} {
        set worst 1e6
        foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [$end slack] * 1e12)}]
        }
        report_line [format "%s: %s %s worst slack %.1f ps" $label $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc end_slack {pin side} {
    set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}]
}

proc end_pin {end} {
    if {[catch {$end pin} pin]} {
        set pin [[$end vertex] pin]
    }
    return $pin
}

# The buffers between an input port and a register's data pin, from the
# port down, or nothing where the pin's driver chain meets anything but a
# buffer before the port
proc input_chain {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return {}
    }
    set net [$iterm getNet]
    set chain {}
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return $chain
        }
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return {}
        }
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# A buffer is bypassed by moving its loads to its input net; the buffer
# stays, without loads, until the bypass is kept or undone.
proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set moved {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        $iterm disconnect
        $iterm connect $input
        lappend moved $iterm
    }
    return $moved
}

proc restore {inst moved} {
    set output [[$inst findITerm Y] getNet]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
}

# INPUTS THAT HOLD TOO MUCH
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# A net's pins, as a sorted list, to find every net whose loads changed:
# a bypass or an inserted buffer keeps a net's pin count.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}
report_corner_slack "routed, extracted"
global_route -start_incremental

set inputs [get_ports -filter "direction == input" {m_axi_* vd_* pa_* ahb_*}]
set ends [find_timing_paths -path_delay max -from $inputs -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_target * 1e-12 / [sta::time_ui_sta 1.0]}]]
set pins {}
foreach end $ends {
    lappend pins [end_pin $end]
}
set removed {}
set short 0
foreach pin $pins {
    set setup [end_slack $pin max]
    set hold [end_slack $pin min]
    set start_setup $setup
    set start_hold $hold
    set taken 0
    foreach inst [input_chain $pin] {
        if {$setup >= $setup_target} {
            break
        }
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set moved [bypass $inst]
        set now_setup [end_slack $pin max]
        set now_hold [end_slack $pin min]
        if {$now_hold < $hold_floor || $now_setup <= $setup} {
            restore $inst $moved
            continue
        }
        set setup $now_setup
        set hold $now_hold
        lappend removed $inst
        incr taken
    }
    if {$setup < $setup_target} {
        incr short
    }
    report_line [format "%s: %d hold buffers off, setup %.1f to %.1f ps, hold %.1f to %.1f ps (before routing)" \
        [get_full_name $pin] $taken $start_setup $setup $start_hold $hold]
}
foreach inst $removed {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
report_line [format "%d inputs under %.0f ps of setup, %d hold buffers removed, %d inputs still short" \
    [llength $pins] $setup_target [llength $removed] $short]

# EARLY PORT LEAVES
# A port register that comes more than early_limit before its clock's mean
# gets a delay buffer ahead of its leaf buffer's input, on a net of one
# pin, so that the whole leaf comes later; the ECO takes it for a delay
# chain, whose flavour it may change. Without it the ECO could only give the leaf
# buffer a slower flavour: in run 020 the pa_data and slot-reference
# queue leaves still came 47 ps before the mean at SS after it, against
# sign-off's 44.4 ps. Each cell of the list is tried and the one that
# brings the leaf's port registers nearest the mean is kept, as long as
# no register of the leaf then comes later than early_limit after it.
source flow/port_registers.tcl
set early_limit [env_or REWORK_PORT_EARLY 38.0]
set trim_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

proc leaf_worst {offsets names} {
    set low 1e6
    set high -1e6
    foreach name $names {
        dict for {corner offset} [dict get $offsets $name] {
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
        }
    }
    return [list $low $high]
}

set offsets [port_register_offsets gclk]
set leaves {}
dict for {name corners} $offsets {
    set early 0
    dict for {corner offset} $corners {
        if {$offset < -$early_limit} {
            set early 1
        }
    }
    if {!$early} {
        continue
    }
    set driver [driver_inst [[[$block findInst $name] findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        report_line "port register $name is early with no leaf buffer above it"
        continue
    }
    dict set leaves [$driver getName] 1
}
set trims 0
set trimmed {}
foreach leaf [dict keys $leaves] {
    set driver [$block findInst $leaf]
    set ports {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] && [dict exists $offsets $name]} {
            lappend ports $name
        }
    }
    lassign [leaf_worst $offsets $ports] low high
    set best ""
    set best_worst [expr {max(-$low, $high)}]
    set start $best_worst
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set input [[$driver findITerm A] getNet]
    incr trims
    set leaf_pin [get_pins [$driver getName]/A]
    set trim [insert_buffer -buffer_cell [lindex $trim_cells 0] -net [get_nets -of_objects $leaf_pin] \
        -load_pins $leaf_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_trim_rework_$trims -net_name clock_trim_rework_net_$trims]
    set trim_inst [sta::sta_to_db_inst $trim]
    [[$trim_inst findITerm Y] getNet] setSigType CLOCK
    foreach cell $trim_cells {
        $trim_inst swapMaster [[ord::get_db] findMaster $cell]
        set now [port_register_offsets gclk]
        lassign [leaf_worst $now $ports] now_low now_high
        set worst [expr {max(-$now_low, $now_high)}]
        if {$now_high <= $early_limit && $worst < $best_worst} {
            set best $cell
            set best_worst $worst
        }
    }
    if {$best eq ""} {
        # No cell helps: the leaf's input takes its net back.
        set output [[$trim_inst findITerm Y] getNet]
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $trim_inst
        odb::dbNet_destroy $output
        [$driver findITerm A] connect $input
        report_line [format "leaf %s: %d port registers up to %.1f ps from the mean, no trim helps" \
            $leaf [llength $ports] $start]
        continue
    }
    $trim_inst swapMaster [[ord::get_db] findMaster $best]
    report_line [format "leaf %s: %d port registers from %.1f to %.1f ps from the mean with %s ahead of it" \
        $leaf [llength $ports] $start $best_worst $best]
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            dict set trimmed [[$iterm getInst] getName] 1
        }
    }
}
set offsets [port_register_offsets gclk]
report_line [format "gclk port registers from %+.1f ps (%s at %s) to %+.1f ps (%s at %s) after the trims" \
    {*}[earliest_port_register $offsets] {*}[latest_port_register $offsets]]

# NETS OVER THEIR SLEW LIMIT
# A net over its slew limit with more than split_loads loads is split into
# groups of loads that lie next to each other, each driven by a buffer of
# its own at the group's centre, before the resizer repairs the rest. The
# resizer's own buffer is judged on the wire load model, since a new net
# has no parasitics until it is routed: in run 021 it put one BUFx24 on 46
# of a select net's 50 loads, read no pin over, and once routed again the
# net spanned about 30 um and left 16 pins at up to 329 ps at FF against
# 320.
set split_loads [env_or REWORK_SPLIT_LOADS 12]
set slew_misses [sta::max_slew_violation_count]
report_line "$slew_misses pins over their slew limit"
set wide {}
report_check_types -max_slew -violators > $report_dir/rework_slew.rpt
set handle [open $report_dir/rework_slew.rpt]
set violators {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        lappend violators $name
    }
}
close $handle
if {$slew_misses > 0 && ![llength $violators]} {
    error "rework: $slew_misses pins over their slew limit, none read from the report"
}
foreach name $violators {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        continue
    }
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    dict set wide [$net getName] $net
}
set split 0
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $wide {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] <= $split_loads} {
        continue
    }
    set groups [expr {int(ceil(double([llength $loads]) / $split_loads))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads [lsort -integer -index 0 $loads]
    for {set g 0} {$g < $groups} {incr g} {
        set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        if {![llength $group]} {
            continue
        }
        set sx 0
        set sy 0
        set pins {}
        foreach load $group {
            lassign $load x y pin
            incr sx $x
            incr sy $y
            lappend pins [get_pins $pin]
        }
        incr split
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location [list [expr {double($sx) / [llength $group] / $dbu}] [expr {double($sy) / [llength $group] / $dbu}]] \
            -buffer_name rework_split_$split -net_name rework_split_net_$split
    }
    report_line [format "%s: %d loads split into %d groups of up to %d" $name [llength $loads] $groups $size]
}
report_line "$split split buffers on [dict size $wide] nets over their slew limit"
if {$slew_misses > 0} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]
    repair_design -slew_margin 10 -cap_margin 10
    report_line "[sta::max_slew_violation_count] pins over their slew limit after repair (before routing)"
}

# HOLD WHERE NO FLAVOUR REACHES
# The ECO repairs hold by slower flavours on the cells in front of an
# endpoint, and a register fed straight from another register has none: in
# run 020 the sort stage's key_out[511] kept -0.3 ps at FF after the ECO.
# Such an endpoint under hold_direct, with setup to spare, gets a buffer at
# its data or scan input. The step runs after the trims and the slew
# buffers, which move clocks and loads: in run 021 it ran before them and
# looked at D pins only, and four scan inputs below a leaf that a trim had
# made 39 ps later kept -2.6 ps at FF after the ECO. Their timing before
# routing read 13.9 to 15.6 ps, since the trim's wires were not yet there,
# so a register below a trimmed leaf takes a buffer under
# hold_direct_trimmed.
set hold_direct [env_or REWORK_HOLD_DIRECT 6]
set hold_direct_trimmed [env_or REWORK_HOLD_DIRECT_TRIMMED 20]
set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {max($hold_direct, $hold_direct_trimmed) * 1e-12 / [sta::time_ui_sta 1.0]}]]
set pins {}
foreach end $ends {
    lappend pins [end_pin $end]
}
set direct 0
foreach pin $pins {
    if {[$pin is_top_level_port]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] ni {D SI}} {
        continue
    }
    set driver [driver_inst [$iterm getNet]]
    if {$driver eq "NULL" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        continue
    }
    set hold [end_slack $pin min]
    set limit [expr {[dict exists $trimmed [[$iterm getInst] getName]] ? $hold_direct_trimmed : $hold_direct}]
    if {$hold >= $limit} {
        continue
    }
    set setup [end_slack $pin max]
    if {$setup < $setup_target + 40} {
        report_line [format "%s: hold %.1f ps straight from %s, setup %.1f ps too short for a buffer" \
            [get_full_name $pin] $hold [$driver getName] $setup]
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    incr direct
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name rework_hold_$direct -net_name rework_hold_net_$direct
    report_line [format "%s: hold %.1f to %.1f ps with a buffer (before routing), setup %.1f ps" \
        [get_full_name $pin] $hold [end_slack $pin min] $setup]
}
report_line "$direct registers fed straight from a register under $hold_direct ps of hold, or $hold_direct_trimmed ps below a trimmed leaf, given a buffer"

# LEGALIZATION
# Only new cells move: every cell that was there before is locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, or whose cells are new, resized
# or moved, are removed, so that the router routes them afresh.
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
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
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
report_line "[dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental -congestion_report_file $report_dir/rework_congestion.rpt
global_connect
report_corner_slack "reworked, before routing"
write_db $build_dir/5_rework_edited.odb
puts [format "rework: edit %d s" [expr {[clock seconds] - $stage_start}]]
