source flow/lib/settings.tcl
source $block_folder/clock.tcl

set corner $::env(CORNER)
set parts $::env(PARTS)
set report $build/reports/flat_$corner.txt

set flat_modes [dict keys $sdc]
source flow/lib/flat_design.tcl

proc worst_of {delay scene args} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $scene {*}$args \
    -format end -group_path_count 1 -digits 3]
  set worst ""
  foreach {- slack} [regexp -all -inline -line {(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : $worst}
}

# the worst path of a scene, as start point, end point and slack
proc worst_path {delay scene} {
  tee -variable text -quiet [list report_checks -path_delay $delay -scenes $scene \
    -group_path_count 1 -format full -digits 3]
  set worst ""
  foreach path [regexp -all -inline {Startpoint:.*?slack[^\n]*} $text] {
    if {![regexp {Startpoint: (\S+)} $path -> from] || ![regexp {Endpoint: (\S+)} $path -> to] ||
        ![regexp {(-?\d+\.\d+)\s+slack} $path -> slack]} {
      error "unread path in $scene: [string range $path 0 200]"
    }
    if {$worst eq "" || $slack < [lindex $worst 2]} {
      set worst [list $from $to $slack]
    }
  }
  if {$worst eq ""} {
    error "no $delay path in $scene"
  }
  return $worst
}

proc file_digest {name} {
  string range [lindex [exec sha256sum $name] 0] 0 11
}

# run
set channel [open $report w]
puts $channel "flat timing at the $corner corner, [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}], commit [exec git rev-parse --short HEAD]"
foreach name [concat [lsort -unique $netlists] $spefs] {
  puts $channel "  [file_digest $name] $name"
}

# slack by scene and part boundary
# a slack below zero fails, and so does a part with no path to report
proc slack_row {channel scene part setup hold} {
  global failures
  puts $channel [format "%-12s %-10s %10s %10s" $scene $part $setup $hold]
  foreach kind {setup hold} slack [list $setup $hold] {
    if {$slack eq "none" || $slack < 0} {
      lappend failures "$kind of $part in $scene: $slack"
    }
  }
}

puts $channel [format "\n%-12s %-10s %10s %10s" scene part setup_ns hold_ns]
set failures {}
foreach mode [dict keys $sdc] {
  set scene ${mode}_$corner
  slack_row $channel $scene design [worst_of max $scene] [worst_of min $scene]
  foreach instance [dict keys $parts] {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $instance/clk]]
    set outputs [get_pins -filter "direction == output" $instance/*]
    slack_row $channel $scene "$instance in" \
      [worst_of max $scene -through $inputs] [worst_of min $scene -through $inputs]
    slack_row $channel $scene "$instance out" \
      [worst_of max $scene -through $outputs] [worst_of min $scene -through $outputs]
  }
}

# sram pins
# the worst setup and hold into the srams' address, data and control pins, and
# from their data outputs into G2
set srams [get_cells -hierarchical -filter "ref_name == $sram_cell"]
set sram_inputs {}
set sram_outputs {}
foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
  lappend sram_inputs {*}[get_pins -of_objects $srams -filter "lib_pin_name =~ $pattern"]
}
lappend sram_outputs {*}[get_pins -of_objects $srams -filter "lib_pin_name =~ A_DOUT*"]
if {![llength $sram_inputs] || ![llength $sram_outputs]} {
  error "no sram pins found"
}
puts $channel [format "\n%-12s %-10s %10s %10s" scene sram_pins setup_ns hold_ns]
foreach mode [dict keys $sdc] {
  set scene ${mode}_$corner
  slack_row $channel $scene "inputs" [worst_of max $scene -to $sram_inputs] [worst_of min $scene -to $sram_inputs]
  slack_row $channel $scene "outputs" [worst_of max $scene -through $sram_outputs] \
    [worst_of min $scene -through $sram_outputs]
}

# worst paths
puts $channel [format "\n%-12s %-6s %8s  %s" scene check slack_ns "start point -> end point"]
foreach mode [dict keys $sdc] {
  set scene ${mode}_$corner
  foreach kind {setup hold} delay {max min} {
    lassign [worst_path $delay $scene] from to slack
    puts $channel [format "%-12s %-6s %8.3f  %s -> %s" $scene $kind $slack $from $to]
  }
}

# clock insertion at every flop of both levels
# the early and late arrival of the rising edge at each flop's clock pin,
# srams, latches and the unclocked spare flops of both levels aside
set low ""
set high ""
set latest ""
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin is_hierarchical] || [string match RM_* [get_property [get_property $pin instance] ref_name]]} continue
  if {[regexp {(^|/)spare_[^/]*$} [get_full_name [get_property $pin instance]]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$low eq "" || $early < $low} {
    set low $early
  }
  if {$high eq "" || $late > $high} {
    set high $late
    set latest [get_full_name $pin]
  }
  incr count
}
puts $channel [format "\nclock insertion at %d flops: %.3f to %.3f ns, latest at %s, budget %.3f ns" \
  $count $low $high $latest $clock_insertion_budget]
foreach instance [dict keys $parts] {
  set part_low ""
  set part_high ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match $instance/* [get_full_name $pin]]} continue
    if {[regexp {(^|/)spare_[^/]*$} [get_full_name [get_property $pin instance]]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$part_low eq "" || $early < $part_low} {
      set part_low $early
    }
    if {$part_high eq "" || $late > $part_high} {
      set part_high $late
    }
  }
  puts $channel [format "  %-10s %.3f to %.3f ns" $instance $part_low $part_high]
}

# scan enable timing across both levels, delays from the port
source flow/lib/scan_enable.tcl
puts $channel "\nscan enable pins of both levels, timed in [join $scan_enable_modes {, }]"
lappend failures {*}[scan_enable_table $channel [lmap mode [dict keys $sdc] { string cat ${mode}_$corner }]]

# hold from each input port
# the flow's scenes count input delays from a reference register among the
# top's flops, flat timing from one among the flops of both levels, and the
# difference between the two tables is the gap that the ECO allows for
if {$corner eq "fast"} {
  puts $channel [format "\n%-12s %-24s %10s" scene input_port hold_ns]
  foreach mode [dict keys $sdc] {
    foreach port [lsort [lmap input [all_inputs -no_clocks] { get_full_name $input }]] {
      puts $channel [format "%-12s %-24s %10s" ${mode}_$corner $port [worst_of min ${mode}_$corner -from [get_ports $port]]]
    }
  }
}
close $channel
puts [read_file $report]

if {$high > $clock_insertion_budget} {
  lappend failures [format "clock insertion of %.3f ns at %s exceeds the budget of %.3f ns" $high $latest $clock_insertion_budget]
}
if {[llength $failures]} {
  error "flat timing fails: [join $failures {; }]"
}
