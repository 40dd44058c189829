source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scenes.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl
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

# diodes at hardened blocks
# a block's abstract has no antenna areas, so the checks can't see a long
# wire into one of its gates. Each net into a block gets a diode beside the
# block's pin, and each net out of one a diode beside every gate it drives
# but those within 60 um of the pin. Their wire is too short to matter, and
# at the hold buffers beside the lanes' outputs the router closed rings
# through the diodes' pins. The early clock
# branches are held as built, and end beside their pins
proc place_block_diodes {masters diode} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $diode]
  set near [expr {60 * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      set places {}
      if {[$iterm isInputSignal]} {
        lappend places [outside_pin $inst [[$iterm getMTerm] getName]]
      } else {
        lassign [pin_centre $iterm] pin_x pin_y
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          lassign [pin_centre $load] x y
          if {abs($x - $pin_x) + abs($y - $pin_y) > $near} {
            lappend places [[$load getInst] getLocation]
          }
        }
      }
      foreach place $places {
        set diode_inst [odb::dbInst_create $block $cell block_diode_$count]
        $diode_inst setLocation {*}$place
        $diode_inst setPlacementStatus PLACED
        [$diode_inst findITerm A] connect $net
        incr count
      }
    }
  }
  puts "block diodes: $count"
}

# a diode is a load too, and repair splits the nets that it takes over
# the fanout limit. Its slew margin covers the routed wire, since with the
# diodes a few long nets into the lanes came out 0.3 ns over the slew limit
if {[info exists diode_blocks]} {
  place_block_diodes $diode_blocks $diode_cell
  estimate_parasitics -placement
  repair_design -slew_margin 50
  detailed_placement
  check_placement -verbose
  global_connect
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
set hold_repair_options {}
if {"route" in $hold_missed_stages && [info exists ::env(HOLD_HOOK)] && $::env(HOLD_HOOK) ne ""} {
  source $::env(HOLD_HOOK)
}
repair_timing -setup_margin $setup_margin -hold_margin $route_hold_margin {*}$hold_repair_options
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
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}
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
read_corner_parasitics $build/route.spef
remove_fillers
report_stage route
report_scenes route
report_clock_insertion route $clock_insertion_budget
if {[info exists early_clock_pins]} {
  report_early_clock route [dict keys $early_clock_pins] $early_clock_least $early_clock_latest
}
report_wire_length -summary > $build/reports/route_wires.txt
