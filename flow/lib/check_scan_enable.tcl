source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/scenes.tcl
source flow/lib/scan_enable.tcl

set stage $::env(STAGE)
set report $build/reports/scan_enable_$stage.txt

read_scene_libraries
read_stage $stage
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_modes
source $platform/setRC.tcl

# a routed stage is timed on its extraction, an earlier one on the estimate
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  read_corner_parasitics $build/$stage.spef
}

# scan enable timing
# the port's changes must reach every scan flop and clock gate on timed
# paths, at setup and hold, in each scene of the modes that the block names.
# Delays count from the port, in ns
set channel [open $report w]
puts $channel "scan enable timing of $block at stage $stage, commit [exec git rev-parse --short HEAD]"
puts $channel "modes that time $scan_enable: $scan_enable_modes\n"
set faults [scan_enable_table $channel [scene_names]]
close $channel
puts [read_file $report]

if {[llength $faults]} {
  error "scan enable timing: [join $faults {; }]"
}
