# escaped names are kept without the backslash
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [string range $text 1 end]
  }
  return $text
}

# a connection as a list of bits, most significant first
proc connection_bits {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits [net_name $part]
    }
    return $bits
  }
  return [list [net_name $text]]
}

# netlist reader
proc read_netlist {path} {
  global cells pins loads aliases module_name
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  regsub -all {\mendmodule\M} $text {;} text
  array unset cells
  array unset pins
  array unset loads
  array unset aliases
  set module_name ""
  foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      if {$module_name ne ""} {
        error "$path holds more than one module"
      }
      set module_name $name
      continue
    }
    if {[regexp {^(input|output|inout|wire)\M} $statement]} continue
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      set aliases([net_name $left]) [net_name $right]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      error "unread statement in $path: [string range $statement 0 80]"
    }
    set name [net_name $name]
    set cells($name) $cell
    set pins($name) {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set bits [connection_bits $value]
      set index [llength $bits]
      foreach bit $bits {
        incr index -1
        set port [expr {[llength $bits] == 1 ? $pin : "$pin\[$index\]"}]
        dict set pins($name) $port $bit
        lappend loads($bit) [list $name $port]
      }
    }
  }
}

proc pin_net {inst pin} {
  global pins
  if {![dict exists $pins($inst) $pin]} {
    return ""
  }
  dict get $pins($inst) $pin
}

# an output port's net, through its assigns
proc port_net {port} {
  global aliases
  set net $port
  while {[info exists aliases($net)]} {
    set net $aliases($net)
  }
  return $net
}

# chain trace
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
        regexp {\[(\d+)\]} $pin -> index
        set part_chain [lindex [dict get $parts $cells($inst)] $index]
        set parity [expr {$parity ^ [lindex $part_chain 1]}]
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
