# CLOCKS
create_clock -name gclk -period 10000 [get_ports gclk]
set_clock_uncertainty -setup 75 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Ideal until the tree exists. The flow sets clock_tree_built and sources this
# file again after clock tree synthesis.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds every flop on its scan input and every clock gate open,
# and test_mode takes the resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN CHAINS 0 TO 14 (gclk)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk]

set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 2000 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 2000 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# FUNCTIONAL PORTS (gclk)
# The tester neither drives nor strobes the functional pins while it shifts,
# so their paths are cut in this mode and timed in func. They keep the scan
# pins' delays only so that every port has its clock.
set gclk_inputs [get_ports -filter "direction == input" {m_axi_* vd_* pa_*}]
set gclk_outputs [get_ports -filter "direction == output" {m_axi_* vd_* pa_*}]
set_input_delay {*}$outside -max 2000 $gclk_inputs
set_input_delay {*}$outside -min 0 $gclk_inputs
set_output_delay {*}$outside -max 2000 $gclk_outputs
set_output_delay {*}$outside -min 0 $gclk_outputs
set_false_path -from $gclk_inputs
set_false_path -to $gclk_outputs

# SCAN CHAIN 15 (hclk)
set outside [at_mean_arrival hclk]

set_input_delay {*}$outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS (hclk)
# Cut in shift and timed in func, as for the gclk ports.
set hclk_inputs [get_ports -filter "direction == input" ahb_*]
set hclk_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$outside -max 2000 $hclk_inputs
set_input_delay {*}$outside -min 0 $hclk_inputs
set_output_delay {*}$outside -max 2000 $hclk_outputs
set_output_delay {*}$outside -min 0 $hclk_outputs
set_false_path -from $hclk_inputs
set_false_path -to $hclk_outputs

# CLOCK CROSSINGS
# No chain mixes the clocks, so shift has no path between them once scan is
# stitched. The functional crossings that remain before stitching are bounded
# by one shift period and, with no fixed phase between the tester's two
# clocks, are not checked for hold.
set_max_delay -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks hclk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks gclk] 10000
set_false_path -hold -from [get_clocks gclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks gclk]

# RESETS
# With test_mode at 1 the reset pins drive the synchronous resets directly.
# The tester holds them steady through shift, so they are bounded by one shift
# period and not checked for hold.
set_max_delay -ignore_clock_latency -from [get_ports {grst_n hrst_n}] 10000
set_false_path -hold -from [get_ports {grst_n hrst_n}]
