set level $::env(LEVEL)
set views $::env(VIEWS)
set corner $::env(CORNER)
set session $::env(SESSION)
set ports_file $::env(PORTS)

proc stop {message} {
  puts "Error: read-back of $::level at $::corner: $message"
  exit 1
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

switch $session {
  netlist {
    # netlist, both modes' constraints and the corner's parasitics
    read_verilog $views/$level.v
    link_design $level
    set ::clock_tree_built 1
    foreach mode {func shift} {
      set_mode $mode
      define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS)
      read_sdc $views/${level}_$mode.sdc
    }
    read_spef $views/${level}_$corner.spef
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    puts $annotation
    if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation - unannotated]
        || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation - partial]} {
      stop "the annotation report has no driver counts"
    }
    # a driver whose net has no load has no wire, and the SPEF no entry for
    # it: the lanes' outputs that the top leaves unused. Any other stops
    set listed {}
    set listing 0
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set listing 1
      } elseif {[string match Found* $line] || [string trim $line] eq ""} {
        set listing 0
      } elseif {$listing} {
        lappend listed [string trim $line]
      }
    }
    if {[llength $listed] != $unannotated} {
      stop "the annotation report lists [llength $listed] of its $unannotated unannotated drivers"
    }
    set loaded 0
    foreach name $listed {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        stop "the unannotated driver $name is not a pin of an instance"
      }
      set loads 0
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net] {
          if {[get_property $load direction] ne "output"} {
            incr loads
          }
        }
        incr loads [llength [get_ports -quiet -of_objects $net]]
      }
      if {$loads} {
        incr loaded
      } else {
        puts "unannotated driver with no load: $name"
      }
    }
    if {$loaded || $partial} {
      stop "$loaded unannotated and $partial partially annotated drivers with loads"
    }

    # ports for the abstract's session
    set channel [open $ports_file w]
    set lines {}
    foreach port [get_ports *] {
      lappend lines "[get_full_name $port] [get_property $port direction]"
    }
    foreach line [lsort $lines] {
      puts $channel $line
    }
    close $channel
  }
  supplies {
    # netlist with supply pins
    read_verilog $views/${level}_supplies.v
    link_design $level
    foreach net {VDD VSS} {
      if {[get_nets -quiet $net] eq ""} {
        stop "the netlist with supplies has no net $net"
      }
    }
  }
  abstract {
    # abstract and timing model against the netlist's ports
    read_lef $views/$level.lef
    read_liberty $views/${level}_$corner.lib
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      stop "the abstract has no macro $level"
    }
    set lef_pins {}
    set supplies {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
      } else {
        dict set lef_pins [$term getName] [string tolower [$term getIoType]]
      }
    }
    if {[lsort $supplies] ne {VDD VSS}} {
      stop "the abstract's supply pins are [lsort $supplies], not VDD and VSS"
    }
    set cell [get_lib_cells ${level}_$corner/$level]
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    set checked 0
    foreach line [split [string trim [read [set channel [open $ports_file]]]] "\n"] {
      lassign $line port direction
      foreach {view pins} [list abstract $lef_pins model $lib_pins] {
        if {![dict exists $pins $port]} {
          stop "the $view has no pin $port"
        }
        if {[dict get $pins $port] ne $direction} {
          stop "the $view has $port as [dict get $pins $port], the netlist as $direction"
        }
      }
      set lef_pins [dict remove $lef_pins $port]
      set lib_pins [dict remove $lib_pins $port]
      incr checked
    }
    close $channel
    foreach {view pins} [list abstract $lef_pins model $lib_pins] {
      if {[dict size $pins]} {
        stop "the $view has pins that the netlist lacks: [dict keys $pins]"
      }
    }
    puts "abstract and model of $level at $corner: $checked pins as in the netlist"
  }
  default {
    stop "no session $session"
  }
}
puts "read-back of $level at $corner ($session) finished"
