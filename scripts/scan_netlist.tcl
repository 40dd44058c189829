# netlist reader
# reads a flat structural netlist into the instances of its first module and
# the assigns, with escaped names taken without the backslash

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

proc read_netlist {path} {
  global cells pins loads aliases module_name
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub -all -line {//.*$} $text {} text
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
    if {[regexp {^(input|output|inout|wire|endmodule)\M} $statement]} continue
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
      set width [llength $bits]
      if {$width == 1} {
        dict set pins($name) $pin [lindex $bits 0]
        lappend loads([lindex $bits 0]) [list $name $pin]
      } else {
        foreach bit $bits index [lreverse [lsearch -all $bits *]] {
          dict set pins($name) "$pin\[$index\]" $bit
          lappend loads($bit) [list $name "$pin\[$index\]"]
        }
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

# the nets an output port is given by assigns, back to its driver
proc port_net {port} {
  global aliases
  set net $port
  while {[info exists aliases($net)]} {
    set net $aliases($net)
  }
  return $net
}
