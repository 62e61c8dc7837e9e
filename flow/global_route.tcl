set ::env(CORNERS) {ss ff}
set stage_input $::env(BUILD_DIR)/4_2_shift_hold.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set stage_start [clock seconds]

# CELL CHOICE
# Setup repair here may swap cells on the paths that still miss to SLVT.
# Run 009's placed design held 3.8% SLVT against the 32% limit, and its
# worst path at global route, the one-cycle credit update, has 725 ps of
# logic against the 635 ps that a stage has. Hold repair takes LVT only.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]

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

# GLOBAL ROUTE
# Signals and clocks keep to the layers that setup gives (M2 to M7, clocks
# from M4). A trial route of the placed design left its overflow at the
# reorder-buffer macros' edges under the AXI pins, mostly on M6, while M5 to
# M7 carried 4 to 22% of their capacity, so the upper layers keep less in
# reserve here than setup gives the placer. The detailed router then left
# most of its violations on M2, which also carries every cell's pin access,
# so M2 and M3 keep more in reserve to move demand upward.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
pin_access

# Overflow left after the router's own iterations is reported and left to
# the detailed router, whose violations sign-off's routing check counts.
# Each of the global router's iterations takes about 90 s at this size.
global_route -congestion_iterations 40 -allow_congestion \
    -congestion_report_file $report_dir/route_congestion.rpt -verbose
set overflow 0
if {[file exists $report_dir/route_congestion.rpt]} {
    set overflow [regexp -all {violation type} [read [open $report_dir/route_congestion.rpt]]]
}
puts "route: global route ends with $overflow congested regions"
write_db $build_dir/5_0_global_initial.odb
estimate_parasitics -global_routing

# PORT REFERENCES
# at_mean_arrival picks each port budget's reference register on the
# arrivals of the moment the SDC is read, and this session read it before
# any wire had parasitics. In run 010 the register that the flow's timing
# launched the inputs from came 22.6 ps before the clock's mean once the
# layout was extracted, so the flow's repairs stopped 25 ps short of
# sign-off's setup on every input. The SDC is read again here on the
# global route's parasitics, and the estimate repeated for its port loads.
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
file delete $report_dir/route_slack.rpt
report_corner_slack "global route" $report_dir/route_slack.rpt

# REPAIR AT GLOBAL ROUTE
# The router follows the repairs and routes again only the nets that they
# and legalization touched. Setup repair works on the worst fifth of the
# failing endpoints, since a netlist far from closing would otherwise hold
# the stage for hours.
global_route -start_incremental

# Run 006's routed nets read up to 417 ps of slew against the 320 ps limit,
# on long nets whose estimate here had passed, so slew and load keep a
# margin at this stage.
repair_design -slew_margin 25 -cap_margin 15
repair_timing -setup -repair_tns [env_or SETUP_REPAIR_TNS 20] \
    -skip_last_gasp -verbose

# Setup repair can remove the buffers of a net's branches. In run 014 that
# left one BUFx10 with 142 loads at 454 ps of slew once routed, against
# 320 ps, which no flavour swap reaches, so the design is repaired again.
repair_design -slew_margin 25 -cap_margin 15
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_corner_slack "global route, repaired" $report_dir/route_slack.rpt
write_guides $build_dir/5_route.guide
write_db $build_dir/5_1_global.odb
puts [format "global_route: stage %d s" [expr {[clock seconds] - $stage_start}]]
