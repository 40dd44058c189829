source flow/lib/settings.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scenes.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl
source $block_folder/clock.tcl

# release 1.0's final layout
set start_db $::env(ECO_START)
set start_spef $::env(ECO_PARASITICS)
read_scene_libraries
read_db $start_db
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
read_corner_parasitics $start_spef

set block [ord::get_db_block]
set report [open $build/reports/frame_end.txt w]

proc scene_figures {} {
  set figures {}
  foreach scene [scene_names] {
    dict set figures $scene [list \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc write_scene_figures {channel title figures} {
  puts $channel $title
  puts $channel [format "  %-12s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [scene_names] {
    puts $channel [format "  %-12s %9.3f %9.3f %9.3f %9.3f" $scene {*}[dict get $figures $scene]]
  }
  puts $channel [format "  violations: slew %d, capacitance %d, fanout %d" \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

set before [scene_figures]
write_scene_figures $report "release 1.0 final layout" $before
set start [placement_snapshot]

# the completion registers, whose next state the ECO changes
set completion {u_stream_in.buffer_state[0][0]$_DFFE_PP0P_ u_stream_in.buffer_state[0][1]$_DFFE_PP0P_
  u_stream_in.buffer_state[1][0]$_DFFE_PP0P_ u_stream_in.buffer_state[1][1]$_DFFE_PP0P_
  u_stream_in.s_axis_tready$_DFF_PP0_}

proc endpoint_slacks {names} {
  set pins [get_pins [lmap name $names { set _ [db_name $name]/D }]]
  set slacks {}
  foreach scene [scene_names] {
    dict set slacks $scene [list [pin_slack $pins max $scene] [pin_slack $pins min $scene]]
  }
  return $slacks
}

proc write_endpoint_slacks {channel title slacks} {
  puts $channel $title
  dict for {scene pair} $slacks {
    puts $channel [format "  %-12s setup %8.3f  hold %8.3f" $scene {*}$pair]
  }
}

# registers by their RTL names
# a register's instance is its RTL name followed by the synthesis suffix, and
# the database keeps the escapes of the bus brackets in its names
proc plain_name {name} {
  string map {\\\[ \[ \\\] \]} $name
}

proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_DFF[A-Z0-9_]*$} [plain_name [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the start layout"
  }
  dict get $registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc register_q {name} {
  pin_net [register $name] Q
}

# the partner of a net on an and-or cell, whose pins pair as A1 A2 and B1 B2
proc pair_partner {inst net} {
  foreach pair {{A1 A2} {B1 B2}} {
    lassign $pair first second
    if {[[$inst findITerm $first] getNet] eq $net} {
      return [[$inst findITerm $second] getNet]
    }
    if {[[$inst findITerm $second] getNet] eq $net} {
      return [[$inst findITerm $first] getNet]
    }
  }
  error "[$net getName] is on no pin pair of [$inst getName]"
}

# registers that a net reaches through logic alone
proc reached_registers {net} {
  set reached {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    foreach load [net_loads $next] {
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[$inst findITerm Q] ne "NULL" || [[$inst getMaster] isBlock]} {
        dict set reached [plain_name $name] 1
      } else {
        lappend queue [output_of $inst]
      }
    }
    foreach bterm [$next getBTerms] {
      dict set reached [$bterm getName] 1
    }
  }
  lsort [dict keys $reached]
}

# line comparison of release 1.0
# the writer compares the line index in use (the header's or the held one)
# with the line count in use (the pending or the buffer's), one xor per bit.
# Each bit's xor is found from the line_index register through its select
# cell. Bit 0's mismatch and the nor of the mismatches of bits 1 to 6 carry
# the comparison into the completion logic
set mismatch {}
for {set bit 0} {$bit < 7} {incr bit} {
  set found {}
  foreach select [net_loads [register_q u_stream_in.line_index\[$bit\]]] {
    set select_cell [$select getInst]
    if {![string match sg13g2_a22oi_* [master_of $select_cell]]} continue
    foreach load [net_loads [output_of $select_cell]] {
      if {[regexp {^sg13g2_xn?or2_} [master_of [$load getInst]]]} {
        lappend found [list $select_cell [$load getInst] $load]
      }
    }
  }
  if {[llength $found] != 1} {
    error "line index bit $bit: [llength $found] comparison cells, one expected"
  }
  lassign [lindex $found 0] select_cell xor_cell xor_pin
  dict set mismatch $bit [output_of $xor_cell]
  if {$bit == 0} {
    set index_select $select_cell
    set bit0_xor $xor_cell
    set bit0_index_pin [[$xor_pin getMTerm] getName]
  }
}
set bit0_mismatch [dict get $mismatch 0]

set high_match ""
foreach load [net_loads [dict get $mismatch 1]] {
  set cell [$load getInst]
  if {![string match sg13g2_nor3_* [master_of $cell]]} continue
  set inputs [lmap pin {A B C} { [$cell findITerm $pin] getNet }]
  if {[dict get $mismatch 2] ni $inputs} continue
  foreach net $inputs {
    if {$net ni [list [dict get $mismatch 1] [dict get $mismatch 2]]} {
      set rest $net
    }
  }
  set upper [driver_inst $rest]
  set upper_inputs [lsort [lmap pin {A B C D} { [[$upper findITerm $pin] getNet] getName }]]
  set wanted [lsort [lmap bit {3 4 5 6} { [dict get $mismatch $bit] getName }]]
  if {[string match sg13g2_or4_* [master_of $upper]] && $upper_inputs eq $wanted} {
    set high_match [output_of $cell]
  }
}
if {$high_match eq ""} {
  error "no nor of the line comparison's bits 1 to 6"
}

# the header and frame-start selects
# the index select takes the header's index where the input register holds
# a line header, and the count select takes the pending count where a frame
# starts; each select's partner of the data input is that condition
set header [pair_partner $index_select [register_q u_stream_in.input_data\[0\]]]
set count_select [driver_inst [[$bit0_xor findITerm [expr {$bit0_index_pin eq "A" ? "B" : "A"}]] getNet]]
set frame_begin [pair_partner $count_select [register_q u_stream_in.u_geometry.line_last\[0\]]]

# nothing but the completion rule reads the comparison
foreach net [list $bit0_mismatch $high_match] {
  set reached [reached_registers $net]
  if {$reached ne [lsort $completion]} {
    error "[$net getName] reaches [join $reached {, }], not only the completion registers"
  }
}
puts $report "\nline comparison: bit 0 mismatch [$bit0_mismatch getName], bits 1 to 6 match [$high_match getName]"
puts $report "header [$header getName], frame start [$frame_begin getName]"
set completion_before [endpoint_slacks $completion]

# edits
# cells in place are locked, so that legalization moves only the new ones
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block [db_name $name]]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# a new cell starts on the place of a neighbour and is legalized later
proc new_cell {name master_name neighbour} {
  global block function_cells
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  lappend function_cells [$inst getName]
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

proc move_loads {from to} {
  foreach load [net_loads $from] {
    $load disconnect
    $load connect $to
  }
  touch $from
  touch $to
}

# a register joins the chain of its neighbour right behind it, and shares
# its clock leaf, reset and scan enable. The neighbour is the first of the
# candidates whose three nets can take one more load under the library's
# default maximum fanout of 8, since every leaf and buffer of those trees is
# built up to it
set fanout_limit 8

proc has_room {inst} {
  global fanout_limit
  foreach pin {CLK RESET_B SCE} {
    if {[llength [net_loads [pin_net $inst $pin]]] >= $fanout_limit} {
      return 0
    }
  }
  return 1
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# the candidates are taken by their distance from the first one
proc choose_neighbour {candidates} {
  set first [register [lindex $candidates 0]]
  set ranked [lsort -integer -index 0 [lmap name $candidates { list [distance $first [register $name]] $name }]]
  foreach entry $ranked {
    set inst [register [lindex $entry 1]]
    if {[has_room $inst]} {
      return $inst
    }
  }
  error "none of [join $candidates {, }] has room on its clock leaf, reset and scan enable"
}

proc new_register {name kind candidates data} {
  global neighbours
  set neighbour [choose_neighbour $candidates]
  dict set neighbours $name [$neighbour getName]
  set inst [new_cell $name\$_$kind sg13g2_sdfrbpq_1 $neighbour]
  set q [new_net $name]
  set neighbour_q [pin_net $neighbour Q]
  set next ""
  foreach load [net_loads $neighbour_q] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      lappend next $load
    }
  }
  if {[llength $next] != 1} {
    error "[$neighbour getName] has [llength $next] scan successors, one expected"
  }
  connect $inst Q $q
  connect $inst D $data
  foreach pin {CLK RESET_B SCE} {
    connect $inst $pin [pin_net $neighbour $pin]
  }
  connect $inst SCD $neighbour_q
  set next [lindex $next 0]
  $next disconnect
  $next connect $q
  return $inst
}

set function_cells {}

# end_on_flag, pending and in each buffer's copy
# the pending bit is loaded with the other fields of geometry word 1, and
# each copy with the other fields of its buffer's copy
# the candidates are the registers of the same word or copy, the field's
# neighbours in the word first
set neighbours {}
set word_1 {}
foreach {field width} {line_last 7 word_last 5 radius_scale 16 radius_start 24} {
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend word_1 u_stream_in.u_geometry.$field\[$bit\]
  }
}
set pending [new_register u_stream_in.u_geometry.end_on_flag DFF_PP0_ $word_1 \
  [register_q u_stream_in.input_data\[62\]]]
set pending_q [pin_net $pending Q]
foreach copy {0 1} {
  set fields {}
  for {set bit 11} {$bit >= 0} {incr bit -1} {
    lappend fields u_stream_in.u_geometry.geometry_$copy\[$bit\]
  }
  for {set bit 115} {$bit > 11} {incr bit -1} {
    lappend fields u_stream_in.u_geometry.geometry_$copy\[$bit\]
  }
  set copy_$copy [new_register u_stream_in.u_geometry.geometry_$copy\[116\] DFF_PP0_ $fields $pending_q]
}

# frame-end flag of the line in use
# the register follows every header in the input register, held ones
# included, so its data input is the flag in use itself
set flag_now [new_net u_stream_in.line_flag_now]
set line_fields [concat [lmap bit {6 5 4 3 2 1 0} { set _ u_stream_in.line_index\[$bit\] }] u_stream_in.line_active]
set flag_register [new_register u_stream_in.line_flag DFFE_PP0P_ $line_fields $flag_now]
set flag_select [new_cell frame_end_flag_select sg13g2_mux2_1 $index_select]
connect $flag_select S $header
connect $flag_select A0 [pin_net $flag_register Q]
connect $flag_select A1 [register_q u_stream_in.input_data\[9\]]
connect $flag_select X $flag_now

# end_on_flag in use
# the pending bit where the frame starts, otherwise the copy of the writer's
# buffer, which is the one that is not shown
set writer_mode [new_net u_stream_in.writer_end_on_flag]
set writer_select [new_cell frame_end_writer_select sg13g2_mux2_1 $count_select]
connect $writer_select S [register_q u_sequencer.shown]
connect $writer_select A0 [pin_net $copy_1 Q]
connect $writer_select A1 [pin_net $copy_0 Q]
connect $writer_select X $writer_mode

set mode [new_net u_stream_in.end_on_flag_now]
set mode_select [new_cell frame_end_mode_select sg13g2_mux2_1 $count_select]
connect $mode_select S $frame_begin
connect $mode_select A0 $writer_mode
connect $mode_select A1 $pending_q
connect $mode_select X $mode

# completion
# with end_on_flag in use the line comparison is replaced by the flag: the
# match of bits 1 to 6 becomes the flag and bit 0's mismatch is cleared
set flag_match [new_net u_stream_in.line_end_match_high]
set match_select [new_cell frame_end_match_select sg13g2_mux2_1 $bit0_xor]
move_loads $high_match $flag_match
connect $match_select S $mode
connect $match_select A0 $high_match
connect $match_select A1 $flag_now
connect $match_select X $flag_match

set flag_mismatch [new_net u_stream_in.line_end_mismatch_low]
set mismatch_gate [new_cell frame_end_mismatch_gate sg13g2_nor2b_1 $bit0_xor]
move_loads $bit0_mismatch $flag_mismatch
connect $mismatch_gate A $mode
connect $mismatch_gate B_N $bit0_mismatch
connect $mismatch_gate Y $flag_mismatch

puts $report "function cells: [llength $function_cells] ([join $function_cells {, }])"

# legalization
# the new cells take the nearest free sites, and every start cell stays
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set placed [placement_snapshot]
set moved {}
dict for {name entry} $start {
  if {[string match sg13g2_fill* [lindex $entry 0]]} continue
  if {![dict exists $placed $name] || [dict get $placed $name] ne $entry} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "legalization moved or removed [llength $moved] start cells: [lrange $moved 0 9]"
}

# routing of the changed nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
detailed_route -output_drc $build/reports/frame_end_drc.rpt {*}$route_args
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# antennas
# a diode that repair places is legalized like the new cells
set cell_names [lmap inst [$block getInsts] { master_of $inst }]
set diodes_before [llength [lsearch -all $cell_names $diode_cell]]
repair_antennas $diode_cell
set cell_names [lmap inst [$block getInsts] { master_of $inst }]
set diodes [expr {[llength [lsearch -all $cell_names $diode_cell]] - $diodes_before}]
if {$diodes} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $build/reports/frame_end_drc.rpt {*}$route_args
}

# fill and checks
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_scan_enable_tree
set violations [detailed_route_num_drvs]
drt::check_drc -output_file $build/reports/final_drc.txt
set markers [llength [regexp -all -inline -line {^violation type} [read_file $build/reports/final_drc.txt]]]
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]
if {![design_is_routed]} {
  error "the ECO's layout has unrouted nets"
}
if {$violations || $markers || $antennas} {
  error "the ECO left $violations routing violations, $markers rule markers and $antennas antenna violations"
}
if {[info exists ::env(FINAL_HOOK)] && $::env(FINAL_HOOK) ne ""} {
  source $::env(FINAL_HOOK)
}
save_stage final

