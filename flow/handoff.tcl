set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set stage_input $::env(BUILD_DIR)/6_final.odb

# PORT SLACKS
# One line per data port: the pins on its net, then the worst setup and hold
# slack for a rising and a falling transition at the port. A port without
# loads reads minus its input delay, not infinite.
proc write_port_slacks {path} {
    set out [open $path w]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        set net [get_nets -quiet $name]
        set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
        set line [list port $name [get_property $port direction] $pins]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend line [get_property $port $property]
        }
        puts $out [join $line \t]
    }
    close $out
}

# ABSTRACT
# The writer's supply pins and obstructions are reworked by scripts/handoff.
if {$step eq "lef"} {
    read_db $stage_input
    write_abstract_lef -bloat_occupied_layers $handoff_dir/raw/grunion_vru.lef
    exit
}

# DRAFT MODEL AT THE TOP
# The block is instantiated once with the draft model, as chip integration
# will, and timed with the hand-off SDC. The models carry the block's own
# derates, so the instance takes no further derate.
if {$step eq "draft"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $handoff_dir/raw/grunion_vru.lef
    read_liberty $handoff_dir/raw/grunion_vru_${mode}_$corner.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
    read_verilog $handoff_dir/raw/wrapper.v
    link_design grunion_vru_wrapper
    read_sdc $handoff_dir/grunion_vru_${mode}_$corner.sdc
    set_timing_derate -early 1.0 -cell_delay [get_cells block]
    set_timing_derate -late 1.0 -cell_delay [get_cells block]
    set_operating_conditions -analysis_type on_chip_variation
    write_port_slacks $handoff_dir/raw/draft_${mode}_$corner.tsv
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
# write_timing_model takes the SDC's derates off while it writes, so the
# draft holds nominal delays, with the clock tree folded into every check
# and the driving cell counted into every arc. scripts/handoff moves each
# arc onto the flat slacks. They are written first, because after the
# writer the outputs read faster than in a fresh session (34 ps at SS on
# run 012).
if {$step eq "liberty"} {
    set mode $::env(HANDOFF_MODE)
    read_sdc $handoff_dir/grunion_vru_${mode}_$corner.sdc
    set_operating_conditions -analysis_type on_chip_variation
    write_port_slacks $handoff_dir/raw/flat_${mode}_$corner.tsv
    write_timing_model -library_name grunion_vru_${mode}_$corner -cell_name grunion_vru \
        $handoff_dir/raw/grunion_vru_${mode}_$corner.lib
    exit
}

error "handoff.tcl: unknown step $step"
