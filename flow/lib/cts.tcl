source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scenes.tcl
source $block_folder/clock.tcl

read_scene_libraries
read_stage place
read_modes
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# port buffers
# sign-off wants a buffer at each port that switches, and the placement left
# the scan outputs and a few flops and gates straight at their ports
buffer_ports -inputs -outputs
detailed_placement

# clock tree
# the hook builds it where the tree builder takes a bound on skew
estimate_parasitics -placement
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
} else {
  clock_tree_synthesis -sink_clustering_size $clock_sink_cluster
}
report_cts -out_file $build/reports/cts_tree.txt

# clock gates in the tree
set gates [get_cells -filter "ref_name == $clock_gate_cell"]
set clocked 0
foreach gate $gates {
  if {[sta::is_clock [get_pins [get_full_name $gate]/GCLK]]} {
    incr clocked
  }
}
if {[llength $gates] != $clock_gates || $clocked != $clock_gates} {
  error "$clocked of [llength $gates] clock gates are clocked, not $clock_gates"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_modes
check_constraints $build/reports/cts_setup.txt

estimate_parasitics -placement
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

check_supplies
check_scan_enable_tree

estimate_parasitics -placement
report_stage cts
report_scenes cts
report_clock_insertion cts $clock_insertion_budget

save_stage cts
