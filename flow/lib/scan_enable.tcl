# scan enable pins
# the SCE pin of every scan flop and clock gate, the spare flops aside, whose
# pins are tied low
proc scan_enable_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */SCE] {
    if {![regexp {(^|/)spare_[^/]*/SCE$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# timed paths from the scan enable port to the pins in one scene: the pins
# that they reach, the least and the most delay from the port, and the worst
# slack. A pin that case analysis holds, or that no timed path reaches, is
# left out of the count
proc scan_enable_paths {pins delay scene} {
  global scan_enable
  set ends [find_timing_paths -from [get_ports $scan_enable] -to $pins -path_delay $delay -scenes $scene \
    -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    return [list 0 none none none]
  }
  set reached [dict create]
  set arrivals {}
  set slacks {}
  foreach end $ends {
    dict set reached [get_full_name [get_property $end endpoint]] 1
    lappend arrivals [get_property $end arrival]
    lappend slacks [get_property $end slack]
  }

  # the port's arrival is the same on every path of the scene. In a large set
  # the timer cannot read the points of some paths (on the flat top, 1,024 of
  # 15,315), so it is read from the first path whose points it can read
  set start ""
  foreach end $ends {
    if {![catch {get_property [lindex [get_property $end points] 0] arrival} start]} break
    set start ""
  }
  if {$start eq ""} {
    error "no path from $scan_enable in $scene gives its start"
  }
  list [dict size $reached] [expr {[tcl::mathfunc::min {*}$arrivals] - $start}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $start}] [tcl::mathfunc::min {*}$slacks]
}

# a table of the scenes, and the faults of those in the modes that must time
# the scan enable. The flow's own mode has the scenes named by the corners
proc scan_enable_table {channel scenes} {
  global scan_enable scan_enable_modes flow_mode
  set pins [scan_enable_pins]
  if {![llength $pins]} {
    return [list "no scan enable pins found"]
  }
  puts $channel [format "%-12s %6s %9s %9s %9s %9s %9s %9s" scene pins setup hold delay_min delay_max \
    setup_ns hold_ns]
  set faults {}
  foreach scene $scenes {
    set mode [expr {[string first _ $scene] < 0 ? $flow_mode : [lindex [split $scene _] 0]}]
    lassign [scan_enable_paths $pins max $scene] setup_count - delay_max setup_slack
    lassign [scan_enable_paths $pins min $scene] hold_count delay_min - hold_slack
    puts $channel [format "%-12s %6d %9d %9d %9s %9s %9s %9s" $scene [llength $pins] $setup_count $hold_count \
      {*}[lmap value [list $delay_min $delay_max $setup_slack $hold_slack] {
        expr {$value eq "none" ? $value : [format %.3f $value]}
      }]]
    if {$mode in $scan_enable_modes} {
      foreach check {setup hold} count [list $setup_count $hold_count] {
        if {$count < [llength $pins]} {
          lappend faults "[expr {[llength $pins] - $count}] of [llength $pins] scan enable pins have no\
            timed $check path from $scan_enable in $scene"
        }
      }
    }
  }
  return $faults
}
