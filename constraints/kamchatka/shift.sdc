create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan session
# test_mode bypasses the reset synchronizer through shift and capture, so
# that rst_n drives the resets directly. scan_en stays free: its changes
# between shift and capture are timed here, at the shift period, through its
# tree to every scan flop and clock gate, and the capture's paths too
set_case_analysis 1 [get_ports test_mode]

# boundary drivers and loads
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $inputs
set_load 0.020 $outputs
set_max_capacitance 0.050 [get_pins u_lane_*/out_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port during shift
set data_inputs [delete_from_list $inputs [get_ports clk]]
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
