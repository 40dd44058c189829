# rings and dead ends
# the router can close a net on itself, which the final check fails, so
# such nets lose their wires and are routed again
proc wiring_faults {} {
  tee -variable wiring -quiet {check_wiring -verbose}
  regexp -all -inline -line {^\S+ (\S+) \S+ \((\S+), (\S+)\)} $wiring
}

proc route_again {faults args} {
  global build signal_layers
  set nets {}
  foreach {- name x y} $faults {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route_drc.rpt {*}$args \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
}

# the cell under a ring moves by the given number of sites, and the fill
# is placed again around it
proc move_ring_cells {faults sites} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach {- name x y} $faults {
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    foreach term [[$block findNet $name] getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        lassign [$inst getLocation] ix iy
        $inst setLocation [expr {$ix + round($sites * 0.48 * $units)}] $iy
        puts "wiring: [$inst getName] moved $sites sites for $name"
      }
    }
  }
  remove_fillers
  detailed_placement
  filler_placement $::filler_cells
}

set faults [wiring_faults]
if {[llength $faults]} {
  puts "wiring: [expr {[llength $faults] / 4}] faults, their nets routed again"
  route_again $faults

  # a ring that comes back at a pin is routed with other seeds of the
  # router's choices, then with the cell under it moved (the top's first
  # release 3.0 layouts closed a net twice through a hold cell's input and an
  # inverter's output)
  foreach step {{seed 1} {seed 2} {move 2} {move -4}} {
    set faults [wiring_faults]
    if {![llength $faults]} {
      break
    }
    lassign $step kind value
    puts "wiring: [expr {[llength $faults] / 4}] faults left, $kind $value"
    if {$kind eq "seed"} {
      route_again $faults -or_seed $value
    } else {
      move_ring_cells $faults $value
      route_again $faults
    }
  }
  set left [check_wiring]
  if {$left} {
    write_db $build/route_faults.odb
    error "the routed layout still has $left wiring faults, kept in $build/route_faults.odb"
  }
}
