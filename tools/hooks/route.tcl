# rings and dead ends
# the router can close a net on itself, which the final check fails, so
# such nets lose their wires and are routed again
tee -variable wiring -quiet {check_wiring -verbose}
set faulty [lsort -unique [regexp -all -inline -line {^\S+ (\S+) \S+ \(} $wiring]]
set nets {}
foreach {- name} $faulty {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
if {[llength $nets]} {
  puts "wiring: [llength $nets] nets routed again"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
  tee -variable wiring -quiet {check_wiring -verbose}
  set again [lsort -unique [regexp -all -inline -line {^\S+ (\S+) \S+ \(} $wiring]]
  if {[llength $again]} {
    # a ring that comes back at the same pin moves the net's movable cells
    # two sites east and routes the net once more
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {2 * 0.48 * $units}]
    set nets {}
    foreach {- name} $again {
      set net [[ord::get_db_block] findNet $name]
      lappend nets $net
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + int($step)}] $y
          puts "wiring: [$inst getName] moved two sites for [$net getName]"
        }
      }
    }
    remove_fillers
    detailed_placement
    filler_placement $filler_cells
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/route_drc.rpt \
      -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
  }
  set left [check_wiring]
  if {$left} {
    error "the routed layout still has $left wiring faults"
  }
}
