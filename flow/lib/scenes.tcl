set timing_corners {slow fast}

proc corner_libraries {corner} {
  global cell_libs macro_libs
  concat [list [dict get $cell_libs $corner]] [dict get $macro_libs $corner]
}

proc read_scene_libraries {} {
  global tech_lef cell_lef macro_lefs timing_corners
  define_corners {*}$timing_corners
  read_lef $tech_lef
  read_lef $cell_lef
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

# hold from each input port in the fast scenes
proc report_input_hold {stage} {
  global build
  set channel [open $build/reports/${stage}_input_hold.txt w]
  puts $channel [format "%-12s %-24s %10s" scene input_port hold_ns]
  foreach scene [scene_names] {
    if {![string match *fast $scene]} continue
    foreach port [lsort [lmap input [all_inputs -no_clocks] { get_full_name $input }]] {
      tee -variable text -quiet [list report_checks -path_delay min -scenes $scene -from [get_ports $port] \
        -format end -group_path_count 1 -digits 3]
      set worst none
      foreach {- slack} [regexp -all -inline -line {(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $channel [format "%-12s %-24s %10s" $scene $port $worst]
    }
  }
  close $channel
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

proc clock_latency_range {corner} {
  tee -variable text -quiet [list report_clock_latency -scenes $corner -digits 3]
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> low high]} {
    error "no clock latency at the $corner corner"
  }
  list $low $high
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

# worst slack of the paths into the given pins, in one scene
proc pin_slack {pins delay scene} {
  tee -variable text -quiet [list report_checks -path_delay $delay -to $pins -scenes $scene \
    -format end -group_path_count 1 -digits 3]
  set slacks [regexp -all -inline -line {(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text]
  set worst ""
  foreach {- slack} $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc pin_arrival {pin scene} {
  tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {r (-?[\d.]+):(-?[\d.]+)} $text -> low high]} {
    error "no clock arrival at $pin in $scene"
  }
  list $low $high
}

# earliest and latest clock arrival at the flops, macros, latches and the
# unclocked spare flops aside
proc flop_insertion {corner} {
  set low ""
  set high ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *gcp* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [pin_arrival [$inst getName]/CLK $corner] early late
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  list $low $high
}

# early clock pins
# each pin's arrival per corner against the registers' insertion, with the
# worst setup and hold of the paths into the pin's instance, and against the
# latest arrival that the block allows where it names one
proc report_early_clock {stage patterns least latest} {
  global build timing_corners
  set channel [open $build/reports/${stage}_early_clock.txt w]
  puts $channel [format "%-6s %-40s %8s %8s %8s %9s %9s" corner pin arrival ahead_min ahead_mid setup_ns hold_ns]
  set faults {}
  foreach corner $timing_corners {
    lassign [flop_insertion $corner] early late
    set middle [expr {($early + $late) / 2}]
    puts $channel [format "%-6s flops %.3f to %.3f ns" $corner $early $late]
    foreach pattern $patterns {
      foreach entry [find_clock_pins [list $pattern]] {
        set name [iterm_name [lindex $entry 1]]
        set arrival [lindex [pin_arrival $name $corner] 1]
        set inst [file dirname $name]
        set inputs [get_pins -quiet -filter "direction == input" $inst/*]
        set setup [pin_slack $inputs max $corner]
        set hold [pin_slack $inputs min $corner]
        puts $channel [format "%-6s %-40s %8.3f %8.3f %8.3f %9s %9s" $corner $name $arrival \
          [expr {$early - $arrival}] [expr {$middle - $arrival}] $setup $hold]
        if {[dict exists $least $pattern $corner] && $early - $arrival < [dict get $least $pattern $corner]} {
          lappend faults [format "%s comes %.3f ns ahead at the %s corner" $name [expr {$early - $arrival}] $corner]
        }
        if {[dict exists $latest $pattern $corner] && $arrival > [dict get $latest $pattern $corner]} {
          lappend faults [format "%s comes at %.3f ns, after %.3f ns, at the %s corner" $name $arrival \
            [dict get $latest $pattern $corner] $corner]
        }
      }
    }
  }
  close $channel
  if {[llength $faults]} {
    error "early clock pins out of place: [join $faults {; }]"
  }
}

# parasitics by corner
# sign-off times the kit's nominal extraction with its capacitance scaled,
# 1.12 times at the slow corner and 0.88 times at the fast corner, and the
# resistance as extracted. Each corner here reads a copy of the nominal file
# whose capacitance unit says the same, so that the stages judge slew, load
# and timing as sign-off does
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

proc read_corner_parasitics {spef} {
  global timing_corners capacitance_scale
  set text [read_file $spef]
  set nominal "*C_UNIT 1 PF\n"
  set at [string first $nominal $text]
  if {$at < 0} {
    error "$spef does not state its capacitance as 1 PF"
  }
  set folder [file join [file dirname $spef] corner_parasitics]
  file mkdir $folder
  set files {}
  foreach corner $timing_corners {
    set unit "*C_UNIT [dict get $capacitance_scale $corner] PF\n"
    set scaled [file join $folder [file rootname [file tail $spef]]_$corner.spef]
    set channel [open $scaled w]
    puts -nonewline $channel [string replace $text $at [expr {$at + [string length $nominal] - 1}] $unit]
    close $channel
    dict set files $corner $scaled
  }
  # the timer keeps parasitics by scene: the flow's own mode has the scenes
  # named by the corners, and each other mode MODE_CORNER
  foreach scene [scene_names] {
    set corner [lindex [split $scene _] end]
    if {![dict exists $files $corner]} {
      error "scene $scene names no timing corner"
    }
    read_spef -corner $scene [dict get $files $corner]
  }
}
