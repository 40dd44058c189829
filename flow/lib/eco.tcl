source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scenes.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl
source $block_folder/clock.tcl
source $block_folder/eco.tcl

read_scene_libraries
read_stage route
set ::clock_tree_built 1
read_modes
# the constraints count the input delays from the register that they pick on
# reading, before the parasitics; the port repair below needs the same one in
# each mode, and picked again after the parasitics it was 0.016 ns later on
# release 2.0
set port_references [dict create]
foreach {mode patterns extra} $eco_port_hold {
  set_mode $mode
  dict set port_references $mode [at_mean_arrival clk]
}
set_mode $flow_mode
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
read_corner_parasitics $build/route.spef

# findings
# slack per scene, electrical violators, and the hold of the ports that the
# block asks to keep more of in hand, each against the stage's own targets
proc eco_figures {} {
  global eco_port_hold
  set figures {}
  foreach scene [scene_names] {
    dict set figures $scene [list \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  foreach {mode patterns extra} $eco_port_hold {
    dict set figures ports [list $mode $patterns] [port_hold $mode $patterns]
  }
  return $figures
}

# worst hold from the given input ports and into the given output ports in
# one mode. The flow's own mode has the scenes named by the corners, and each
# other mode MODE_CORNER
proc port_hold {mode patterns} {
  global timing_corners flow_mode
  set ports [get_ports $patterns]
  set worst ""
  foreach corner $timing_corners {
    set scene [expr {$mode eq $flow_mode ? $corner : "${mode}_$corner"}]
    foreach {option direction} {-from input -to output} {
      set ends [get_ports -quiet -filter "direction == $direction" $ports]
      if {![llength $ends]} continue
      tee -variable text -quiet [list report_checks -path_delay min $option $ends \
        -scenes $scene -format end -group_path_count 1 -digits 3]
      foreach {- slack} [regexp -all -inline -line {(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# a port's minimum delay for the repair, against the mode's reference
# register: an input's comes earlier and an output's is required later, both
# by the same amount
proc set_port_hold_delay {mode patterns delay} {
  global port_references
  set_mode $mode
  set ports [get_ports $patterns]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}[dict get $port_references $mode] -min $delay $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}[dict get $port_references $mode] -min $delay $outputs
  }
}

proc eco_findings {figures} {
  global eco_setup_margin eco_hold_margin eco_port_hold
  set found {}
  foreach scene [scene_names] {
    lassign [dict get $figures $scene] setup - hold -
    if {$setup < $eco_setup_margin} {
      lappend found [format "setup %.3f ns in %s" $setup $scene]
    }
    if {$hold < $eco_hold_margin} {
      lappend found [format "hold %.3f ns in %s" $hold $scene]
    }
  }
  foreach kind {slew capacitance fanout} {
    if {[dict get $figures $kind]} {
      lappend found "[dict get $figures $kind] $kind violations"
    }
  }
  foreach {mode patterns extra} $eco_port_hold {
    set slack [dict get $figures ports [list $mode $patterns]]
    if {$slack eq ""} {
      error "no hold path at the ports [join $patterns] in $mode"
    }
    if {$slack < $eco_hold_margin + $extra} {
      lappend found [format "hold %.3f ns at %s in %s, %.3f ns wanted" $slack [join $patterns] $mode \
        [expr {$eco_hold_margin + $extra}]]
    }
  }
  return $found
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

proc write_figures {channel title figures} {
  puts $channel "$title"
  puts $channel [format "  %-12s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [scene_names] {
    puts $channel [format "  %-12s %9.3f %9.3f %9.3f %9.3f" $scene {*}[dict get $figures $scene]]
  }
  puts $channel [format "  violations: slew %d, capacitance %d, fanout %d" \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
  if {[dict exists $figures ports]} {
    dict for {key slack} [dict get $figures ports] {
      lassign $key mode patterns
      puts $channel [format "  hold at %s in %s: %.3f ns" [join $patterns] $mode $slack]
    }
  }
}

set report [open $build/reports/eco.txt w]
set before [eco_figures]
write_figures $report "routed database, before the ECO" $before
set found [eco_findings $before]
puts $report "\nfound: [expr {[llength $found] ? [join $found {; }] : {nothing below the targets}}]"

# nothing to mend
# the routed database is passed on as it is, so that the final stage and the
# views stay as they were
if {![llength $found]} {
  puts $report "changed: nothing"
  close $report
  puts [read_file $build/reports/eco.txt]
  save_stage eco
  file copy -force $build/route.spef $build/eco.spef
  remove_fillers
  report_stage eco
  report_scenes eco
  exit
}

# repairs
# cells in place are locked, so that only new and resized cells move in
# legalization, and each net whose pins changed is routed again
set start [placement_snapshot]
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]} {
  repair_design
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again

# ports that keep more hold in hand get a tighter minimum delay for the
# repair alone, against the same reference register as their constraints
foreach {mode patterns extra} $eco_port_hold {
  set_port_hold_delay $mode $patterns [expr {-$extra}]
}
set_mode $flow_mode
set hold_repair_options {}
if {"eco" in $hold_missed_stages && [info exists ::env(HOLD_HOOK)] && $::env(HOLD_HOOK) ne ""} {
  source $::env(HOLD_HOOK)
}
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again {*}$hold_repair_options
foreach {mode patterns extra} $eco_port_hold {
  set_port_hold_delay $mode $patterns 0.0
}
set_mode $flow_mode

detailed_placement
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# changed cells and nets
set block [ord::get_db_block]
set end [placement_snapshot]
set added {}
set added_masters {}
set resized {}
set moved {}
set removed {}
dict for {name entry} $end {
  if {![dict exists $start $name]} {
    lappend added $name
    dict incr added_masters [lindex $entry 0]
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $entry 0]} {
    lappend resized $name
  } elseif {[dict get $start $name] ne $entry} {
    lappend moved $name
  }
}
dict for {name entry} $start {
  if {![dict exists $end $name] && ![string match sg13g2_fill* [lindex $entry 0]]} {
    lappend removed $name
  }
}
set touched {}
foreach name [concat $added $resized $moved] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# routing
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
detailed_route -output_drc $build/reports/eco_drc.rpt {*}$route_args
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $diode_cell]]
repair_antennas $diode_cell
set diodes [expr {[llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $diode_cell]] - $diodes_before}]
if {$diodes} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt {*}$route_args
}
filler_placement $filler_cells
global_connect
check_placement -verbose

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
if {$violations || $antennas} {
  error "the ECO left $violations routing violations and $antennas antenna violations"
}
check_supplies
save_stage eco

puts $report "changed:"
puts $report "  added: [llength $added] [expr {[llength $added] ? "($added_masters)" : {}}]"
puts $report "  resized: [llength $resized] [lrange $resized 0 19]"
puts $report "  moved in legalization: [llength $moved]"
puts $report "  removed: [llength $removed] [lrange $removed 0 19]"
puts $report "  nets routed again: [dict size $touched], antenna diodes: $diodes"

# after
# extraction follows the saved database, since it drops the router's patches
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco.spef
read_corner_parasitics $build/eco.spef
remove_fillers
set after [eco_figures]
puts $report ""
write_figures $report "after the ECO, extracted again" $after
set left [eco_findings $after]
puts $report "\nleft: [expr {[llength $left] ? [join $left {; }] : {nothing below the targets}}]"
close $report
puts [read_file $build/reports/eco.txt]
report_stage eco
report_scenes eco

# a miss that the repairs could not mend stops the flow here, while a slack
# that stays only under the stage's own margins is reported and passed on
set misses {}
foreach scene [scene_names] {
  lassign [dict get $after $scene] setup - hold -
  if {$setup < 0 || $hold < 0} {
    lappend misses [format "%s setup %.3f hold %.3f" $scene $setup $hold]
  }
}
foreach kind {slew capacitance fanout} {
  if {[dict get $after $kind]} {
    lappend misses "[dict get $after $kind] $kind violations"
  }
}
if {[llength $misses]} {
  error "the ECO leaves misses: [join $misses {; }]"
}
