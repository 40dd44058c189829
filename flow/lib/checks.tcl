proc read_constraints {file} {
  tee -variable log [list read_sdc $file]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $log]
  if {[llength $faults]} {
    error "$file: [llength $faults] constraint warnings, first: [lindex $faults 0]"
  }
}

# spare flops hold their clock pin at 0 and are the only registers that may
# stand without a clock
proc check_constraints {report} {
  tee -file $report {check_setup -verbose}
  set faults {}
  set spare_clocks 0
  set warning ""
  foreach line [split [read_file $report] "\n"] {
    if {[regexp -nocase {warning} $line]} {
      set warning $line
      if {![string match "*unclocked register/latch pins*" $line]} {
        lappend faults $line
      }
    } elseif {[string match "*unclocked register/latch pins*" $warning] && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {[string match spare_*_flop/CLK $pin]} {
        incr spare_clocks
      } else {
        lappend faults "unclocked register pin $pin"
      }
    }
  }
  if {[llength $faults]} {
    error "check_setup: [join $faults {; }]"
  }
  if {$spare_clocks} {
    puts "check_setup: $spare_clocks spare flops without a clock"
  }
}

proc check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni $allowed_orients} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst &&
          [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
          [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [join [lsort -unique $faults] {; }]"
  }
  return [llength $macros]
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins unconnected, first [lindex $faults 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
