source flow/lib/settings.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

read_libraries $corner
read_stage $stage
set ::clock_tree_built [expr {$stage ni {floorplan place}}]

# view constraints
# the driving cells go, since the timing model would count the clock port's
# driver into every arc and the top's own drivers would count twice
set lines {}
foreach line [split [read_file [dict get $sdc $flow_mode]] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend lines $line
  }
}
set view_sdc $views/${design}_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $view_sdc
# the top's wires and drivers are timed at the top, so the model's arcs start
# at the pins with no outside load
set_load 0 [all_inputs]
source $platform/setRC.tcl
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/${stage}_$corner.spef
  read_spef $build/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
