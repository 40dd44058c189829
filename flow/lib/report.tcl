proc check_scan_enable_tree {} {
  global scan_enable
  set net [[[ord::get_db_block] findBTerm $scan_enable] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > 8} {
    error "$scan_enable drives $loads pins without a buffer tree"
  }
}

proc count_cells {} {
  set counts [dict create cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 spares 0 area 0.0 spare_area 0.0]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match spare_* [$inst getName]]} {
      dict incr counts spares
      dict set counts spare_area [expr {[dict get $counts spare_area] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    } elseif {[string match sg13g2_tie* $name]} {
      dict incr counts ties
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
      dict incr counts buffers
    } elseif {[string match sg13g2_*gcp_* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^sg13g2_(s?dfr|sdfbb|dl)} $name]} {
      dict incr counts registers
    }
  }
  return $counts
}

# a port on a path has no pin, and counts with the wire into it
proc input_or_port {name} {
  set pin [get_pins -quiet $name]
  expr {$pin eq "" || [get_property $pin direction] eq "input"}
}

# path causes
# each stage's delay is split into the cell's arc and the wire into its input
# pin, which tells whether the RTL or the placement has to change
proc report_path_causes {file count} {
  tee -variable text -quiet [list report_checks -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -fields {input_pins} -digits 3 -format full]
  set rows {}
  foreach path [regexp -all -inline {Startpoint:.*?slack[^\n]*} $text] {
    regexp {Startpoint: (\S+)} $path -> from
    regexp {Endpoint: (\S+)} $path -> to
    regexp {(-?[\d.]+)\s+slack} $path -> slack
    set logic 0.0
    set wire 0.0
    set input 0.0
    set stages 0
    set lines [split [lindex [regexp -inline {(?s)\n\s*0\.000\s+0\.000\s+clock clk \(rise edge\).*?data arrival time} $path] 0] "\n"]
    foreach line $lines {
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay at pin cell]} {
        if {$cell eq "in"} {
          set input [expr {$input + $delay}]
        } elseif {$cell eq "out" || [input_or_port $pin]} {
          set wire [expr {$wire + $delay}]
        } else {
          set logic [expr {$logic + $delay}]
          incr stages
        }
      } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay} $line -> delay]} {
        set input [expr {$input + $delay}]
      }
    }
    lappend rows [list $slack $logic $wire $input $stages $from $to]
  }
  set channel [open $file w]
  puts $channel [format "%-9s %-7s %-7s %-7s %-6s %s" slack logic wire input stages "from -> to"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 $count-1] {
    lassign $row slack logic wire input stages from to
    puts $channel [format "%-9s %-7.3f %-7.3f %-7.3f %-6d %s -> %s" $slack $logic $wire $input $stages $from $to]
  }
  close $channel
}

proc report_stage {stage} {
  global build
  set reports $build/reports
  report_checks -path_delay max -group_path_count 10 -fields {input_pins slew cap fanout} -digits 3 > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage}_hold_paths.txt
  report_path_causes $reports/${stage}_path_causes.txt 20
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  set counts [count_cells]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set summary [dict create \
    stage $stage \
    setup_wns [format %.3f [worst_slack -max]] \
    setup_tns [format %.3f [total_negative_slack -max]] \
    hold_wns [format %.3f [worst_slack -min]] \
    cell_area [format %.1f [dict get $counts area]] \
    core_area [format %.1f $core_area] \
    utilization [format %.3f [expr {[dict get $counts area] / $core_area}]]]
  foreach key {cells buffers ties registers clock_gates macros spares} {
    dict set summary $key [dict get $counts $key]
  }
  dict set summary spare_area [format %.1f [dict get $counts spare_area]]
  set channel [open $reports/${stage}_summary.txt w]
  dict for {key value} $summary {
    puts $channel "$key $value"
  }
  close $channel
  puts "summary: $summary"
}
