# a test case may name another budget
if {![info exists ::budget_file]} {
  set ::budget_file constraints/kamchatka_lane/budget.sdc
}
source $::budget_file

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# lane tree budget until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
} else {
  set_clock_latency $budget_latency [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan session
# test_mode stays high through shift and capture. scan_en stays free, so that
# its changes between shift and capture are timed at the shift period through
# its tree to every scan flop and clock gate
set_case_analysis 1 [get_ports test_mode]

# boundary drivers and loads
# the top's wire behind each input is a load on the driving cell, so that the
# inputs see the edges of the placed contexts
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X -input_transition_rise 0.4 -input_transition_fall 0.4 $inputs
set_load $budget_input_load [delete_from_list $inputs [get_ports clk]]
set_load $budget_output_load $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# port delays by group
dict for {group delays} [dict get $budget_inputs shift] {
  lassign $delays low high
  set_input_delay {*}$outside -min $low [get_ports $group]
  set_input_delay {*}$outside -max $high [get_ports $group]
}
dict for {group delays} [dict get $budget_outputs shift] {
  lassign $delays low high
  set_output_delay {*}$outside -min $low [get_ports $group]
  set_output_delay {*}$outside -max $high [get_ports $group]
}
