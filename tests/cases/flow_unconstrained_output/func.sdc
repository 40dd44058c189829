create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# lane tree budget until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
} else {
  set_clock_latency 1.6 [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# operation mode
# scan shift is timed in the shift mode, so the scan enable holds the scan
# muxes and the clock gates' test enables on their functional inputs here
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the reset bypass at the top and is held at its operating
# value so that the lane sees the same mode as the top
set_case_analysis 0 [get_ports test_mode]

# boundary drivers and loads
# the top's launch registers sit across the lane column, so the driver sees a
# slow edge at its input
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X -input_transition_rise 0.4 -input_transition_fall 0.4 $inputs
set_load 0.020 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs from the top's lane feed
set data_inputs [delete_from_list $inputs [get_ports clk]]
set_input_delay {*}$outside -max 6.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# outputs to the top's output merge
set_output_delay {*}$outside -max 6.0 [delete_from_list $outputs [get_ports out_valid]]
set_output_delay {*}$outside -min 0.0 [delete_from_list $outputs [get_ports out_valid]]
