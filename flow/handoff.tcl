set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set stage_input $::env(BUILD_DIR)/6_final.odb

# ABSTRACT
# The writer's supply pins and obstructions are reworked by scripts/handoff.
if {$step eq "lef"} {
    read_db $stage_input
    write_abstract_lef -bloat_occupied_layers $handoff_dir/raw/grunion_vru.lef
    exit
}

# CLOCK GATE VIEWS
# scripts/handoff leaves copies of the SEQ libraries without the clock
# gates' when condition in raw/liberty, and they are read in place of the
# kit's.
rename read_liberty kit_read_liberty
proc read_liberty {args} {
    set derived $::handoff_dir/raw/liberty/[file tail [lindex $args end]]
    if {[file exists $derived]} {
        lset args end $derived
    }
    kit_read_liberty {*}$args
}

# setup.tcl uses corner as a loop variable, so it is set afterwards.
set ::env(CORNERS) $::env(HANDOFF_CORNER)
source flow/setup.tcl
set corner $::env(HANDOFF_CORNER)
read_spef $build_dir/6_final.spef

# PORT REFERENCE ARRIVALS
# The project's SDC picks, through at_mean_arrival, the register nearest its
# clock's mean arrival. The timer counts a -max port delay from that pin's
# late arrival and a -min delay from its early one.
if {$step eq "arrival"} {
    set mode $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    set out [open $handoff_dir/raw/arrival_${mode}_$corner.tsv w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set pin $::clock_arrival::chosen($key)
        set clock [lindex [split $key ,] 0]
        puts $out [join [list reference $clock [get_full_name $pin] \
            [format %.2f [get_property $pin arrival_max_rise]] \
            [format %.2f [get_property $pin arrival_min_rise]] \
            [format %.2f [mean_clock_arrival $clock]]] \t]
    }
    close $out
    exit
}

# TIMING MODEL
# Written from the hand-off SDC without its driving cell, which
# write_timing_model would count into every arc, and with no source latency.
if {$step eq "liberty"} {
    rename set_driving_cell ignored_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $handoff_dir/grunion_vru_func_$corner.sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name grunion_vru_$corner -cell_name grunion_vru \
        $handoff_dir/grunion_vru_$corner.lib
    exit
}

error "handoff.tcl: unknown step $step"
