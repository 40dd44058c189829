# the mode's clock
# a part's own sign-off applies the same uncertainty to its outputs, so it is
# taken back out of the required times at a boundary
proc mode_clock {sdc_file} {
  set constraints [read_file $sdc_file]
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $constraints -> setup] ||
      ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $constraints -> hold]} {
    error "$sdc_file sets no setup and hold uncertainty"
  }
  list [get_property [get_clocks clk] period] $setup $hold
}

# a constant pin has an infinite arrival
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# an unconnected or untimed pin has no figure
proc worst {which values} {
  if {![llength $values]} {
    return none
  }
  tcl::mathfunc::$which {*}$values
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# an input's arrival from the registers' mean clock, latest and earliest, and
# its edge, each added to the caller's lists where the timer gives one
proc add_input_figures {pin mean_late mean_early late_list early_list slew_list} {
  upvar $late_list late $early_list early $slew_list slews
  set arrival_max [get_property $pin arrival_max]
  set arrival_min [get_property $pin arrival_min]
  set slew [get_property $pin slew_max]
  if {[finite $arrival_max]} {
    lappend late [expr {$arrival_max - $mean_late}]
  }
  if {[finite $arrival_min]} {
    lappend early [expr {$arrival_min - $mean_early}]
  }
  if {[finite $slew]} {
    lappend slews $slew
  }
}
