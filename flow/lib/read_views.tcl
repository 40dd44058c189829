set level $::env(LEVEL)
set views $::env(VIEWS)
set corner $::env(CORNER)
set session $::env(SESSION)
set ports_file $::env(PORTS)

proc stop {message} {
  puts "Error: read-back of $::level at $::corner: $message"
  exit 1
}

# the delivered constraints stand alone
# a chip flow has no sign-off helper, so the session that reads them has none
# either, and an SDC that sources any file is refused before it is read
proc check_no_helper {} {
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} {
      stop "the session defines the clock arrival helper's $name"
    }
  }
  if {[namespace exists ::clock_arrival]} {
    stop "the session holds the clock arrival helper's namespace"
  }
}

proc read_delivered_sdc {file} {
  set number 0
  foreach line [split [read_file $file] "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(?:^|[\s;\[])source\s+(\S+)} $line - sourced]} {
      stop "[file tail $file] sources a file at line $number ($sourced); the delivered SDC must stand alone"
    }
  }
  check_no_helper
  read_sdc $file
  check_no_helper
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

check_no_helper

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
      read_delivered_sdc $views/${level}_$mode.sdc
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
      # a spare cell's output has no net at all
      set loads 0
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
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
  delivered -
  own {
    # port timing of one mode at every corner, from the delivered SDC or from
    # the level's own constraints with the helper, on the delivered netlist
    # and parasitics. The own session compares its constraints as the timer
    # holds them and the worst slack of every port with the delivered one's
    set mode $::env(MODE)
    set corners [dict keys $::env(CORNER_LIBS)]
    define_corners {*}$corners
    dict for {name libs} $::env(CORNER_LIBS) {
      foreach lib $libs {
        read_liberty -corner $name $lib
      }
    }
    read_verilog $views/$level.v
    link_design $level
    foreach name $corners {
      read_spef -corner $name $views/${level}_$name.spef
    }
    set ::clock_tree_built 1
    if {$session eq "delivered"} {
      read_delivered_sdc $views/${level}_$mode.sdc
    } else {
      read_sdc $::env(OWN_SDC)
    }
    set written $::env(TABLE).sdc
    write_sdc $written
    set table {}
    foreach line [split [read_file $written] "\n"] {
      if {$line ne "" && ![string match #* $line]} {
        lappend table $line
      }
    }
    file delete $written
    foreach port [get_ports *] {
      set name [get_full_name $port]
      lappend table [format "slack %s setup %s hold %s" $name \
        [get_property $port slack_max] [get_property $port slack_min]]
    }
    set channel [open $::env(TABLE) w]
    puts $channel [join $table "\n"]
    close $channel
    if {$session eq "own"} {
      set delivered [split [string trim [read_file $::env(DELIVERED_TABLE)]] "\n"]
      set differences 0
      foreach own $table other $delivered {
        if {$own ne $other} {
          if {[incr differences] <= 10} {
            puts "own:       $own"
            puts "delivered: $other"
          }
        }
      }
      if {$differences} {
        stop "$differences lines of the $mode constraints or port slacks differ from the delivered SDC's"
      }
      puts "$mode: [llength $table] lines of constraints and port slacks as in the delivered SDC"
    }
  }
  default {
    stop "no session $session"
  }
}
puts "read-back of $level at $corner ($session) finished"
