source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl

read_libraries slow
read_stage floorplan
read_constraints [dict get $sdc $flow_mode]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# spare cells
# fixed ahead of the logic, so that placement and every later stage leave them
set spare_groups [place_spares $build/reports/spares.txt]
puts "spare groups: $spare_groups"

if {$placement_routability} {
  global_placement -timing_driven -routability_driven -density $placement_density
} else {
  global_placement -timing_driven -density $placement_density
}

stitch_scan_chains $build/reports/scan_chains.txt

# ties beside their loads
if {[info exists tie_separation]} {
  foreach port {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation $tie_separation $port
  }
}

# reset tree
if {[info exists reset_tree_buffer]} {
  plan_buffer_tree [reset_net] $reset_tree_buffer $reset_tree_fanout reset_tree
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

check_supplies
check_scan_enable_tree
check_constraints $build/reports/place_setup.txt

estimate_parasitics -placement
report_stage place

if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}

save_stage place
