source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scenes.tcl
source $block_folder/clock.tcl

read_scene_libraries
read_stage cts
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# the router writes its congestion report only where a gcell edge overflows
proc check_overflow {step} {
  global build
  set report $build/reports/route_congestion.rpt
  if {[file exists $report] && [file size $report] > 0} {
    set count [llength [regexp -all -inline {violation type} [read_file $report]]]
    error "$step left $count gcell edges over capacity, see $report"
  }
}

# global route
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete $build/reports/route_congestion.rpt
global_route -congestion_report_file $build/reports/route_congestion.rpt
check_overflow "global route"

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_overflow "repair at global route"

repair_antennas $diode_cell
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_overflow "antenna repair"
check_antennas -report_file $build/reports/route_antennas_global.txt

# fill ahead of detailed routing
filler_placement $filler_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
puts "route: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "detailed route left $violations violations and $antennas antenna violations"
}

check_supplies
save_stage route

# routed timing
# the database is written first, since extraction drops the router's patches,
# and the fillers leave the counts afterwards
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route.spef
read_spef $build/route.spef
remove_fillers
report_stage route
report_scenes route
report_clock_insertion route $clock_insertion_budget
report_wire_length -summary > $build/reports/route_wires.txt