# cells by cause
set end [placement_snapshot]
set causes {function 0 hold 0 repair 0 antenna 0 fill 0}
set resized {}
dict for {name entry} $end {
  set master [lindex $entry 0]
  if {[dict exists $start $name]} {
    if {[lindex [dict get $start $name] 0] ne $master && ![string match sg13g2_fill* $master]} {
      lappend resized $name
    }
    continue
  }
  if {$name in $function_cells} {
    dict incr causes function
  } elseif {[string match sg13g2_fill* $master]} {
    dict incr causes fill
  } elseif {$master eq $diode_cell} {
    dict incr causes antenna
  } elseif {[string match hold* $name]} {
    dict incr causes hold
  } else {
    dict incr causes repair
  }
}
set fill_before 0
dict for {name entry} $start {
  if {[string match sg13g2_fill* [lindex $entry 0]]} {
    incr fill_before
  }
}
set fill_after 0
dict for {name entry} $end {
  if {[string match sg13g2_fill* [lindex $entry 0]]} {
    incr fill_after
  }
}
puts $report "\ncells added by cause"
dict for {cause count} $causes {
  puts $report [format "  %-10s %6d" $cause $count]
}
puts $report "  fill cells: $fill_before in the start layout, $fill_after after the ECO"
puts $report "cells resized, fill aside: [llength $resized] [lrange $resized 0 19]"
puts $report "start cells moved or removed: [llength $moved]"
puts $report "nets routed again: [dict size $touched]"
puts $report "  [join [lsort [dict keys $touched]] "\n  "]"

