# SCAN SETTINGS
set scan_clocks {gclk hclk}
set scan_gclk_chains 15
set scan_hclk_chain 15
set scan_stripe_um 5.0                   ;# serpentine stripe height for stitching
set scan_group_stripe_um 20.0            ;# the same for the clock groups' centres
set reset_sync_pattern {(^|\.)u?_?resets?\.}

# CLOCK TRACING
# A flop's clock is found by walking its clock net up through clock gates,
# buffers and inverters to a port. Results are kept per net.
array set clock_of_net {}
proc clock_source {net} {
    global clock_of_net
    set seen {}
    while {$net ne "NULL"} {
        if {[info exists clock_of_net($net)]} {
            set root $clock_of_net($net)
            break
        }
        lappend seen $net
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set root ""
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set root ""
            break
        }
    }
    if {$net eq "NULL"} {
        set root ""
    }
    foreach visited $seen {
        set clock_of_net($visited) $root
    }
    return $root
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc flop_clock {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    return [clock_source [$clock_pin getNet]]
}

proc is_sequential {inst} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# A first synchronizer stage takes its D straight from a flop of the other
# clock, through buffers or inverters at most.
proc is_first_sync_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        if {[is_sequential $source]} {
            set source_clock [flop_clock $source]
            return [expr {$source_clock ne "" && $source_clock ne $clock}]
        }
        return 0
    }
    return 0
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc remove_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 0
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    return 1
}

# Driver at the head of a net, looking up through buffers
proc root_driver {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Remove a net's drivers, and theirs in turn, once nothing reads them
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
            return
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        if {![remove_if_unused $inst]} {
            return
        }
        set net $upstream
    }
}

# FLOP SWAP
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of
# the same drive and Vt under its own name. Reset synchronizers keep their
# asynchronous flops and stay out of scan.
proc scan_swap_flops {} {
    global reset_sync_pattern
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        if {[regexp $reset_sync_pattern [plain_name $name]]} {
            lappend kept $name
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_$vt for $name"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }

    # Clock gate test enables
    set gates 0
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set old [[$inst findITerm SE] getNet]
        if {$old eq $scan_enable} {
            continue
        }
        set driver [expr {$old eq "NULL" ? "NULL" : [net_driver $old]}]
        if {$driver ne "NULL"} {
            set source [$driver getInst]
            if {![string match TIE* [[$source getMaster] getName]]} {
                error "scan: test enable of [$inst getName] is driven by [$source getName], not a tie"
            }
            lappend ties $source
        }
        connect_pin $inst SE $scan_enable
    }
    set removed 0
    foreach tie [lsort -unique $ties] {
        incr removed [remove_if_unused $tie]
    }
    puts "scan: $swapped flops swapped to SDFH, [llength $kept] DFFHQN kept in reset synchronizers"
    puts "scan: $gates clock gate test enables on scan_en, $removed tie cells removed"
    return $swapped
}

# CHAIN STITCHING
# Flops are grouped by the clock gate or port that drives their clock
# branch, and each group is taken whole along a serpentine of horizontal
# stripes over the core: groups by their centre, and the flops of a group by
# their place. The list is then cut into equal chains. A shift from one group
# to the next crosses two subtrees of the clock tree. In run 007, whose
# chains followed place alone, 10,262 of the 15,289 hold buffers added after
# the tree led to scan inputs. Within a group the clock path is shared down
# to the gate.
proc serpentine_order {items stripe_um} {
    set stripe [expr {int($stripe_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach item $items {
        lassign $item x y
        set band [expr {int($y) / $stripe}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [lindex $item 2]]
    }
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend result [lindex $entry 2]
    }
    return $result
}

# Name of the clock gate or port at the head of a flop's clock branch,
# looking up through buffers and inverters only
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set head [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$head getMaster] getName]]} {
            return [$head getName]
        }
        set net [[$head findITerm A] getNet]
    }
    error "scan: the clock of [$inst getName] has no gate or port at its head"
}

