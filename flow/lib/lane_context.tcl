source flow/lib/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set parts $::env(PARTS)
set report $build/reports/context_${mode}_$corner.txt

set flat_modes [list $mode]
source flow/lib/flat_design.tcl

source flow/lib/boundary.tcl
lassign [mode_clock [dict get $sdc $mode]] period setup_uncertainty hold_uncertainty

# port groups of the part, each with one entry in its budget
set input_groups {in_* cfg_* rst_n scan_in* scan_en}
set output_groups {out_* scan_out*}

# each part's boundary as the top presents it
# arrivals and required times count from the mean clock arrival at the part's
# own registers, as its port budget does, so that each figure reads as the
# input or output delay that the part would need in that place. Loads are
# those of the top's nets at the part's outputs
set channel [open $report w]
puts $channel "lane context in mode $mode at the $corner corner, commit [exec git rev-parse --short HEAD]"
puts $channel [format "period %.1f ns, uncertainty %.2f ns setup and %.2f ns hold" $period $setup_uncertainty $hold_uncertainty]

set rows {}
dict for {instance folder} $parts {
  set late {}
  set early {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} continue
    # spare flops take no clock
    if {[regexp {/spare_[^/]*$} [get_full_name [get_property $pin instance]]]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set mean_late [mean $late]
  set mean_early [mean $early]
  set clock_pin [get_pins $instance/clk]
  puts $channel [format "\n%s: clk pin at %.3f ns, registers at %.3f ns on average (late), own tree %.3f ns" \
    $instance [get_property $clock_pin arrival_max_rise] $mean_late \
    [expr {$mean_late - [get_property $clock_pin arrival_max_rise]}]]
  puts $channel [format "  %-10s %5s %11s %11s %9s %9s" group pins delay_max delay_min slew_max load_max]

  foreach group $input_groups {
    set delays_max {}
    set delays_min {}
    set slews {}
    set count 0
    foreach pin [get_pins $instance/$group] {
      add_input_figures $pin $mean_late $mean_early delays_max delays_min slews
      incr count
    }
    set row [list $instance $group $count [worst max $delays_max] [worst min $delays_min] [worst max $slews] none]
    lappend rows $row
  }

  foreach group $output_groups {
    set delays_max {}
    set delays_min {}
    set slews {}
    set loads {}
    set count 0
    foreach pin [get_pins $instance/$group] {
      set required_max [get_property $pin required_max]
      set required_min [get_property $pin required_min]
      if {[finite $required_max]} {
        lappend delays_max [expr {$mean_late + $period - $setup_uncertainty - $required_max}]
      }
      if {[finite $required_min]} {
        lappend delays_min [expr {$mean_early + $hold_uncertainty - $required_min}]
      }
      set slew [get_property $pin slew_max]
      if {[finite $slew]} {
        lappend slews $slew
      }
      lappend loads [expr {1000 * [get_property [get_property $pin net] capacitance]}]
      incr count
    }
    set row [list $instance $group $count [worst max $delays_max] [worst min $delays_min] [worst max $slews] [worst max $loads]]
    lappend rows $row
  }

  foreach row $rows {
    if {[lindex $row 0] ne $instance} continue
    puts $channel [format "  %-10s %5d %11s %11s %9s %9s" {*}[lrange [lmap value $row {
      expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.3f $value] : $value}
    }] 1 end]]
  }
}

# worst over the parts, the basis of the one budget set
puts $channel [format "\nworst over %d parts, delays in ns from the registers' mean clock, slews in ns, loads in fF" [dict size $parts]]
puts $channel [format "  %-10s %11s %11s %9s %9s" group delay_max delay_min slew_max load_max]
foreach group [concat $input_groups $output_groups] {
  set worst_max {}
  set worst_min {}
  set slews {}
  set loads {}
  foreach row $rows {
    lassign $row - name - delay_max delay_min slew load
    if {$name ne $group} continue
    foreach {list value} [list worst_max $delay_max worst_min $delay_min slews $slew loads $load] {
      if {$value ne "none"} {
        lappend $list $value
      }
    }
  }
  set figures [list [worst max $worst_max] [worst min $worst_min] [worst max $slews] [worst max $loads]]
  puts $channel [format "  %-10s %11s %11s %9s %9s" $group {*}[lmap value $figures {
    expr {$value eq "none" ? $value : [format %.3f $value]}
  }]]
}
close $channel
puts [read_file $report]