# after
# extraction follows the saved database, since it drops the router's patches
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_corner_parasitics $build/final.spef
remove_fillers
set after [scene_figures]
puts $report ""
write_scene_figures $report "after the ECO, extracted again" $after
puts $report ""
write_endpoint_slacks $report "completion registers, release 1.0" $completion_before
write_endpoint_slacks $report "completion registers, after the ECO" [endpoint_slacks $completion]
set new_registers [lmap inst [list $pending $copy_0 $copy_1 $flag_register] { plain_name [$inst getName] }]
write_endpoint_slacks $report "new registers, after the ECO" [endpoint_slacks $new_registers]

# clock of the new registers
# each new register hangs on the leaf of the neighbour whose chain it joined
puts $report "\nclock arrival at the new registers and their neighbours, ns"
puts $report [format "  %-52s %-52s %-5s %6s %6s %6s" register neighbour scene new other skew]
foreach new [list $pending $copy_0 $copy_1 $flag_register] {
  set neighbour [dict get $neighbours [regsub {\$_DFF.*$} [plain_name [$new getName]] {}]]
  foreach scene $timing_corners {
    set late [lindex [pin_arrival [$new getName]/CLK $scene] 1]
    set other [lindex [pin_arrival $neighbour/CLK $scene] 1]
    puts $report [format "  %-52s %-52s %-5s %6.3f %6.3f %6.3f" [plain_name [$new getName]] [plain_name $neighbour] $scene \
      $late $other [expr {$late - $other}]]
  }
}
close $report
puts [read_file $build/reports/frame_end.txt]
report_stage final
report_scenes final
report_clock_insertion final $clock_insertion_budget
if {[info exists early_clock_pins]} {
  report_early_clock final [dict keys $early_clock_pins] $early_clock_least
}

set misses {}
foreach scene [scene_names] {
  lassign [dict get $after $scene] setup - hold -
  if {$setup < 0 || $hold < 0} {
    lappend misses [format "%s setup %.3f hold %.3f" $scene $setup $hold]
  }
}
foreach kind {slew capacitance fanout} {
  if {[dict get $after $kind]} {
    lappend misses "[dict get $after $kind] $kind violations"
  }
}
if {[llength $misses]} {
  error "the ECO leaves misses: [join $misses {; }]"
}
