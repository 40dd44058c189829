source flow/lib/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set context_report $::env(CONTEXT)
set report $build/reports/budget_${mode}_$corner.txt

read_libraries $corner
read_stage final
set ::clock_tree_built 1
set ::budget_file $budget_file
read_sdc [dict get $sdc $mode]
source $budget_file
source $platform/setRC.tcl
read_spef $build/final_$corner.spef

source flow/lib/boundary.tcl
lassign [mode_clock [dict get $sdc $mode]] period setup_uncertainty hold_uncertainty

# the budget as the lane's own sign-off sees it
# figures at the ports, from the mean clock arrival at the registers, so
# that they compare with the same figures of the placed contexts. An input
# is read at the pins that its port drives, since the driving cell's delay
# lies between the port and its net
set late {}
set early {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  # spare flops take no clock
  if {[string match spare_* [get_full_name [get_property $pin instance]]]} continue
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set mean_late [mean $late]
set mean_early [mean $early]

set budget [dict create]
foreach group {in_* cfg_* rst_n scan_in* scan_en} {
  set delays_max {}
  set delays_min {}
  set slews {}
  foreach port [get_ports $group] {
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    foreach pin $loads {
      add_input_figures $pin $mean_late $mean_early delays_max delays_min slews
    }
  }
  dict set budget $group [list [worst min $delays_max] [worst max $delays_min] [worst min $slews] none]
}
foreach group {out_* scan_out*} {
  set delays_max {}
  set delays_min {}
  foreach port [get_ports $group] {
    set required_max [get_property $port required_max]
    set required_min [get_property $port required_min]
    if {[finite $required_max]} {
      lappend delays_max [expr {$mean_late + $period - $setup_uncertainty - $required_max}]
    }
    if {[finite $required_min]} {
      lappend delays_min [expr {$mean_early + $hold_uncertainty - $required_min}]
    }
  }
  dict set budget $group [list [worst min $delays_max] [worst max $delays_min] - [expr {1000 * $budget_output_load}]]
}

# the placed contexts
set context [dict create]
set table 0
foreach line [split [read_file $context_report] "\n"] {
  if {[string match "worst over*" $line]} {
    set table 1
    continue
  }
  if {$table && [llength $line] == 5 && [dict exists $budget [lindex $line 0]]} {
    dict set context [lindex $line 0] [lrange $line 1 end]
  }
}
if {[dict size $context] != [dict size $budget]} {
  error "$context_report gives [dict size $context] of [dict size $budget] port groups"
}

# the budget holds where each of its figures is at least as hard as the
# worst context's: later inputs, earlier changes, slower edges, later
# required outputs and heavier loads. An output's edge is the lane's own
# doing, under the load, so it is not a figure of the budget
set channel [open $report w]
puts $channel "lane budget in mode $mode at the $corner corner against $context_report"
puts $channel [format "%-10s %-10s %9s %9s  %s" group figure budget context verdict]
set failed {}
foreach group [dict keys $budget] {
  foreach figure {delay_max delay_min slew_max load_max} own [dict get $budget $group] placed [dict get $context $group] {
    if {$placed eq "none" || $own eq "-"} {
      continue
    }
    if {$own eq "none"} {
      set verdict "fails, no figure in the budget"
    } elseif {$figure eq "delay_min" ? $own <= $placed : $own >= $placed} {
      set verdict holds
    } else {
      set verdict fails
    }
    puts $channel [format "%-10s %-10s %9.3f %9.3f  %s" $group $figure [expr {$own eq "none" ? 0 : $own}] $placed $verdict]
    if {$verdict ne "holds"} {
      lappend failed "$group $figure"
    }
  }
}
close $channel
puts [read_file $report]

if {[llength $failed]} {
  error "the budget does not hold in every placed context: [join $failed {, }]"
}
