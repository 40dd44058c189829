create_clock -name clk -period 10.0 [get_ports clk]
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

# operation mode
# both test pins are tied low in operation. The scan session, its capture
# included, is timed in the shift mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# boundary drivers
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# boundary loads
set_load 0.010 [get_ports s_axis_tready]
set_load 0.050 [get_ports m_axis_*]
set_load 0.020 [get_ports {scan_out* bist_done bist_fail*}]

# lane output loads
# the lane's views and sign-off take 50 fF on each lane output, the lane
# budget's load, so the top holds the nets behind the lane pins to it
set_max_capacitance 0.050 [get_pins u_lane_*/out_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input stream from the detection block
set_input_delay {*}$outside -max 4.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 4.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# output stream to the compositor
set_input_delay {*}$outside -max 5.5 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 5.5 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]

# reset and test pins
set_input_delay {*}$outside -max 4.0 [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# memory test pins
set_input_delay {*}$outside -max 4.0 [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max 4.0 [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail*}]
