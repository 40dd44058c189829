source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scenes.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl
source $block_folder/clock.tcl

read_scene_libraries
read_stage eco
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# layout checks
global_connect
check_placement -verbose
check_supplies
check_scan_enable_tree
drt::check_drc -output_file $build/reports/final_drc.txt
set markers [llength [regexp -all -inline -line {^violation type} [read_file $build/reports/final_drc.txt]]]
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]
if {![design_is_routed]} {
  error "the final layout has unrouted nets"
}
if {$markers || $antennas} {
  error "the final layout has $markers rule markers and $antennas antenna violations"
}
if {[info exists ::env(FINAL_HOOK)] && $::env(FINAL_HOOK) ne ""} {
  source $::env(FINAL_HOOK)
}

save_stage final

# final timing
# extraction drops the router's patches, so it follows the saved database,
# and the fillers leave the counts afterwards
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_corner_parasitics $build/final.spef
remove_fillers
report_stage final
report_scenes final
report_input_hold final
report_clock_insertion final $clock_insertion_budget
if {[info exists early_clock_pins]} {
  report_early_clock final [dict keys $early_clock_pins] $early_clock_least $early_clock_latest
}
report_wire_length -summary > $build/reports/final_wires.txt
