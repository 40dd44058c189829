# usage: tclsh scripts/scan_chains.tcl NETLIST FOLDER SCOPE ?PART_NETLIST?
# traces every chain from scan_in to scan_out through the netlist and writes
# FOLDER/chains.txt and the bench tables FOLDER/scan_flops.svh, with every
# flop named under the bench scope SCOPE. A part's netlist, where given, is
# the hardened block whose instances the chains pass through
source [file join [file dirname [info script]] scan_netlist.tcl]

lassign $argv netlist folder scope part_netlist

proc cell_kind {cell} {
  switch -glob $cell {
    sg13g2_sdfrbp_* - sg13g2_sdfrbpq_* { return flop }
    sg13g2_dllrq_* { return latch }
    sg13g2_buf_* - sg13g2_dlygate* { return buffer }
    sg13g2_inv_* { return inverter }
    default { return other }
  }
}

# next scan element behind a net, through buffers and inverters
proc next_element {net ports parts} {
  global cells loads
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net parity
    if {[dict exists $ports $net]} {
      lappend found [list port [dict get $ports $net] $parity]
    }
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load inst pin
      set cell $cells($inst)
      if {[dict exists $parts $cell] && [string match scan_in* $pin]} {
        lappend found [list part $inst $parity $pin]
        continue
      }
      switch [cell_kind $cell]/$pin {
        flop/SCD { lappend found [list flop $inst $parity] }
        latch/D { lappend found [list latch $inst $parity] }
        buffer/A { lappend frontier [list [pin_net $inst X] $parity] }
        inverter/A { lappend frontier [list [pin_net $inst Y] [expr {!$parity}]] }
      }
    }
  }
  return $found
}

# one chain as a list of elements, each {kind name parity_at_input}
proc trace_chain {input output parts} {
  global cells
  set ports [dict create [port_net $output] $output]
  set net $input
  set parity 0
  set elements {}
  set seen [dict create]
  while 1 {
    set found [next_element $net $ports $parts]
    if {[llength $found] == 0} {
      set last [expr {[llength $elements] ? [lindex $elements end 1] : $input}]
      error "chain from $input ends after [llength $elements] elements at $last, with no scan input behind it"
    }
    if {[llength $found] > 1} {
      error "chain from $input forks after [llength $elements] elements: [lmap item $found {lindex $item 1}]"
    }
    lassign [lindex $found 0] kind inst step pin
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {$inst ne $output} {
        error "chain from $input reaches $inst, not $output"
      }
      return [list $elements $parity]
    }
    if {[dict exists $seen $inst/$pin]} {
      error "chain from $input loops at $inst"
    }
    dict set seen $inst/$pin 1
    switch $kind {
      flop {
        lappend elements [list flop $inst $parity]
        set net [pin_net $inst Q]
      }
      latch {
        lappend elements [list latch $inst $parity]
        set net [pin_net $inst Q]
      }
      part {
        lappend elements [list part $inst $parity $pin]
        set net [pin_net $inst [string map {scan_in scan_out} $pin]]
      }
    }
    if {$net eq ""} {
      error "chain from $input stops at $inst, whose scan output is open"
    }
  }
}

proc trace_block {path parts} {
  global loads
  read_netlist $path
  set chains {}
  for {set chain 0} {[info exists loads(scan_in\[$chain\])]} {incr chain} {
    lappend chains [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $parts]
  }
  if {[llength $chains] == 0} {
    error "$path has no scan_in port in use"
  }
  return $chains
}

# hardened part first, so its chains can be spliced into the top's
set parts [dict create]
set part_chains {}
if {$part_netlist ne ""} {
  set part_chains [trace_block $part_netlist {}]
  set part_module $module_name
  dict set parts $part_module 1
}
set chains [trace_block $netlist $parts]
set block $module_name

# flatten into flops in shift order with their load parity
set flat {}
set summary {}
foreach chain $chains {
  lassign $chain elements parity
  set flops {}
  set latches 0
  set spliced {}
  foreach element $elements {
    lassign $element kind inst step pin
    switch $kind {
      flop { lappend flops [list $inst $step] }
      latch { incr latches }
      part {
        regexp {\[(\d+)\]} $pin -> index
        lassign [lindex $part_chains $index] part_elements part_parity
        foreach part_element $part_elements {
          lassign $part_element part_kind part_inst part_step
          switch $part_kind {
            flop { lappend flops [list $inst.$part_inst [expr {$step ^ $part_step}]] }
            latch { incr latches }
          }
        }
        lappend spliced "$inst $pin"
      }
    }
  }
  lappend flat [list $flops $latches $parity $spliced]
}

# report
file mkdir $folder
set report [open [file join $folder chains.txt] w]
puts $report "netlist $netlist"
if {$part_netlist ne ""} {
  puts $report "part $part_module from $part_netlist"
}
set index 0
foreach chain $flat {
  lassign $chain flops latches parity spliced
  set line [format "chain %d flops %d lockup latches %d shift length %d %s" \
    $index [llength $flops] $latches [llength $flops] [expr {$parity ? "inverted" : "in phase"}]]
  if {[llength $spliced]} {
    append line " through [join $spliced {, }]"
  }
  puts $report $line
  incr index
}
close $report

# bench tables
proc sv_name {path} {
  set parts [split $path .]
  set head {}
  foreach instance [lrange $parts 0 end-1] {
    if {[regexp {^u_lane_\d+$} $instance]} {
      lappend head $instance
    } else {
      break
    }
  }
  set rest [join [lrange $parts [llength $head] end] .]
  return [join [concat $head [list "\\$rest "]] .]
}

set lengths {}
set offsets {}
set inverted {}
set load_parity {}
set names {}
set sync {}
set total 0
foreach chain $flat {
  lassign $chain flops latches parity
  lappend offsets $total
  lappend lengths [llength $flops]
  lappend inverted $parity
  foreach flop $flops {
    lassign $flop inst step
    lappend names $inst
    lappend load_parity $step
    if {[regexp {u_reset_sync\.(first|second)_stage} $inst -> stage]} {
      dict set sync $stage $total
    }
    incr total
  }
}

set table [open [file join $folder scan_flops.svh] w]
puts $table "localparam int CHAIN_COUNT = [llength $flat];"
puts $table "localparam int FLOP_COUNT = $total;"
puts $table "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $table "localparam int CHAIN_OFFSET \[CHAIN_COUNT\] = '{[join $offsets {, }]};"
puts $table "localparam bit CHAIN_INVERTED \[CHAIN_COUNT\] = '{[join $inverted {, }]};"
foreach stage {first second} {
  set value [expr {[dict exists $sync $stage] ? [dict get $sync $stage] : -1}]
  puts $table "localparam int SYNC_[string toupper $stage] = $value;"
}
puts $table "localparam bit \[FLOP_COUNT-1:0\] LOAD_INVERTED = {"
puts $table "  [join [lreverse [lmap bit $load_parity {expr {$bit ? "1'b1" : "1'b0"}}]] {, }]};"
puts $table ""
puts $table "string flop_name \[FLOP_COUNT\] = '{"
puts $table "  [join [lmap name $names {format {"%s"} $name}] ",\n  "]};"
foreach {function pin} {flop_data D flop_clock CLK flop_state Q} {
  puts $table ""
  puts $table "function automatic logic \[FLOP_COUNT-1:0\] ${function}();"
  set index 0
  foreach name $names {
    puts $table "  ${function}\[$index\] = $scope.[sv_name $name].$pin;"
    incr index
  }
  puts $table "endfunction"
}
close $table
