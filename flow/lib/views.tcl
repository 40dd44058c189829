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
# driver into every arc and the next level's own drivers would count twice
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
# the next level's wires and drivers are timed there, so the model's arcs
# start at the pins with no outside load
set_load 0 [all_inputs]
source $platform/setRC.tcl

# parasitics of the corner
# the sign-off's corners take the flow's rules with the capacitance scaled,
# 1.12 times at slow and 0.88 times at fast, and the resistance as it is.
# The extraction writes picofarads, so the corner's file states its own unit
set capacitance_scale [dict create slow 1.12 typ 1 fast 0.88]
if {![design_is_routed]} {
  error "views are written from a routed layout only"
}
extract_parasitics -ext_model_file $extraction_rules
set nominal_spef $build/${stage}_nominal_$corner.spef
write_spef $nominal_spef
set text [read_file $nominal_spef]
set unit "*C_UNIT [dict get $capacitance_scale $corner] PF"
if {![regsub -line {^\*C_UNIT 1 PF$} $text $unit text]} {
  error "$nominal_spef does not state its capacitance in picofarads"
}
set corner_spef $build/${stage}_$corner.spef
set channel [open $corner_spef w]
puts -nonewline $channel $text
close $channel
file delete $nominal_spef
read_spef $corner_spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# corner-free views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_supplies.v
}
