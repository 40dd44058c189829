source [file join [file dirname [info script]] scan_netlist.tcl]

lassign $argv fault netlist output

proc drivers {} {
  global pins cells
  set driven [dict create]
  foreach inst [array names pins] {
    dict for {pin net} $pins($inst) {
      if {$pin in {Q Q_N X Y}} {
        dict set driven $net $inst
      }
    }
  }
  return $driven
}

# a net back through buffers to its source
proc buffered_from {driven net} {
  global cells
  while {[dict exists $driven $net] && [cell_kind $cells([dict get $driven $net])] eq "buffer"} {
    set net [pin_net [dict get $driven $net] A]
  }
  return $net
}

proc middle_flop {chain} {
  lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]" {}] elements
  set flops [lsearch -all -inline -index 0 $elements flop]
  lindex $flops [expr {[llength $flops] / 2}] 1
}

# the pin is changed in the text itself, so the rest stays byte for byte
proc reconnect {text inst pin value} {
  global cells
  set start -1
  foreach written [list "\\$inst " "$inst "] {
    set start [string first "$cells($inst) $written" $text]
    if {$start >= 0} break
  }
  if {$start < 0} {
    error "instance $inst not found in the text"
  }
  set open [string first ".$pin\(" $text $start]
  set close [string first ")" $text $open]
  if {$open < 0 || $open > [string first ";" $text $start]} {
    error "pin $pin of $inst not found in the text"
  }
  set head [string range $text 0 [expr {$open + [string length $pin] + 1}]]
  return "$head$value[string range $text $close end]"
}

read_netlist $netlist
set channel [open $netlist r]
set text [read $channel]
close $channel

# one fault
switch $fault {
  link {
    set inst [middle_flop 0]
    set pin SCD
    set value ""
  }
  enable {
    set inst [middle_flop 1]
    set pin SCE
    set value "1'b0"
  }
  bypass {
    set driven [drivers]
    set inst ""
    foreach {name connections} [array get pins] {
      # the synchronizer's output may reach the mux through repair buffers
      if {![string match sg13g2_mux2* $cells($name)] || [buffered_from $driven [dict get $connections S]] ne "test_mode"} {
        continue
      }
      foreach input {A0 A1} {
        if {[dict exists $connections $input]
            && [buffered_from $driven [dict get $connections $input]] eq "u_reset_sync.second_stage"} {
          set inst $name
        }
      }
    }
    if {$inst eq ""} {
      error "no test mode bypass of the reset synchronizer found"
    }
    set pin S
    set value "1'b0"
  }
  unreset {
    set driven [drivers]
    set inst [dict get $driven [buffered_from $driven [port_net m_axis_tvalid]]]
    if {![string match sg13g2_*dfrbp* $cells($inst)]} {
      error "m_axis_tvalid is driven by $inst, a $cells($inst)"
    }
    set pin RESET_B
    set value "1'b1"
  }
  default {
    error "unknown fault $fault"
  }
}

set text [reconnect $text $inst $pin $value]
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "$fault: $inst pin $pin now [expr {$value eq "" ? "open" : $value}]"