proc chain_order {insts} {
    global scan_stripe_um scan_group_stripe_um
    set members [dict create]
    foreach inst $insts {
        dict lappend members [clock_group $inst] $inst
    }
    set groups {}
    dict for {group flops} $members {
        set x 0.0
        set y 0.0
        set places {}
        foreach inst $flops {
            lassign [$inst getLocation] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
            lappend places [list $fx $fy $inst]
        }
        set count [llength $flops]
        lappend groups [list [expr {$x / $count}] [expr {$y / $count}] [serpentine_order $places $scan_stripe_um]]
    }
    set result {}
    foreach flops [serpentine_order $groups $scan_group_stripe_um] {
        lappend result {*}$flops
    }
    puts "scan: [dict size $members] clock groups among [llength $insts] flops"
    return $result
}

# Move a first synchronizer stage away from the end of a chain, so that
# scan_out never samples a metastable stage.
proc fix_chain_end {chain first_stages} {
    set last [expr {[llength $chain] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {[lsearch -exact $first_stages [lindex $chain $position]] < 0} {
            break
        }
    }
    if {$position < 0} {
        error "scan: a chain holds only synchronizer stages"
    }
    if {$position != $last} {
        set inst [lindex $chain $position]
        set chain [lreplace $chain $position $position]
        lappend chain $inst
    }
    return $chain
}

proc stitch_chain {index chain} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        connect_pin $inst SI $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[plain_name [$inst getName]]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL drives scan_out low until insertion. The port moves to a net of
    # its own, and the tie with any buffers placed on it is removed.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        set root [root_driver $old_net]
        if {$root ne "NULL" && ![string match TIE* [[$root getMaster] getName]]} {
            error "scan: scan_out\[$index\] is driven by [$root getName], not a tie cell"
        }
        $bterm disconnect
        remove_dead_drivers $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc scan_stitch_chains {report} {
    global scan_clocks scan_gclk_chains scan_hclk_chain reset_sync_pattern
    set block [ord::get_db_block]
    foreach clock $scan_clocks {
        set flops($clock) {}
    }
    set synchronizers {}
    set unscanned {}
    foreach inst [$block getInsts] {
        if {![is_sequential $inst]} {
            continue
        }
        set clock [flop_clock $inst]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            if {[regexp $reset_sync_pattern [plain_name [$inst getName]]]} {
                lappend synchronizers [list $inst $clock]
            } else {
                lappend unscanned [$inst getName]
            }
            continue
        }
        if {![info exists flops($clock)]} {
            error "scan: [$inst getName] is clocked from '$clock', not from $scan_clocks"
        }
        lappend flops($clock) $inst
    }
    if {[llength $unscanned] > 0} {
        error "scan: [llength $unscanned] flops are neither scan flops nor reset synchronizers, e.g. [lindex $unscanned 0]"
    }

    set first_stages {}
    foreach clock $scan_clocks {
        foreach inst $flops($clock) {
            if {[is_first_sync_stage $inst $clock]} {
                lappend first_stages $inst
            }
        }
    }

    # Chains 0 to 14 share the gclk flops, chain 15 takes every hclk flop
    set gclk_flops [chain_order $flops(gclk)]
    set total [llength $gclk_flops]
    for {set index 0} {$index < $scan_gclk_chains} {incr index} {
        set first [expr {$index * $total / $scan_gclk_chains}]
        set last [expr {($index + 1) * $total / $scan_gclk_chains - 1}]
        set chains($index) [lrange $gclk_flops $first $last]
        set chain_clock($index) gclk
    }
    set chains($scan_hclk_chain) [chain_order $flops(hclk)]
    set chain_clock($scan_hclk_chain) hclk

    set out [open $report w]
    puts $out "# chain position instance clock"
    puts $out "# SDFH has QN only, so each flop inverts the shifted bit; position 0 is loaded from scan_in\[chain\]."
    foreach index [lsort -integer [array names chains]] {
        set chain [fix_chain_end $chains($index) $first_stages]
        stitch_chain $index $chain
        set position 0
        foreach inst $chain {
            puts $out "$index $position [plain_name [$inst getName]] $chain_clock($index)"
            incr position
        }
        puts "scan: chain $index on $chain_clock($index), [llength $chain] flops"
    }
    puts $out "# reset synchronizers, outside the chains"
    foreach item $synchronizers {
        lassign $item inst clock
        puts $out "none - [plain_name [$inst getName]] $clock"
    }
    close $out
    puts "scan: [llength $first_stages] first synchronizer stages kept off chain ends, [llength $synchronizers] reset synchronizer flops listed"
}
