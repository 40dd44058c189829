source [file join [file dirname [info script]] scan_netlist.tcl]

lassign $argv netlist folder scope part_netlist

# hardened part first, so that its chains can be spliced into the top's
set parts [dict create]
set part_chains {}
if {$part_netlist ne ""} {
  set part_chains [trace_block $part_netlist {}]
  set part_module $module_name
  dict set parts $part_module $part_chains
}
set chains [trace_block $netlist $parts]

# flatten into flops in shift order with their load parity
set flat {}
foreach chain $chains {
  lassign $chain elements parity
  set flops {}
  set latches 0
  set spliced {}
  foreach element $elements {
    lassign $element kind inst step pin
    switch $kind {
      flop { lappend flops [list {} $inst $step] }
      latch { incr latches }
      part {
        regexp {\[(\d+)\]} $pin -> index
        lassign [lindex $part_chains $index] part_elements part_parity
        set before [llength $flops]
        foreach part_element $part_elements {
          lassign $part_element part_kind part_inst part_step
          switch $part_kind {
            flop { lappend flops [list $inst $part_inst [expr {$step ^ $part_step}]] }
            latch { incr latches }
          }
        }
        lappend spliced "$inst chain $index of [expr {[llength $flops] - $before}] flops"
      }
    }
  }
  lappend flat [list $flops $latches $parity $spliced]
}

# report
file mkdir $folder
set report [open [file join $folder chains.txt] w]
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
# a flop's name is one escaped identifier under the instance of its part
proc sv_name {part flop} {
  set name "\\$flop "
  if {$part ne ""} {
    set name $part.$name
  }
  return $name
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
    lassign $flop part inst step
    lappend names [list $part $inst]
    lappend load_parity $step
    if {$part eq "" && [regexp {^u_reset_sync\.(first|second)_stage} $inst -> stage]} {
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
puts $table "  [join [lmap name $names {format {"%s"} [string trimleft [join $name .] .]}] ",\n  "]};"
foreach {function pin} {flop_data D flop_clock CLK flop_state Q flop_reset RESET_B} {
  puts $table ""
  puts $table "function automatic logic \[FLOP_COUNT-1:0\] ${function}();"
  set index 0
  foreach name $names {
    puts $table "  ${function}\[$index\] = $scope.[sv_name {*}$name].$pin;"
    incr index
  }
  puts $table "endfunction"
}
close $table
