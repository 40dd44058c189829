source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/scenes.tcl
source $block_folder/clock.tcl

set stage $::env(DRIFT_STAGE)
set spef $::env(DRIFT_SPEF)
set table $::env(DRIFT_TABLE)

read_scene_libraries
read_stage $stage
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# hold slack of every endpoint under a second, per scene
proc endpoint_hold {} {
  set slacks {}
  foreach scene [scene_names] {
    tee -variable text -quiet [list report_checks -path_delay min -scenes $scene -slack_max 1.0 \
      -group_path_count 200000 -endpoint_path_count 1 -format end -digits 4]
    foreach {- endpoint slack} [regexp -all -inline -line {^(\S+)(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] {
      if {![dict exists $slacks $scene $endpoint] || $slack < [dict get $slacks $scene $endpoint]} {
        dict set slacks $scene $endpoint $slack
      }
    }
  }
  return $slacks
}

# the same netlist under each stage's parasitics
# the tree stage repairs on the placement's estimate, the routing stage on
# the global routes, and the ECO and sign-off on extraction. A database
# before routing has the placement's estimate alone
estimate_parasitics -placement
set placement [endpoint_hold]
if {$spef eq ""} {
  set global {}
  set extracted $placement
} else {
  estimate_parasitics -global_routing
  set global [endpoint_hold]
  read_corner_parasitics $spef
  set extracted [endpoint_hold]
}

set channel [open $table w]
puts $channel "scene\tendpoint\tplacement\tglobal\textracted"
dict for {scene slacks} $extracted {
  dict for {endpoint slack} $slacks {
    set row [list $scene $endpoint]
    foreach estimate [list $placement $global] {
      if {![dict size $estimate]} {
        lappend row -
      } elseif {[dict exists $estimate $scene $endpoint]} {
        lappend row [dict get $estimate $scene $endpoint]
      } else {
        lappend row ">1"
      }
    }
    puts $channel [join [concat $row $slack] "\t"]
  }
}
close $channel

# paths into the endpoints that DRIFT_ENDPOINTS names as scene and pin pairs
if {[info exists ::env(DRIFT_ENDPOINTS)] && $::env(DRIFT_ENDPOINTS) ne ""} {
  set reports {}
  foreach {scene endpoint} $::env(DRIFT_ENDPOINTS) {
    foreach step {placement global extracted} {
      if {$step eq "extracted"} {
        read_corner_parasitics $spef
      } else {
        estimate_parasitics -$step
      }
      tee -variable text -quiet [list report_checks -path_delay min -scenes $scene -to $endpoint -digits 4]
      lappend reports "$step parasitics" $text
    }
  }
  set channel [open [file rootname $table]_paths.txt w]
  puts $channel [join $reports "\n"]
  close $channel
}
