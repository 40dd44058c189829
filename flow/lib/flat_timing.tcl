source flow/lib/settings.tcl
source $block_folder/clock.tcl

set corner $::env(CORNER)
set parts $::env(PARTS)
set report $build/reports/flat_$corner.txt

# netlists of both levels
# with no LEF read, the design links from Liberty, and the hierarchy stays
# so that each part's parasitics and boundary can be named by instance. The
# parts' own timing views are left out, since their netlists stand in
set libs [list [dict get $cell_libs $corner]]
foreach lib [dict get $macro_libs $corner] {
  set part_view 0
  foreach folder [dict values $parts] {
    if {[string first $folder/ $lib] == 0} {
      set part_view 1
    }
  }
  if {!$part_view} {
    lappend libs $lib
  }
}
foreach lib $libs {
  read_liberty $lib
}
set netlists [list $build/final.v]
dict for {instance folder} $parts {
  lappend netlists $folder/final.v
}
foreach netlist [lsort -unique $netlists] {
  read_verilog $netlist
}
link_design -hier $design

# modes
set ::clock_tree_built 1
dict for {mode file} $sdc {
  set_mode $mode
  read_sdc $file
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}

# parasitics
set spefs [list $build/final.spef]
read_spef $build/final.spef
dict for {instance folder} $parts {
  set spef $folder/final_$corner.spef
  read_spef -path $instance $spef
  lappend spefs $spef
}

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
puts $channel [format "\n%-12s %-10s %10s %10s" scene part setup_ns hold_ns]
set failed 0
foreach mode [dict keys $sdc] {
  set scene ${mode}_$corner
  set setup [worst_of max $scene]
  set hold [worst_of min $scene]
  puts $channel [format "%-12s %-10s %10s %10s" $scene design $setup $hold]
  foreach instance [dict keys $parts] {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $instance/clk]]
    set outputs [get_pins -filter "direction == output" $instance/*]
    puts $channel [format "%-12s %-10s %10s %10s" $scene "$instance in" \
      [worst_of max $scene -through $inputs] [worst_of min $scene -through $inputs]]
    puts $channel [format "%-12s %-10s %10s %10s" $scene "$instance out" \
      [worst_of max $scene -through $outputs] [worst_of min $scene -through $outputs]]
  }
}

# clock insertion at every flop of both levels
# the early and late arrival of the rising edge at each flop's clock pin,
# srams and latches aside
set low ""
set high ""
set latest ""
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin is_hierarchical] || [string match RM_* [get_property [get_property $pin instance] ref_name]]} continue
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
close $channel
puts [read_file $report]

if {$high > $clock_insertion_budget} {
  error [format "clock insertion of %.3f ns at %s exceeds the budget of %.3f ns" $high $latest $clock_insertion_budget]
}
