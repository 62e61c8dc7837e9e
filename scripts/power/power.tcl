catch {suppress_msg 1212}
set reports $::env(POWER_REPORTS)
file mkdir $reports

# LIBRARIES
foreach path $::env(POWER_LIBERTY) {
    read_liberty $path
}

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}
read_sdc $::env(POWER_SDC)

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# CLOCK NETWORK
# Walk each clock from its source port through buffers, inverters and clock
# gates down to the clock pins of registers and macros. Each row names the
# element that drives the clock input, so that the tree can be rebuilt.
set out [open $reports/clock_tree.tsv w]
puts $out "clock\tinstance\tcell\trole\tpin\tparent"
set visited {}
set clock_pins {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set queue {}
    foreach source [get_property $clock sources] {
        foreach net [get_nets -quiet [get_full_name $source]] {
            lappend queue [list $net port:[get_full_name $source]]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parent
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [get_cells -of_objects $pin]
            set name [get_full_name $instance]
            if {[dict exists $visited $name]} continue
            dict set visited $name 1
            set cell [get_property $instance ref_name]
            set library_cell [get_lib_cells -of_objects $instance]
            if {[get_property $library_cell is_memory] || [get_property $pin is_register_clock]} {
                set role sink
            } elseif {[get_property $instance is_clock_gate]} {
                set role gate
            } elseif {[llength [get_pins -quiet -of_objects $instance -filter "direction == output"]] == 0} {
                set role sink
            } else {
                set role buffer
            }
            puts $out "$clock_name\t$name\t$cell\t$role\t[get_property $pin lib_pin_name]\t$parent"
            lappend clock_pins $pin
            if {$role eq "sink"} continue
            foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
                lappend clock_pins $output
                foreach next [get_nets -quiet -of_objects $output] {
                    lappend queue [list $next $name]
                }
            }
        }
    }
}
close $out

# A netlist without a clock tree has gated clock nets with slews of
# nanoseconds, which the power tool reads as a cap on their toggle rate. The
# caller can assign the transition that the tree will be built to.
if {[info exists ::env(POWER_CLOCK_SLEW)] && $::env(POWER_CLOCK_SLEW) ne ""} {
    set_assigned_transition $::env(POWER_CLOCK_SLEW) $clock_pins
}

# POWER
report_power > $reports/power.rpt
report_power -digits 6 -format json > $reports/power.json

set scene [sta::cmd_scene]
set out [open $reports/instances.tsv w]
puts $out "instance\tcell\tinternal\tswitching\tleakage\ttotal"
foreach instance [get_cells *] {
    set figures [sta::instance_power $instance $scene]
    puts $out "[get_full_name $instance]\t[get_property $instance ref_name]\t[join $figures \t]"
}
close $out

set out [open $reports/pins.tsv w]
puts $out "pin\tactivity\tduty\tsource"
foreach pin [get_pins -filter "direction == output" *] {
    puts $out "[get_full_name $pin]\t[join [get_property $pin activity] \t]"
}
close $out

# PINS WITHOUT ACTIVITY
# The power tool takes no activity for a macro's read data, from the dump or
# from set_power_activity, nor for inverters and buffers that only pass it on.
# Those pins are listed apart from any other pin that the dump missed.
proc passes_macro_data {pin depth} {
    set instance [get_cells -of_objects $pin]
    set library_cell [get_lib_cells -of_objects $instance]
    if {[get_property $library_cell is_memory]} {
        return 1
    }
    if {$depth > 4} {
        return 0
    }
    if {[get_property $pin direction] eq "output"} {
        if {![get_property $library_cell is_inverter] && ![get_property $library_cell is_buffer]} {
            return 0
        }
        set inputs [get_pins -of_objects $instance -filter "direction == input"]
        return [passes_macro_data [lindex $inputs 0] [expr {$depth + 1}]]
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return 0
    }
    return [passes_macro_data $drivers [expr {$depth + 1}]]
}

set out [open $reports/unknown.tsv w]
puts $out "pin\treason"
foreach pin [get_pins *] {
    if {[lindex [get_property $pin activity] 2] ne "unknown"} continue
    if {[get_property $pin direction] eq "internal"} continue
    set reason [expr {[passes_macro_data $pin 0] ? "macro read data" : "no activity"}]
    puts $out "[get_full_name $pin]\t$reason"
}
close $out

puts "power.tcl: done"
