# The functional constraints cut the scan inputs, so hold from scan_in to
# each chain's first flop is repaired here under the shift constraints,
# after the tree and ahead of global route. Run 006 missed it by 42 ps at SS.
set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/4_cts.odb

# CLOCK GATE VIEWS
# The SEQ libraries are read from the copies that scripts/clock_gate_liberty
# leaves in the build folder, because the kit's clock gates lose their
# clock arc in scan shift.
rename read_liberty kit_read_liberty
proc read_liberty {args} {
    set file [lindex $args end]
    if {[string match *_SEQ_* [file tail $file]]} {
        set copy $::env(BUILD_DIR)/liberty/[file tail $file]
        if {![file exists $copy]} {
            error "shift_hold: no clock gate copy $copy"
        }
        lset args end $copy
    }
    kit_read_liberty {*}$args
}
source flow/setup.tcl
set ::clock_tree_built 1
# at_mean_arrival picks each port budget's reference register on the
# arrivals of the moment the SDC is read, so the wire estimate comes first.
estimate_parasitics -placement
read_sdc $shift_sdc
set stage_start [clock seconds]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}]

proc report_hold {label file} {
    set out [open $file a]
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        puts $out [format "%s: %s shift hold worst slack %.1f ps, total negative slack %.1f ps" $label $corner \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    close $out
    puts [exec tail -2 $file]
}

# HOLD IN SHIFT
# Both corners are repaired, since the skew between a scan input's
# reference and a chain's first flop grows at SS. The scan inputs take a
# margin of 40 ps for the change from the placement's wire estimate to the
# routed wires, set as an earlier minimum input delay in this session only:
# run 014 left this stage at +10.0 ps of hold at FF with 20 ps of margin,
# and the routed layout read -15.0 ps before the ECO, on a chain's first
# flop whose leaf lay 108 um from the buffer that drove it.
# Other paths are repaired to zero slack here: with a 20 ps margin on every
# path, the first trial on run 009 had put 1,838 buffers on flops feeding
# the list macros, whose hold the functional stages repair.
estimate_parasitics -placement
file delete $report_dir/shift_hold.rpt
report_hold "after the tree" $report_dir/shift_hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes {ss ff} > $report_dir/shift_hold_before.rpt
set_input_delay {*}[at_mean_arrival gclk] -min -40 $chain_inputs
set_input_delay {*}[at_mean_arrival hclk] -min -40 [get_ports {scan_in[15]}]
repair_timing -hold -hold_margin 0 -max_buffer_percent 5 -verbose
read_sdc $shift_sdc
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_hold "repaired" $report_dir/shift_hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -scenes {ss ff} > $report_dir/shift_hold_after.rpt
puts [format "shift_hold: stage %d s" [expr {[clock seconds] - $stage_start}]]

write_db $build_dir/4_2_shift_hold.odb
