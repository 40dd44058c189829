source flow/lib/settings.tcl

set mode_sdc $::env(MODE_SDC)
set view_sdc $::env(VIEW_SDC)
set stage $::env(VIEW_STAGE)
set corners {slow typ fast}

# routed layout at every corner, with the views' parasitics
define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach corner $corners {
  read_liberty -corner $corner [dict get $cell_libs $corner]
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_stage $stage
foreach corner $corners {
  read_spef -corner $corner $build/${stage}_$corner.spef
}

# recorded constraints
# every constraint command that the mode's SDC runs is written out as it was
# called, with the timer's objects named, so that the view holds the port
# budgets' clock and reference pin as sign-off's helper resolved them on this
# layout with all three corners loaded, and no loop, variable or source
namespace eval view_sdc {
  variable lines {}
  variable depth 0
  variable commented {}
  variable queries {
    Port get_ports
    Pin get_pins
    Clock get_clocks
    Instance get_cells
    Net get_nets
  }
}

proc view_sdc::word {word} {
  variable queries
  if {[llength $word] && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0]]} {
    set groups {}
    foreach object $word {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object - type] || ![dict exists $queries $type]} {
        error "no query writes back the object $object"
      }
      set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
      dict lappend groups [dict get $queries $type] $name
    }
    set parts [lmap {query names} $groups { format {[%s {%s}]} $query [join $names] }]
    return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[concat [join $parts]\]"}]
  }
  if {[regexp {^[-\w.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# the comment lines right above a command in the mode's file go with it, once
proc view_sdc::comment {} {
  variable commented
  variable source_lines
  set frame [info frame -2]
  if {![dict exists $frame cmd]} {
    return {}
  }
  set index [lsearch -exact $source_lines [string trim [dict get $frame cmd]]]
  set block {}
  for {set above [expr {$index - 1}]} {$above >= 0} {incr above -1} {
    set line [lindex $source_lines $above]
    if {![string match #* $line]} break
    set block [linsert $block 0 $line]
  }
  if {$index < 0 || ![llength $block] || $index in $commented} {
    return {}
  }
  lappend commented $index
  return [linsert $block 0 ""]
}

proc view_sdc::record {command args} {
  variable lines
  variable depth
  if {$depth == 0} {
    lappend lines {*}[comment] [join [concat $command [lmap arg $args { word $arg }]]]
  }
  incr depth
  catch {uplevel 1 [list ::view_sdc::real_$command {*}$args]} result options
  incr depth -1
  return -options $options $result
}

foreach command {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check
  set_timing_derate set_case_analysis set_logic_zero set_logic_one set_disable_timing
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_false_path set_multicycle_path set_max_delay set_min_delay
  set_max_transition set_max_capacitance set_max_fanout set_sense set_ideal_network
} {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::view_sdc::real_$command
  interp alias {} ::$command {} ::view_sdc::record $command
}

set view_sdc::source_lines [lmap line [split [read_file $mode_sdc] "\n"] { string trim $line }]
set ::clock_tree_built 1
read_sdc $mode_sdc

# the view must stand alone
set text [string trimleft [join $view_sdc::lines "\n"] "\n"]
foreach line $view_sdc::lines {
  if {![string match #* $line] && [regexp {\m(source|at_mean_arrival|mean_clock_arrival)\M} $line - name]} {
    error "the view of $mode_sdc still calls $name: $line"
  }
}
set channel [open $view_sdc w]
puts $channel $text
close $channel
puts "$view_sdc: [llength [lsearch -all -regexp $view_sdc::lines {^set_(input|output)_delay }]] port delays"

# how far each reference register lies from the mean arrival, by corner
foreach line $view_sdc::lines {
  if {[regexp {^set_(?:input|output)_delay -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $line - clock pin]} {
    dict set references $clock $pin
  }
}
if {[info exists references]} {
  dict for {clock pin} $references {
    set sinks [::clock_arrival::sinks $clock]
    foreach corner $corners {
      set latencies [dict get $sinks $corner]
      set mean [::clock_arrival::mean $latencies]
      puts [format "reference %s at %s: %+.4f ns from the mean of %.4f ns" $pin $corner \
        [expr {[dict get $latencies [get_pins $pin]] - $mean}] $mean]
    }
  }
}
