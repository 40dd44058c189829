set options [dict merge {
  top ""
  out ""
  sdc ""
  rtl ""
  blackboxes ""
  macro_libs ""
  threads 4
  effort medium
} $argv]
foreach {key value} $options {
  set $key $value
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out/reports

set_thread_count $threads

# libraries and wires
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl

# cells left to later steps
# the clock gates stay usable as instantiated cells, and the scan twins and
# lockup latches come only from the scan insertion after the floorplan
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
  sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
# the sign-off comparison with the RTL pairs registers by name, so none may be
# merged, dropped as constant or stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions $rtl
link_design $top

read_sdc -read_dir /opt/signoff $sdc
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $effort -stages $out/stages

write_netlist $out/$top.v

# reports
report_results > $out/reports/results.txt
report_estimate > $out/reports/estimate.txt
report_cell_usage > $out/reports/cell_usage.txt
report_checks -path_count 20 > $out/reports/paths.txt

# cell counts
# buffers and ties are counted apart from the logic, since placement rebuilds
# the buffer trees and shares the ties
set classes {logic buffer tie register clock_gate macro}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set class macro
  } elseif {[string match sg13g2_tie* $name]} {
    set class tie
  } elseif {[get_property $cell is_buffer]} {
    set class buffer
  } elseif {[string match sg13g2_*gcp_* $name]} {
    set class clock_gate
  } elseif {[regexp {^sg13g2_(s?dfr|sdfbb|dl)} $name]} {
    set class register
  } else {
    set class logic
  }
  incr count($class)
  # a hardened block without its view yet has no area
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  set area($class) [expr {$area($class) + $cell_area}]
}
set channel [open $out/reports/cell_counts.txt w]
puts $channel [format "%-12s %8s %12s" class cells area_um2]
set total 0
set total_area 0.0
foreach class $classes {
  puts $channel [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts $channel [format "%-12s %8d %12.1f" total $total $total_area]
close $channel
