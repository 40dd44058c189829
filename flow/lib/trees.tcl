proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# groups of neighbouring sinks
# the sinks are cut in two across their longer spread, in proportion to the
# groups that each side takes, until every group is one
proc sink_groups {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set low [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sinks]) * $low / $count))}]
  concat [sink_groups [lrange $sorted 0 $cut-1] $low] [sink_groups [lrange $sorted $cut end] [expr {$count - $low}]]
}

# buffers that placement strung on the net go, and their loads join the net
proc strip_buffers {net} {
  set pending [list $net]
  set sinks {}
  set buffers {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$current ne $net} {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

# planned buffer tree
# each level puts a buffer at the centre of every group of at most fanout
# sinks, and the buffers' inputs are the sinks of the level above, up to the
# net's own driver. Each new net takes its driver's name with _out, since a
# net and a cell of one name break the Verilog readers
proc plan_buffer_tree {net buffer fanout prefix} {
  set removed [strip_buffers $net]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [iterm_centre $iterm]
    }
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set groups [sink_groups $sinks [expr {int(ceil(double([llength $sinks]) / $fanout))}]]
    set inputs {}
    set index 0
    foreach group $groups {
      set name ${prefix}_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_out]
      set x 0.0
      set y 0.0
      foreach sink $group {
        lassign $sink sink_x sink_y iterm
        set x [expr {$x + double($sink_x) / [llength $group]}]
        set y [expr {$y + double($sink_y) / [llength $group]}]
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm X] connect $branch
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      lappend inputs [list [expr {int($x)}] [expr {int($y)}] [$inst findITerm A]]
      incr index
      incr buffers
    }
    set sinks $inputs
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
  }
  puts "buffer tree on [$net getName]: $removed buffers removed, $buffers placed in $level levels"
  return $buffers
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net ahead of any buffers that placement put on it
proc tree_root {net} {
  while {[set driver [net_driver $net]] ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# the net that drives the most asynchronous clears through buffers, ties aside
proc reset_net {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    dict incr counts [tree_root $net]
  }
  set best NULL
  set most 0
  dict for {net count} $counts {
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]] && $count > $most} {
      set best $net
      set most $count
    }
  }
  return $best
}

# early clock pins
# each pattern names instances and a pin, as inst_glob/pin
proc find_clock_pins {patterns} {
  set found {}
  foreach pattern $patterns {
    set slash [string last / $pattern]
    set inst_glob [string range $pattern 0 $slash-1]
    set pin [string range $pattern $slash+1 end]
    set matches 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $inst_glob [$inst getName]] && [$inst findITerm $pin] ne "NULL"} {
        lappend found [list $pattern [$inst findITerm $pin]]
        incr matches
      }
    }
    if {!$matches} {
      error "early clock pin $pattern matches nothing"
    }
  }
  return $found
}

