set timing_corners {slow fast}

proc corner_libraries {corner} {
  global cell_libs macro_libs
  concat [list [dict get $cell_libs $corner]] [dict get $macro_libs $corner]
}

proc read_scene_libraries {} {
  global kit macro_lefs timing_corners
  define_corners {*}$timing_corners
  read_lef $kit/lef/sg13g2_tech.lef
  read_lef $kit/lef/sg13g2_stdcell.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach corner $timing_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# modes and scenes
# the flow's own mode takes the scenes named by the corners, and each other
# mode gets a scene per corner, so that repairs see shift hold as well
proc read_modes {} {
  global sdc flow_mode timing_corners
  # every mode holds two scenes, which the timer warns of on each command
  suppress_message STA 1556
  set_mode $flow_mode
  read_constraints [dict get $sdc $flow_mode]
  dict for {mode file} $sdc {
    if {$mode eq $flow_mode} continue
    set_mode $mode
    foreach corner $timing_corners {
      if {"${mode}_$corner" ni [scene_names]} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
    read_constraints $file
  }
  set_mode $flow_mode
}

proc scene_names {} {
  lmap scene [get_scenes] { get_name $scene }
}

proc report_scenes {stage} {
  global build
  set channel [open $build/reports/${stage}_scenes.txt w]
  puts $channel [format "%-12s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [scene_names] {
    puts $channel [format "%-12s %9.3f %9.3f %9.3f %9.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $channel
}

# clock insertion
# the earliest and latest arrival at the registers of the flow's mode, derates
# included, against the block's budget from its clock pin. The timer's skew
# also pairs each clock gate, which sits early in the tree, with its registers
proc report_clock_insertion {stage budget} {
  global build timing_corners
  set channel [open $build/reports/${stage}_clock.txt w]
  puts $channel [format "%-8s %8s %8s %8s %13s" corner min_ns max_ns spread_ns gate_skew_ns]
  set late 0.0
  foreach corner $timing_corners {
    tee -variable text -quiet [list report_clock_latency -scenes $corner -digits 3]
    tee -variable skew_text -quiet [list report_clock_skew -scenes $corner -digits 3]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> low high]} {
      error "no clock latency at the $corner corner"
    }
    regexp {(-?[\d.]+)\s+setup skew} $skew_text -> skew
    puts $channel [format "%-8s %8.3f %8.3f %8.3f %13.3f" $corner $low $high [expr {$high - $low}] $skew]
    set late [expr {max($late, $high)}]
  }
  puts $channel [format "budget %.3f ns, latest arrival %.3f ns" $budget $late]
  close $channel
  if {$late > $budget} {
    error [format "clock insertion of %.3f ns exceeds the budget of %.3f ns" $late $budget]
  }
}
