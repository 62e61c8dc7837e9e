# CLOCKS
create_clock -name gclk -period 888.9 [get_ports gclk]
set_clock_uncertainty -setup 27 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Ideal until the tree exists. The flow sets clock_tree_built and sources this
# file again after clock tree synthesis, so that the latencies and the port
# reference pins below follow the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# AXI4 READ MASTER (gclk)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk]

set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 440 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 440 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# VERTEX DISPATCH (gclk)
set vd_inputs [get_ports -filter "direction == input" vd_*]
set vd_outputs [get_ports -filter "direction == output" vd_*]
set_input_delay {*}$outside -max 320 $vd_inputs
set_input_delay {*}$outside -min 0 $vd_inputs
set_output_delay {*}$outside -max 320 $vd_outputs
set_output_delay {*}$outside -min 0 $vd_outputs

# PRIMITIVE ASSEMBLY (gclk)
set pa_inputs [get_ports -filter "direction == input" pa_*]
set pa_outputs [get_ports -filter "direction == output" pa_*]
set_input_delay {*}$outside -max 400 $pa_inputs
set_input_delay {*}$outside -min 0 $pa_inputs
set_output_delay {*}$outside -max 400 $pa_outputs
set_output_delay {*}$outside -min 0 $pa_outputs

# AHB-LITE REGISTERS AND INTERRUPT (hclk)
set outside [at_mean_arrival hclk]

set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$outside -max 1100 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# SCAN PORTS (gclk chains 0 to 14, hclk chain 15)
# With scan_en at 0 the chains hold still, so scan_in reaches only scan inputs
# that the flops ignore and scan_out carries no scan data. Shift mode times
# them. Here they keep the shift budget's share of their clock's period (20%)
# and are cut, as the functional ports are in shift mode.
set outside [at_mean_arrival gclk]
set gclk_scan_inputs {}
set gclk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend gclk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend gclk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 178 $gclk_scan_inputs
set_input_delay {*}$outside -min 0 $gclk_scan_inputs
set_output_delay {*}$outside -max 178 $gclk_scan_outputs
set_output_delay {*}$outside -min 0 $gclk_scan_outputs

set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Scan inputs feed only SI pins while scan_en holds SE low.
set_false_path -from [get_ports scan_in*]
# Scan outputs shift no data while scan_en is low.
set_false_path -to [get_ports scan_out*]

# CLOCK CROSSINGS
# gclk and hclk are asynchronous. Every crossing goes through a synchronizer
# or carries a word that is held while its Gray-coded pointer crosses, and
# those change at most once a source cycle and are sampled on any destination
# edge. The bound keeps the skew across such bits under the shorter period
# (gclk), and hold is not checked because the edges have no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks hclk] 888.9
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks gclk] 888.9
set_false_path -hold -from [get_clocks gclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks gclk]

# RESETS
# grst_n asserts and releases asynchronously and reaches only the two-flop
# synchronizers that bring it into each domain while test_mode is 0. The bound
# keeps its arrival at both first stages within one gclk period, and the
# synchronizers absorb it, so hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports grst_n] 888.9
set_false_path -hold -from [get_ports grst_n]

# AHB-Lite releases HRESETn just after a rising HCLK edge, and the pin itself
# releases the hclk logic at the next edge, so hrst_n is timed as an AHB input.
# Its assertion may come at any time and waits for the hclk synchronizer, and
# gclk sees it only through that synchronizer's first stage.
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1100 [get_ports hrst_n]
set_input_delay {*}$outside -min 0 [get_ports hrst_n]