proc detach_clock_pins {pins} {
  set detached {}
  foreach entry $pins {
    lassign $entry pattern iterm
    lappend detached [list $pattern $iterm [$iterm getNet]]
    $iterm disconnect
  }
  return $detached
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# early branches
# each branch is a chain of buffers from a buffer at the clock port to the
# pin, along the spine and then across, as the tree builder would have no
# reason to serve a pin early. A branch that comes too early for its target
# takes more stages
proc branch_points {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set total [expr {$rise + abs($x1 - $x0)}]
  set points {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set way [expr {$total * $stage / double($count)}]
    if {$way <= $rise} {
      lappend points [list $x0 [expr {int($y0 + ($y1 > $y0 ? $way : -$way))}]]
    } else {
      set across [expr {$way - $rise}]
      lappend points [list [expr {int($x0 + ($x1 > $x0 ? $across : -$across))}] $y1]
    }
  }
  return $points
}

proc build_branch {source iterm name count buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set driver [net_driver $source]
  set from [expr {$driver eq "NULL" ? [pin_centre [lindex [$source getBTerms] 0]] : [centre $driver]}]
  set part [$iterm getInst]
  set to [outside_pin $part [[$iterm getMTerm] getName]]
  set net $source
  set cells {}
  set stage 0
  foreach point [concat [list $from] [branch_points $from $to $count]] {
    set inst [odb::dbInst_create $block $master ${name}_$stage]
    set next [odb::dbNet_create $block ${name}_${stage}_out]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $next
    lappend cells $inst
    set net $next
    incr stage
  }
  $iterm disconnect
  $iterm connect $net
  return $cells
}

proc clear_branch {cells source iterm} {
  $iterm disconnect
  $iterm connect $source
  foreach inst $cells {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc hang_clock_pins {detached targets buffer stage_length} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set root [lindex $detached 0 2]
  set port [lindex [$root getBTerms] 0]
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] early_clock_root]
  set source [odb::dbNet_create $block early_clock_root_out]
  $head setLocation {*}[pin_centre $port]
  $head setPlacementStatus PLACED
  [$head findITerm A] connect $root
  [$head findITerm X] connect $source
  lassign [pin_centre $port] port_x port_y

  # the head fans out to the branches in groups within the fanout limit
  set groups [expr {int(ceil([llength $detached] / 8.0))}]
  set sources {}
  for {set group 0} {$group < $groups} {incr group} {
    if {$groups == 1} {
      lappend sources $source
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] early_clock_head_$group]
    set net [odb::dbNet_create $block early_clock_head_${group}_out]
    $inst setLocation {*}[pin_centre $port]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    lappend sources $net
  }

  set branches {}
  foreach entry $detached {
    lassign $entry pattern iterm
    lassign [pin_centre $iterm] pin_x pin_y
    set length [expr {(abs($pin_x - $port_x) + abs($pin_y - $port_y)) / double($units)}]
    set count [expr {max(1, int(ceil($length / $stage_length)))}]
    set index [llength $branches]
    set from [lindex $sources [expr {$index * $groups / [llength $detached]}]]
    lappend branches [list $iterm early_clock_$index $count $length [dict get $targets $pattern] \
      [build_branch $from $iterm early_clock_$index $count $buffer] $from]
  }

  # stages are added where a branch comes early, and every branch is timed
  # again, since each one loads the shared head
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    set next {}
    foreach branch $branches {
      lassign $branch iterm name count length target cells from
      set short [expr {$target - [lindex [pin_arrival [iterm_name $iterm] slow] 1]}]
      if {$short > 0.1} {
        clear_branch $cells $from $iterm
        incr count [expr {max(1, int(round($short / 0.15)))}]
        set cells [build_branch $from $iterm $name $count $buffer]
        set changed 1
      }
      lappend next [list $iterm $name $count $length $target $cells $from]
    }
    set branches $next
    if {!$changed} break
  }

  estimate_parasitics -placement
  set hung {}
  foreach branch $branches {
    lassign $branch iterm name count length target cells
    set_dont_touch [get_cells [lmap inst $cells { $inst getName }]]
    set_dont_touch [get_nets [lmap inst $cells { [[$inst findITerm X] getNet] getName }]]
    lappend hung [list [iterm_name $iterm] $count $length [lindex [pin_arrival [iterm_name $iterm] slow] 1] $target]
  }
  set_dont_touch [get_cells {early_clock_root early_clock_head_*}]
  set_dont_touch [get_nets {early_clock_root_out early_clock_head_*_out}]
  return $hung
}

# trunk delay
# buffers between the clock port and the tree's first cell, added until the
# tree comes later by the given delay at the slow corner, so that branches
# that leave ahead of them gain on the tree
proc delay_clock_trunk {root delay buffer} {
  set loads [lmap iterm [$root getITerms] { iterm_name $iterm }]
  set start [lindex [pin_arrival [lindex $loads 0] slow] 1]
  set port [lindex [$root getBTerms] 0]
  set location [lmap value [pin_centre $port] { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }]
  set added 0
  while {$added < 12} {
    set inst [insert_buffer -buffer_cell $buffer -load_pins [get_pins $loads] -location $location \
      -buffer_name clock_trunk_$added -net_name clock_trunk_${added}_out]
    set_dont_touch $inst
    incr added
    estimate_parasitics -placement
    set gained [expr {[lindex [pin_arrival [lindex $loads 0] slow] 1] - $start}]
    if {$gained >= $delay} break
  }
  puts [format "clock trunk: %d buffers, %.3f ns later" $added $gained]
  return $added
}
